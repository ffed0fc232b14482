// Tile output side

module tile_output
  import weser_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [6:0]            frame_bands,
  input  logic [1:0]            seam_open,

  input  logic                  go,
  input  logic                  hold,
  input  logic                  commit,
  output logic                  ready,
  output logic                  advance,
  output logic                  frame_start,
  output logic                  coef_commit,

  input  logic                  read_slot,
  output logic                  read_request,
  output logic [1:0]            read_bank,
  output logic                  read_pair,
  output logic                  read_final,
  output logic [7:0]            read_address,
  input  logic                  read_valid,
  input  logic [63:0]           read_data [HALF_TAPS],
  input  logic                  read_full_scale,
  input  logic [3:0]            bank_full,
  input  logic [3:0]            bank_first,
  input  logic [3:0]            bank_accepted,

  output logic                  interp_valid,
  output logic [1:0]            interp_set [2],
  output logic [PIXEL_BITS-1:0] interp_taps [2][TAPS],
  input  logic                  interp_out_valid,
  input  logic [PIXEL_BITS-1:0] interp_out_pixel [2],

  output logic                  horizontal_valid,
  output logic                  horizontal_first,
  output logic                  horizontal_last,
  output logic [5:0]            horizontal_band,
  output logic [PIXEL_BITS-1:0] horizontal_own [2],
  output logic [PIXEL_BITS-1:0] horizontal_neighbour [2],
  output logic                  horizontal_own_full_scale,
  output logic                  horizontal_neighbour_full_scale,
  output logic                  vertical_valid,
  output logic                  vertical_first,
  output logic                  vertical_last,
  output logic [5:0]            vertical_band,
  output logic [PIXEL_BITS-1:0] vertical_own,
  output logic [PIXEL_BITS-1:0] vertical_neighbour,
  output logic                  vertical_own_full_scale,
  output logic                  vertical_neighbour_full_scale,
  output logic [5:0]            gain_horizontal_band,
  output logic [5:0]            gain_vertical_band,
  input  logic [GAIN_BITS-1:0]  gain_horizontal,
  input  logic [GAIN_BITS-1:0]  gain_vertical,

  output logic                  row_send,
  output logic [ROW_LINK_BITS-1:0] row_send_data,
  input  logic                  row_head_valid,
  input  logic [ROW_LINK_BITS-1:0] row_head_data,
  output logic                  row_pop,
  output logic                  column_send,
  output logic [COLUMN_LINK_BITS-1:0] column_send_data,
  input  logic                  column_head_valid,
  input  logic [COLUMN_LINK_BITS-1:0] column_head_data,
  output logic                  column_pop,

  output logic                  out_valid,
  output logic [31:0]           out_data,
  output logic                  out_gap,
  output logic                  out_last
);

  localparam int FIFO_DEPTH = 4;
  localparam int SEAM_PIXELS = 2 * HALF_TAPS;
  localparam int PARTIAL_BITS = PIXEL_BITS + GAIN_BITS / 2;
  localparam int PRODUCT_BITS = PIXEL_BITS + GAIN_BITS;
  localparam logic [GAIN_BITS-1:0] UNITY_GAIN = GAIN_BITS'(512);
  localparam logic [8:0] LAST_BEAT = 9'(ROW_BEATS - 1);
  localparam logic [7:0] LAST_WORD = 8'(ROW_WORDS - 1);
  localparam logic [9:0] IDLE_COUNT = 10'h3FF;

  // Row 0 multiplies both pixels. A further seam row multiplies only its odd pixel, which is
  // column 1023 at the last beat, and passes its even pixel.
  localparam int LANES = HALF_TAPS + 1;

  // Map a gain lane to its seam pixel
  function automatic int lane_pixel(int lane);
    return lane < 2 ? lane : 2 * lane - 1;
  endfunction

  // The schedule counts cycles without hold from a row's first feed cycle. A link send and the
  // matching skew buffer read are four cycles apart (transmit register, top stage, input register,
  // buffer), so the schedule has no room for a second top stage.
  localparam int DATA_OUT_DELAY = 3;
  localparam int OWN_DELAY = 4;
  localparam int LINK_CYCLES = 4;
  localparam int GAP_OUT_DELAY = DATA_OUT_DELAY + OWN_DELAY + INTERP_LATENCY;
  localparam logic [9:0] DATA_TAPS = 10'(DATA_OUT_DELAY + ROW_BEATS);
  localparam logic [9:0] GAP_TAPS = 10'(GAP_OUT_DELAY + ROW_BEATS);
  localparam logic [9:0] DATA_SEND = DATA_TAPS - 10'(LINK_CYCLES);
  localparam logic [9:0] GAP_SEND = GAP_TAPS - 10'(LINK_CYCLES);

  // Row lengths keep each gap beat ahead of the next row's first beat. A gap row also waits until
  // the frame's last vertical step is recorded and its last gap beat has taken its coefficients,
  // because the gap row's start applies the new gains and coefficients.
  localparam logic [9:0] DATA_TO_DATA = 10'(ROW_BEATS + 1 + INTERP_LATENCY);
  localparam logic [9:0] GAP_TO_DATA = 10'(GAP_OUT_DELAY - DATA_OUT_DELAY + ROW_BEATS + 1 + INTERP_LATENCY);
  localparam logic [9:0] DATA_TO_GAP = DATA_TAPS + 10'd5;

  logic [5:0]            bands_minus_one;
  logic [9:0]            last_row;

  logic                  next_gap;
  logic [9:0]            next_row;
  logic [1:0]            next_bank;
  logic                  gap_available;
  logic                  data_available;

  logic                  pending_valid;
  logic                  pending_gap;
  logic                  pending_commit;
  logic [9:0]            pending_row;
  logic [1:0]            pending_bank;

  logic                  reader_active;
  logic                  reader_taken;
  logic                  take_row;
  logic                  request_early;

  logic [63:0]           fifo_data [FIFO_DEPTH];
  logic                  fifo_full_scale [FIFO_DEPTH];
  logic [1:0]            fifo_write_pointer;
  logic [1:0]            fifo_read_pointer;
  logic [2:0]            fifo_count;
  logic                  fifo_pop;
  logic [63:0]           head_word [HALF_TAPS];
  logic                  head_full_scale;

  logic [9:0]            feed_count;
  logic                  feed_gap;
  logic [9:0]            feed_row;
  logic [1:0]            feed_seam;
  logic [9:0]            row_length;
  logic                  row_done;
  logic                  start;
  logic                  beat_active;
  logic [8:0]            beat_index;
  logic                  row_zero;
  logic                  last_beat;

  logic                  p1_valid;
  logic                  p1_gap;
  logic [8:0]            p1_index;
  logic [PIXEL_BITS-1:0] p1_pixel [SEAM_PIXELS];
  logic [GAIN_BITS-1:0]  p1_gain [LANES];
  logic                  p1_full_scale;
  logic                  p2_valid;
  logic                  p2_gap;
  logic [8:0]            p2_index;
  logic [PARTIAL_BITS-1:0] p2_low [LANES];
  logic [PARTIAL_BITS-1:0] p2_high [LANES];
  logic [PRODUCT_BITS-1:0] product [LANES];
  logic                  p2_full_scale;
  logic                  p3_valid;
  logic                  p3_gap;
  logic [8:0]            p3_index;
  logic [PIXEL_BITS-1:0] p3_lane [LANES];
  logic [31:0]           p3_pair [HALF_TAPS];
  logic                  p3_full_scale;

  logic [OWN_DELAY-1:0]  own_valid;
  logic [8:0]            own_index [OWN_DELAY];
  logic [ROW_LINK_BITS-1:0] own_data [OWN_DELAY];
  logic                  own_shift;
  logic                  own_clk;
  logic                  grid_valid;
  logic [8:0]            grid_index;
  logic [ROW_LINK_BITS-1:0] grid_own;
  logic [ROW_LINK_BITS-1:0] grid_neighbour;

  logic                  gap_taps;
  logic [COLUMN_LINK_BITS-1:0] first_pixels;
  logic [COLUMN_LINK_BITS-1:0] last_pixels;
  logic [PIXEL_BITS-1:0] east_pixel [HALF_TAPS];
  logic                  east_full_scale;

  logic                  tag_gap_beat [INTERP_LATENCY];
  logic                  tag_gap_row [INTERP_LATENCY];
  logic                  tag_first [INTERP_LATENCY];
  logic                  tag_last [INTERP_LATENCY];

  logic                  data_beat;
  logic                  beat_valid;
  logic [31:0]           beat_data;
  logic                  beat_full_scale;
  logic                  beat_first;
  logic                  beat_last;
  logic                  capture_first;
  logic                  capture_last;
  logic                  first_clk;
  logic                  last_clk;

  assign advance = !hold;

  // Count rows per frame
  always_comb begin
    if (frame_bands == 7'd0 || frame_bands > 7'(MAX_BANDS)) begin
      bands_minus_one = 6'(MAX_BANDS - 1);
    end else begin
      bands_minus_one = 6'(frame_bands - 7'd1);
    end
  end

  assign last_row = {bands_minus_one, 4'hF};

  // Offer the next row
  always_comb begin
    gap_available = bank_first[next_bank];
    for (int row = 0; row < HALF_TAPS; row++) begin
      gap_available &= bank_full[next_bank + 2'(row)] && bank_accepted[next_bank + 2'(row)];
    end
  end

  assign data_available = bank_full[next_bank];
  assign ready = !pending_valid && (next_gap ? gap_available : data_available);

  // Queue a started row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_gap <= 1'b1;
      next_row <= '0;
      next_bank <= '0;
      pending_valid <= 1'b0;
    end else begin
      if (go) begin
        pending_valid <= 1'b1;
        if (next_gap) begin
          next_gap <= 1'b0;
        end else begin
          next_bank <= next_bank + 2'd1;
          if (next_row == last_row) begin
            next_gap <= 1'b1;
            next_row <= '0;
          end else begin
            next_row <= next_row + 10'd1;
          end
        end
      end
      if (start) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_gap <= 1'b0;
      pending_commit <= 1'b0;
    end else if (go) begin
      pending_gap <= next_gap;
      pending_commit <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      pending_row <= next_row;
      pending_bank <= next_bank;
    end
  end

  // Read the queued row ahead of the feed
  assign take_row = !reader_active && pending_valid && !reader_taken;
  assign read_request = reader_active && read_slot
                     && 3'(fifo_count) + 3'(read_valid) + 3'(request_early) < 3'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_taken <= 1'b0;
      request_early <= 1'b0;
    end else begin
      request_early <= read_request;
      if (take_row) begin
        reader_active <= 1'b1;
        reader_taken <= 1'b1;
      end else if (read_request && read_address == LAST_WORD) begin
        reader_active <= 1'b0;
      end
      if (start) begin
        reader_taken <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_row) begin
      read_address <= '0;
      read_bank <= pending_bank;
      read_pair <= pending_gap;
      read_final <= !pending_gap;
    end else if (read_request) begin
      read_address <= read_address + 8'd1;
    end
  end

  // Prefetch bank words
  assign fifo_pop = advance && beat_active && beat_index[0];
  assign head_word[0] = fifo_data[fifo_read_pointer];
  assign head_full_scale = fifo_full_scale[fifo_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (read_valid) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(read_valid) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      fifo_data[fifo_write_pointer] <= read_data[0];
      fifo_full_scale[fifo_write_pointer] <= read_full_scale;
    end
  end

  // Gate the further seam rows outside gap rows
  if (HALF_TAPS > 1) begin : g_pair
    logic pair_early;
    logic pair_late;

    always_ff @(posedge clk) begin
      pair_early <= read_pair;
      pair_late <= pair_early;
    end

    for (genvar row = 1; row < HALF_TAPS; row++) begin : g_row
      logic [63:0] seam_data [FIFO_DEPTH];
      logic        seam_clk;

      clock_gate u_fifo_gate (
        .clk         (clk),
        .enable      (read_valid && pair_late),
        .test_enable (test_mode),
        .gated_clk   (seam_clk)
      );

      always_ff @(posedge seam_clk) begin
        if (read_valid) begin
          seam_data[fifo_write_pointer] <= read_data[row];
        end
      end

      assign head_word[row] = seam_data[fifo_read_pointer];
    end
  end

  // Start a row
  always_comb begin
    if (feed_gap) begin
      row_length = GAP_TO_DATA;
    end else if (pending_gap) begin
      row_length = DATA_TO_GAP;
    end else begin
      row_length = DATA_TO_DATA;
    end
  end

  assign row_done = feed_count >= row_length - 10'd1;
  assign start = advance && pending_valid && row_done && fifo_count != '0;
  assign frame_start = start && pending_gap;
  assign coef_commit = start && pending_gap && pending_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_count <= IDLE_COUNT;
    end else if (start) begin
      feed_count <= '0;
    end else if (advance && feed_count != IDLE_COUNT) begin
      feed_count <= feed_count + 10'd1;
    end
  end

  // Latch the seam switches at every row start, because they change with the go of a gap row
  // while the previous row is still running.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_gap <= 1'b0;
      feed_row <= '0;
      feed_seam <= '0;
    end else if (start) begin
      feed_gap <= pending_gap;
      feed_row <= pending_row;
      feed_seam <= seam_open;
    end
  end

  // Read band gains
  assign beat_active = !feed_count[9];
  assign beat_index = feed_count[8:0];
  assign row_zero = feed_gap || feed_row == '0;
  assign last_beat = beat_index == LAST_BEAT;
  assign gain_horizontal_band = beat_index[8:3];
  assign gain_vertical_band = feed_gap ? 6'd0 : feed_row[9:4];

  // Feed two pixels of each seam row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else if (advance) begin
      p1_valid <= beat_active;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p1_gap <= feed_gap;
      p1_index <= beat_index;
      p1_full_scale <= head_full_scale;
      for (int row = 0; row < HALF_TAPS; row++) begin
        p1_pixel[2*row] <= beat_index[0] ? head_word[row][47:32] : head_word[row][15:0];
        p1_pixel[2*row+1] <= beat_index[0] ? head_word[row][63:48] : head_word[row][31:16];
      end
      p1_gain[0] <= row_zero ? gain_horizontal : UNITY_GAIN;
      p1_gain[1] <= row_zero ? gain_horizontal : (last_beat ? gain_vertical : UNITY_GAIN);
      for (int lane = 2; lane < LANES; lane++) begin
        p1_gain[lane] <= last_beat ? gain_vertical : UNITY_GAIN;
      end
    end
  end

  // Multiply by the band gain in two stages
  always_ff @(posedge clk) begin
    if (advance) begin
      p2_gap <= p1_gap;
      p2_index <= p1_index;
      p2_full_scale <= p1_full_scale;
      for (int lane = 0; lane < LANES; lane++) begin
        p2_low[lane] <= PARTIAL_BITS'(p1_pixel[lane_pixel(lane)]) * PARTIAL_BITS'(p1_gain[lane][4:0]);
        p2_high[lane] <= PARTIAL_BITS'(p1_pixel[lane_pixel(lane)]) * PARTIAL_BITS'(p1_gain[lane][9:5]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      product[lane] = PRODUCT_BITS'(p2_low[lane]) + (PRODUCT_BITS'(p2_high[lane]) << 5);
    end
  end

  // Scale and saturate
  always_ff @(posedge clk) begin
    if (advance) begin
      p3_gap <= p2_gap;
      p3_index <= p2_index;
      p3_full_scale <= p2_full_scale;
      for (int lane = 0; lane < LANES; lane++) begin
        p3_lane[lane] <= product[lane][PRODUCT_BITS-1] ? '1 : product[lane][PRODUCT_BITS-2:9];
      end
    end
  end

  assign p3_pair[0] = {p3_lane[1], p3_lane[0]};

  // Pass the even pixels of further seam rows
  for (genvar row = 1; row < HALF_TAPS; row++) begin : g_pass
    logic [PIXEL_BITS-1:0] pass_early;
    logic [PIXEL_BITS-1:0] pass_late;

    always_ff @(posedge clk) begin
      if (advance) begin
        pass_early <= p1_pixel[2*row];
        pass_late <= pass_early;
      end
    end

    assign p3_pair[row] = {p3_lane[row+1], pass_late};
  end

  // Send seam rows to the vertical neighbour
  assign row_send = advance && p3_valid && p3_gap;

  always_comb begin
    for (int row = 0; row < HALF_TAPS; row++) begin
      row_send_data[32*row +: 32] = p3_pair[row];
    end
    row_send_data[ROW_LINK_FLAG] = p3_full_scale;
  end

  // Delay own seam rows to meet the neighbour's
  assign own_shift = advance && (row_send || |own_valid[OWN_DELAY-2:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= '0;
    end else if (advance) begin
      own_valid <= {own_valid[OWN_DELAY-2:0], row_send};
    end
  end

  clock_gate u_own_gate (
    .clk         (clk),
    .enable      (own_shift),
    .test_enable (test_mode),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    if (own_shift) begin
      own_index[0] <= p3_index;
      own_data[0] <= row_send_data;
      for (int stage = 1; stage < OWN_DELAY; stage++) begin
        own_index[stage] <= own_index[stage-1];
        own_data[stage] <= own_data[stage-1];
      end
    end
  end

  // Mirror a closed horizontal seam
  assign grid_valid = own_valid[OWN_DELAY-1];
  assign grid_index = own_index[OWN_DELAY-1];
  assign grid_own = own_data[OWN_DELAY-1];
  assign grid_neighbour = feed_seam[0] ? row_head_data : grid_own;
  assign row_pop = advance && grid_valid;

  // Mirror a closed east seam
  assign gap_taps = feed_count == (feed_gap ? GAP_TAPS : DATA_TAPS);
  assign column_pop = advance && gap_taps;

  always_comb begin
    for (int column = 0; column < HALF_TAPS; column++) begin
      if (feed_seam[1]) begin
        east_pixel[column] = column_head_data[PIXEL_BITS*column +: PIXEL_BITS];
      end else begin
        east_pixel[column] = last_pixels[PIXEL_BITS*(HALF_TAPS-1-column) +: PIXEL_BITS];
      end
    end
  end

  // Mirror the edge flag likewise
  assign east_full_scale = feed_seam[1] ? column_head_data[COLUMN_LINK_FLAG] : last_pixels[COLUMN_LINK_FLAG];

  // Send the first pixels to the west neighbour
  assign column_send = advance && feed_count == (feed_gap ? GAP_SEND : DATA_SEND);
  assign column_send_data = first_pixels;

  // Select interpolator taps
  assign interp_valid = grid_valid || gap_taps;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      interp_set[lane] = grid_valid ? 2'd0 : 2'(lane + 1);
      for (int tap = 0; tap < HALF_TAPS; tap++) begin
        if (grid_valid) begin
          interp_taps[lane][tap] = grid_own[32*(HALF_TAPS-1-tap) + 16*lane +: 16];
          interp_taps[lane][HALF_TAPS+tap] = grid_neighbour[32*tap + 16*lane +: 16];
        end else begin
          interp_taps[lane][tap] = last_pixels[PIXEL_BITS*tap +: PIXEL_BITS];
          interp_taps[lane][HALF_TAPS+tap] = east_pixel[tap];
        end
      end
    end
  end

  // Follow interpolator results
  always_ff @(posedge clk) begin
    if (advance) begin
      tag_gap_beat[0] <= !grid_valid;
      tag_gap_row[0] <= grid_valid || feed_gap;
      tag_first[0] <= grid_valid && grid_index == '0;
      tag_last[0] <= grid_valid && grid_index == LAST_BEAT;
      for (int stage = 1; stage < INTERP_LATENCY; stage++) begin
        tag_gap_beat[stage] <= tag_gap_beat[stage-1];
        tag_gap_row[stage] <= tag_gap_row[stage-1];
        tag_first[stage] <= tag_first[stage-1];
        tag_last[stage] <= tag_last[stage-1];
      end
    end
  end

  // Feed the tracker
  assign horizontal_valid = grid_valid;
  assign horizontal_first = grid_index[2:0] == 3'd0;
  assign horizontal_last = grid_index[2:0] == 3'd7;
  assign horizontal_band = grid_index[8:3];
  assign horizontal_own[0] = grid_own[15:0];
  assign horizontal_own[1] = grid_own[31:16];
  assign horizontal_neighbour[0] = grid_neighbour[15:0];
  assign horizontal_neighbour[1] = grid_neighbour[31:16];
  assign horizontal_own_full_scale = grid_own[ROW_LINK_FLAG];
  assign horizontal_neighbour_full_scale = grid_neighbour[ROW_LINK_FLAG];

  assign vertical_valid = gap_taps && !feed_gap;
  assign vertical_first = feed_row[3:0] == 4'd0;
  assign vertical_last = feed_row[3:0] == 4'hF;
  assign vertical_band = feed_row[9:4];
  assign vertical_own = last_pixels[COLUMN_LINK_FLAG-1 -: PIXEL_BITS];
  assign vertical_neighbour = east_pixel[0];
  assign vertical_own_full_scale = last_pixels[COLUMN_LINK_FLAG];
  assign vertical_neighbour_full_scale = east_full_scale;

  // Merge beats
  assign data_beat = p3_valid && !p3_gap;
  assign beat_valid = data_beat || interp_out_valid;

  always_comb begin
    if (data_beat) begin
      beat_data = p3_pair[0];
      beat_full_scale = p3_full_scale;
      beat_first = p3_index == '0;
      beat_last = p3_index == LAST_BEAT;
      out_gap = 1'b0;
      out_last = 1'b0;
    end else begin
      beat_data = {interp_out_pixel[1], interp_out_pixel[0]};
      beat_full_scale = 1'b0;
      beat_first = tag_first[INTERP_LATENCY-1];
      beat_last = tag_last[INTERP_LATENCY-1];
      out_gap = interp_out_valid && tag_gap_row[INTERP_LATENCY-1];
      out_last = interp_out_valid && tag_gap_beat[INTERP_LATENCY-1];
    end
  end

  assign out_valid = advance && beat_valid;
  assign out_data = beat_data;

  // Keep each row's first and last pixels with their flags
  assign capture_first = out_valid && beat_first;
  assign capture_last = out_valid && beat_last;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (capture_first),
    .test_enable (test_mode),
    .gated_clk   (first_clk)
  );

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (capture_last),
    .test_enable (test_mode),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge first_clk) begin
    if (capture_first) begin
      first_pixels <= {beat_full_scale, beat_data[COLUMN_LINK_FLAG-1:0]};
    end
  end

  always_ff @(posedge last_clk) begin
    if (capture_last) begin
      last_pixels <= {beat_full_scale, beat_data[31 -: COLUMN_LINK_FLAG]};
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

  // Check the go handshake
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) go |-> ready);

  // Check the prefetch level
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) advance && beat_active |-> fifo_count != '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) read_valid |-> fifo_count < 3'(FIFO_DEPTH) || fifo_pop);

  // Check neighbour pixels arrive in time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) row_pop && feed_seam[0] |-> row_head_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) column_pop && feed_seam[1] |-> column_head_valid);

  // Check one beat source
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(data_beat && interp_out_valid));

endmodule
