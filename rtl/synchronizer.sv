// Two-flop synchronizer

module synchronizer (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_0;
  logic stage_1;

  always_ff @(posedge clk) begin
    stage_0 <= data_in;
    stage_1 <= stage_0;
  end

  assign data_out = stage_1;

endmodule
