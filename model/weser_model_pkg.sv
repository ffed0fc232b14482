// Weser-TSC reference model

package weser_model_pkg;

  localparam int TILES = 8;
  localparam int TAPS = weser_pkg::TAPS;
  localparam int HALF_TAPS = TAPS / 2;
  localparam int ROW_PIXELS = 1024;
  localparam int ROW_BEATS = 512;
  localparam int ROW_SLOTS = 513;
  localparam int BAND_PIXELS = 16;
  localparam int BANDS = 64;
  localparam int GAIN_WORDS = 128;
  localparam int PROFILE_ENTRIES = 4096;
  localparam int WINDOW = 257;
  localparam int GAP_ROW = -1;
  localparam int GAIN_RESET = 512;
  localparam int GAIN_LOW = 256;
  localparam int GAIN_HIGH = 1023;
  localparam int INIT_CYCLES = 600;

  // Count a report from the port's start of frame to the sequencer's input register, one cycle more through
  // the input slice of tiles 4 to 6, and a drop from the window's end to the first port beat it discards,
  // one cycle less through the slice
  localparam int REPORT_CYCLES = 6;
  localparam int DROP_CYCLES = 4;

  // Count a delayed report from the port's tready rising again, one cycle less through the slice. A start of
  // frame after filler reports as the filler ends, one that waited in the partition's input register as the
  // input takes it.
  localparam int FILLER_REPORT_CYCLES = 3;
  localparam int WAITED_REPORT_CYCLES = 4;

  // A start of frame has waited in the input register if tready is seen low this soon after it, two cycles
  // later through the slice
  localparam int WAIT_SEEN_CYCLES = 2;

  // A start of frame this close to a low tready may have waited without the port showing it, so its report
  // is noted when it lands this close to a window's edge
  localparam int STALL_GUARD = 8;
  localparam int WINDOW_GUARD = 12;

  // One gain step moves each pixel of a dark band by up to 1, so the dead band has a floor of 16
  localparam int DEAD_BAND_FLOOR = 16;

  // A COMMIT acknowledged this close to a frame start may be applied there or at the next one
  localparam int COMMIT_GUARD = 256;

  // A pixel read this close before a profile write request may see either entry
  localparam int PROFILE_GUARD = 32;

  // A drop that meets a stalled input also discards the beats still in its input registers, up to 4
  localparam int DROP_SLACK = 4;

  // Counter indices, in register order from offset 0x030
  localparam int SHORT_ROWS = 0;
  localparam int LONG_ROWS = 1;
  localparam int EARLY_FRAMES = 2;
  localparam int RESTARTED_FRAMES = 3;
  localparam int DROPPED_BEATS = 4;
  localparam int DROPPED_FRAMES = 5;
  localparam int COUNTERS = 6;

  // Full-scale counter indices, at offsets 0x036 and 0x037
  localparam int FULL_SCALE_HORIZONTAL = 0;
  localparam int FULL_SCALE_VERTICAL = 1;
  localparam int FULL_SCALE = 65535;

  // Coefficient sets
  localparam int SET_V = 0;
  localparam int SET_A = 1;
  localparam int SET_B = 2;

  localparam bit [31:0] TOP_ID = {28'h5754_010, 4'(TAPS)};

  // Revision of the partition that the model computes. The A1 bench sets A1 once, before the first reset.
  typedef enum int {REVISION_A0, REVISION_A1} revision_e;
  revision_e revision = REVISION_A0;

  typedef enum int {WAIT_SOF, IN_FRAME} input_state_e;
  typedef enum int {FRAME_OPEN, FRAME_PENDING, FRAME_ACCEPTED, FRAME_DROPPED} frame_state_e;
  typedef int tap_list_t [$];

  typedef struct {
    bit [127:0] data;
    bit [15:0] keep;
    bit last;
    bit [1:0] user;
  } observed_beat_t;

  typedef struct {
    int frame;
    int tile;
    int word;
    longint own;
    longint neighbour;
  } sum_record_t;

  typedef struct {
    int tile;
    int word;
    int half;
    bit [31:0] value;
    int first_frame;
    int last_frame;
  } sum_read_t;

  typedef struct {
    int tile;
    int entry;
    bit [15:0] old_value;
    bit [15:0] new_value;
    longint request_cycle;
    longint ack_cycle;
  } profile_write_t;

  // A tile's profile port as it would be had an abandoned PROFILE_DATA write not landed
  typedef struct {
    int address;
    int entry;
    bit [15:0] value;
    bit known;
  } profile_undo_t;

  // Arithmetic

  function automatic int signed_field(int value, int width);
    int field = value & ((1 << width) - 1);
    if (field >= (1 << (width - 1))) begin
      return field - (1 << width);
    end
    return field;
  endfunction

  function automatic longint floor_divide(longint numerator, longint denominator);
    longint quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0))) begin
      quotient = quotient - 1;
    end
    return quotient;
  endfunction

  function automatic longint round_half_even(longint numerator, longint denominator);
    longint quotient = floor_divide(numerator, denominator);
    longint twice_remainder = 2 * (numerator - quotient * denominator);
    if (twice_remainder > denominator || (twice_remainder == denominator && quotient % 2 != 0)) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic int clamp_pixel(longint value);
    if (value < 0) begin
      return 0;
    end
    if (value > 65535) begin
      return 65535;
    end
    return int'(value);
  endfunction

  function automatic int profile_correct(int pixel, int entry);
    int gain = (entry >> 6) & 1023;
    int offset = signed_field(entry, 6);
    return clamp_pixel(floor_divide(longint'(pixel) * gain, 512) + offset);
  endfunction

  function automatic int band_correct(int pixel, int gain);
    longint value = (longint'(pixel) * gain) / 512;
    return (value > 65535) ? 65535 : int'(value);
  endfunction

  // A0 truncates the filter's sum, A1 rounds it half to even
  function automatic int interpolate(tap_list_t coefficient, tap_list_t pixel, bit round_even = 1'b0);
    longint sum = 0;
    foreach (coefficient[tap]) begin
      sum += longint'(coefficient[tap]) * pixel[tap];
    end
    return clamp_pixel(round_even ? round_half_even(sum, 1024) : floor_divide(sum, 1024));
  endfunction

  function automatic int tracker_step(longint own, longint neighbour);
    if (own > neighbour + neighbour / 128 + DEAD_BAND_FLOOR) begin
      return -1;
    end
    if (own + own / 128 + DEAD_BAND_FLOOR < neighbour) begin
      return 1;
    end
    return 0;
  endfunction

  // A step lowers a gain only above 256 and raises it only below 1023, so a host value below 256 can
  // only rise
  function automatic int stepped_gain(int gain, int step);
    if (step > 0 && gain < GAIN_HIGH) begin
      return gain + 1;
    end
    if (step < 0 && gain > GAIN_LOW) begin
      return gain - 1;
    end
    return gain;
  endfunction

  function automatic int reset_coefficient(int set, int tap);
    tap_list_t vertical;
    tap_list_t east;
    if (TAPS == 2) begin
      vertical = '{683, 341};
      east = '{341, 683};
    end else begin
      vertical = '{-307, 1024, 512, -205};
      east = '{-205, 512, 1024, -307};
    end
    return (set == SET_B) ? east[tap] : vertical[tap];
  endfunction

  function automatic bit [31:0] tile_id(int tile);
    return {20'h0, 4'(TAPS), 5'h0, 3'(tile)};
  endfunction

  // Taps across a vertical seam, mirrored about column 1023 when the seam is closed
  function automatic tap_list_t vertical_taps(int own [ROW_PIXELS], int east [ROW_PIXELS], bit open);
    tap_list_t taps;
    for (int index = 0; index < HALF_TAPS; index++) begin
      taps.push_back(own[ROW_PIXELS - HALF_TAPS + index]);
    end
    for (int index = 0; index < HALF_TAPS; index++) begin
      taps.push_back(open ? east[index] : own[ROW_PIXELS - 1 - index]);
    end
    return taps;
  endfunction

  function automatic int neighbour_tile(int tile);
    return (tile < 4) ? tile + 4 : tile - 4;
  endfunction

  // Seam switch bits: horizontal seam of a tile, then its east seam
  function automatic int horizontal_seam_bit(int tile);
    return tile % 4;
  endfunction

  function automatic bit east_seam_open(bit [9:0] seams, int tile);
    if (tile == 3 || tile == 7) begin
      return 1'b0;
    end
    return (tile < 4) ? seams[4 + tile] : seams[7 + tile - 4];
  endfunction

  function automatic bit horizontal_seam_open(bit [9:0] seams, int tile);
    return seams[horizontal_seam_bit(tile)];
  endfunction

  // Stored row, with the pixels the hardware may legally differ on

  class pixel_row;
    bit [15:0] pixel [ROW_PIXELS];
    bit [15:0] alternative [int];
    bit full_scale [ROW_PIXELS];

    function bit band_full_scale(int band);
      for (int column = BAND_PIXELS * band; column < BAND_PIXELS * (band + 1); column++) begin
        if (full_scale[column]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction
  endclass

  class tile_frame;
    int tile;
    int tag;
    frame_state_e state;
    pixel_row rows [$];
  endclass

  // Start-of-frame report on its way to the sequencer
  typedef struct {
    longint taken;
    longint arrival;
    int tile;
    tile_frame frame;
    bit late;
  } report_t;

  class output_frame;
    int index;
    tile_frame tile [TILES];
  endclass

  class expected_row;
    int frame;
    int row;
    int base_tile;
    bit [127:0] data [ROW_SLOTS];
    bit [127:0] alternative [ROW_SLOTS];
    bit [7:0] alternative_mask [ROW_SLOTS];
  endclass

  // Output side state that a COMMIT at a frame boundary can fork

  class output_state;
    int coefficient [TILES][3][TAPS];
    bit [9:0] seams;
    int gain [TILES][GAIN_WORDS];
    int frame_gain [TILES][GAIN_WORDS];
    int step [TILES][GAIN_WORDS];
    longint sum_own [TILES][GAIN_WORDS];
    longint sum_neighbour [TILES][GAIN_WORDS];
    bit sum_valid [TILES][GAIN_WORDS];
    bit met_full_scale [TILES][GAIN_WORDS];
    int full_scale [TILES][2];
    int applied_commit;
    int commit_frame;
    sum_record_t history [$];
    expected_row expected [2][$];
    int consumed [2];
    string label;

    function new();
      for (int tile = 0; tile < TILES; tile++) begin
        for (int set = 0; set < 3; set++) begin
          for (int tap = 0; tap < TAPS; tap++) begin
            coefficient[tile][set][tap] = reset_coefficient(set, tap);
          end
        end
        for (int word = 0; word < GAIN_WORDS; word++) begin
          gain[tile][word] = GAIN_RESET;
          frame_gain[tile][word] = GAIN_RESET;
          step[tile][word] = 0;
          sum_own[tile][word] = 0;
          sum_neighbour[tile][word] = 0;
          sum_valid[tile][word] = 1'b0;
          met_full_scale[tile][word] = 1'b0;
        end
        full_scale[tile] = '{0, 0};
      end
      seams = 10'h3FF;
      applied_commit = 0;
      commit_frame = -1;
      consumed[0] = 0;
      consumed[1] = 0;
      label = "single";
    endfunction

    function int filter(int tile, int set, tap_list_t pixel);
      tap_list_t taps;
      for (int tap = 0; tap < TAPS; tap++) begin
        taps.push_back(coefficient[tile][set][tap]);
      end
      return interpolate(taps, pixel, revision == REVISION_A1);
    endfunction

    function void count_full_scale(int tile, int index, int steps);
      full_scale[tile][index] = (full_scale[tile][index] + steps > 65535) ? 65535
                                                                           : full_scale[tile][index] + steps;
    endfunction

    function output_state copy();
      output_state other = new();
      other.coefficient = coefficient;
      other.seams = seams;
      other.gain = gain;
      other.frame_gain = frame_gain;
      other.step = step;
      other.sum_own = sum_own;
      other.sum_neighbour = sum_neighbour;
      other.sum_valid = sum_valid;
      other.met_full_scale = met_full_scale;
      other.full_scale = full_scale;
      other.applied_commit = applied_commit;
      other.commit_frame = commit_frame;
      other.history = history;
      other.expected[0] = expected[0];
      other.expected[1] = expected[1];
      other.consumed = consumed;
      other.label = label;
      return other;
    endfunction
  endclass

  // Whole block

  class weser_model;
    longint now;
    int mismatches;
    int warnings;
    string messages [$];
    bit in_reset;
    bit verbose;

    // Top registers
    int frame_bands;
    int seam_stage;
    int frames_accepted;
    int frames_dropped;
    int commit_count;
    longint commit_ack_cycle;

    // Tile registers
    int control [TILES];
    int profile_address [TILES];
    bit [15:0] profile [TILES][PROFILE_ENTRIES];
    bit profile_known [TILES][PROFILE_ENTRIES];
    int coefficient_stage [TILES][3][TAPS];
    longint init_cycle [TILES];
    int counter [TILES][COUNTERS];
    bit beats_fuzzy [TILES];
    profile_write_t profile_writes [$];
    bit [31:0] uncertain [int];
    profile_undo_t profile_undo [int];

    // Tile inputs
    input_state_e input_state [TILES];
    bit long_drop [TILES];
    tile_frame input_frame [TILES];
    tile_frame late_report [TILES];
    bit late_stalled [TILES];
    int late_cycles [TILES];
    longint ready_low [TILES];
    pixel_row input_row [TILES];
    int input_row_index [TILES];
    int input_beat_index [TILES];
    pixel_row zero_row;

    // Recent input beats, for profile writes that land on a pixel already taken
    longint recent_cycle [TILES][$];
    pixel_row recent_row [TILES][$];
    int recent_row_index [TILES][$];
    int recent_beat [TILES][$];
    bit [31:0] recent_data [TILES][$];

    // Row sequencer, in the cycles of the sequencer's inputs
    report_t reports [$];
    bit window_open;
    longint window_start;
    longint window_closed;
    bit [TILES-1:0] window_reported;
    tile_frame window_frame [TILES];

    // Drops on their way to the tiles, in port cycles
    tile_frame drop_frame [TILES];
    longint drop_cycle [TILES];
    longint drop_watch [TILES];

    // Output side
    output_frame frames [$];
    output_frame current;
    int generated_row;
    int frame_count;
    output_state candidate [$];
    observed_beat_t pending [2][$];
    longint stall_since [2];
    sum_read_t sum_reads [$];
    bit keep_history;

    function new();
      zero_row = new();
      for (int tile = 0; tile < TILES; tile++) begin
        for (int entry = 0; entry < PROFILE_ENTRIES; entry++) begin
          profile[tile][entry] = 16'h0000;
          profile_known[tile][entry] = 1'b0;
        end
      end
      mismatches = 0;
      warnings = 0;
      keep_history = 1'b0;
      verbose = 1'b0;
      now = 0;
      reset_core();
      in_reset = 1'b1;
    endfunction

    // Messages

    function void mismatch(string text);
      mismatches++;
      messages.push_back(text);
    endfunction

    function void trace(string text);
      if (verbose) begin
        messages.push_back({"note: ", text});
      end
    endfunction

    function void warning(string text);
      warnings++;
      messages.push_back({"note: ", text});
    endfunction

    // Resets

    function void reset_core();
      frame_bands = 64;
      seam_stage = 10'h3FF;
      frames_accepted = 0;
      frames_dropped = 0;
      commit_count = 0;
      commit_ack_cycle = -1;
      for (int tile = 0; tile < TILES; tile++) begin
        control[tile] = 2;
        profile_address[tile] = 0;
        init_cycle[tile] = -100000;
        beats_fuzzy[tile] = 1'b0;
        for (int index = 0; index < COUNTERS; index++) begin
          counter[tile][index] = 0;
        end
        for (int set = 0; set < 3; set++) begin
          for (int tap = 0; tap < TAPS; tap++) begin
            coefficient_stage[tile][set][tap] = reset_coefficient(set, tap);
          end
        end
        input_state[tile] = WAIT_SOF;
        long_drop[tile] = 1'b0;
        input_frame[tile] = null;
        late_report[tile] = null;
        late_stalled[tile] = 1'b0;
        late_cycles[tile] = FILLER_REPORT_CYCLES;
        ready_low[tile] = -100000;
        drop_frame[tile] = null;
        drop_cycle[tile] = 0;
        drop_watch[tile] = -100000;
        input_row[tile] = null;
        input_row_index[tile] = 0;
        input_beat_index[tile] = 0;
        recent_cycle[tile].delete();
        recent_row[tile].delete();
        recent_row_index[tile].delete();
        recent_beat[tile].delete();
        recent_data[tile].delete();
        window_frame[tile] = null;
      end
      profile_writes.delete();
      uncertain.delete();
      for (int tile = 0; tile < TILES; tile++) begin
        forget_profile_undo(tile);
      end
      reports.delete();
      window_open = 1'b0;
      window_start = 0;
      window_closed = -100000;
      window_reported = '0;
      frames.delete();
      current = null;
      generated_row = GAP_ROW;
      candidate.delete();
      begin
        output_state fresh = new();
        candidate.push_back(fresh);
      end
      pending[0].delete();
      pending[1].delete();
      stall_since[0] = -1;
      stall_since[1] = -1;
      sum_reads.delete();
    endfunction

    // Compare what the outputs showed so far, then reset the core domain
    function void assert_core_reset();
      process_pending();
      for (int out = 0; out < 2; out++) begin
        if (pending[out].size() != 0) begin
          mismatch($sformatf("%s output showed %0d beats before rst_n that no input row explains",
                             out == 0 ? "upper" : "lower", pending[out].size()));
        end
      end
      check_sum_reads(1);
      reset_core();
      in_reset = 1'b1;
    endfunction

    function void release_core_reset();
      in_reset = 1'b0;
    endfunction

    function int frame_rows();
      int bands = (frame_bands == 0 || frame_bands > 64) ? 64 : frame_bands;
      return 16 * bands;
    endfunction

    // Tile input

    function void remember_beat(int tile, pixel_row row, int row_index, int beat, bit [31:0] data);
      recent_cycle[tile].push_back(now);
      recent_data[tile].push_back(data);
      recent_row[tile].push_back(row);
      recent_row_index[tile].push_back(row_index);
      recent_beat[tile].push_back(beat);
      while (recent_cycle[tile].size() > 0 && recent_cycle[tile][0] < now - PROFILE_GUARD) begin
        void'(recent_cycle[tile].pop_front());
        void'(recent_row[tile].pop_front());
        void'(recent_row_index[tile].pop_front());
        void'(recent_beat[tile].pop_front());
        void'(recent_data[tile].pop_front());
      end
    endfunction

    function int profile_entry(int tile, int row, int column);
      if (!control[tile][0]) begin
        return -1;
      end
      if (row < 2) begin
        return row * ROW_PIXELS + column;
      end
      if (column == 0) begin
        return 2048 + row;
      end
      if (column == ROW_PIXELS - 1) begin
        return 3072 + row;
      end
      return -1;
    endfunction

    function void store_pixel(int tile, pixel_row row, int row_index, int column, int value);
      int entry = profile_entry(tile, row_index, column);
      row.full_scale[column] = (value == FULL_SCALE);
      if (entry < 0) begin
        row.pixel[column] = value[15:0];
        return;
      end
      if (!profile_known[tile][entry]) begin
        warning($sformatf("tile %0d row %0d column %0d reads profile entry %0d before it was written",
                          tile, row_index, column, entry));
      end
      row.pixel[column] = profile_correct(value, profile[tile][entry]);

      // Give the other entry where a host write is still in flight
      foreach (profile_writes[index]) begin
        if (profile_writes[index].tile == tile && profile_writes[index].entry == entry &&
            (profile_writes[index].ack_cycle < 0 || now <= profile_writes[index].ack_cycle)) begin
          int other = profile_writes[index].ack_cycle < 0 ? profile_writes[index].new_value
                                                          : profile_writes[index].old_value;
          row.alternative[column] = profile_correct(value, other);
        end
      end
    endfunction

    function void start_frame(int tile, int tag, bit after_filler);
      tile_frame frame = new();
      frame.tile = tile;
      frame.tag = tag;
      frame.state = FRAME_OPEN;
      input_frame[tile] = frame;
      input_state[tile] = IN_FRAME;
      input_row[tile] = new();
      input_row_index[tile] = 0;
      input_beat_index[tile] = 0;
      if (after_filler) begin
        late_report[tile] = frame;
        late_stalled[tile] = 1'b0;
        late_cycles[tile] = FILLER_REPORT_CYCLES;
      end else begin
        report(tile, frame, now + REPORT_CYCLES + slice_cycles(tile), 1'b0);
      end
    endfunction

    function void finish_row(int tile);
      tile_frame frame = input_frame[tile];
      frame.rows.push_back(input_row[tile]);
      input_row[tile] = new();
      input_row_index[tile]++;
      input_beat_index[tile] = 0;
      if (input_row_index[tile] == frame_rows()) begin
        input_state[tile] = WAIT_SOF;
        input_frame[tile] = null;
      end
    endfunction

    function void count(int tile, int index);
      if (counter[tile][index] < 65535) begin
        counter[tile][index]++;
      end
    endfunction

    // Fill the rest of the frame with zero rows after an early start of frame
    function void fill_frame(int tile);
      tile_frame frame = input_frame[tile];
      int beat = input_beat_index[tile];
      pixel_row row = input_row[tile];
      for (int column = 2 * beat; column < ROW_PIXELS; column++) begin
        row.pixel[column] = 16'h0000;
      end

      // Mark the pixels taken before the early start, which the hardware may also zero
      for (int column = 0; column < 2 * beat; column++) begin
        row.alternative[column] = 16'h0000;
      end
      frame.rows.push_back(row);
      for (int index = input_row_index[tile] + 1; index < frame_rows(); index++) begin
        frame.rows.push_back(zero_row);
      end
      input_frame[tile] = null;
      input_state[tile] = WAIT_SOF;
    endfunction

    // A frame that starts after filler reports when the filler is done, and one whose start of frame waits
    // in the partition's input register reports when the input takes it. The input shows both by raising
    // tready again once it has dropped.
    function void input_ready(int tile, bit ready);
      if (in_reset) begin
        return;
      end
      if (!ready) begin
        ready_low[tile] = now;
        if (now <= drop_watch[tile]) begin
          beats_fuzzy[tile] = 1'b1;
        end
        foreach (reports[index]) begin
          if (reports[index].tile == tile && !reports[index].late &&
              now - reports[index].taken <= WAIT_SEEN_CYCLES * (1 + slice_cycles(tile))) begin
            trace($sformatf("tile %0d start of frame waits in the input register", tile));
            late_report[tile] = reports[index].frame;
            late_cycles[tile] = WAITED_REPORT_CYCLES;
            reports.delete(index);
            break;
          end
        end
      end
      if (late_report[tile] == null) begin
        return;
      end
      if (!ready) begin
        late_stalled[tile] = 1'b1;
      end else if (late_stalled[tile]) begin
        report(tile, late_report[tile], now + late_cycles[tile] - slice_cycles(tile), 1'b1);
        late_report[tile] = null;
      end
    endfunction

    function void input_beat(int tile, bit [31:0] data, bit last, bit user, int tag);
      if (in_reset) begin
        return;
      end
      apply_drop(tile);

      // Drop the tail of a long row
      if (long_drop[tile]) begin
        if (!user) begin
          if (last) begin
            long_drop[tile] = 1'b0;
          end
          return;
        end
        long_drop[tile] = 1'b0;
      end

      // Apply the start-of-frame rules
      if (input_state[tile] == WAIT_SOF) begin
        if (!user) begin
          count(tile, DROPPED_BEATS);
          return;
        end
        start_frame(tile, tag, 1'b0);
      end else if (user) begin
        if (input_row_index[tile] == 0) begin
          restart_frame(tile, tag);
        end else begin
          trace($sformatf("tile %0d early start of frame in row %0d beat %0d", tile, input_row_index[tile],
                          input_beat_index[tile]));
          fill_frame(tile);
          count(tile, EARLY_FRAMES);
          start_frame(tile, tag, 1'b1);
        end
      end

      // Store the two pixels
      begin
        int beat = input_beat_index[tile];
        int row_index = input_row_index[tile];
        pixel_row row = input_row[tile];
        store_pixel(tile, row, row_index, 2 * beat, int'(data[15:0]));
        store_pixel(tile, row, row_index, 2 * beat + 1, int'(data[31:16]));
        remember_beat(tile, row, row_index, beat, data);
        input_beat_index[tile] = beat + 1;
        if (last && beat < ROW_BEATS - 1) begin
          for (int column = 2 * beat + 2; column < ROW_PIXELS; column++) begin
            row.pixel[column] = 16'h0000;
          end
          count(tile, SHORT_ROWS);
          finish_row(tile);
        end else if (beat == ROW_BEATS - 1) begin
          if (!last) begin
            count(tile, LONG_ROWS);
            long_drop[tile] = 1'b1;
          end
          finish_row(tile);
        end
      end
    endfunction

    function void restart_frame(int tile, int tag);
      tile_frame frame = input_frame[tile];
      count(tile, RESTARTED_FRAMES);
      input_row[tile] = new();
      input_beat_index[tile] = 0;
      frame.tag = tag;
    endfunction

    // Row sequencer

    function int slice_cycles(int tile);
      return (tile >= 4 && tile <= 6) ? 1 : 0;
    endfunction

    // Queue a report by the cycle in which it reaches the sequencer
    function void report(int tile, tile_frame frame, longint arrival, bit late);
      report_t entry;
      int place = reports.size();
      entry.taken = now;
      entry.arrival = arrival;
      entry.tile = tile;
      entry.frame = frame;
      entry.late = late;
      while (place > 0 && reports[place - 1].arrival > arrival) begin
        place--;
      end
      reports.insert(place, entry);
    endfunction

    function void take_report(report_t entry);
      int tile = entry.tile;
      longint at = entry.arrival;
      bit stalled = !entry.late && ready_low[tile] >= entry.taken - STALL_GUARD;
      if (stalled && at - window_closed < WINDOW_GUARD) begin
        warning($sformatf("tile %0d reports %0d cycles after a window closed, after a stall", tile,
                          at - window_closed));
      end
      if (!window_open) begin
        window_open = 1'b1;
        window_start = at;
        window_reported = '0;
      end
      if (window_reported[tile]) begin
        warning($sformatf("tile %0d reports twice in one window", tile));
        return;
      end
      if (stalled && at - window_start > WINDOW - WINDOW_GUARD) begin
        warning($sformatf("tile %0d reports %0d cycles into the window, after a stall", tile,
                          at - window_start));
      end
      window_reported[tile] = 1'b1;
      window_frame[tile] = entry.frame;
      trace($sformatf("tile %0d reports input frame %0d, %0d cycles into the window", tile, entry.frame.tag,
                      at - window_start));
      if (entry.frame.state == FRAME_OPEN) begin
        entry.frame.state = FRAME_PENDING;
      end
      if (&window_reported) begin
        accept_window();
      end
    endfunction

    function void accept_window();
      output_frame frame = new();
      frame.index = frames_accepted;
      for (int tile = 0; tile < TILES; tile++) begin
        frame.tile[tile] = window_frame[tile];
        if (window_frame[tile].state == FRAME_PENDING) begin
          window_frame[tile].state = FRAME_ACCEPTED;
        end
        window_frame[tile] = null;
        if (frame.tile[tile].tag != frame.tile[0].tag) begin
          mismatch($sformatf("accepted frame joins input frame %0d of tile 0 with input frame %0d of tile %0d",
                             frame.tile[0].tag, frame.tile[tile].tag, tile));
        end
      end
      trace($sformatf("window of %0d accepted as input frame %0d", window_start, frame.tile[0].tag));
      frames.push_back(frame);
      frames_accepted = (frames_accepted + 1) & 16'hFFFF;
      window_open = 1'b0;
    endfunction

    // Drop only the frames reported in the window. A report that arrives later opens the next window.
    function void drop_window(longint at);
      for (int tile = 0; tile < TILES; tile++) begin
        if (window_reported[tile] && window_frame[tile].state == FRAME_PENDING) begin
          window_frame[tile].state = FRAME_DROPPED;
          count(tile, DROPPED_FRAMES);
          drop_frame[tile] = window_frame[tile];
          drop_cycle[tile] = at + DROP_CYCLES - slice_cycles(tile);
          drop_watch[tile] = drop_cycle[tile] + STALL_GUARD;
        end
        window_frame[tile] = null;
      end
      frames_dropped = (frames_dropped + 1) & 16'hFFFF;
      trace($sformatf("window of %0d dropped with tiles %b", window_start, window_reported));
      window_open = 1'b0;
      window_closed = at;
    endfunction

    // Free the input of a dropped frame from the first port beat after the drop
    function void apply_drop(int tile);
      if (drop_frame[tile] == null || now < drop_cycle[tile]) begin
        return;
      end
      if (input_frame[tile] == drop_frame[tile]) begin
        input_frame[tile] = null;
        input_state[tile] = WAIT_SOF;
        long_drop[tile] = 1'b0;
      end
      if (ready_low[tile] >= drop_cycle[tile] - STALL_GUARD) begin
        beats_fuzzy[tile] = 1'b1;
      end
      drop_frame[tile] = null;
    endfunction

    function void tick(longint cycle);
      now = cycle;
      if (in_reset) begin
        return;
      end
      for (int tile = 0; tile < TILES; tile++) begin
        apply_drop(tile);
      end
      while (reports.size() > 0 && reports[0].arrival <= now) begin
        if (window_open && reports[0].arrival - window_start > WINDOW) begin
          drop_window(window_start + WINDOW);
        end
        take_report(reports.pop_front());
      end
      if (window_open && now - window_start >= WINDOW) begin
        drop_window(window_start + WINDOW);
      end
      process_pending();
    endfunction

    // Output rows

    function bit rows_ready(output_frame frame, int row);
      int needed = (row == GAP_ROW) ? HALF_TAPS : row + 1;
      for (int tile = 0; tile < TILES; tile++) begin
        if (frame.tile[tile].rows.size() < needed) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Pixel of a tile row after the band gain
    function int seam_pixel(output_state state, tile_frame frame, int row, int column);
      int value = frame.rows[row].pixel[column];
      if (row == 0) begin
        return band_correct(value, state.frame_gain[frame.tile][column / BAND_PIXELS]);
      end
      if (column == ROW_PIXELS - 1) begin
        return band_correct(value, state.frame_gain[frame.tile][BANDS + row / BAND_PIXELS]);
      end
      return value;
    endfunction

    function int seam_alternative(output_state state, tile_frame frame, int row, int column, int value);
      if (row == 0) begin
        return band_correct(value, state.frame_gain[frame.tile][column / BAND_PIXELS]);
      end
      if (column == ROW_PIXELS - 1) begin
        return band_correct(value, state.frame_gain[frame.tile][BANDS + row / BAND_PIXELS]);
      end
      return value;
    endfunction

    function void start_output_frame(output_state state);
      for (int tile = 0; tile < TILES; tile++) begin
        for (int word = 0; word < GAIN_WORDS; word++) begin
          state.gain[tile][word] = stepped_gain(state.gain[tile][word], state.step[tile][word]);
          state.step[tile][word] = 0;
        end
      end
      state.frame_gain = state.gain;
    endfunction

    function void apply_commit(output_state state);
      for (int tile = 0; tile < TILES; tile++) begin
        for (int set = 0; set < 3; set++) begin
          for (int tap = 0; tap < TAPS; tap++) begin
            state.coefficient[tile][set][tap] = coefficient_stage[tile][set][tap];
          end
        end
      end
      state.seams = seam_stage[9:0];
      state.applied_commit = commit_count;
      state.commit_frame = frame_count - 1;
    endfunction

    // Decide the COMMIT at a frame start, forking where the boundary leaves it open
    function void commit_at_frame_start();
      output_state forks [$];
      foreach (candidate[index]) begin
        output_state state = candidate[index];
        if (state.applied_commit == commit_count) begin
          continue;
        end
        if (commit_ack_cycle >= 0 && now - commit_ack_cycle > COMMIT_GUARD) begin
          apply_commit(state);
        end else begin
          output_state later = state.copy();
          later.label = {state.label, "+later"};
          state.label = {state.label, "+now"};
          apply_commit(state);
          forks.push_back(later);
        end
      end
      foreach (forks[index]) begin
        if (candidate.size() < 4) begin
          candidate.push_back(forks[index]);
        end
      end
    endfunction

    function void record_sum(output_state state, int tile, int word);
      sum_record_t record;
      if (!keep_history) begin
        return;
      end
      record.frame = frame_count;
      record.tile = tile;
      record.word = word;
      record.own = state.sum_own[tile][word];
      record.neighbour = state.sum_neighbour[tile][word];
      state.history.push_back(record);
    endfunction

    // A1 records no step for a band that met full scale in this frame
    function void decide_step(output_state state, int tile, int word);
      if (revision == REVISION_A1 && state.met_full_scale[tile][word]) begin
        return;
      end
      if (control[tile][1]) begin
        state.step[tile][word] = tracker_step(state.sum_own[tile][word], state.sum_neighbour[tile][word]);
      end
    endfunction

    function void build_gap_row(output_state state, output_frame frame);
      int own [TILES][HALF_TAPS][ROW_PIXELS];
      int gap [TILES][ROW_PIXELS];

      // Take the seam rows after the band gain
      for (int tile = 0; tile < TILES; tile++) begin
        for (int row = 0; row < HALF_TAPS; row++) begin
          for (int column = 0; column < ROW_PIXELS; column++) begin
            own[tile][row][column] = seam_pixel(state, frame.tile[tile], row, column);
          end
        end
      end

      // Interpolate across the horizontal seam
      for (int tile = 0; tile < TILES; tile++) begin
        int other = horizontal_seam_open(state.seams, tile) ? neighbour_tile(tile) : tile;
        for (int column = 0; column < ROW_PIXELS; column++) begin
          tap_list_t taps;
          for (int row = HALF_TAPS - 1; row >= 0; row--) begin
            taps.push_back(own[tile][row][column]);
          end
          for (int row = 0; row < HALF_TAPS; row++) begin
            taps.push_back(own[other][row][column]);
          end
          gap[tile][column] = state.filter(tile, SET_V, taps);
        end
      end

      // Pack data beats and the corner beat
      for (int out = 0; out < 2; out++) begin
        expected_row row = new();
        row.frame = frame.index;
        row.row = GAP_ROW;
        row.base_tile = 4 * out;
        for (int beat = 0; beat < ROW_BEATS; beat++) begin
          for (int lane = 0; lane < 4; lane++) begin
            row.data[beat][32 * lane +: 16] = gap[4 * out + lane][2 * beat][15:0];
            row.data[beat][32 * lane + 16 +: 16] = gap[4 * out + lane][2 * beat + 1][15:0];
          end
          row.alternative[beat] = '0;
          row.alternative_mask[beat] = '0;
        end
        row.data[ROW_BEATS] = '0;
        row.alternative[ROW_BEATS] = '0;
        row.alternative_mask[ROW_BEATS] = '0;
        for (int lane = 0; lane < 3; lane++) begin
          int tile = 4 * out + lane;
          tap_list_t taps = vertical_taps(gap[tile], gap[tile + 1], east_seam_open(state.seams, tile));
          int value_a = state.filter(tile, SET_A, taps);
          int value_b = state.filter(tile, SET_B, taps);
          row.data[ROW_BEATS][32 * lane +: 16] = value_a[15:0];
          row.data[ROW_BEATS][32 * lane + 16 +: 16] = value_b[15:0];
        end
        state.expected[out].push_back(row);
      end
    endfunction

    function void build_tile_row(output_state state, output_frame frame, int row_index);
      int pixel [TILES][ROW_PIXELS];

      // Apply the band gains
      for (int tile = 0; tile < TILES; tile++) begin
        for (int column = 0; column < ROW_PIXELS; column++) begin
          pixel[tile][column] = seam_pixel(state, frame.tile[tile], row_index, column);
        end
      end

      // Pack data beats and the vertical gap beat
      for (int out = 0; out < 2; out++) begin
        expected_row row = new();
        row.frame = frame.index;
        row.row = row_index;
        row.base_tile = 4 * out;
        for (int beat = 0; beat < ROW_BEATS; beat++) begin
          row.alternative[beat] = '0;
          row.alternative_mask[beat] = '0;
          for (int lane = 0; lane < 4; lane++) begin
            row.data[beat][32 * lane +: 16] = pixel[4 * out + lane][2 * beat][15:0];
            row.data[beat][32 * lane + 16 +: 16] = pixel[4 * out + lane][2 * beat + 1][15:0];
          end
        end
        for (int lane = 0; lane < 4; lane++) begin
          tile_frame source = frame.tile[4 * out + lane];
          pixel_row stored = source.rows[row_index];
          foreach (stored.alternative[column]) begin
            int value = seam_alternative(state, source, row_index, column, stored.alternative[column]);
            int slot = 2 * lane + (column % 2);
            row.alternative[column / 2][16 * slot +: 16] = value[15:0];
            row.alternative_mask[column / 2][slot] = 1'b1;
          end
        end
        row.data[ROW_BEATS] = '0;
        row.alternative[ROW_BEATS] = '0;
        row.alternative_mask[ROW_BEATS] = '0;
        for (int lane = 0; lane < 3; lane++) begin
          int tile = 4 * out + lane;
          tap_list_t taps = vertical_taps(pixel[tile], pixel[tile + 1], east_seam_open(state.seams, tile));
          int value_a = state.filter(tile, SET_A, taps);
          int value_b = state.filter(tile, SET_B, taps);
          row.data[ROW_BEATS][32 * lane +: 16] = value_a[15:0];
          row.data[ROW_BEATS][32 * lane + 16 +: 16] = value_b[15:0];
        end
        state.expected[out].push_back(row);
      end

      // Track the horizontal bands on row 0
      if (row_index == 0) begin
        for (int tile = 0; tile < TILES; tile++) begin
          int other = horizontal_seam_open(state.seams, tile) ? neighbour_tile(tile) : tile;
          for (int band = 0; band < BANDS; band++) begin
            bit own_full_scale = frame.tile[tile].rows[0].band_full_scale(band);
            bit other_full_scale = frame.tile[other].rows[0].band_full_scale(band);

            // Count every step of the band, one a column pair
            if (own_full_scale || other_full_scale) begin
              state.count_full_scale(tile, FULL_SCALE_HORIZONTAL, BAND_PIXELS / 2);
            end
            state.met_full_scale[tile][band] = own_full_scale || other_full_scale;
            for (int pair = 0; pair < BAND_PIXELS / 2; pair++) begin
              int column = BAND_PIXELS * band + 2 * pair;
              longint own_pair = pixel[tile][column] + pixel[tile][column + 1];
              longint other_pair = pixel[other][column] + pixel[other][column + 1];
              if (pair == 0) begin
                state.sum_own[tile][band] = own_pair;
                state.sum_neighbour[tile][band] = other_pair;
              end else begin
                state.sum_own[tile][band] += own_pair;
                state.sum_neighbour[tile][band] += other_pair;
              end
              state.sum_valid[tile][band] = 1'b1;
              record_sum(state, tile, band);
            end
            decide_step(state, tile, band);
          end
        end
      end

      // Track the vertical band of this row
      for (int tile = 0; tile < TILES; tile++) begin
        int word = BANDS + row_index / BAND_PIXELS;
        bit open = east_seam_open(state.seams, tile);
        longint own_value = pixel[tile][ROW_PIXELS - 1];
        longint other_value = open ? pixel[tile + 1][0] : pixel[tile][ROW_PIXELS - 1];
        bit own_full_scale = frame.tile[tile].rows[row_index].full_scale[ROW_PIXELS - 1];
        bit other_full_scale = open ? frame.tile[tile + 1].rows[row_index].full_scale[0] : own_full_scale;
        if (own_full_scale || other_full_scale) begin
          state.count_full_scale(tile, FULL_SCALE_VERTICAL, 1);
        end
        if (row_index % BAND_PIXELS == 0) begin
          state.sum_own[tile][word] = own_value;
          state.sum_neighbour[tile][word] = other_value;
          state.met_full_scale[tile][word] = own_full_scale || other_full_scale;
        end else begin
          state.sum_own[tile][word] += own_value;
          state.sum_neighbour[tile][word] += other_value;
          state.met_full_scale[tile][word] |= own_full_scale || other_full_scale;
        end
        state.sum_valid[tile][word] = 1'b1;
        record_sum(state, tile, word);
        if (row_index % BAND_PIXELS == BAND_PIXELS - 1) begin
          decide_step(state, tile, word);
        end
      end
    endfunction

    // Produce the next output row of every candidate, if its input rows are in
    function bit generate_row();
      if (current == null) begin
        if (frames.size() == 0) begin
          return 1'b0;
        end
        current = frames.pop_front();
        generated_row = GAP_ROW;
      end
      if (!rows_ready(current, generated_row)) begin
        return 1'b0;
      end
      if (generated_row == GAP_ROW) begin
        check_sum_reads(0);
        frame_count++;
        foreach (candidate[index]) begin
          start_output_frame(candidate[index]);
        end
        commit_at_frame_start();
        foreach (candidate[index]) begin
          build_gap_row(candidate[index], current);
          prune_history(candidate[index]);
        end
      end else begin
        foreach (candidate[index]) begin
          build_tile_row(candidate[index], current, generated_row);
        end
        for (int tile = 0; tile < TILES; tile++) begin
          current.tile[tile].rows[generated_row] = null;
        end
      end
      generated_row++;
      if (generated_row == frame_rows()) begin
        current = null;
      end
      return 1'b1;
    endfunction

    function void prune_history(output_state state);
      while (state.history.size() > 0 && state.history[0].frame < frame_count - 4) begin
        void'(state.history.pop_front());
      end
    endfunction

    // Output beats

    function string describe_lane(expected_row row, int beat, int slot);
      if (beat == ROW_BEATS) begin
        return $sformatf("gap pixel %s between tiles %0d and %0d", (slot % 2) ? "B" : "A",
                         row.base_tile + slot / 2, row.base_tile + slot / 2 + 1);
      end
      return $sformatf("tile %0d column %0d", row.base_tile + slot / 2, 2 * beat + slot % 2);
    endfunction

    function string compare_beat(int out, expected_row row, int beat, observed_beat_t seen);
      bit [15:0] keep = (beat == ROW_BEATS) ? 16'h0FFF : 16'hFFFF;
      bit last = (beat == ROW_BEATS);
      bit [1:0] user = {row.row == GAP_ROW, row.row == GAP_ROW && beat == 0};
      string place = $sformatf("%s output, frame %0d, %s, beat %0d",
                               out == 0 ? "upper" : "lower", row.frame,
                               row.row == GAP_ROW ? "gap row" : $sformatf("row %0d", row.row), beat);
      if (seen.keep !== keep) begin
        return $sformatf("%s: tkeep %h, expected %h", place, seen.keep, keep);
      end
      if (seen.last !== last) begin
        return $sformatf("%s: tlast %b, expected %b", place, seen.last, last);
      end
      if (seen.user !== user) begin
        return $sformatf("%s: tuser %b, expected %b", place, seen.user, user);
      end
      if (seen.data[127:96] !== row.data[beat][127:96] && beat == ROW_BEATS) begin
        return $sformatf("%s: tdata[127:96] %h, expected 0", place, seen.data[127:96]);
      end
      for (int slot = 0; slot < 8; slot++) begin
        bit [15:0] value = seen.data[16 * slot +: 16];
        bit [15:0] wanted = row.data[beat][16 * slot +: 16];
        if (value !== wanted) begin
          if (!(row.alternative_mask[beat][slot] && value === row.alternative[beat][16 * slot +: 16])) begin
            return $sformatf("%s, %s: seen %0d, expected %0d%s", place, describe_lane(row, beat, slot),
                             value, wanted,
                             row.alternative_mask[beat][slot]
                               ? $sformatf(" or %0d", row.alternative[beat][16 * slot +: 16]) : "");
          end
        end
      end
      return "";
    endfunction

    function void output_beat(int out, observed_beat_t seen);
      if (in_reset) begin
        return;
      end
      pending[out].push_back(seen);
      process_pending();
    endfunction

    function void process_pending();
      for (int out = 0; out < 2; out++) begin
        while (pending[out].size() > 0) begin
          if (candidate[0].expected[out].size() == 0) begin
            if (!generate_row()) begin
              break;
            end
            continue;
          end
          check_head(out, pending[out].pop_front());
        end
        if (pending[out].size() == 0) begin
          stall_since[out] = -1;
        end else if (stall_since[out] < 0) begin
          stall_since[out] = now;
        end
      end
    endfunction

    function void check_head(int out, observed_beat_t seen);
      string first_message = "";
      output_state survivors [$];
      foreach (candidate[index]) begin
        output_state state = candidate[index];
        expected_row row = state.expected[out][0];
        string message = compare_beat(out, row, state.consumed[out], seen);
        if (message == "") begin
          survivors.push_back(state);
        end else if (first_message == "") begin
          first_message = message;
        end
      end
      if (survivors.size() == 0) begin
        mismatch(first_message);
      end else if (survivors.size() < candidate.size()) begin
        candidate = survivors;
        if (candidate.size() == 1) begin
          warning($sformatf("COMMIT at frame %0d resolved as %s", frame_count - 1, candidate[0].label));
          candidate[0].label = "single";
        end
      end
      foreach (candidate[index]) begin
        output_state state = candidate[index];
        state.consumed[out]++;
        if (state.consumed[out] == ROW_SLOTS) begin
          void'(state.expected[out].pop_front());
          state.consumed[out] = 0;
        end
      end
    endfunction

    // Outputs have shown every accepted frame in full
    function bit output_idle();
      if (current != null || frames.size() != 0) begin
        return 1'b0;
      end
      for (int out = 0; out < 2; out++) begin
        if (pending[out].size() != 0 || candidate[0].expected[out].size() != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function string output_position(int out);
      if (candidate[0].expected[out].size() > 0) begin
        expected_row row = candidate[0].expected[out][0];
        return $sformatf("frame %0d %s beat %0d", row.frame,
                         row.row == GAP_ROW ? "gap row" : $sformatf("row %0d", row.row),
                         candidate[0].consumed[out]);
      end
      if (current != null) begin
        return $sformatf("frame %0d row %0d not yet generated", current.index, generated_row);
      end
      return $sformatf("%0d accepted frames waiting", frames.size());
    endfunction

    // Register port

    function bit is_profile_data(bit [15:0] address);
      return !address[15] && address[11:0] == 12'h004;
    endfunction

    // Note a request as it is raised, before the hardware can act on it
    function void register_request(bit write, bit [15:0] address, bit [31:0] data);
      int tile = address[14:12];
      if (in_reset) begin
        return;
      end
      if (write && address[15] && address[11:0] == 12'h004) begin
        commit_count++;
        commit_ack_cycle = -1;
      end
      if (write && is_profile_data(address)) begin
        profile_write_t record;
        int entry = profile_address[tile];
        record.tile = tile;
        record.entry = entry;
        record.old_value = profile[tile][entry];
        record.new_value = data[15:0];
        record.request_cycle = now;
        record.ack_cycle = -1;
        profile_writes.push_back(record);
        mark_recent_pixels(tile, entry, data[15:0]);
      end
    endfunction

    // Pixels taken just before a profile write may still meet it in the pipeline
    function void mark_recent_pixels(int tile, int entry, bit [15:0] value);
      for (int index = 0; index < recent_row[tile].size(); index++) begin
        pixel_row row = recent_row[tile][index];
        int row_index = recent_row_index[tile][index];
        for (int half = 0; half < 2; half++) begin
          int column = 2 * recent_beat[tile][index] + half;
          int raw = half ? recent_data[tile][index][31:16] : recent_data[tile][index][15:0];
          if (profile_entry(tile, row_index, column) == entry) begin
            row.alternative[column] = profile_correct(raw, value);
          end
        end
      end
    endfunction

    function void register_write(bit [15:0] address, bit [31:0] data);
      int offset = address[11:0];
      int tile = address[14:12];
      if (uncertain.exists(address)) begin
        uncertain.delete(address);
      end
      if (address[15]) begin
        case (offset)
          12'h001: frame_bands = data[6:0];
          12'h002: seam_stage = data[9:0];
          12'h004: commit_ack_cycle = now;
          default: ;
        endcase
        return;
      end
      if (offset == 12'h001) begin
        control[tile] = data[1:0];
      end else if (offset == 12'h002) begin
        for (int entry = 0; entry < PROFILE_ENTRIES; entry++) begin
          profile[tile][entry] = 16'h8000;
          profile_known[tile][entry] = 1'b1;
        end
        init_cycle[tile] = now;
      end else if (offset == 12'h003) begin
        forget_profile_undo(tile);
        profile_address[tile] = data[11:0];
      end else if (offset == 12'h004) begin
        int entry = profile_address[tile];
        shift_profile_undo(tile);
        profile[tile][entry] = data[15:0];
        profile_known[tile][entry] = 1'b1;
        profile_address[tile] = (entry + 1) % PROFILE_ENTRIES;
        foreach (profile_writes[index]) begin
          if (profile_writes[index].tile == tile && profile_writes[index].entry == entry &&
              profile_writes[index].ack_cycle < 0) begin
            profile_writes[index].ack_cycle = now;
          end
        end
      end else if (offset >= 12'h010 && offset < 12'h01C && offset % 4 < TAPS) begin
        coefficient_stage[tile][(offset - 12'h010) / 4][offset % 4] = signed_field(data, 12);
      end else if (offset >= 12'h030 && offset < 12'h036) begin
        counter[tile][offset - 12'h030] = 0;
        if (offset == 12'h034) begin
          beats_fuzzy[tile] = 1'b0;
        end
      end else if (offset == 12'h036 || offset == 12'h037) begin
        foreach (candidate[index]) begin
          candidate[index].full_scale[tile][offset - 12'h036] = 0;
        end
      end else if (offset >= 12'h100 && offset < 12'h180) begin
        // Drop the step that the band has recorded but not yet applied, so the next frame uses the written gain
        foreach (candidate[index]) begin
          candidate[index].gain[tile][offset - 12'h100] = data[9:0];
          candidate[index].step[tile][offset - 12'h100] = 0;
        end
      end
      while (profile_writes.size() > 0 && profile_writes[0].ack_cycle >= 0 &&
             profile_writes[0].ack_cycle < now - 64) begin
        void'(profile_writes.pop_front());
      end
    endfunction

    // A write abandoned by a reset may or may not have landed. Apply it, keep what the register held
    // before, and let the first read settle which of the two holds.
    function void register_abandoned(bit write, bit [15:0] address, bit [31:0] data);
      bit [31:0] previous;
      bit known;
      int tile = address[14:12];
      if (!write) begin
        return;
      end
      if (is_profile_data(address) && profile_undo.exists(tile)) begin
        register_write(address, data);
        return;
      end
      if (is_profile_data(address)) begin
        profile_undo_t undo;
        undo.address = profile_address[tile];
        undo.entry = profile_address[tile];
        undo.value = profile[tile][undo.entry];
        undo.known = profile_known[tile][undo.entry];
        register_write(address, data);
        profile_undo[tile] = undo;
        return;
      end
      known = expected_value(address, previous);
      register_write(address, data);
      if (known) begin
        uncertain[address] = previous;
      end
    endfunction

    // Registers that read back what was written, so that a read can take an abandoned write back. A
    // BAND_GAIN write also drops the band's recorded step, which no read shows, so it stays open.
    function bit reads_written(bit [15:0] address);
      int offset = address[11:0];
      if (address[15]) begin
        return offset == 12'h001 || offset == 12'h002;
      end
      return offset == 12'h001 || offset == 12'h003 || (offset >= 12'h010 && offset < 12'h01C);
    endfunction

    // What a PROFILE_DATA read would return had the abandoned write not landed; returns 0 if unknown
    function bit unlanded_data(int tile, output bit [15:0] value);
      profile_undo_t undo = profile_undo[tile];
      if (undo.address == undo.entry) begin
        value = undo.value;
        return undo.known;
      end
      value = profile[tile][undo.address];
      return profile_known[tile][undo.address];
    endfunction

    // Settle an abandoned PROFILE_DATA write by what PROFILE_ADDR or PROFILE_DATA read
    function void settle_profile(int tile, bit [15:0] address, bit [31:0] seen);
      profile_undo_t undo = profile_undo[tile];
      int current = profile_address[tile];
      bit [15:0] other;
      bit landed;
      if (address[11:0] == 12'h003) begin
        landed = (seen != undo.address);
      end else if (unlanded_data(tile, other) && seen[15:0] != other) begin
        landed = 1'b1;
      end else if (profile_known[tile][current] && seen[15:0] != profile[tile][current]) begin
        landed = 1'b0;
      end else begin
        undo.address++;
        profile_undo[tile] = undo;
        return;
      end
      if (!landed) begin
        profile_address[tile] = undo.address;
        profile[tile][undo.entry] = undo.value;
        profile_known[tile][undo.entry] = undo.known;
      end
      profile_undo.delete(tile);
    endfunction

    // PROFILE_ADDR is known again, but the entry may hold either value
    function void forget_profile_undo(int tile);
      profile_undo_t undo;
      if (!profile_undo.exists(tile)) begin
        return;
      end
      undo = profile_undo[tile];
      if (!undo.known || !profile_known[tile][undo.entry] || undo.value != profile[tile][undo.entry]) begin
        profile_known[tile][undo.entry] = 1'b0;
      end
      profile_undo.delete(tile);
    endfunction

    // A PROFILE_DATA write before the settle lands at one of two entries, so both become unknown
    function void shift_profile_undo(int tile);
      profile_undo_t undo;
      if (!profile_undo.exists(tile)) begin
        return;
      end
      undo = profile_undo[tile];
      warning($sformatf("tile %0d: PROFILE_DATA written before an abandoned write was settled, entries %0d and %0d not checked",
                        tile, undo.address, profile_address[tile]));
      profile_known[tile][undo.address] = 1'b0;
      profile_known[tile][profile_address[tile]] = 1'b0;
      undo.known = 1'b0;
      undo.address++;
      profile_undo[tile] = undo;
    endfunction

    // Expected read value; returns 0 where the value is undefined
    function bit expected_value(bit [15:0] address, output bit [31:0] value);
      int offset = address[11:0];
      int tile = address[14:12];
      output_state state = candidate[0];
      value = '0;
      if (address[15]) begin
        case (offset)
          12'h000: value = TOP_ID;
          12'h001: value = frame_bands;
          12'h002: value = seam_stage;
          12'h003: value = state.seams;
          12'h004: value = (commit_count != state.applied_commit);
          12'h005: value = frames_accepted;
          12'h006: value = frames_dropped;
          default: value = '0;
        endcase
        return 1'b1;
      end
      if (offset == 12'h000) begin
        value = tile_id(tile);
      end else if (offset == 12'h001) begin
        value = control[tile];
      end else if (offset == 12'h002) begin
        value = 0;
        if (now - init_cycle[tile] < INIT_CYCLES + 64) begin
          return 1'b0;
        end
      end else if (offset == 12'h003) begin
        value = profile_address[tile];
      end else if (offset == 12'h004) begin
        value = profile[tile][profile_address[tile]];
        return profile_known[tile][profile_address[tile]];
      end else if (offset >= 12'h010 && offset < 12'h01C && offset % 4 < TAPS) begin
        value = coefficient_stage[tile][(offset - 12'h010) / 4][offset % 4];
      end else if (offset >= 12'h020 && offset < 12'h02C && offset % 4 < TAPS) begin
        value = state.coefficient[tile][(offset - 12'h020) / 4][offset % 4];
      end else if (offset >= 12'h030 && offset < 12'h036) begin
        value = counter[tile][offset - 12'h030];
      end else if (offset == 12'h036 || offset == 12'h037) begin
        value = state.full_scale[tile][offset - 12'h036];
      end else if (offset >= 12'h100 && offset < 12'h180) begin
        value = state.gain[tile][offset - 12'h100];
      end else if (offset >= 12'h200 && offset < 12'h300) begin
        int word = (offset - 12'h200) / 2;
        if (!state.sum_valid[tile][word]) begin
          return 1'b0;
        end
        value = offset[0] ? state.sum_neighbour[tile][word] : state.sum_own[tile][word];
      end
      return 1'b1;
    endfunction

    // Check a read taken while the block is quiet; returns the failure or ""
    function string check_read(bit [15:0] address, bit [31:0] seen);
      bit [31:0] value;
      bit [15:0] other;
      int offset = address[11:0];
      int tile = address[14:12];
      if (!expected_value(address, value)) begin
        return "";
      end
      if (seen === value) begin
        return "";
      end
      if (uncertain.exists(address) && seen === uncertain[address]) begin
        return "";
      end
      if (!address[15] && profile_undo.exists(tile)) begin
        if (offset == 12'h003 && seen == profile_undo[tile].address) begin
          return "";
        end
        if (offset == 12'h004 && (!unlanded_data(tile, other) || seen[15:0] == other)) begin
          return "";
        end
      end
      if (!address[15] && offset == 12'h034 && beats_fuzzy[tile] &&
          seen <= value + DROP_SLACK && seen + DROP_SLACK >= value) begin
        return "";
      end
      return $sformatf("read of %h: seen %h, expected %h", address, seen, value);
    endfunction

    // Side effects of a completed read, which settles an abandoned write
    function void register_read(bit [15:0] address, bit [31:0] seen);
      int tile = address[14:12];
      bit [31:0] value;
      if (uncertain.exists(address) && reads_written(address)) begin
        if (expected_value(address, value) && seen !== value && seen === uncertain[address]) begin
          register_write(address, seen);
        end
        uncertain.delete(address);
      end
      if (!address[15] && profile_undo.exists(tile) && (address[11:0] == 12'h003 || is_profile_data(address))) begin
        settle_profile(tile, address, seen);
      end
      if (is_profile_data(address)) begin
        profile_address[tile] = (profile_address[tile] + 1) % PROFILE_ENTRIES;
      end
    endfunction

    // A band-sum read in traffic, checked later against the tracker history
    function void defer_sum_read(bit [15:0] address, bit [31:0] seen, int first_frame, int last_frame);
      sum_read_t read;
      read.tile = address[14:12];
      read.word = (address[11:0] - 12'h200) / 2;
      read.half = address[0];
      read.value = seen;
      read.first_frame = first_frame - 1;
      read.last_frame = last_frame + 1;
      sum_reads.push_back(read);
    endfunction

    function void check_sum_reads(bit final_check);
      sum_read_t waiting [$];
      foreach (sum_reads[index]) begin
        sum_read_t read = sum_reads[index];
        bit found = 1'b0;
        bit any = 1'b0;
        if (!final_check && read.last_frame > frame_count) begin
          waiting.push_back(read);
          continue;
        end
        foreach (candidate[number]) begin
          output_state state = candidate[number];
          foreach (state.history[entry]) begin
            sum_record_t record = state.history[entry];
            if (record.tile == read.tile && record.word == read.word &&
                record.frame >= read.first_frame && record.frame <= read.last_frame) begin
              longint value = read.half ? record.neighbour : record.own;
              any = 1'b1;
              if (value[31:0] == read.value) begin
                found = 1'b1;
              end
            end
          end
        end
        if (any && !found) begin
          mismatch($sformatf("band sum read of tile %0d word %0d %s in frames %0d to %0d: %0d is no value the tracker held",
                             read.tile, read.word, read.half ? "neighbour" : "own",
                             read.first_frame, read.last_frame, read.value));
        end
      end
      sum_reads = waiting;
    endfunction

    function int output_frame_count();
      return frame_count;
    endfunction

    function int full_scale_count(int tile, int index);
      return candidate[0].full_scale[tile][index];
    endfunction
  endclass

  // Hand-computed cases

  function automatic int self_test();
    int failures = 0;

    // Check the gain stage
    if (profile_correct(1000, 16'h8000) != 1000) failures++;
    if (profile_correct(1000, (768 << 6) | 5) != 1505) failures++;
    if (profile_correct(3, (512 << 6) | 6'h3C) != 0) failures++;
    if (profile_correct(60000, (1023 << 6)) != 65535) failures++;
    if (profile_correct(1001, (511 << 6) | 6'h3F) != 998) failures++;

    // Check the band gain
    if (band_correct(1000, 513) != 1001) failures++;
    if (band_correct(1001, 511) != 999) failures++;
    if (band_correct(65535, 1023) != 65535) failures++;

    // Check the interpolator with the reset taps of both sizes
    if (interpolate('{-307, 1024, 512, -205}, '{100, 200, 300, 400}) != 239) failures++;
    if (interpolate('{-307, 1024, 512, -205}, '{65535, 0, 0, 65535}) != 0) failures++;
    if (interpolate('{-307, 1024, 512, -205}, '{0, 65535, 65535, 0}) != 65535) failures++;
    if (interpolate('{-205, 512, 1024, -307}, '{1, 0, 0, 0}) != 0) failures++;
    if (interpolate('{-1, 0, 0, 0}, '{1, 0, 0, 0}) != 0) failures++;
    if (interpolate('{683, 341}, '{100, 200}) != 133) failures++;
    if (interpolate('{341, 683}, '{65535, 65535}) != 65535) failures++;
    if (interpolate('{683, 341}, '{3, 0}) != 2) failures++;
    if (interpolate('{-100, 1124}, '{65535, 0}) != 0) failures++;

    // Check rounding half to even at ties and one step either side of them
    if (interpolate('{256, 256}, '{43, 83}) != 31 || interpolate('{256, 256}, '{43, 83}, 1'b1) != 32) failures++;
    if (interpolate('{256, 256}, '{43, 79}, 1'b1) != 30) failures++;
    if (interpolate('{1, 1023}, '{542, 31}, 1'b1) != 31 || interpolate('{1, 1023}, '{544, 31}, 1'b1) != 32) failures++;
    if (interpolate('{683, 341}, '{100, 200}, 1'b1) != 133 || interpolate('{683, 341}, '{2, 1}, 1'b1) != 2) failures++;
    if (interpolate('{1024, 1024}, '{65535, 1}, 1'b1) != 65535) failures++;
    if (round_half_even(-512, 1024) != 0 || round_half_even(-1536, 1024) != -2) failures++;
    if (round_half_even(-513, 1024) != -1 || round_half_even(2560, 1024) != 2) failures++;

    // Check the reset taps and the mirrored seam taps of this size
    if (TAPS == 2 && (reset_coefficient(SET_A, 0) != 683 || reset_coefficient(SET_B, 0) != 341)) failures++;
    if (TAPS == 4 && (reset_coefficient(SET_V, 3) != -205 || reset_coefficient(SET_B, 2) != 1024)) failures++;
    if (tile_id(5) != ((TAPS == 2) ? 32'h0000_0205 : 32'h0000_0405)) failures++;
    begin
      int own [ROW_PIXELS];
      int east [ROW_PIXELS];
      tap_list_t closed;
      tap_list_t open;
      foreach (own[column]) begin
        own[column] = column;
        east[column] = 5000 + column;
      end
      closed = vertical_taps(own, east, 1'b0);
      open = vertical_taps(own, east, 1'b1);
      if (closed.size() != TAPS || closed[HALF_TAPS - 1] != 1023 || closed[HALF_TAPS] != 1023) failures++;
      if (closed[0] != ROW_PIXELS - HALF_TAPS || closed[TAPS - 1] != ROW_PIXELS - HALF_TAPS) failures++;
      if (open[HALF_TAPS] != 5000 || open[TAPS - 1] != 5000 + HALF_TAPS - 1) failures++;
    end

    // Check the tracker decision at both edges of the dead band, and on the dark bands of a static image
    if (tracker_step(1306, 1280) != 0) failures++;
    if (tracker_step(1307, 1280) != -1) failures++;
    if (tracker_step(1280, 1307) != 1) failures++;
    if (tracker_step(1280, 1306) != 0) failures++;
    if (tracker_step(16, 0) != 0 || tracker_step(17, 0) != -1 || tracker_step(0, 17) != 1) failures++;
    if (tracker_step(1584, 1616) != 1 || tracker_step(1616, 1584) != -1) failures++;
    if (tracker_step(1584, 1600) != 0 || tracker_step(1600, 1584) != 0) failures++;
    if (stepped_gain(1023, 1) != 1023 || stepped_gain(256, -1) != 256 || stepped_gain(257, -1) != 256) failures++;
    if (stepped_gain(200, -1) != 200 || stepped_gain(200, 1) != 201 || stepped_gain(200, 0) != 200) failures++;

    // Check the full-scale flags of a band
    begin
      pixel_row row = new();
      row.full_scale[37] = 1'b1;
      if (!row.band_full_scale(2) || row.band_full_scale(1) || row.band_full_scale(3)) failures++;
    end

    // Check field and floor helpers
    if (signed_field(12'hECD, 12) != -307) failures++;
    if (floor_divide(-1, 1024) != -1 || floor_divide(-1024, 1024) != -1 || floor_divide(1023, 1024) != 0) failures++;
    return failures;
  endfunction

endpackage
