// Exchange link transmit register

module link_transmit #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             send,
  input  logic [WIDTH-1:0] send_data,
  output logic             tx_valid,
  output logic [WIDTH-1:0] tx_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= send;
    end
  end

  // Gate the data register between transfers
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tx_data <= send_data;
  end

endmodule
