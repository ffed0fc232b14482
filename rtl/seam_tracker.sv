// Seam gain tracker

module seam_tracker
  import weser_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,
  input  logic                  tracker_enable,
  input  logic                  frame_start,
  input  logic                  horizontal_valid,
  input  logic                  horizontal_first,
  input  logic                  horizontal_last,
  input  logic [5:0]            horizontal_band,
  input  logic [PIXEL_BITS-1:0] horizontal_own [2],
  input  logic [PIXEL_BITS-1:0] horizontal_neighbour [2],
  input  logic                  horizontal_own_full_scale,
  input  logic                  horizontal_neighbour_full_scale,
  input  logic                  vertical_valid,
  input  logic                  vertical_first,
  input  logic                  vertical_last,
  input  logic [5:0]            vertical_band,
  input  logic [PIXEL_BITS-1:0] vertical_own,
  input  logic [PIXEL_BITS-1:0] vertical_neighbour,
  input  logic                  vertical_own_full_scale,
  input  logic                  vertical_neighbour_full_scale,
  input  logic [5:0]            gain_horizontal_band,
  input  logic [5:0]            gain_vertical_band,
  output logic [GAIN_BITS-1:0]  gain_horizontal,
  output logic [GAIN_BITS-1:0]  gain_vertical,
  input  logic                  track_host_valid,
  input  logic                  track_host_write,
  input  logic [9:0]            track_host_offset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           track_host_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  track_host_rvalid,
  output logic [31:0]           track_host_rdata,
  output logic                  count_horizontal_full_scale,
  output logic                  count_vertical_full_scale
);

  localparam int BANDS = 2 * MAX_BANDS;
  localparam int WORD_BITS = $clog2(BANDS);
  localparam int SUM_BITS = 32;
  localparam int INCREMENT_BITS = PIXEL_BITS + 1;
  localparam logic [GAIN_BITS-1:0] GAIN_RESET = GAIN_BITS'(512);
  localparam logic [GAIN_BITS-1:0] GAIN_MIN = GAIN_BITS'(256);
  localparam logic [GAIN_BITS-1:0] GAIN_MAX = GAIN_BITS'(1023);
  localparam logic [SUM_BITS:0] DEAD_BAND_FLOOR = (SUM_BITS + 1)'(16);

  logic                          take_horizontal;
  logic                          take;
  logic [WORD_BITS-1:0]          input_word;
  logic                          input_first;
  logic                          input_last;
  logic [INCREMENT_BITS-1:0]     input_own;
  logic [INCREMENT_BITS-1:0]     input_neighbour;
  logic                          input_bypass;
  logic                          input_read;
  logic                          input_full_scale;

  logic                          accumulate_valid;
  logic [WORD_BITS-1:0]          accumulate_word;
  logic                          accumulate_first;
  logic                          accumulate_last;
  logic                          accumulate_bypass;
  logic [INCREMENT_BITS-1:0]     accumulate_own;
  logic [INCREMENT_BITS-1:0]     accumulate_neighbour;
  logic                          accumulate_full_scale;
  (* keep *) logic               step_horizontal;
  (* keep *) logic               step_vertical;
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic               band_first_horizontal;
  (* keep *) logic               band_first_vertical;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic               full_scale_horizontal;
  (* keep *) logic               full_scale_vertical;
  logic [2*SUM_BITS-1:0]         previous_sum;
  logic [2*SUM_BITS-1:0]         next_sum;

  logic                          written_valid;
  logic [WORD_BITS-1:0]          written_word;
  logic [2*SUM_BITS-1:0]         written_sum;

  logic [2*SUM_BITS-1:0]         read_data;
  logic                          read_enable;
  logic [WORD_BITS-1:0]          read_address;

  logic                          decide_valid;
  logic [SUM_BITS-1:0]           own_sum;
  logic [SUM_BITS-1:0]           neighbour_sum;
  logic                          step_down_decided;
  logic                          step_up_decided;
  (* keep *) logic               update_enable_horizontal;
  (* keep *) logic               update_enable_vertical;
  logic                          record;
  logic                          step_valid;
  logic [WORD_BITS-1:0]          step_word;
  logic                          step_up;
  logic                          step_down;

  logic [GAIN_BITS-1:0]          band_gain [BANDS];
  logic [BANDS-1:0]              recorded_up;
  logic [BANDS-1:0]              recorded_down;

  logic                          walk_active;
  logic [WORD_BITS-1:0]          walk_band;
  logic                          walk_step;

  logic [WORD_BITS-1:0]          horizontal_word;
  logic [WORD_BITS-1:0]          vertical_word;
  logic                          horizontal_pending;
  logic                          vertical_pending;

  logic [WORD_BITS-1:0]          shared_band;
  logic                          shared_pending;
  logic [GAIN_BITS-1:0]          shared_gain;
  logic                          gain_write;
  logic [GAIN_BITS-1:0]          gain_write_value;
  logic                          step_clear;

  logic                          host_pending;
  logic                          host_write;
  logic [9:0]                    host_offset;
  logic [GAIN_BITS-1:0]          host_wdata;
  logic                          host_gain_access;
  logic                          host_sum_access;
  logic [WORD_BITS-1:0]          host_band;
  logic                          host_serve;
  logic                          host_sum_read;
  logic                          host_gain_write;
  logic                          host_gain_serve;
  logic                          host_sum_return;

  // Select input
  assign take_horizontal = horizontal_valid & advance;
  assign take = take_horizontal | (vertical_valid & advance);
  assign input_word = take_horizontal ? {1'b0, horizontal_band} : {1'b1, vertical_band};
  assign input_first = take_horizontal ? horizontal_first : vertical_first;
  assign input_last = take_horizontal ? horizontal_last : vertical_last;
  assign input_own = take_horizontal ? INCREMENT_BITS'(horizontal_own[0]) + INCREMENT_BITS'(horizontal_own[1])
                                     : INCREMENT_BITS'(vertical_own);
  assign input_neighbour = take_horizontal ? INCREMENT_BITS'(horizontal_neighbour[0]) + INCREMENT_BITS'(horizontal_neighbour[1])
                                           : INCREMENT_BITS'(vertical_neighbour);
  assign input_full_scale = take_horizontal ? horizontal_own_full_scale | horizontal_neighbour_full_scale
                                            : vertical_own_full_scale | vertical_neighbour_full_scale;

  // Find the latest write of the word
  assign input_bypass = accumulate_valid ? accumulate_word == input_word
                                         : written_valid && written_word == input_word;

  // Only a word whose latest write has left the bypass register is read from the register file.
  // Horizontal bands arrive on 512 consecutive cycles, and reading on each would lock out host reads.
  assign input_read = take & ~input_first & ~input_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_valid <= 1'b0;
    end else begin
      accumulate_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      accumulate_word <= input_word;
      accumulate_first <= input_first;
      accumulate_last <= input_last;
      accumulate_bypass <= input_bypass;
      accumulate_own <= input_own;
      accumulate_neighbour <= input_neighbour;
      accumulate_full_scale <= input_full_scale;
    end
  end

  // Accumulate band sums
  always_comb begin
    if (accumulate_first) begin
      previous_sum = '0;
    end else if (accumulate_bypass) begin
      previous_sum = written_sum;
    end else begin
      previous_sum = read_data;
    end
  end

  assign next_sum[SUM_BITS-1:0] = previous_sum[SUM_BITS-1:0] + SUM_BITS'(accumulate_own);
  assign next_sum[2*SUM_BITS-1:SUM_BITS] = previous_sum[2*SUM_BITS-1:SUM_BITS] + SUM_BITS'(accumulate_neighbour);

  // Mark the steps per seam direction. These nets gate nothing yet and are kept for the metal-only
  // change, which holds back the update of a band with a full-scale step.
  assign step_horizontal = accumulate_valid & ~accumulate_word[WORD_BITS-1];
  assign step_vertical = accumulate_valid & accumulate_word[WORD_BITS-1];
  assign band_first_horizontal = step_horizontal & accumulate_first;
  assign band_first_vertical = step_vertical & accumulate_first;
  assign full_scale_horizontal = step_horizontal & accumulate_full_scale;
  assign full_scale_vertical = step_vertical & accumulate_full_scale;

  // Register the full-scale counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_horizontal_full_scale <= 1'b0;
      count_vertical_full_scale <= 1'b0;
    end else begin
      count_horizontal_full_scale <= full_scale_horizontal;
      count_vertical_full_scale <= full_scale_vertical;
    end
  end

  // Share the read port
  assign read_enable = input_read | host_sum_read;
  assign read_address = input_read ? input_word : host_band;

  regfile_128x64 u_band_sums (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (accumulate_valid),
    .write_address (accumulate_word),
    .write_data    (next_sum)
  );

  // Keep last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      written_valid <= written_valid | accumulate_valid;
      decide_valid <= accumulate_valid & accumulate_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_valid) begin
      written_word <= accumulate_word;
      written_sum <= next_sum;
    end
  end

  // Decide band step
  assign own_sum = written_sum[SUM_BITS-1:0];
  assign neighbour_sum = written_sum[2*SUM_BITS-1:SUM_BITS];

  // Widen the dead band by 16 beyond 1/128 of the smaller sum. One gain step moves each of the 16 pixels
  // of a dark band by up to 1 in each of the two tiles of a horizontal seam, so a narrower band lets the
  // two sums cross and swap in every frame of a static image.
  assign step_down_decided = {1'b0, own_sum}
                           > {1'b0, neighbour_sum} + {8'b0, neighbour_sum[SUM_BITS-1:7]} + DEAD_BAND_FLOOR;
  assign step_up_decided = {1'b0, own_sum} + {8'b0, own_sum[SUM_BITS-1:7]} + DEAD_BAND_FLOOR
                         < {1'b0, neighbour_sum};

  // Keep one enable register per seam direction. The two are equal today, and the kept copies give
  // each direction its own net for gating its updates in a metal-only change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_enable_horizontal <= 1'b1;
      update_enable_vertical <= 1'b1;
    end else begin
      update_enable_horizontal <= tracker_enable;
      update_enable_vertical <= tracker_enable;
    end
  end

  assign record = decide_valid
                & (written_word[WORD_BITS-1] ? update_enable_vertical : update_enable_horizontal);

  // Register the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (record) begin
      step_word <= written_word;
      step_up <= step_up_decided;
      step_down <= step_down_decided;
    end
  end

  // Apply a recorded step
  function automatic logic [GAIN_BITS-1:0] stepped(input logic [GAIN_BITS-1:0] gain,
                                                   input logic up,
                                                   input logic down);
    logic raise;
    logic lower;
    raise = up && gain != GAIN_MAX;
    lower = down && gain > GAIN_MIN;
    return gain + {{(GAIN_BITS-1){lower}}, raise | lower};
  endfunction

  // The steps of a frame are not added to all gains at frame_start. A walk writes them back one band
  // a cycle afterwards, and until it has passed a band, every read of that band adds the step itself.

  // Record band steps
  always_ff @(posedge clk) begin
    for (int band = 0; band < BANDS; band++) begin
      if (!rst_n || (step_clear && shared_band == WORD_BITS'(band))) begin
        recorded_up[band] <= 1'b0;
        recorded_down[band] <= 1'b0;
      end else if (step_valid && step_word == WORD_BITS'(band)) begin
        recorded_up[band] <= step_up;
        recorded_down[band] <= step_down;
      end
    end
  end

  // Walk the bands
  assign walk_step = walk_active & ~host_gain_serve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_band <= '0;
    end else begin
      if (frame_start) begin
        walk_active <= 1'b1;
      end else if (walk_step && walk_band == '1) begin
        walk_active <= 1'b0;
      end

      if (walk_step) begin
        walk_band <= walk_band + WORD_BITS'(1);
      end
    end
  end

  // Read gains for the pixels
  assign horizontal_word = {1'b0, gain_horizontal_band};
  assign vertical_word = {1'b1, gain_vertical_band};
  assign horizontal_pending = walk_active && horizontal_word >= walk_band;
  assign vertical_pending = walk_active && vertical_word >= walk_band;

  assign gain_horizontal = stepped(band_gain[horizontal_word],
                                   horizontal_pending & recorded_up[horizontal_word],
                                   horizontal_pending & recorded_down[horizontal_word]);
  assign gain_vertical = stepped(band_gain[vertical_word],
                                 vertical_pending & recorded_up[vertical_word],
                                 vertical_pending & recorded_down[vertical_word]);

  // Share one port between host and walk
  assign shared_band = host_gain_serve ? host_band : walk_band;
  assign shared_pending = walk_active && shared_band >= walk_band;
  assign shared_gain = stepped(band_gain[shared_band],
                               shared_pending & recorded_up[shared_band],
                               shared_pending & recorded_down[shared_band]);

  // A host write drops the band's recorded step, whether the walk has yet to reach it or the frame
  // that recorded it has not ended, so the host value wins.
  assign gain_write = host_gain_write | walk_step;
  assign gain_write_value = host_gain_write ? host_wdata : shared_gain;
  assign step_clear = walk_step | host_gain_write;

  // Write gains
  always_ff @(posedge clk) begin
    for (int band = 0; band < BANDS; band++) begin
      if (!rst_n) begin
        band_gain[band] <= GAIN_RESET;
      end else if (gain_write && shared_band == WORD_BITS'(band)) begin
        band_gain[band] <= gain_write_value;
      end
    end
  end

  // Hold host request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else if (track_host_valid) begin
      host_pending <= 1'b1;
    end else if (host_serve) begin
      host_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (track_host_valid) begin
      host_write <= track_host_write;
      host_offset <= track_host_offset;
      host_wdata <= track_host_wdata[GAIN_BITS-1:0];
    end
  end

  // Decode host offset
  assign host_gain_access = host_offset[9:7] == 3'b010;
  assign host_sum_access = host_offset[9:8] == 2'b10;
  assign host_band = host_gain_access ? host_offset[WORD_BITS-1:0] : host_offset[WORD_BITS:1];
  assign host_sum_read = host_pending & host_sum_access & ~host_write & ~input_read;
  assign host_serve = host_pending & (~host_sum_access | host_write | ~input_read);
  assign host_gain_write = host_pending & host_gain_access & host_write;
  assign host_gain_serve = host_pending & host_gain_access;

  // Answer host
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_sum_return <= 1'b0;
      track_host_rvalid <= 1'b0;
    end else begin
      host_sum_return <= host_sum_read;
      track_host_rvalid <= host_sum_return | (host_serve & ~host_sum_read);
    end
  end

  always_ff @(posedge clk) begin
    if (host_sum_return) begin
      track_host_rdata <= host_offset[0] ? read_data[2*SUM_BITS-1:SUM_BITS] : read_data[SUM_BITS-1:0];
    end else if (host_gain_serve && !host_write) begin
      track_host_rdata <= {{(32-GAIN_BITS){1'b0}}, shared_gain};
    end else begin
      track_host_rdata <= '0;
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

  // Interface rules
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(horizontal_valid && vertical_valid && advance));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(track_host_valid && (host_pending || host_sum_return)));

  // Walk rules. A step that landed on a band ahead of the walk would be applied a frame early. The
  // output side decides a band several cycles after reading it, and frames are far longer than the walk.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(frame_start && walk_active));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(step_valid && walk_active && step_word >= walk_band));

endmodule
