// Reset synchronizers and distribution

module top_reset_tree #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic [7:0] tile_rst_n,
  output logic bridge_rst_n,
  output logic register_rst_n
);

  logic core_sync_n;
  logic register_sync_n;
  logic core_in_register_n;
  logic register_in_core_n;

  // Synchronize each reset into each clock
  reset_synchronizer u_core_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_sync_n)
  );

  reset_synchronizer u_register_in_core_sync (
    .clk(clk),
    .async_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_n(register_in_core_n)
  );

  reset_synchronizer u_register_sync (
    .clk(reg_clk),
    .async_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_n(register_sync_n)
  );

  reset_synchronizer u_core_in_register_sync (
    .clk(reg_clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_in_register_n)
  );

  // Spread the core reset over equal pipelines so every partition and the top leave reset together.
  // Each stage clears as soon as the sampled reset asserts and only the release is delayed.
  // A partition registers rst_n at its pin, so the tile pipelines are one stage shorter.
  // The synchronizer's output asserts without a clock, so one register samples it for every
  // pipeline. Taken raw, it could clear some pipelines one edge before the others.
  localparam int TILE_STAGES = STAGES - 1;

  logic core_sample_n;
  logic [STAGES-1:0] core_stage;
  logic [TILE_STAGES-1:0] tile_stage [8];

  always_ff @(posedge clk) begin
    core_sample_n <= core_sync_n;
  end

  always_ff @(posedge clk) begin
    core_stage <= {core_stage[STAGES-2:0], 1'b1} & {STAGES{core_sample_n}};
  end

  for (genvar t = 0; t < 8; t++) begin : tile_path
    always_ff @(posedge clk) begin
      tile_stage[t] <= TILE_STAGES'({tile_stage[t], 1'b1}) & {TILE_STAGES{core_sample_n}};
    end

    assign tile_rst_n[t] = tile_stage[t][TILE_STAGES-1];
  end

  assign core_rst_n = core_stage[STAGES-1];

  // Reset both sides of the bridge when either domain resets. The synchronizer
  // outputs pass a plain stage first, as the core reset does, because their
  // assertion has no clock and could reach the bridge's registers at
  // different edges.
  logic register_in_core_stage;
  logic register_stage;

  always_ff @(posedge clk) begin
    register_in_core_stage <= register_in_core_n;
  end

  always_ff @(posedge reg_clk) begin
    register_stage <= register_sync_n & core_in_register_n;
  end

  assign bridge_rst_n = core_rst_n & register_in_core_stage;
  assign register_rst_n = register_stage;

endmodule
