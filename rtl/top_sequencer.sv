// Row sequencer and frame alignment

module top_sequencer #(
  parameter int STAGES = 3,
  parameter int GO_GUARD = 15,
  parameter int WINDOW = 257
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] tile_ready,
  input  logic [7:0] tile_sof,
  input  logic upper_hold,
  input  logic lower_hold,
  input  logic [6:0] frame_bands,
  input  logic [9:0] seam_active,
  input  logic commit_pending,
  output logic commit_apply,
  output logic [15:0] frames_accepted,
  output logic [15:0] frames_dropped,
  output logic [7:0] tile_go,
  output logic [7:0] tile_hold,
  output logic [7:0] tile_commit,
  output logic [7:0] tile_accept,
  output logic [7:0] tile_drop,
  output logic [7:0] tile_horizontal_open,
  output logic [7:0] tile_east_open,
  output logic [6:0] tile_frame_bands [8]
);

  // Issue register outputs
  logic go_q;
  logic hold_q;
  logic commit_q;
  logic accept_q;
  logic [7:0] drop_q;

  // Collect ready and start-of-frame reports
  logic [7:0] ready;
  logic [7:0] sof;

  for (genvar t = 0; t < 8; t++) begin : report_path
    top_control_pipeline #(.WIDTH(2), .STAGES(STAGES)) u_stages (
      .clk(clk),
      .rst_n(rst_n),
      .in_data({tile_sof[t], tile_ready[t]}),
      .out_data({sof[t], ready[t]})
    );
  end

  // Start a row when all tiles are ready and no hold is asked for
  logic hold_now;
  logic go_now;
  logic gap_row;
  logic last_row;
  logic [3:0] guard;
  logic [10:0] row_index;

  assign hold_now = upper_hold | lower_hold;
  assign go_now = (&ready) & (guard == '0) & ~hold_now;
  assign gap_row = row_index == '0;
  assign last_row = row_index == {frame_bands, 4'b0000};
  assign commit_apply = go_now & gap_row & commit_pending;

  // Ignore ready for GO_GUARD cycles without hold after a go, because the tiles' answer
  // to the go needs 9 cycles to come back through the two pipelines.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard <= '0;
      row_index <= '0;
    end else begin
      if (go_now) begin
        guard <= 4'(GO_GUARD);
        row_index <= last_row ? '0 : row_index + 1'b1;
      end else if (guard != '0 && !hold_now) begin
        guard <= guard - 1'b1;
      end
    end
  end

  // Align frame starts within the window. The window takes reports that arrive 0 to WINDOW cycles after
  // the one that opened it.
  logic window_open;
  logic [8:0] window_count;
  logic [7:0] reported;
  logic [7:0] reported_next;
  logic window_active;
  logic accept_now;
  logic drop_now;

  assign reported_next = (window_open ? reported : 8'h00) | sof;
  assign window_active = window_open | (|sof);
  assign accept_now = window_active & (&reported_next);
  assign drop_now = window_open & ~(&reported_next) & (window_count == 9'(WINDOW));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_count <= '0;
      reported <= '0;
      frames_accepted <= '0;
      frames_dropped <= '0;
    end else begin
      if (accept_now || drop_now) begin
        window_open <= 1'b0;
        reported <= '0;
      end else if (window_active) begin
        window_open <= 1'b1;
        reported <= reported_next;
      end
      window_count <= window_open ? window_count + 1'b1 : 9'd1;
      if (accept_q) begin
        frames_accepted <= frames_accepted + 1'b1;
      end
      if (|drop_q) begin
        frames_dropped <= frames_dropped + 1'b1;
      end
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_q <= 1'b0;
      hold_q <= 1'b0;
      commit_q <= 1'b0;
      accept_q <= 1'b0;
      drop_q <= '0;
    end else begin
      go_q <= go_now;
      hold_q <= hold_now;
      commit_q <= commit_apply;
      accept_q <= accept_now;
      drop_q <= {8{drop_now}} & reported_next;
    end
  end

  // Distribute commands and settings. A drop goes only to the tiles that reported in its window, because
  // a report that arrives after the window has ended belongs to the next one, while its tile still waits.
  for (genvar t = 0; t < 8; t++) begin : command_path
    top_control_pipeline #(.WIDTH(5), .STAGES(STAGES)) u_commands (
      .clk(clk),
      .rst_n(rst_n),
      .in_data({drop_q[t], accept_q, commit_q, hold_q, go_q}),
      .out_data({tile_drop[t], tile_accept[t], tile_commit[t], tile_hold[t], tile_go[t]})
    );

    top_pipeline #(.WIDTH(8), .STAGES(STAGES)) u_settings (
      .clk(clk),
      .in_data({seam_active[t % 4], frame_bands}),
      .out_data({tile_horizontal_open[t], tile_frame_bands[t]})
    );

    if (t == 3 || t == 7) begin : closed_east
      assign tile_east_open[t] = 1'b0;
    end else begin : east_seam
      top_pipeline #(.WIDTH(1), .STAGES(STAGES)) u_stages (
        .clk(clk),
        .in_data(seam_active[t < 4 ? 4 + t : 3 + t]),
        .out_data(tile_east_open[t])
      );
    end
  end

  // Arm the checks once a reset has lasted 8 cycles, because a random start state can show the
  // pipelined reset low for a cycle or two and then high before the first reset arrives
  logic [3:0] reset_cycles = '0;
  logic checks_armed;

  assign checks_armed = reset_cycles[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= checks_armed ? reset_cycles : reset_cycles + 4'd1;
    end else if (!checks_armed) begin
      reset_cycles <= '0;
    end
  end

  // Check the command rules
  go_never_with_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) go_q |-> !hold_q);

  commit_only_with_go: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) commit_q |-> go_q);

endmodule
