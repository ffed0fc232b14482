// Data pipeline

module top_pipeline #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= in_data;
    for (int k = 1; k < STAGES; k++) begin
      stage[k] <= stage[k-1];
    end
  end

  assign out_data = stage[STAGES-1];

endmodule
