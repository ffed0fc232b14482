// Exchange link stage

module top_link_stage #(
  parameter int WIDTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [WIDTH-1:0] in_data,
  input  logic in_valid,
  output logic [WIDTH-1:0] out_data,
  output logic out_valid
);

  logic data_clk;
  logic [WIDTH-1:0] data_q;
  logic valid_q;

  // Clock the data only with a valid word
  clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  assign out_data = data_q;
  assign out_valid = valid_q;

endmodule
