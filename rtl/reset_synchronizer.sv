// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage_0;
  logic stage_1;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage_0 <= 1'b0;
      stage_1 <= 1'b0;
    end else begin
      stage_0 <= 1'b1;
      stage_1 <= stage_0;
    end
  end

  // Hand the reset to the port in test mode
  assign rst_n = test_mode ? async_rst_n : stage_1;

endmodule
