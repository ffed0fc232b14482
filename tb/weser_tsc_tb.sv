// Weser-TSC top-level testbench

`timescale 1ns / 1ps

module weser_tsc_tb;

  import weser_model_pkg::*;

  // Frame defects a driver can put into one tile frame
  typedef enum int {
    DEFECT_SHORT_ROW,
    DEFECT_LONG_ROW,
    DEFECT_END_EARLY,
    DEFECT_END_MIDROW,
    DEFECT_NO_SOF,
    DEFECT_DOUBLE_SOF,
    DEFECT_EXTRA_BEATS,
    DEFECT_PAUSE,
    DEFECT_NO_TLAST
  } defect_kind_e;

  typedef struct {
    int frame;
    int tile;
    defect_kind_e kind;
    int row;
    int value;
    int cycles;
  } defect_t;

  typedef struct {
    int frame;
    int row;
    int beat;
    int cycles;
  } stall_t;

  typedef enum int {DATA_RANDOM, DATA_LEVEL, DATA_MIXED, DATA_STATIC, DATA_EDGES} data_mode_e;

  // Output pixel whose value shows the band gain in use
  typedef struct {
    int out;
    int frame;
    int row;
    int beat;
    int slot;
    int tile;
    int word;
    int written;
    int step;
    bit seen;
  } gain_probe_t;

  typedef int gain_table_t [TILES][GAIN_WORDS];

  localparam int LINE_BLANK = 16;
  localparam int FRAME_BLANK = 2 * 528;
  localparam int REG_TIMEOUT = 64;
  localparam int MAX_MISMATCHES = 20;

  // Minimum reset lengths, 20 ns in either clock
  localparam int CORE_RESET_CYCLES = 20;
  localparam int REGISTER_RESET_CYCLES = 5;

  // Clocks and resets
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  real period_ns;
  real reg_period_ns;
  real reg_phase_step_ns;
  longint cycle;

  // Tile inputs
  logic [31:0] tile_tdata [TILES];
  logic tile_tvalid [TILES];
  logic tile_tlast [TILES];
  logic tile_tuser [TILES];
  wire tile_tready [TILES];

  // Outputs, upper then lower
  wire [127:0] out_tdata [2];
  wire [15:0] out_tkeep [2];
  wire out_tvalid [2];
  wire out_tlast [2];
  wire [1:0] out_tuser [2];
  logic out_tready [2];

  // Register port
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // Scan
  logic [8:0] scan_in;
  logic scan_en;
  logic test_mode;
  wire [8:0] scan_out;

  weser_tsc dut (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .tile0_tdata  (tile_tdata[0]),
    .tile0_tvalid (tile_tvalid[0]),
    .tile0_tlast  (tile_tlast[0]),
    .tile0_tuser  (tile_tuser[0]),
    .tile0_tready (tile_tready[0]),
    .tile1_tdata  (tile_tdata[1]),
    .tile1_tvalid (tile_tvalid[1]),
    .tile1_tlast  (tile_tlast[1]),
    .tile1_tuser  (tile_tuser[1]),
    .tile1_tready (tile_tready[1]),
    .tile2_tdata  (tile_tdata[2]),
    .tile2_tvalid (tile_tvalid[2]),
    .tile2_tlast  (tile_tlast[2]),
    .tile2_tuser  (tile_tuser[2]),
    .tile2_tready (tile_tready[2]),
    .tile3_tdata  (tile_tdata[3]),
    .tile3_tvalid (tile_tvalid[3]),
    .tile3_tlast  (tile_tlast[3]),
    .tile3_tuser  (tile_tuser[3]),
    .tile3_tready (tile_tready[3]),
    .tile4_tdata  (tile_tdata[4]),
    .tile4_tvalid (tile_tvalid[4]),
    .tile4_tlast  (tile_tlast[4]),
    .tile4_tuser  (tile_tuser[4]),
    .tile4_tready (tile_tready[4]),
    .tile5_tdata  (tile_tdata[5]),
    .tile5_tvalid (tile_tvalid[5]),
    .tile5_tlast  (tile_tlast[5]),
    .tile5_tuser  (tile_tuser[5]),
    .tile5_tready (tile_tready[5]),
    .tile6_tdata  (tile_tdata[6]),
    .tile6_tvalid (tile_tvalid[6]),
    .tile6_tlast  (tile_tlast[6]),
    .tile6_tuser  (tile_tuser[6]),
    .tile6_tready (tile_tready[6]),
    .tile7_tdata  (tile_tdata[7]),
    .tile7_tvalid (tile_tvalid[7]),
    .tile7_tlast  (tile_tlast[7]),
    .tile7_tuser  (tile_tuser[7]),
    .tile7_tready (tile_tready[7]),
    .upper_tdata  (out_tdata[0]),
    .upper_tkeep  (out_tkeep[0]),
    .upper_tvalid (out_tvalid[0]),
    .upper_tlast  (out_tlast[0]),
    .upper_tuser  (out_tuser[0]),
    .upper_tready (out_tready[0]),
    .lower_tdata  (out_tdata[1]),
    .lower_tkeep  (out_tkeep[1]),
    .lower_tvalid (out_tvalid[1]),
    .lower_tlast  (out_tlast[1]),
    .lower_tuser  (out_tuser[1]),
    .lower_tready (out_tready[1]),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_in      (scan_in),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_out     (scan_out)
  );

  weser_model model;
  string test_name;
  int failures;
  bit checking;
  bit hold_inputs;
  bit hold_outputs;
  bit randomize_inputs;
  bit measure_rows;
  longint watchdog_cycles;
  longint watchdog_start;

  // Stimulus settings
  data_mode_e data_mode;
  int level [TILES];
  int edge_level;
  int line_blank;
  int frame_blank;
  defect_t defects [$];
  stall_t stalls [2][$];
  int ready_percent [2];
  int idle_percent;

  // Driver and monitor state
  int schedule_offset [TILES];
  longint schedule_start;
  longint schedule_period;
  int schedule_first;
  int schedule_frames;
  bit accepted [TILES];
  int drive_tag [TILES];
  int drive_row [TILES];
  int drive_beat [TILES];
  bit [15:0] placed_pixels [longint];
  bit drivers_busy [TILES];
  int beat_in_row [TILES];
  longint row_first_cycle [TILES];
  int rows_taken [TILES];
  int sof_count [TILES];
  longint sof_cycle [TILES];
  int row_cycles_max;
  gain_probe_t probes [$];
  longint core_reset_cycle;

  // Output position, counted from the beats seen
  int out_frames [2];
  int out_row [2];
  int out_beat [2];
  bit out_held [2];
  bit [127:0] held_data [2];
  bit [15:0] held_keep [2];
  bit held_last [2];
  bit [1:0] held_user [2];

  // Register host
  bit reg_busy;
  bit reg_abandon;
  bit ack_seen;
  bit ack_previous;
  bit [31:0] ack_data;
  bit reg_open;
  string read_message;
  longint reg_done_time;
  int reg_latency_max;

  // Report and stop

  function automatic void fail(string text);
    failures++;
    $display("[%0t] MISMATCH %s: %s", $time, test_name, text);
    if (failures >= MAX_MISMATCHES) begin
      $display("BENCH FAIL");
      $fatal(1, "%s: too many mismatches", test_name);
    end
  endfunction

  function automatic void drain_messages();
    while (model.messages.size() > 0) begin
      string text = model.messages.pop_front();
      if (text.len() > 6 && text.substr(0, 5) == "note: ") begin
        $display("[%0t] %s", $time, text);
      end else begin
        fail(text);
      end
    end
  endfunction

  task automatic close_test();
    drain_messages();
    if (failures == 0 && checking && model.output_idle()) begin
      check_full_scale_counters();
      drain_messages();
    end else if (failures == 0) begin
      $display("[%0t] %s: full-scale counters not read at the end, outputs still busy", $time, test_name);
    end
    if (failures != 0) begin
      dump_status();
      $display("BENCH FAIL");
      $fatal(1, "%s: %0d mismatches", test_name, failures);
    end
    $display("[%0t] %s: %0d output frames checked, %0d notes", $time, test_name, model.output_frame_count(),
             model.warnings);
  endtask

  // Print what the block itself counted, to help find the first fault
  task automatic dump_status();
    bit [31:0] accepted_frames;
    bit [31:0] dropped_frames;
    bit [31:0] count;
    read_register(top_address(12'h005), accepted_frames);
    read_register(top_address(12'h006), dropped_frames);
    $display("status: FRAMES_ACCEPTED %0d (model %0d), FRAMES_DROPPED %0d (model %0d)", accepted_frames,
             model.frames_accepted, dropped_frames, model.frames_dropped);
    for (int tile = 0; tile < TILES; tile++) begin
      string line = $sformatf("status: tile %0d counters", tile);
      for (int offset = 12'h030; offset < 12'h036; offset++) begin
        read_register(tile_address(tile, offset), count);
        line = {line, $sformatf(" %0d/%0d", count, model.counter[tile][offset - 12'h030])};
      end
      $display("%s", line);
    end
    show_full_scale_counters("status");
  endtask

  // Clocks

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start reg_clk off the clk grid and let tests shift its phase
  initial begin
    reg_clk = 1'b0;
    reg_period_ns = 4.0;
    reg_phase_step_ns = 0.0;
    #0.37;
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
      if (!reg_clk && reg_phase_step_ns != 0.0) begin
        #(reg_phase_step_ns);
        reg_phase_step_ns = 0.0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive inputs a fifth of a period after each edge, so that no register on a gated clock in the block
  // can see them change in the same time step as its clock
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns * 0.2);
  endtask

  task automatic next_reg_cycle();
    @(posedge reg_clk);
    #(reg_period_ns * 0.2);
  endtask

  // Random inputs while a reset holds the block

  always begin
    next_cycle();
    if (randomize_inputs) begin
      for (int tile = 0; tile < TILES; tile++) begin
        tile_tdata[tile] <= $urandom;
        tile_tvalid[tile] <= $urandom_range(0, 1);
        tile_tlast[tile] <= $urandom_range(0, 1);
        tile_tuser[tile] <= $urandom_range(0, 1);
      end
      out_tready[0] <= $urandom_range(0, 1);
      out_tready[1] <= $urandom_range(0, 1);
      scan_in <= $urandom;
    end
  end

  always begin
    next_reg_cycle();
    if (randomize_inputs) begin
      reg_req <= $urandom_range(0, 1);
      reg_write <= $urandom_range(0, 1);
      reg_addr <= $urandom;
      reg_wdata <= $urandom;
    end
  end

  // Core monitor: inputs first, then the sequencer, then outputs

  always @(negedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      accepted[tile] = (tile_tvalid[tile] === 1'b1) && (tile_tready[tile] === 1'b1);
    end
    if (checking) begin
      model.now = cycle + 1;
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile_tready[tile] !== 1'b0 && tile_tready[tile] !== 1'b1) begin
          fail($sformatf("tile %0d tready is unknown", tile));
        end
        model.input_ready(tile, tile_tready[tile] === 1'b1);
        if (accepted[tile]) begin
          take_input_beat(tile);
        end
      end
      model.tick(cycle + 1);
      for (int out = 0; out < 2; out++) begin
        watch_output(out);
      end
      watch_reset();
      if (model.stall_since[0] >= 0 && cycle - model.stall_since[0] > 20000 ||
          model.stall_since[1] >= 0 && cycle - model.stall_since[1] > 20000) begin
        fail($sformatf("output beats wait 20000 cycles for input rows or an accepted frame (upper at %s, lower at %s)",
                       model.output_position(0), model.output_position(1)));
        model.stall_since[0] = -1;
        model.stall_since[1] = -1;
      end
      drain_messages();
    end
  end

  function automatic void take_input_beat(int tile);
    model.input_beat(tile, tile_tdata[tile], tile_tlast[tile], tile_tuser[tile], drive_tag[tile]);
    if (tile_tuser[tile]) begin
      beat_in_row[tile] = 0;
      sof_count[tile]++;
      sof_cycle[tile] = cycle + 1;
    end
    if (beat_in_row[tile] == 0) begin
      row_first_cycle[tile] = cycle + 1;
    end
    beat_in_row[tile]++;
    if (tile_tlast[tile] || beat_in_row[tile] == ROW_BEATS) begin
      if (measure_rows && beat_in_row[tile] == ROW_BEATS) begin
        int taken = int'(cycle + 1 - row_first_cycle[tile] + 1);
        if (taken > row_cycles_max) begin
          row_cycles_max = taken;
        end
      end
      rows_taken[tile]++;
      beat_in_row[tile] = 0;
    end
  endfunction

  function automatic void watch_output(int out);
    bit valid = (out_tvalid[out] === 1'b1);
    bit ready = (out_tready[out] === 1'b1);
    string name = out == 0 ? "upper" : "lower";
    if (rst_n !== 1'b1) begin
      out_held[out] = 1'b0;
      return;
    end
    if (out_tvalid[out] === 1'bx || out_tvalid[out] === 1'bz) begin
      fail($sformatf("%s tvalid is unknown", name));
    end

    // Hold a stalled beat unchanged
    if (out_held[out]) begin
      if (!valid) begin
        fail($sformatf("%s output withdrew a beat before tready", name));
      end else if (out_tdata[out] !== held_data[out] || out_tkeep[out] !== held_keep[out] ||
                   out_tlast[out] !== held_last[out] || out_tuser[out] !== held_user[out]) begin
        fail($sformatf("%s output changed a beat while tready was low", name));
      end
    end
    out_held[out] = valid && !ready;
    held_data[out] = out_tdata[out];
    held_keep[out] = out_tkeep[out];
    held_last[out] = out_tlast[out];
    held_user[out] = out_tuser[out];

    if (valid && ready) begin
      observed_beat_t beat;
      beat.data = out_tdata[out];
      beat.keep = out_tkeep[out];
      beat.last = out_tlast[out];
      beat.user = out_tuser[out];
      if (beat.user[0]) begin
        out_frames[out]++;
        out_row[out] = GAP_ROW;
        out_beat[out] = 0;
      end
      check_probes(out, beat.data);
      model.output_beat(out, beat);
      out_beat[out]++;
      if (out_beat[out] == ROW_SLOTS) begin
        out_beat[out] = 0;
        out_row[out]++;
      end
    end
  endfunction

  // Infer the band gain from a flat tile's pixel, ahead of the model's own comparison
  function automatic void check_probes(int out, bit [127:0] data);
    foreach (probes[index]) begin
      gain_probe_t probe = probes[index];
      int pixel;
      int used = -1;
      if (probe.seen || probe.out != out || probe.frame != out_frames[out] - 1 || probe.row != out_row[out] ||
          probe.beat != out_beat[out]) begin
        continue;
      end
      pixel = int'(data[16 * probe.slot +: 16]);
      for (int gain = 0; gain < 1024; gain++) begin
        if (band_correct(level[probe.tile], gain) == pixel) begin
          used = gain;
        end
      end
      probes[index].seen = 1'b1;
      $display("[%0t] tile %0d BAND_GAIN %0d: frame %0d row %0d used gain %0d (pixel %0d), written %0d after a step of %0d",
               $time, probe.tile, probe.word, probe.frame, probe.row, used, pixel, probe.written, probe.step);
      if (used != probe.written) begin
        fail($sformatf("tile %0d BAND_GAIN %0d: frame %0d used gain %0d, %0d was written", probe.tile, probe.word,
                       probe.frame, used, probe.written));
      end
    end
  endfunction

  // Nothing is taken or sent once a core reset has had time to act
  function automatic void watch_reset();
    if (rst_n !== 1'b0 || cycle - core_reset_cycle < 12) begin
      return;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_tready[tile] !== 1'b0) begin
        fail($sformatf("tile %0d tready is %b in core reset", tile, tile_tready[tile]));
      end
    end
    for (int out = 0; out < 2; out++) begin
      if (out_tvalid[out] !== 1'b0) begin
        fail($sformatf("%s tvalid is %b in core reset", out == 0 ? "upper" : "lower", out_tvalid[out]));
      end
    end
  endfunction

  // Register monitor

  always @(negedge reg_clk) begin
    ack_previous = ack_seen;
    ack_seen = (reg_ack === 1'b1);
    ack_data = reg_rdata;
    if (checking && reg_rst_n === 1'b1) begin
      if (reg_ack === 1'bx) begin
        fail("reg_ack is unknown");
      end
      if (ack_seen && !reg_open) begin
        fail($sformatf("reg_ack with no request open (rdata %h)", reg_rdata));
      end
      if (ack_seen && ack_previous) begin
        fail("reg_ack high for two cycles");
      end
      if (ack_seen && rst_n === 1'b0 && cycle - core_reset_cycle > 12) begin
        fail("reg_ack while the core is in reset");
      end
    end
  end

  // Register host

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] rdata, output bit done);
    int waited = 0;
    while (reg_busy) begin
      next_reg_cycle();
    end
    reg_busy = 1'b1;
    reg_abandon = 1'b0;

    // Raise the request, back to back if the last ack was taken at this edge
    if ($time != reg_done_time) begin
      next_reg_cycle();
    end
    while (reg_rst_n !== 1'b1) begin
      next_reg_cycle();
    end
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_open = 1'b1;
    model.now = cycle;
    model.register_request(write, address, data);

    done = 1'b0;
    rdata = '0;
    forever begin
      next_reg_cycle();
      if (reg_abandon) begin
        reg_open = 1'b0;
        model.register_abandoned(write, address, data);
        break;
      end
      if (ack_seen) begin
        done = 1'b1;
        rdata = ack_data;
        reg_open = 1'b0;
        reg_req <= 1'b0;
        reg_done_time = $time;
        if (waited > reg_latency_max) begin
          reg_latency_max = waited;
        end
        model.now = cycle;
        if (write) begin
          if (rst_n === 1'b0) begin
            model.register_abandoned(write, address, data);
          end else begin
            model.register_write(address, data);
          end
        end else begin
          read_message = model.check_read(address, rdata);
          model.register_read(address, rdata);
        end
        break;
      end
      if (rst_n === 1'b1) begin
        waited++;
      end
      if (waited >= REG_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for %s of %h", REG_TIMEOUT,
                       write ? "a write" : "a read", address));
        reg_open = 1'b0;
        reg_req <= 1'b0;
        break;
      end
    end
    reg_busy = 1'b0;
    drain_messages();
  endtask

  task automatic write_register(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit done;
    reg_access(1'b1, address, data, rdata, done);
  endtask

  task automatic read_register(input bit [15:0] address, output bit [31:0] rdata);
    bit done;
    reg_access(1'b0, address, 32'h0, rdata, done);
  endtask

  // Read and compare against the model; only while the block is quiet
  task automatic check_register(input bit [15:0] address);
    bit [31:0] rdata;
    check_register_value(address, rdata);
  endtask

  task automatic check_register_value(input bit [15:0] address, output bit [31:0] rdata);
    read_message = "";
    read_register(address, rdata);
    if (read_message != "") begin
      fail(read_message);
    end
  endtask

  task automatic expect_register(input bit [15:0] address, input bit [31:0] value);
    bit [31:0] rdata;
    read_register(address, rdata);
    if (rdata !== value) begin
      fail($sformatf("read of %h: seen %h, expected %h", address, rdata, value));
    end
  endtask

  // Band-sum read in traffic, judged later from the tracker history
  task automatic sample_band_sum(input int tile, input int word, input int half);
    bit [15:0] address = 16'(tile << 12) | 16'(12'h200 + 2 * word + half);
    bit [31:0] rdata;
    int first_frame = model.output_frame_count();
    read_register(address, rdata);
    model.defer_sum_read(address, rdata, first_frame, model.output_frame_count());
  endtask

  function automatic bit [15:0] tile_address(int tile, int offset);
    return 16'(tile << 12) | 16'(offset);
  endfunction

  function automatic bit [15:0] top_address(int offset);
    return 16'h8000 | 16'(offset);
  endfunction

  // Resets

  task automatic core_reset(input int cycles);
    next_cycle();
    rst_n <= 1'b0;
    core_reset_cycle = cycle;
    model.now = cycle;
    model.assert_core_reset();
    drain_messages();
    $display("[%0t] rst_n asserted for %0d cycles", $time, cycles);
    repeat (cycles) next_cycle();
    rst_n <= 1'b1;
    model.release_core_reset();
    reset_positions();
  endtask

  task automatic register_reset(input int cycles);
    next_reg_cycle();
    reg_rst_n <= 1'b0;
    reg_abandon = 1'b1;
    reg_req <= 1'b0;
    $display("[%0t] reg_rst_n asserted for %0d reg_clk cycles", $time, cycles);
    repeat (cycles) next_reg_cycle();
    reg_rst_n <= 1'b1;
  endtask

  task automatic both_resets(input int cycles, input int reg_cycles);
    fork
      core_reset(cycles);
      register_reset(reg_cycles);
    join
  endtask

  function automatic void reset_positions();
    for (int out = 0; out < 2; out++) begin
      out_frames[out] = 0;
      out_row[out] = GAP_ROW;
      out_beat[out] = 0;
      out_held[out] = 1'b0;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      beat_in_row[tile] = 0;
    end
  endfunction

  // Random start: inputs toggle while both resets are held, then go idle before release. Each reset is
  // held for its length in time and not in edges, because the first clock edges come some way after the
  // assertion.
  task automatic power_up(input int cycles, input int reg_cycles);
    randomize_inputs = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_cycle = cycle;
    fork
      begin
        #((cycles - 2) * period_ns);
        randomize_inputs = 1'b0;
        idle_inputs();
        #(2 * period_ns);
        rst_n <= 1'b1;
      end
      begin
        #(reg_cycles * reg_period_ns);
        reg_rst_n <= 1'b1;
      end
    join
    next_cycle();
    model.now = cycle;
    model.release_core_reset();
    reset_positions();
    checking = 1'b1;
    $display("[%0t] %s: out of reset", $time, test_name);
    check_register(top_address(12'h001));
  endtask

  task automatic idle_inputs();
    for (int tile = 0; tile < TILES; tile++) begin
      tile_tvalid[tile] <= 1'b0;
      tile_tlast[tile] <= 1'b0;
      tile_tuser[tile] <= 1'b0;
      tile_tdata[tile] <= '0;
    end
    out_tready[0] <= 1'b1;
    out_tready[1] <= 1'b1;
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
    scan_in <= '0;
  endtask

  // Input drivers

  function automatic bit [15:0] pixel_value(int tile, int half);
    int column = 2 * drive_beat[tile] + half;
    case (data_mode)
      DATA_RANDOM: return 16'($urandom);
      DATA_LEVEL: return 16'(level[tile] + $urandom_range(0, 255));
      DATA_STATIC: return 16'(level[tile]);
      DATA_EDGES: begin
        if (drive_row[tile] > 0 && (column == 0 || column == ROW_PIXELS - 1)) begin
          return 16'(edge_level);
        end
        return 16'(level[tile]);
      end
      default: begin
        if ($urandom_range(0, 63) == 0) begin
          return 16'($urandom);
        end
        return 16'(level[tile] + $urandom_range(0, 1023));
      end
    endcase
  endfunction

  function automatic bit find_defect(int frame, int tile, defect_kind_e kind, int row, output defect_t found);
    foreach (defects[index]) begin
      if (defects[index].frame == frame && defects[index].tile == tile && defects[index].kind == kind &&
          (row < 0 || defects[index].row == row)) begin
        found = defects[index];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Hold a beat until it is taken; a core reset makes the source start over
  task automatic send_beat(input int tile, input bit last, input bit user);
    bit [31:0] data = placed_data(tile, {pixel_value(tile, 1), pixel_value(tile, 0)});

    // Idle before some beats
    if (idle_percent > 0 && $urandom_range(0, 99) < idle_percent) begin
      next_cycle();
    end
    while (hold_inputs || rst_n !== 1'b1) begin
      tile_tvalid[tile] <= 1'b0;
      next_cycle();
    end
    tile_tdata[tile] <= data;
    tile_tlast[tile] <= last;
    tile_tuser[tile] <= user;
    tile_tvalid[tile] <= 1'b1;
    forever begin
      next_cycle();
      if (accepted[tile]) begin
        break;
      end
      if (rst_n !== 1'b1) begin
        tile_tvalid[tile] <= 1'b0;
        while (hold_inputs || rst_n !== 1'b1) begin
          next_cycle();
        end
        tile_tvalid[tile] <= 1'b1;
      end
    end
    tile_tvalid[tile] <= 1'b0;
    tile_tuser[tile] <= 1'b0;
    tile_tlast[tile] <= 1'b0;
  endtask

  task automatic send_row(input int tile, input int frame, input int row, input int beats,
                          input int last_beat, input bit sof);
    defect_t pause;
    bit paused = find_defect(frame, tile, DEFECT_PAUSE, row, pause);
    for (int beat = 0; beat < beats; beat++) begin
      if (paused && beat == pause.value) begin
        $display("[%0t] tile %0d input paused %0d cycles in frame %0d row %0d", $time, tile, pause.cycles,
                 frame, row);
        repeat (pause.cycles) next_cycle();
      end
      drive_row[tile] = row;
      drive_beat[tile] = beat;
      send_beat(tile, beat == last_beat, sof && beat == 0);
    end
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic drive_frame(input int tile, input int frame, input longint start_cycle);
    defect_t defect;
    int rows;
    int rows_sent;
    bit sof = !find_defect(frame, tile, DEFECT_NO_SOF, -1, defect);

    while (cycle < start_cycle) begin
      next_cycle();
    end
    while (hold_inputs) begin
      next_cycle();
    end
    rows = model.frame_rows();
    rows_sent = rows;
    drive_tag[tile] = frame;
    if (find_defect(frame, tile, DEFECT_END_EARLY, -1, defect)) begin
      rows_sent = defect.value;
    end

    // Send a doubled start of frame as a partial row 0
    if (find_defect(frame, tile, DEFECT_DOUBLE_SOF, -1, defect)) begin
      send_row(tile, frame, -2, defect.value, -1, 1'b1);
    end

    for (int row = 0; row < rows_sent; row++) begin
      int beats = ROW_BEATS;
      int last_beat = ROW_BEATS - 1;
      if (find_defect(frame, tile, DEFECT_SHORT_ROW, row, defect)) begin
        beats = defect.value;
        last_beat = defect.value - 1;
      end
      if (find_defect(frame, tile, DEFECT_LONG_ROW, row, defect)) begin
        beats = defect.value;
        last_beat = defect.value - 1;
      end
      if (find_defect(frame, tile, DEFECT_NO_TLAST, row, defect)) begin
        beats = defect.value;
        last_beat = -1;
      end
      if (find_defect(frame, tile, DEFECT_END_MIDROW, row, defect)) begin
        send_row(tile, frame, row, defect.value, -1, sof && row == 0);
        return;
      end
      send_row(tile, frame, row, beats, last_beat, sof && row == 0);
      idle_cycles(row == rows_sent - 1 ? FRAME_BLANK : line_blank);
    end

    if (find_defect(frame, tile, DEFECT_EXTRA_BEATS, -1, defect)) begin
      send_row(tile, frame, -3, defect.value, defect.value - 1, 1'b0);
    end
  endtask

  function automatic longint frame_period();
    return longint'(model.frame_rows()) * (ROW_BEATS + line_blank) - line_blank + frame_blank;
  endfunction

  // Run frames on all tiles, each tile on its own schedule, and let a late tile catch up in frame blanking
  task automatic run_frames(input int first_frame, input int frames, input int offset [TILES]);
    schedule_start = cycle + 4;
    schedule_period = frame_period();
    schedule_first = first_frame;
    schedule_frames = frames;
    schedule_offset = offset;
    $display("[%0t] %s: input frames %0d to %0d, %0d rows", $time, test_name, first_frame,
             first_frame + frames - 1, model.frame_rows());
    for (int tile = 0; tile < TILES; tile++) begin
      drivers_busy[tile] = 1'b1;
      fork
        automatic int lane = tile;
        begin
          for (int frame = schedule_first; frame < schedule_first + schedule_frames; frame++) begin
            drive_frame(lane, frame, schedule_start + (frame - schedule_first) * schedule_period +
                        schedule_offset[lane]);
          end
          drivers_busy[lane] = 1'b0;
        end
      join_none
    end
  endtask

  function automatic bit inputs_busy();
    for (int tile = 0; tile < TILES; tile++) begin
      if (drivers_busy[tile]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Wait for the drivers and for every accepted frame to leave both outputs
  task automatic wait_quiet(input int limit);
    longint since = cycle;
    while (inputs_busy()) begin
      next_cycle();
    end
    since = cycle;
    while (!model.output_idle() || cycle - since < 600) begin
      next_cycle();
      if (cycle - since > limit) begin
        fail($sformatf("outputs not done %0d cycles after the inputs (upper at %s, lower at %s)",
                       limit, model.output_position(0), model.output_position(1)));
        break;
      end
    end
    $display("[%0t] %s: quiet after %0d output frames, %0d accepted, %0d dropped", $time, test_name,
             model.output_frame_count(), model.frames_accepted, model.frames_dropped);
  endtask

  task automatic wait_output_frame(input int out, input int frame);
    while (out_frames[out] < frame) begin
      next_cycle();
    end
  endtask

  // Wait until the input of a tile has taken a given number of rows since the count was cleared
  task automatic wait_rows(input int tile, input int rows);
    while (rows_taken[tile] < rows) begin
      next_cycle();
    end
  endtask

  // Output back-pressure

  for (genvar out = 0; out < 2; out++) begin : ready_control
    initial begin
      forever begin
        next_cycle();
        if (!randomize_inputs && checking) begin
          drive_ready(out);
        end
      end
    end
  end

  task automatic drive_ready(input int out);
    if (hold_outputs) begin
      out_tready[out] <= 1'b0;
    end else if (stalls[out].size() > 0 && next_beat_is(out, stalls[out][0])) begin
      stall_t stall = stalls[out].pop_front();
      int held = 0;
      out_tready[out] <= 1'b0;
      while (held < stall.cycles) begin
        next_cycle();
        if (out_tvalid[out] === 1'b1) begin
          held++;
        end
      end
      $display("[%0t] %s output held %0d cycles at frame %0d %s beat %0d", $time,
               out == 0 ? "upper" : "lower", stall.cycles, stall.frame,
               stall.row == GAP_ROW ? "gap row" : $sformatf("row %0d", stall.row), stall.beat);
      out_tready[out] <= 1'b1;
    end else if (ready_percent[out] < 100) begin
      out_tready[out] <= ($urandom_range(0, 99) < ready_percent[out]);
    end else begin
      out_tready[out] <= 1'b1;
    end
  endtask

  function automatic bit next_beat_is(int out, stall_t stall);
    if (stall.row == GAP_ROW && stall.beat == 0) begin
      return out_frames[out] == stall.frame - 1 &&
             (out_frames[out] == 0 || out_row[out] == model.frame_rows() && out_beat[out] == 0);
    end
    return out_frames[out] == stall.frame && out_row[out] == stall.row && out_beat[out] == stall.beat;
  endfunction

  task automatic add_stall(input int out, input int frame, input int row, input int beat, input int cycles);
    stall_t stall;
    stall.frame = frame;
    stall.row = row;
    stall.beat = beat;
    stall.cycles = cycles;
    stalls[out].push_back(stall);
  endtask

  function automatic void add_defect(int frame, int tile, defect_kind_e kind, int row, int value, int cycles);
    defect_t defect;
    defect.frame = frame;
    defect.tile = tile;
    defect.kind = kind;
    defect.row = row;
    defect.value = value;
    defect.cycles = cycles;
    defects.push_back(defect);
  endfunction

  // Common set-up

  task automatic set_frame_bands(input int bands);
    write_register(top_address(12'h001), bands);
  endtask

  function automatic void random_offsets(output int offset [TILES], input int spread);
    for (int tile = 0; tile < TILES; tile++) begin
      offset[tile] = $urandom_range(0, spread);
    end
    offset[$urandom_range(0, 3)] = 0;
    offset[$urandom_range(4, 7)] = spread;
  endfunction

  task automatic check_counters();
    for (int tile = 0; tile < TILES; tile++) begin
      for (int offset = 12'h030; offset < 12'h036; offset++) begin
        check_register(tile_address(tile, offset));
      end
    end
    check_register(top_address(12'h005));
    check_register(top_address(12'h006));
    check_full_scale_counters();
  endtask

  task automatic check_gains(input int tile);
    for (int word = tile % 3; word < GAIN_WORDS; word += 3) begin
      check_register(tile_address(tile, 12'h100 + word));
    end
  endtask

  task automatic check_sums(input int tile, input int words);
    for (int word = 0; word < GAIN_WORDS; word += GAIN_WORDS / words) begin
      check_register(tile_address(tile, 12'h200 + 2 * word));
      check_register(tile_address(tile, 12'h200 + 2 * word + 1));
    end
  endtask

  task automatic check_coefficients(input int tile);
    for (int offset = 12'h010; offset < 12'h01C; offset++) begin
      check_register(tile_address(tile, offset));
      check_register(tile_address(tile, offset + 12'h010));
    end
  endtask

  // Write the set for the built size. With two taps the addresses of taps 2 and 3 are written as well,
  // because they must ignore the value and still read 0.
  task automatic write_coefficients(input int tile, input int set, input int four_taps [$],
                                    input int two_taps [$]);
    for (int tap = 0; tap < 4; tap++) begin
      int value = (TAPS == 2 && tap < 2) ? two_taps[tap] : four_taps[tap];
      write_register(tile_address(tile, 12'h010 + 4 * set + tap), value);
    end
  endtask

  // Load gain 512 and offset 0 everywhere in some tiles at once. Each busy flag must read 1 just after
  // its start and 0 once 600 cycles have passed since the last start.
  task automatic init_profiles(input int tiles [$]);
    longint started;
    foreach (tiles[index]) begin
      write_register(tile_address(tiles[index], 12'h002), 0);
      started = cycle;
      expect_register(tile_address(tiles[index], 12'h002), 1);
    end
    while (cycle - started < INIT_CYCLES) begin
      next_cycle();
    end
    foreach (tiles[index]) begin
      expect_register(tile_address(tiles[index], 12'h002), 0);
    end
  endtask

  task automatic write_profile(input int tile, input int entry, input int values [$]);
    write_register(tile_address(tile, 12'h003), entry);
    foreach (values[index]) begin
      write_register(tile_address(tile, 12'h004), values[index]);
    end
  endtask

  // Fill two memory words with a pattern and its complement, so that every data bit of every entry
  // position is seen at 0 and at 1
  task automatic check_profile_words(input int tile, input int first_entry);
    int values [$];
    for (int index = 0; index < 16; index++) begin
      bit [15:0] value = 16'h3C96 ^ 16'((index % 8) * 16'h1357);
      values.push_back(index < 8 ? value : ~value);
    end
    write_profile(tile, first_entry, values);
    write_register(tile_address(tile, 12'h003), first_entry);
    for (int index = 0; index < 16; index++) begin
      check_register(tile_address(tile, 12'h004));
    end
  endtask

  // Tests

  task automatic test_workload();
    int offset [TILES];
    int bands = 2;
    int frames = 3;
    void'($value$plusargs("bands=%d", bands));
    void'($value$plusargs("frames=%d", frames));
    watchdog_cycles = 30000 * bands * frames + 100000;
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(bands);
    data_mode = DATA_MIXED;
    measure_rows = 1'b1;
    random_offsets(offset, 64);
    run_frames(0, frames, offset);
    wait_quiet(40000);
    $display("FIGURE row_cycles %0d", row_cycles_max);
    if (row_cycles_max != ROW_BEATS) begin
      fail($sformatf("an input row took %0d cycles, %0d required", row_cycles_max, ROW_BEATS));
    end
    if (model.output_frame_count() != frames) begin
      fail($sformatf("%0d of %0d frames came out", model.output_frame_count(), frames));
    end
    check_counters();
    check_gains(0);
    check_gains(5);
    check_sums(2, 8);

    // Read band sums of every tile
    for (int tile = 0; tile < TILES; tile++) begin
      check_sums(tile, 2);
    end
  endtask

  task automatic test_pause_hold();
    int offset [TILES];
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(1);
    data_mode = DATA_RANDOM;
    random_offsets(offset, 40);
    add_defect(1, 3, DEFECT_PAUSE, 5, 100, 2000);
    add_defect(2, 6, DEFECT_PAUSE, 1, 0, 2000);
    add_stall(0, 2, 7, 200, 1500);
    add_stall(1, 2, GAP_ROW, 300, 700);
    add_stall(1, 3, 12, 411, 2000);
    run_frames(0, 3, offset);
    wait_quiet(20000);
    if (model.output_frame_count() != 3) begin
      fail($sformatf("%0d of 3 frames came out", model.output_frame_count()));
    end
    check_counters();
  endtask

  task automatic test_tready();
    int offset [TILES];
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(1);
    data_mode = DATA_RANDOM;
    random_offsets(offset, 64);
    for (int out = 0; out < 2; out++) begin
      add_stall(out, 1, 3, 100 + out, 1);
      add_stall(out, 1, 4, ROW_BEATS, 1);
      add_stall(out, 2, GAP_ROW, 0, 1);
      add_stall(out, 2, GAP_ROW, ROW_BEATS, 1);
      add_stall(out, 2, 9, 256, 400 + 50 * out);
      add_stall(out, 2, 12, ROW_BEATS, 400);
      add_stall(out, 2, 13, 511, 1);
      add_stall(out, 2, 15, ROW_BEATS, 3);
    end
    run_frames(0, 2, offset);
    wait_quiet(20000);

    // Let both outputs stall at random, and let each source idle before about one beat in ten, so that
    // some tile inputs stop in a cycle in which their source is idle
    ready_percent[0] = 70;
    ready_percent[1] = 85;
    idle_percent = 10;
    run_frames(2, 1, offset);
    wait_quiet(40000);
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    idle_percent = 0;
    if (model.output_frame_count() != 3) begin
      fail($sformatf("%0d of 3 frames came out", model.output_frame_count()));
    end
  endtask

  task automatic test_repair();
    int offset [TILES];
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(1);
    data_mode = DATA_RANDOM;
    frame_blank = 3200;
    for (int tile = 0; tile < TILES; tile++) begin
      offset[tile] = 20 + 8 * tile;
    end
    offset[6] = 0;

    // Short, long and doubled-start rows, and beats after a frame
    add_defect(0, 1, DEFECT_SHORT_ROW, 4, 300, 0);
    add_defect(0, 2, DEFECT_SHORT_ROW, 9, 1, 0);
    add_defect(0, 5, DEFECT_SHORT_ROW, 15, 77, 0);
    add_defect(0, 3, DEFECT_LONG_ROW, 7, 520, 0);
    add_defect(0, 4, DEFECT_LONG_ROW, 0, 600, 0);
    add_defect(0, 6, DEFECT_DOUBLE_SOF, -1, 3, 0);
    add_defect(0, 7, DEFECT_EXTRA_BEATS, -1, 5, 0);

    // Early starts of frame, at a row boundary and in mid-row
    add_defect(1, 2, DEFECT_END_EARLY, -1, 13, 0);
    add_defect(1, 0, DEFECT_END_MIDROW, 12, 200, 0);

    // Missing start of frame
    add_defect(2, 5, DEFECT_NO_SOF, -1, 0, 0);

    // Long rows without tlast, one ended by the next frame and one by an early start of frame,
    // and a long last row that tlast ends
    add_defect(0, 1, DEFECT_NO_TLAST, 15, 530, 0);
    add_defect(1, 2, DEFECT_NO_TLAST, 12, 520, 0);
    add_defect(3, 3, DEFECT_LONG_ROW, 15, 515, 0);

    // A start of frame that is also the last beat of its row, and a restart of row 0 after the frame
    // has been accepted but inside the window
    add_defect(3, 4, DEFECT_SHORT_ROW, 0, 1, 0);
    add_defect(3, 6, DEFECT_DOUBLE_SOF, -1, 150, 0);

    run_frames(0, 4, offset);
    wait_quiet(40000);
    check_counters();

    // Clear every counter by a write
    for (int tile = 0; tile < TILES; tile++) begin
      for (int offset_register = 12'h030; offset_register < 12'h036; offset_register++) begin
        write_register(tile_address(tile, offset_register), 32'hFFFF_FFFF);
      end
    end
    write_register(top_address(12'h005), 32'h1234);
    check_counters();
  endtask

  task automatic test_commit();
    int offset [TILES];
    int last_tile;
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(1);
    data_mode = DATA_RANDOM;
    model.keep_history = 1'b1;
    random_offsets(offset, 30);

    // Hold the outputs before the last row of frame 2, so that the next gap row, and with it the
    // committed seams, starts while that row still runs
    add_stall(0, 2, 14, 0, 2500);
    run_frames(0, 5, offset);

    // Stage a coefficient set and close the seams 1/5, 1/2, 2/3 and 5/6 across a frame start, then commit
    wait_output_frame(0, 1);
    wait_rows(0, 12);
    write_coefficients(1, SET_V, '{-200, 900, 400, -76}, '{-200, 1300});
    write_register(top_address(12'h002), 10'h3FF & ~10'h002 & ~10'h020 & ~10'h040 & ~10'h100);
    write_register(tile_address(1, 12'h014), 12'hF00);
    wait_output_frame(0, 2);
    write_register(tile_address(1, 12'h015), 700);
    write_coefficients(1, SET_B, '{10, 300, 900, -186}, '{300, 724});
    write_register(top_address(12'h004), 1);
    expect_register(top_address(12'h004), 1);
    wait_output_frame(0, 3);
    repeat (600) next_cycle();
    check_register(top_address(12'h003));
    check_coefficients(1);

    // Commit as the next frame starts, so either frame start may take it
    write_coefficients(4, SET_V, '{100, 800, 300, -176}, '{800, 224});
    write_coefficients(6, SET_A, '{-100, 1200, 0, -76}, '{1200, -176});
    write_register(top_address(12'h002), 10'h3FF);
    last_tile = 0;
    for (int tile = 1; tile < TILES; tile++) begin
      if (offset[tile] > offset[last_tile]) begin
        last_tile = tile;
      end
    end
    while (rows_taken[last_tile] % 16 != HALF_TAPS - 1 || beat_in_row[last_tile] < 480) begin
      next_cycle();
    end
    write_register(top_address(12'h004), 1);

    // Drop a band-sum read with reg_rst_n, then ask something else at once
    for (int delay = 0; delay < 10; delay++) begin
      fork
        begin
          bit [31:0] lost;
          bit done;
          reg_access(1'b0, tile_address(2, 12'h200 + 2 * (3 + delay)), 0, lost, done);
        end
        begin
          repeat (delay + 1) next_reg_cycle();
          register_reset(REGISTER_RESET_CYCLES);
        end
      join
      expect_register(tile_address(5, 12'h000), tile_id(5));
      sample_band_sum(2, 3 + delay, delay % 2);
      reg_phase_step_ns = 0.29;
    end
    wait_quiet(30000);
    check_register(top_address(12'h004));
    check_register(top_address(12'h003));
    check_coefficients(4);
    check_coefficients(6);
    check_counters();
  endtask

  task automatic test_resets();
    int offset [TILES];

    // Step rst_n across the cycles of one register write
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    for (int delay = 0; delay < 63; delay += 3) begin
      int value = 100 + delay;
      fork
        write_register(tile_address(2, 12'h010), value);
        begin
          repeat (delay) next_cycle();
          core_reset(CORE_RESET_CYCLES);
        end
      join
      check_register(tile_address(2, 12'h010));
      reg_phase_step_ns = 0.13;
    end

    // Step reg_rst_n across the cycles of a write and of a band-sum read
    for (int delay = 0; delay < 12; delay++) begin
      bit [31:0] lost;
      bit done;
      fork
        reg_access(1'b1, tile_address(3, 12'h011), 200 + delay, lost, done);
        begin
          repeat (delay) next_reg_cycle();
          register_reset(REGISTER_RESET_CYCLES);
        end
      join
      check_register(tile_address(3, 12'h011));
      fork
        reg_access(1'b0, tile_address(1, 12'h200), 0, lost, done);
        begin
          repeat (delay) next_reg_cycle();
          register_reset(REGISTER_RESET_CYCLES);
        end
      join
      expect_register(tile_address(6, 12'h000), tile_id(6));
      reg_phase_step_ns = 0.31;
    end

    // Step reg_rst_n across a PROFILE_DATA write. It may land or not, but never also at the next entry.
    for (int delay = 0; delay < 12; delay++) begin
      int entry = 40 + 2 * delay;
      bit [15:0] earlier [2] = '{16'h5A00 + 16'(delay), 16'hA500 + 16'(delay)};
      bit [15:0] written = 16'h0F0F ^ 16'(delay << 4);
      bit [31:0] lost;
      bit [31:0] address;
      bit [31:0] first;
      bit [31:0] second;
      bit done;
      string outcome;
      write_profile(4, entry, '{earlier[0], earlier[1]});
      write_register(tile_address(4, 12'h003), entry);
      fork
        reg_access(1'b1, tile_address(4, 12'h004), written, lost, done);
        begin
          repeat (delay) next_reg_cycle();
          register_reset(REGISTER_RESET_CYCLES);
        end
      join
      check_register_value(tile_address(4, 12'h003), address);
      write_register(tile_address(4, 12'h003), entry);
      check_register_value(tile_address(4, 12'h004), first);
      check_register_value(tile_address(4, 12'h004), second);
      outcome = done ? "acknowledged" : "abandoned";
      $display("[%0t] resets: PROFILE_DATA write %s with reg_rst_n after %0d reg_clk cycles, PROFILE_ADDR %0d to %0d, entries %h %h",
               $time, outcome, delay, entry, address, first[15:0], second[15:0]);
      if (address != entry && address != entry + 1) begin
        fail($sformatf("PROFILE_ADDR moved from %0d to %0d across one abandoned PROFILE_DATA write", entry,
                       address));
      end
      if (second != earlier[1]) begin
        fail($sformatf("profile entry %0d changed from %h to %h, the abandoned write to entry %0d landed twice",
                       entry + 1, earlier[1], second, entry));
      end
      if (first != ((address == entry + 1) ? written : earlier[0])) begin
        fail($sformatf("profile entry %0d holds %h with PROFILE_ADDR at %0d after the abandoned write of %h",
                       entry, first, address, written));
      end
      reg_phase_step_ns = 0.37;
    end

    set_frame_bands(1);
    data_mode = DATA_RANDOM;
    random_offsets(offset, 64);
    run_frames(0, 4, offset);

    // Register reset alone while pixels flow, then a read at once
    wait_output_frame(0, 1);
    repeat (3000) next_cycle();
    register_reset(REGISTER_RESET_CYCLES);
    expect_register(tile_address(3, 12'h000), tile_id(3));
    check_register(top_address(12'h001));

    // Core reset alone in mid-row while the outputs are stopped and the inputs wait for the row store.
    // No beat taken before the reset may show up after it.
    wait_rows(3, 20);
    repeat (137) next_cycle();
    hold_outputs = 1'b1;
    repeat (2500) next_cycle();
    hold_inputs = 1'b1;
    core_reset(CORE_RESET_CYCLES);
    hold_outputs = 1'b0;
    check_register(top_address(12'h001));
    for (int tile = 0; tile < TILES; tile++) begin
      check_register(tile_address(tile, 12'h034));
    end
    set_frame_bands(1);
    hold_inputs = 1'b0;

    // Both resets together
    wait_output_frame(0, 1);
    repeat (2222) next_cycle();
    hold_inputs = 1'b1;
    both_resets(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(1);
    hold_inputs = 1'b0;
    wait_quiet(30000);
    if (model.output_frame_count() < 1) begin
      fail("no frame came out after both resets");
    end
    check_counters();
    check_registers_idle();
  endtask

  task automatic test_contention();
    int offset [TILES];
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(2);
    data_mode = DATA_RANDOM;
    model.keep_history = 1'b1;
    init_profiles('{0});
    write_register(tile_address(0, 12'h001), 3);
    random_offsets(offset, 30);
    offset[0] = 0;
    run_frames(0, 2, offset);

    // Rewrite column-0 entries of tile 0 around the time their pixels arrive
    wait_output_frame(0, 1);
    for (int row = 4; row < 30; row += 2) begin
      int lead = (row * 7) % 60;
      while (rows_taken[0] % 32 != row - 1 || beat_in_row[0] < ROW_BEATS - 20 - lead) begin
        next_cycle();
      end
      write_register(tile_address(0, 12'h003), 2048 + row);
      write_register(tile_address(0, 12'h004), ((400 + 20 * row) << 6) | (row % 64));
    end

    // Rewrite row-1 entries of tile 0 while row 0 of the next frame reads the same memory, then read
    // them back in traffic. Move reg_clk after each write, because a row reads the memory every fourth
    // cycle and reg_clk keeps a fixed phase to it, so the writes would otherwise never meet a read.
    while (rows_taken[0] < 32 || (rows_taken[0] == 32 && beat_in_row[0] < 8)) begin
      next_cycle();
    end
    write_register(tile_address(0, 12'h003), 1024 + 600);
    for (int index = 0; index < 16; index++) begin
      write_register(tile_address(0, 12'h004), ((450 + 9 * index) << 6) | index);
      reg_phase_step_ns = 0.29;
    end
    write_register(tile_address(0, 12'h003), 1024 + 600);
    for (int index = 0; index < 16; index++) begin
      check_register(tile_address(0, 12'h004));
    end

    // Read band sums while the tracker updates them
    for (int index = 0; index < 40; index++) begin
      sample_band_sum(1, index % 4, index % 2);
      sample_band_sum(5, 64 + index % 2, index % 2);
      sample_band_sum(0, 65, 1);
    end
    wait_quiet(30000);
    check_sums(1, 8);
  endtask

  task automatic test_alignment();
    int offset [TILES];
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(1);
    data_mode = DATA_RANDOM;
    for (int tile = 0; tile < TILES; tile++) begin
      offset[tile] = 10 * tile + 40;
    end
    offset[0] = 0;
    offset[1] = 100;
    offset[2] = 30;
    run_frames(0, 3, offset);

    // Reset after tile 0 has sent the first beat of frame 1 and before tile 1 has
    wait_output_frame(0, 1);
    while (drive_tag[0] != 1) begin
      next_cycle();
    end
    repeat (50) next_cycle();
    if (drive_tag[1] == 1) begin
      fail("tile 1 started before the reset");
    end
    hold_inputs = 1'b1;
    core_reset(CORE_RESET_CYCLES);
    set_frame_bands(1);
    hold_inputs = 1'b0;
    wait_quiet(30000);
    if (model.frames_dropped != 1) begin
      fail($sformatf("%0d frames dropped after the reset, 1 expected", model.frames_dropped));
    end
    if (model.output_frame_count() < 1) begin
      fail("no frame came out after the reset");
    end
    check_counters();
  endtask

  task automatic test_gains();
    int offset [TILES];
    int values [$];
    int profiled [4] = '{0, 2, 5, 7};
    int unprofiled [4] = '{1, 3, 4, 6};
    watchdog_cycles = 260000;
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(15);
    data_mode = DATA_LEVEL;

    // Alternate bright and dark tiles, so that every seam steps its gains both ways
    for (int tile = 0; tile < TILES; tile++) begin
      level[tile] = ((tile + tile / 4) % 2 == 0) ? 40000 : 10000;
    end
    level[2] = 45000;

    // Load profiles and change a few entries
    init_profiles('{0, 1, 2, 3, 4, 5, 6, 7});
    values = '{(600 << 6) | 5, (300 << 6) | 6'h3B, (1023 << 6) | 31, (512 << 6) | 6'h20, (700 << 6)};
    write_profile(0, 0, values);
    write_profile(0, 1020, values);
    write_profile(0, 2048, values);
    write_profile(0, 2060, values);
    write_profile(0, 3072 + 10, values);
    write_profile(5, 1024 + 500, values);
    write_profile(5, 3072 + 12, values);
    write_profile(7, 4093, values);
    write_profile(2, 100, values);

    // Cover every entry position of both profile memories in the tiles whose pixels will use them
    foreach (profiled[index]) begin
      check_profile_words(profiled[index], 1000);
      check_profile_words(profiled[index], 2048 + 16);
    end

    // Read some entries back through the auto-increment
    write_register(tile_address(0, 12'h003), 2047);
    for (int index = 0; index < 8; index++) begin
      check_register(tile_address(0, 12'h004));
    end
    check_register(tile_address(0, 12'h003));
    write_register(tile_address(7, 12'h003), 4094);
    for (int index = 0; index < 4; index++) begin
      check_register(tile_address(7, 12'h004));
    end
    check_register(tile_address(7, 12'h003));

    // Enable the profiles, hold two trackers, and set a few band gains
    write_register(tile_address(0, 12'h001), 3);
    write_register(tile_address(2, 12'h001), 3);
    write_register(tile_address(5, 12'h001), 3);
    write_register(tile_address(7, 12'h001), 1);
    write_register(tile_address(3, 12'h001), 0);
    write_register(tile_address(1, 12'h103), 700);
    write_register(tile_address(4, 12'h140), 300);
    write_register(tile_address(6, 12'h10A), 1000);
    write_register(tile_address(6, 12'h140), 1023);
    write_register(tile_address(2, 12'h105), 900);
    write_register(tile_address(0, 12'h107), 800);
    write_register(tile_address(0, 12'h147), 300);

    // Set vertical bands 11 and 14 at and near both limits, and below the lower one
    write_register(tile_address(0, 12'h14B), 257);
    write_register(tile_address(0, 12'h14E), 256);
    write_register(tile_address(1, 12'h14B), 1022);
    write_register(tile_address(1, 12'h14E), 1023);
    write_register(tile_address(4, 12'h14E), 100);
    write_register(tile_address(5, 12'h14B), 200);
    check_register(tile_address(1, 12'h103));
    check_register(tile_address(0, 12'h107));
    check_register(tile_address(0, 12'h147));
    for (int tile = 0; tile < TILES; tile++) begin
      check_register(tile_address(tile, 12'h001));
    end

    // Record steps in all 15 vertical bands of a 240-row frame; they apply at the next frame start
    random_offsets(offset, 50);
    run_frames(0, 1, offset);

    // Meanwhile cover the entry positions in the tiles whose pixels never read their profiles
    foreach (unprofiled[index]) begin
      check_profile_words(unprofiled[index], 1000);
      check_profile_words(unprofiled[index], 2048 + 16);
    end
    wait_quiet(30000);
    for (int tile = 0; tile < TILES; tile++) begin
      check_register(tile_address(tile, 12'h14B));
      check_register(tile_address(tile, 12'h14E));
    end
    check_register(tile_address(5, 12'h200 + 2 * 78));
    check_register(tile_address(5, 12'h200 + 2 * 78 + 1));
    check_register(tile_address(0, 12'h200 + 2 * 75));
    check_register(tile_address(0, 12'h200 + 2 * 75 + 1));

    // Two frames of 16 rows apply those steps once and must leave the bands above row 15 alone
    set_frame_bands(1);
    check_register(top_address(12'h001));
    run_frames(1, 2, offset);
    wait_quiet(30000);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int word = BANDS; word < BANDS + 16; word++) begin
        check_register(tile_address(tile, 12'h100 + word));
      end
    end
    check_gains(0);
    check_gains(1);
    check_gains(6);
    check_register(tile_address(1, 12'h103));
    check_register(tile_address(4, 12'h140));
    check_register(tile_address(2, 12'h105));
    check_sums(0, 8);
    check_sums(5, 8);
    check_counters();
    check_registers_idle();
  endtask

  task automatic test_commit_skew();
    int offset [TILES];
    string early;
    string late;
    bit [31:0] value;
    longint write_cycle;
    longint ack_cycle;
    longint last_sof;
    longint clear_cycle;
    int reads_pending;
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(1);
    data_mode = DATA_RANDOM;

    // Start the lower row about 180 cycles behind the upper row, inside the alignment window
    for (int tile = 0; tile < TILES; tile++) begin
      offset[tile] = (tile < 4) ? 6 * tile : 180 + 6 * (tile - 4);
    end
    run_frames(0, 2, offset);

    // Stage a new V set in every tile, A and B sets in two tiles, and close seams 1/5 and 5/6
    wait_output_frame(0, 1);
    for (int tile = 0; tile < TILES; tile++) begin
      write_coefficients(tile, SET_V, '{-200, 900 - 10 * tile, 400 + 10 * tile, -76},
                         '{700 + 30 * tile, 324 - 30 * tile});
    end
    write_coefficients(2, SET_A, '{-100, 1200, 0, -76}, '{1200, -176});
    write_coefficients(5, SET_B, '{10, 300, 900, -186}, '{300, 724});
    write_register(top_address(12'h002), 10'h3FF & ~10'h002 & ~10'h100);
    if (sof_count[0] > 1) begin
      fail("input frame 1 started before the staged sets were written");
    end

    // Commit after the upper row has accepted the start of frame 1 and before the lower row has
    while (sof_count[0] < 2 || sof_count[1] < 2 || sof_count[2] < 2 || sof_count[3] < 2) begin
      next_cycle();
    end
    write_cycle = cycle;
    write_register(top_address(12'h004), 1);
    ack_cycle = cycle;
    early = "";
    late = "";
    for (int tile = 0; tile < TILES; tile++) begin
      if (sof_count[tile] >= 2 && sof_cycle[tile] <= write_cycle) begin
        early = {early, $sformatf(" %0d", tile)};
      end else if (sof_count[tile] < 2) begin
        late = {late, $sformatf(" %0d", tile)};
      end
    end
    $display("[%0t] commit_skew: COMMIT requested after the start of frame 1 in tiles%s and acknowledged %0d cycles later, before it in tiles%s",
             $time, early, ack_cycle - write_cycle, late);
    if (early == "" || late == "") begin
      fail("the COMMIT write did not fall between the tiles' starts of frame 1");
    end

    // Poll COMMIT. It must read 1 until the go of the gap row, which needs row 0 of the last tile.
    reads_pending = 0;
    clear_cycle = -1;
    while (clear_cycle < 0 && cycle - ack_cycle < 20000) begin
      bit started = out_frames[0] >= 2;
      read_register(top_address(12'h004), value);
      if (value == 1) begin
        reads_pending++;
        if (started) begin
          fail("COMMIT still reads 1 after output frame 1 has started");
        end
      end else begin
        clear_cycle = cycle;
      end
    end
    last_sof = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (sof_cycle[tile] > last_sof) begin
        last_sof = sof_cycle[tile];
      end
    end
    if (clear_cycle < last_sof + ROW_BEATS) begin
      fail($sformatf("COMMIT cleared %0d cycles after the last start of frame, before row 0 was complete",
                     clear_cycle - last_sof));
    end
    while (out_frames[0] < 2 && cycle - clear_cycle < 200) begin
      next_cycle();
    end
    if (out_frames[0] < 2) begin
      fail("COMMIT cleared, but output frame 1 had not started 200 cycles later");
    end
    $display("[%0t] commit_skew: COMMIT read 1 in %0d reads and cleared %0d cycles after the last start of frame",
             $time, reads_pending, clear_cycle - last_sof);
    expect_register(top_address(12'h004), 0);
    wait_quiet(30000);

    // Check the frame that took the commit. The model applies a COMMIT to all tiles at once, so the pixel
    // checks already rule out a split.
    if (model.candidate.size() != 1 || model.candidate[0].commit_frame != 1) begin
      fail($sformatf("COMMIT applied at output frame %0d, expected frame 1", model.candidate[0].commit_frame));
    end
    $display("[%0t] commit_skew: sets and seams changed together at output frame %0d", $time,
             model.candidate[0].commit_frame);
    if (model.output_frame_count() != 2) begin
      fail($sformatf("%0d of 2 frames came out", model.output_frame_count()));
    end
    check_register(top_address(12'h003));
    check_register(top_address(12'h004));
    for (int tile = 0; tile < TILES; tile++) begin
      check_register(tile_address(tile, 12'h020));
      check_register(tile_address(tile, 12'h021));
    end
    check_register(tile_address(2, 12'h024));
    check_register(tile_address(5, 12'h029));
  endtask

  // Flat tiles in a checkerboard of two levels 1% apart, so that every seam has the same step
  task automatic set_checkerboard();
    data_mode = DATA_STATIC;
    for (int tile = 0; tile < TILES; tile++) begin
      level[tile] = ((tile + tile / 4) % 2 == 0) ? 30000 : 30300;
    end
  endtask

  function automatic bit band_in_use(int tile, int word);
    return word < BANDS || (word < BANDS + model.frame_rows() / BAND_PIXELS && tile % 4 != 3);
  endfunction

  function automatic string gain_summary(gain_table_t gains, int tile);
    int low = GAIN_HIGH;
    int high = 0;
    for (int word = 0; word < BANDS; word++) begin
      low = (gains[tile][word] < low) ? gains[tile][word] : low;
      high = (gains[tile][word] > high) ? gains[tile][word] : high;
    end
    return (low == high) ? $sformatf("%0d/%0d", low, gains[tile][BANDS])
                         : $sformatf("%0d-%0d/%0d", low, high, gains[tile][BANDS]);
  endfunction

  task automatic test_settle();
    int offset [TILES];
    int frames = 3;
    int steady_from;
    real worst [TILES][2];
    gain_table_t gain_log [$];
    gain_table_t final_gain;
    output_state state;
    string unsettled [$];
    void'($value$plusargs("frames=%d", frames));
    watchdog_cycles = 12000 * frames + 60000;
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(1);
    set_checkerboard();
    random_offsets(offset, 30);
    run_frames(0, frames, offset);

    // Log the gains that each output frame uses
    fork
      begin
        while (gain_log.size() < frames) begin
          next_cycle();
          if (model.output_frame_count() > gain_log.size()) begin
            gain_log.push_back(model.candidate[0].frame_gain);
          end
        end
      end
    join_none
    wait_quiet(30000);
    if (gain_log.size() != frames) begin
      fail($sformatf("%0d of %0d frames came out", gain_log.size(), frames));
      return;
    end

    // Apply the last frame's steps
    state = model.candidate[0];
    for (int tile = 0; tile < TILES; tile++) begin
      for (int word = 0; word < GAIN_WORDS; word++) begin
        final_gain[tile][word] = stepped_gain(state.gain[tile][word], state.step[tile][word]);
      end
    end
    foreach (gain_log[frame]) begin
      string line = $sformatf("settle: frame %0d gains (horizontal/vertical 0)", frame);
      for (int tile = 0; tile < TILES; tile++) begin
        line = {line, $sformatf(" %0d:%s", tile, gain_summary(gain_log[frame], tile))};
      end
      $display("%s", line);
    end

    // Find the first frame from which no band gain changes
    steady_from = frames;
    for (int frame = frames - 1; frame >= 0; frame--) begin
      bit same = 1'b1;
      for (int tile = 0; tile < TILES; tile++) begin
        for (int word = 0; word < GAIN_WORDS; word++) begin
          if (band_in_use(tile, word) && gain_log[frame][tile][word] != final_gain[tile][word]) begin
            same = 1'b0;
          end
        end
      end
      if (!same) begin
        break;
      end
      steady_from = frame;
    end

    // Check the dead band, one report per tile and seam
    for (int tile = 0; tile < TILES; tile++) begin
      for (int side = 0; side < 2; side++) begin
        int first = -1;
        int count = 0;
        worst[tile][side] = 0.0;
        for (int word = side * BANDS; word < (side + 1) * BANDS; word++) begin
          longint own = state.sum_own[tile][word];
          longint other = state.sum_neighbour[tile][word];
          real mismatch;
          if (!band_in_use(tile, word)) begin
            continue;
          end
          mismatch = 100.0 * real'(own - other) / real'(other);
          if ((mismatch < 0 ? -mismatch : mismatch) > (worst[tile][side] < 0 ? -worst[tile][side] : worst[tile][side])) begin
            worst[tile][side] = mismatch;
          end
          if (tracker_step(own, other) != 0 || final_gain[tile][word] != gain_log[frames - 1][tile][word]) begin
            first = (first < 0) ? word : first;
            count++;
          end
        end
        if (first >= 0) begin
          string history = "";
          foreach (gain_log[frame]) begin
            history = {history, $sformatf(" %0d", gain_log[frame][tile][first])};
          end
          unsettled.push_back($sformatf("tile %0d: %0d %s bands do not settle, first BAND_GAIN %0d with own sum %0d, neighbour %0d, gains per frame%s, then %0d",
                                        tile, count, side ? "vertical" : "horizontal", first,
                                        state.sum_own[tile][first], state.sum_neighbour[tile][first], history,
                                        final_gain[tile][first]));
        end
      end
      $display("settle: tile %0d final gains %s, largest mismatch %.2f%% horizontal, %.2f%% vertical",
               tile, gain_summary(final_gain, tile), worst[tile][0], worst[tile][1]);
    end
    if (steady_from >= frames) begin
      $display("settle: band gains still change after frame %0d", frames - 1);
    end else begin
      $display("settle: every band gain steady from frame %0d, %0d frames to settle", steady_from, steady_from);
    end
    foreach (unsettled[index]) begin
      fail(unsettled[index]);
    end

    // Read back gains and sums of the seam bands
    for (int tile = 0; tile < TILES; tile++) begin
      check_register(tile_address(tile, 12'h100));
      check_register(tile_address(tile, 12'h100 + BANDS - 1));
      check_register(tile_address(tile, 12'h100 + BANDS));
      check_register(tile_address(tile, 12'h200));
      check_register(tile_address(tile, 12'h201));
      check_register(tile_address(tile, 12'h200 + 2 * BANDS));
      check_register(tile_address(tile, 12'h201 + 2 * BANDS));
    end
  endtask

  task automatic test_gain_write();
    int offset [TILES];
    int tiles [2] = '{0, 1};
    int written [2] = '{600, 400};
    int word = BANDS;
    bit [31:0] value;
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(1);
    set_checkerboard();
    random_offsets(offset, 30);
    run_frames(0, 1, offset);
    wait_quiet(30000);

    // Overwrite vertical band 0 of two tiles whose frame recorded a step up and a step down
    foreach (tiles[index]) begin
      gain_probe_t probe;
      int tile = tiles[index];
      probe.step = model.candidate[0].step[tile][word];
      if (probe.step == 0) begin
        fail($sformatf("tile %0d recorded no step in BAND_GAIN %0d", tile, word));
      end
      check_register(tile_address(tile, 12'h100 + word));
      write_register(tile_address(tile, 12'h100 + word), written[index]);
      check_register(tile_address(tile, 12'h100 + word));
      $display("[%0t] gain_write: tile %0d BAND_GAIN %0d recorded a step of %0d in frame 0, %0d written",
               $time, tile, word, probe.step, written[index]);

      // Probe column 1023 of row 1, the band's first pixel
      probe.out = 0;
      probe.frame = 1;
      probe.row = 1;
      probe.beat = ROW_BEATS - 1;
      probe.slot = 2 * tile + 1;
      probe.tile = tile;
      probe.word = word;
      probe.written = written[index];
      probe.seen = 1'b0;
      probes.push_back(probe);
    end
    run_frames(1, 1, offset);

    // Read the gains back once the walk has passed and before the band's pixels leave
    while (out_frames[0] < 2 || out_row[0] < 0) begin
      next_cycle();
    end
    foreach (tiles[index]) begin
      read_register(tile_address(tiles[index], 12'h100 + word), value);
      $display("[%0t] gain_write: tile %0d BAND_GAIN %0d reads %0d in frame 1, %0d written", $time, tiles[index],
               word, value, written[index]);
      if (value != written[index]) begin
        fail($sformatf("tile %0d BAND_GAIN %0d reads %0d in frame 1, %0d was written", tiles[index], word, value,
                       written[index]));
      end
    end
    wait_quiet(30000);
    foreach (probes[index]) begin
      if (!probes[index].seen) begin
        fail($sformatf("no pixel of tile %0d BAND_GAIN %0d was seen in frame 1", probes[index].tile, word));
      end
    end
    foreach (tiles[index]) begin
      check_register(tile_address(tiles[index], 12'h100 + word));
    end
    check_register(tile_address(2, 12'h100 + word));
  endtask

  task automatic check_registers_idle();
    check_register(top_address(12'h000));
    check_register(top_address(12'h001));
    check_register(top_address(12'h002));
    check_register(top_address(12'h003));
    check_register(top_address(12'h004));
    check_register(top_address(12'h007));
    check_register(top_address(12'hFFF));
    for (int tile = 0; tile < TILES; tile++) begin
      check_register(tile_address(tile, 12'h000));
      check_register(tile_address(tile, 12'h001));
      check_register(tile_address(tile, 12'h003));
    end
    check_register(tile_address(3, 12'h005));
    check_register(tile_address(3, 12'h01C));
    check_register(tile_address(3, 12'h02C));
    check_register(tile_address(3, 12'h036));
    check_register(tile_address(3, 12'h180));
    check_register(tile_address(3, 12'h300));
    check_coefficients(6);
    check_gains(7);
  endtask

  // Full-scale indication

  function automatic longint pixel_key(int frame, int tile, int row, int column);
    return ((longint'(frame) * TILES + tile) * 4096 + row) * ROW_PIXELS + column;
  endfunction

  function automatic void place_pixel(int frame, int tile, int row, int column, int value);
    placed_pixels[pixel_key(frame, tile, row, column)] = 16'(value);
  endfunction

  // Replace the pixels of a beat that a test has placed
  function automatic bit [31:0] placed_data(int tile, bit [31:0] data);
    for (int half = 0; half < 2; half++) begin
      longint key = pixel_key(drive_tag[tile], tile, drive_row[tile], 2 * drive_beat[tile] + half);
      if (drive_row[tile] >= 0 && placed_pixels.exists(key)) begin
        data[16 * half +: 16] = placed_pixels[key];
      end
    end
    return data;
  endfunction

  task automatic check_full_scale_counters();
    for (int tile = 0; tile < TILES; tile++) begin
      check_register(tile_address(tile, 12'h036));
      check_register(tile_address(tile, 12'h037));
    end
  endtask

  task automatic show_full_scale_counters(input string label);
    bit [31:0] horizontal;
    bit [31:0] vertical;
    for (int tile = 0; tile < TILES; tile++) begin
      read_register(tile_address(tile, 12'h036), horizontal);
      read_register(tile_address(tile, 12'h037), vertical);
      $display("%s: tile %0d FULL_SCALE_HORIZONTAL %0d (model %0d), FULL_SCALE_VERTICAL %0d (model %0d)", label,
               tile, horizontal, model.full_scale_count(tile, FULL_SCALE_HORIZONTAL), vertical,
               model.full_scale_count(tile, FULL_SCALE_VERTICAL));
    end
  endtask

  // Hold the model to counts worked out by hand, then the block to the model
  task automatic expect_full_scale(input int horizontal [TILES], input int vertical [TILES]);
    for (int tile = 0; tile < TILES; tile++) begin
      if (model.full_scale_count(tile, FULL_SCALE_HORIZONTAL) != horizontal[tile] ||
          model.full_scale_count(tile, FULL_SCALE_VERTICAL) != vertical[tile]) begin
        fail($sformatf("model counts %0d and %0d full-scale steps in tile %0d, %0d and %0d worked out by hand",
                       model.full_scale_count(tile, FULL_SCALE_HORIZONTAL),
                       model.full_scale_count(tile, FULL_SCALE_VERTICAL), tile, horizontal[tile], vertical[tile]));
      end
    end
    show_full_scale_counters(test_name);
    check_full_scale_counters();
  endtask

  task automatic check_band(input int tile, input int word, input bit moved);
    check_register(tile_address(tile, 12'h100 + word));
    check_register(tile_address(tile, 12'h200 + 2 * word));
    check_register(tile_address(tile, 12'h200 + 2 * word + 1));
    if ((model.candidate[0].gain[tile][word] != GAIN_RESET) != moved) begin
      fail($sformatf("model gain of tile %0d band %0d is %0d, the test needs it %s", tile, word,
                     model.candidate[0].gain[tile][word], moved ? "stepped" : "held"));
    end
  endtask

  task automatic test_full_scale();
    int offset [TILES];
    int below = 486 << 6;
    int above = 538 << 6;
    int control [TILES] = '{3, 3, 3, 0, 3, 2, 3, 2};
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(1);
    data_mode = DATA_LEVEL;
    for (int tile = 0; tile < TILES; tile++) begin
      level[tile] = 16000 + 4000 * tile;
    end

    // Load gains of 0.95 and 1.05 at the placed pixels
    init_profiles('{0, 1, 2, 4, 6});
    write_profile(0, 37, '{below});
    write_profile(1, 100, '{above});
    write_profile(1, 3072 + 5, '{below});
    write_profile(2, 2048 + 7, '{below});
    write_profile(4, 900, '{above});
    write_profile(4, 3072 + 9, '{above});
    write_profile(6, 500, '{below});
    write_profile(6, 2048 + 3, '{above});
    write_profile(6, 2048 + 15, '{below});

    // Enable the profiles where gains were loaded, and stop the tracker of tile 3
    foreach (control[tile]) begin
      write_register(tile_address(tile, 12'h001), control[tile]);
    end

    // Set band gains of 1.17 and 0.78 on the output side
    write_register(tile_address(5, 12'h100 + 20), 600);
    write_register(tile_address(5, 12'h100 + 21), 400);
    write_register(tile_address(2, 12'h100 + 64), 600);

    // Place row 0 cases in both tile rows
    place_pixel(0, 0, 0, 37, 65535);
    place_pixel(0, 1, 0, 100, 64000);
    place_pixel(0, 6, 0, 500, 65535);
    place_pixel(0, 4, 0, 900, 64000);
    place_pixel(0, 2, 0, 645, 65535);
    place_pixel(0, 3, 0, 170, 65535);
    place_pixel(0, 3, 0, 171, 65535);
    place_pixel(0, 7, 0, 175, 65535);
    place_pixel(0, 5, 1, 300, 65535);
    place_pixel(0, 5, 0, 325, 64000);
    place_pixel(0, 5, 0, 340, 65535);

    // Place column cases at column 1023 and at column 0 of the east tile
    place_pixel(0, 1, 5, 1023, 65535);
    place_pixel(0, 2, 7, 0, 65535);
    place_pixel(0, 0, 11, 1023, 65535);
    place_pixel(0, 1, 11, 0, 65535);
    place_pixel(0, 4, 9, 1023, 64000);
    place_pixel(0, 6, 3, 0, 64000);
    place_pixel(0, 6, 15, 0, 65535);
    place_pixel(0, 5, 0, 1023, 65535);
    place_pixel(0, 3, 13, 1023, 65535);
    place_pixel(0, 7, 2, 1023, 64000);
    place_pixel(0, 0, 4, 0, 65535);
    place_pixel(0, 2, 6, 1022, 65535);
    place_pixel(0, 2, 10, 1023, 64000);

    random_offsets(offset, 40);
    run_frames(0, 1, offset);
    wait_quiet(20000);
    expect_full_scale('{8, 16, 16, 8, 8, 16, 16, 8}, '{1, 2, 0, 1, 0, 2, 0, 0});
    check_band(0, 2, 1'b0);
    check_band(6, 31, 1'b0);
    check_band(1, 64, 1'b0);

    // Clear half of the counters by a write
    for (int tile = 0; tile < TILES; tile++) begin
      write_register(tile_address(tile, (tile % 2 == 0) ? 12'h036 : 12'h037), 32'hFFFF_FFFF);
    end
    check_full_scale_counters();

    // Close the seam of tiles 2 and 6 and the east seam of tile 1, whose counts then ignore the neighbour
    write_register(top_address(12'h002), 10'h3FF & ~10'h004 & ~10'h020);
    write_register(top_address(12'h004), 1);
    place_pixel(1, 6, 0, 330, 65535);
    place_pixel(1, 2, 6, 0, 65535);
    place_pixel(1, 1, 8, 1023, 65535);
    place_pixel(1, 4, 0, 16, 65535);

    // Hold the outputs in row 9, so that the inputs refill its bank with row 13 behind the reader. A
    // column flag taken later than its word would then belong to row 13, which would count twice.
    add_stall(0, 2, 9, 200, 3000);
    place_pixel(1, 6, 6, 0, 65535);
    place_pixel(1, 6, 13, 0, 65535);
    place_pixel(1, 4, 13, 1023, 65535);
    run_frames(1, 1, offset);
    wait_quiet(20000);
    check_register(top_address(12'h003));
    expect_full_scale('{8, 16, 0, 8, 8, 16, 8, 8}, '{1, 1, 0, 0, 1, 2, 0, 0});

    // Check that bands which met full scale have stepped, except in the tile whose tracker is off
    check_band(0, 2, 1'b1);
    check_band(4, 2, 1'b1);
    check_band(2, 31, 1'b1);
    check_band(6, 31, 1'b1);
    check_band(2, 40, 1'b1);
    check_band(6, 40, 1'b1);
    check_band(1, 63, 1'b1);
    check_band(5, 63, 1'b1);
    check_band(7, 10, 1'b1);
    check_band(3, 10, 1'b0);
    check_band(0, 64, 1'b1);
    check_band(1, 64, 1'b1);
    check_band(5, 64, 1'b1);
    check_band(3, 64, 1'b0);
    check_counters();

    // Clear both counters
    for (int tile = 0; tile < TILES; tile++) begin
      write_register(tile_address(tile, 12'h036), 32'hFFFF_FFFF);
      write_register(tile_address(tile, 12'h037), 32'hFFFF_FFFF);
    end

    // Flag every band of row 0 once, the even bands in the upper tiles and the odd ones in the lower
    // tiles, with the four tiles of a row at the four places of a word. Tiles 2 and 6 still have their
    // seam closed, so each counts its own bands alone.
    for (int band = 0; band < BANDS; band++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int tile = 4 * (band % 2) + lane;
        int place = band % 2 == 0 ? lane : 3 - lane;
        int word = ((band >> 1) + lane + 1) % 4;
        place_pixel(2, tile, 0, BAND_PIXELS * band + 4 * word + place, 65535);
      end
    end
    run_frames(2, 1, offset);
    wait_quiet(20000);
    expect_full_scale('{512, 512, 256, 512, 512, 512, 256, 512}, '{0, 0, 0, 0, 0, 0, 0, 0});
    check_counters();
  endtask

  // Frame alignment and the tracker's dead band

  task automatic wait_inputs();
    while (inputs_busy()) begin
      next_cycle();
    end
  endtask

  // Wait until every tile has taken a given number of starts of frame, then some cycles more
  task automatic wait_starts(input int starts, input int cycles);
    bit waiting = 1'b1;
    while (waiting) begin
      waiting = 1'b0;
      for (int tile = 0; tile < TILES; tile++) begin
        waiting |= sof_count[tile] < starts;
      end
      next_cycle();
    end
    repeat (cycles) next_cycle();
  endtask

  // Port cycle of each tile's last start of frame, counted from a given cycle or else from the earliest
  function automatic string start_offsets(longint origin = -1);
    string text = "";
    if (origin < 0) begin
      origin = sof_cycle[0];
      for (int tile = 1; tile < TILES; tile++) begin
        origin = (sof_cycle[tile] < origin) ? sof_cycle[tile] : origin;
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      text = {text, $sformatf(" %0d:%0d", tile, sof_cycle[tile] - origin)};
    end
    return text;
  endfunction

  task automatic check_alignment_counts(input int tiles [$], input int offsets [$]);
    check_register(top_address(12'h005));
    check_register(top_address(12'h006));
    foreach (tiles[index]) begin
      foreach (offsets[number]) begin
        check_register(tile_address(tiles[index], offsets[number]));
      end
    end
  endtask

  task automatic test_late_restart();
    int offset [TILES];
    watchdog_cycles = 50000;
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(1);
    data_mode = DATA_RANDOM;
    random_offsets(offset, 40);

    // Restart row 0 of every tile 300 to 440 beats after its start of frame, long after the accept
    for (int tile = 0; tile < TILES; tile++) begin
      add_defect(0, tile, DEFECT_DOUBLE_SOF, -1, 300 + 20 * tile, 0);
    end
    run_frames(0, 1, offset);
    wait_starts(2, 400);
    $display("[%0t] late_restart: every tile restarted row 0 of frame 0, restarts at%s", $time, start_offsets());
    check_alignment_counts('{0, 7}, '{12'h033, 12'h035});
    wait_inputs();

    // Restart tile 7 alone, 463 beats into row 0
    add_defect(1, 7, DEFECT_DOUBLE_SOF, -1, 463, 0);
    run_frames(1, 1, offset);
    while (sof_count[7] < 4) begin
      next_cycle();
    end
    repeat (400) next_cycle();
    $display("[%0t] late_restart: tile 7 restarted row 0 of frame 1, starts and restart at%s", $time,
             start_offsets());
    check_alignment_counts('{7}, '{12'h033, 12'h035});
    wait_quiet(20000);
    if (model.output_frame_count() != 2 || model.frames_accepted != 2) begin
      fail($sformatf("%0d output frames and %0d accepted, 2 of each expected", model.output_frame_count(),
                     model.frames_accepted));
    end
    check_counters();
  endtask

  task automatic test_drop_in_flight();
    longint start;
    longint first;
    int offset [TILES];
    watchdog_cycles = 50000;
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(1);
    data_mode = DATA_RANDOM;

    // Send 40 beats of row 0 in tile 2 alone, so that its window ends without the others. Start the other
    // seven 262 cycles later, after that window but before its drop would reach them, and tile 2 again at 300.
    add_defect(-1, 2, DEFECT_END_MIDROW, 0, 40, 0);
    start = cycle + 4;
    for (int tile = 0; tile < TILES; tile++) begin
      drivers_busy[tile] = 1'b1;
      fork
        automatic int lane = tile;
        begin
          if (lane == 2) begin
            drive_frame(lane, -1, start);
            drive_frame(lane, 0, start + 300);
          end else begin
            drive_frame(lane, 0, start + 262);
          end
          drivers_busy[lane] = 1'b0;
        end
      join_none
    end
    while (sof_count[2] < 1) begin
      next_cycle();
    end
    first = sof_cycle[2];
    while (sof_count[2] < 2) begin
      next_cycle();
    end
    repeat (400) next_cycle();
    $display("[%0t] drop_in_flight: starts of frame at%s after tile 2's first", $time, start_offsets(first));
    check_alignment_counts('{0, 1, 2, 3, 4, 5, 6, 7}, '{12'h035});
    wait_inputs();

    // Follow with a frame that starts in all tiles at once
    offset = '{default: 0};
    run_frames(1, 1, offset);
    wait_quiet(20000);
    if (model.output_frame_count() != 2 || model.frames_dropped != 1) begin
      fail($sformatf("%0d output frames and %0d dropped, 2 and 1 expected", model.output_frame_count(),
                     model.frames_dropped));
    end
    check_counters();
  endtask

  task automatic test_window_edge();
    int offset [TILES];
    string label [3] = '{"a", "b", "c"};
    watchdog_cycles = 60000;
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(1);
    data_mode = DATA_RANDOM;

    // Start tile 7 256 cycles after tile 2 (case a), tiles 4 and 5 255 and 256 cycles after tile 3 (case b),
    // and tile 6 257 cycles after tile 1 (case c), with row 0 alone in case c. The input slice of tiles 4 to
    // 6 delays their reports by one cycle, so tile 5's report is the last one a window takes and tile 6's
    // the first it refuses.
    for (int index = 0; index < 3; index++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        offset[tile] = 1 + 4 * tile;
      end
      case (index)
        0: begin
          offset[2] = 0;
          offset[7] = 256;
        end
        1: begin
          offset[3] = 0;
          offset[4] = 255;
          offset[5] = 256;
        end
        default: begin
          offset[1] = 0;
          offset[6] = 257;
          for (int tile = 0; tile < TILES; tile++) begin
            add_defect(2, tile, DEFECT_END_EARLY, -1, 1, 0);
          end
        end
      endcase
      run_frames(index, 1, offset);
      wait_starts(index + 1, 400);
      $display("[%0t] window_edge: case %s, starts of frame at%s, %0d accepted and %0d dropped so far", $time,
               label[index], start_offsets(), model.frames_accepted, model.frames_dropped);
      check_register(top_address(12'h005));
      check_register(top_address(12'h006));
      wait_inputs();
    end
    wait_quiet(20000);
    if (model.output_frame_count() != 2 || model.frames_dropped != 2) begin
      fail($sformatf("%0d output frames and %0d dropped, 2 of each expected", model.output_frame_count(),
                     model.frames_dropped));
    end
    check_counters();
  endtask

  task automatic test_dark_settle();
    int offset [TILES];
    int frames = 6;
    int steady_from = 2;
    int pair [4][2] = '{'{99, 101}, '{103, 105}, '{100, 102}, '{62, 64}};
    int words [2] = '{0, BANDS - 1};
    int history [TILES][2][$];
    bit moving [TILES];
    bit [31:0] value;
    watchdog_cycles = 12000 * frames + 30000;
    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    set_frame_bands(1);

    // Make row 0 of tile c+4 2 brighter than that of tile c, and columns 0 and 1023 bright below row 0
    data_mode = DATA_EDGES;
    edge_level = 40000;
    for (int tile = 0; tile < TILES; tile++) begin
      level[tile] = pair[tile % 4][tile / 4];
    end
    random_offsets(offset, 30);
    run_frames(0, frames, offset);

    // Read two band gains of every tile in row 4 of each output frame, where they hold the gains in use
    for (int frame = 0; frame <= frames; frame++) begin
      string line = (frame < frames) ? $sformatf("dark_settle: frame %0d gains", frame)
                                     : "dark_settle: final gains";
      if (frame < frames) begin
        while (out_frames[0] < frame + 1 || (out_frames[0] == frame + 1 && out_row[0] < 4)) begin
          next_cycle();
        end
      end else begin
        wait_quiet(20000);
      end
      for (int tile = 0; tile < TILES; tile++) begin
        line = {line, $sformatf(" %0d:", tile)};
        foreach (words[index]) begin
          if (frame < frames) begin
            read_register(tile_address(tile, 12'h100 + words[index]), value);
          end else begin
            check_register_value(tile_address(tile, 12'h100 + words[index]), value);
          end
          history[tile][index].push_back(int'(value));
          line = {line, $sformatf("%s%0d", index == 0 ? "" : "/", value)};
        end
      end
      $display("%s", line);

      // Check that every band steps once and then holds
      for (int tile = 0; tile < TILES; tile++) begin
        foreach (words[index]) begin
          int count = history[tile][index].size();
          if (frame == 1 && history[tile][index][1] == history[tile][index][0]) begin
            fail($sformatf("tile %0d BAND_GAIN %0d did not step after frame 0", tile, words[index]));
          end
          if (frame >= steady_from && !moving[tile] &&
              history[tile][index][count - 1] != history[tile][index][count - 2]) begin
            string gains = "";
            for (int number = 0; number < count; number++) begin
              gains = {gains, $sformatf(" %0d", history[tile][index][number])};
            end
            moving[tile] = 1'b1;
            fail($sformatf("tile %0d BAND_GAIN %0d changes again at frame %0d, gains by frame%s", tile,
                           words[index], frame, gains));
          end
        end
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      check_register(tile_address(tile, 12'h100 + BANDS));
      check_register(tile_address(tile, 12'h200));
      check_register(tile_address(tile, 12'h201));
    end
  endtask

  // Bring the testbench back to its start, with a fresh model and quiet inputs
  task automatic clear_bench();
    checking = 1'b0;
    hold_inputs = 1'b0;
    hold_outputs = 1'b0;
    randomize_inputs = 1'b0;
    measure_rows = 1'b0;
    reg_abandon = 1'b0;
    reg_open = 1'b0;
    reg_phase_step_ns = 0.0;
    row_cycles_max = 0;
    core_reset_cycle = cycle;
    data_mode = DATA_RANDOM;
    line_blank = LINE_BLANK;
    frame_blank = FRAME_BLANK;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    idle_percent = 0;
    defects.delete();
    stalls[0].delete();
    stalls[1].delete();
    probes.delete();
    placed_pixels.delete();
    for (int tile = 0; tile < TILES; tile++) begin
      accepted[tile] = 1'b0;
      drive_tag[tile] = -1;
      drive_row[tile] = 0;
      drive_beat[tile] = 0;
      drivers_busy[tile] = 1'b0;
      rows_taken[tile] = 0;
      sof_count[tile] = 0;
      sof_cycle[tile] = 0;
      beat_in_row[tile] = 0;
      row_first_cycle[tile] = 0;
      level[tile] = 10000;
    end
    edge_level = 0;
    reset_positions();
    model = new();
    model.verbose = $test$plusargs("verbose");
    watchdog_cycles = 300000;
    watchdog_start = cycle;
  endtask

  // Test processes

  // Number the tests, because Verilator writes a string literal in a wait condition into C++ that does not
  // compile
  typedef enum int {
    TEST_NONE,
    TEST_WORKLOAD,
    TEST_PAUSE_HOLD,
    TEST_TREADY,
    TEST_REPAIR,
    TEST_COMMIT,
    TEST_RESETS,
    TEST_CONTENTION,
    TEST_ALIGNMENT,
    TEST_GAINS,
    TEST_FULL_SCALE,
    TEST_COMMIT_SKEW,
    TEST_SETTLE,
    TEST_GAIN_WRITE,
    TEST_LATE_RESTART,
    TEST_DROP_IN_FLIGHT,
    TEST_WINDOW_EDGE,
    TEST_DARK_SETTLE
  } test_e;

  test_e requested_test = TEST_NONE;

  // Give each test a process of its own, because Verilator compiles a process and every task it calls into
  // one C++ function, and the function that held all tests took the compiler half an hour. Keep them initial
  // blocks, since as always blocks under Verilator the register host missed every reg_ack.
  initial forever begin
    wait (requested_test == TEST_WORKLOAD);
    test_workload();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_PAUSE_HOLD);
    test_pause_hold();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_TREADY);
    test_tready();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_REPAIR);
    test_repair();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_COMMIT);
    test_commit();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_RESETS);
    test_resets();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_CONTENTION);
    test_contention();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_ALIGNMENT);
    test_alignment();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_GAINS);
    test_gains();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_FULL_SCALE);
    test_full_scale();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_COMMIT_SKEW);
    test_commit_skew();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_SETTLE);
    test_settle();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_GAIN_WRITE);
    test_gain_write();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_LATE_RESTART);
    test_late_restart();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_DROP_IN_FLIGHT);
    test_drop_in_flight();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_WINDOW_EDGE);
    test_window_edge();
    requested_test = TEST_NONE;
  end

  initial forever begin
    wait (requested_test == TEST_DARK_SETTLE);
    test_dark_settle();
    requested_test = TEST_NONE;
  end

  task automatic run_test(input string name);
    test_name = name;
    $display("[%0t] %s: start with %0d taps", $time, test_name, TAPS);
    case (test_name)
      "workload": requested_test = TEST_WORKLOAD;
      "pause_hold": requested_test = TEST_PAUSE_HOLD;
      "tready": requested_test = TEST_TREADY;
      "repair": requested_test = TEST_REPAIR;
      "commit": requested_test = TEST_COMMIT;
      "resets": requested_test = TEST_RESETS;
      "contention": requested_test = TEST_CONTENTION;
      "alignment": requested_test = TEST_ALIGNMENT;
      "gains": requested_test = TEST_GAINS;
      "full_scale": requested_test = TEST_FULL_SCALE;
      "commit_skew": requested_test = TEST_COMMIT_SKEW;
      "settle": requested_test = TEST_SETTLE;
      "gain_write": requested_test = TEST_GAIN_WRITE;
      "late_restart": requested_test = TEST_LATE_RESTART;
      "drop_in_flight": requested_test = TEST_DROP_IN_FLIGHT;
      "window_edge": requested_test = TEST_WINDOW_EDGE;
      "dark_settle": requested_test = TEST_DARK_SETTLE;
      default: begin
        $display("BENCH FAIL");
        $fatal(1, "unknown test %s", test_name);
      end
    endcase
    wait (requested_test == TEST_NONE);
    close_test();
  endtask

  // Main

  initial begin
    int seed;
    string run_name;
    string tests [$];
    int first;
    failures = 0;
    cycle = 0;
    reg_busy = 1'b0;
    ack_seen = 1'b0;
    ack_previous = 1'b0;
    ack_data = '0;
    reg_done_time = -1;
    reg_latency_max = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    clear_bench();
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end

    // Check the model on hand-computed cases first
    if (self_test() != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "model self-test failed");
    end

    // Split a run such as settle+gain_write into tests, each of which starts from its own power-up
    first = 0;
    for (int index = 0; index <= run_name.len(); index++) begin
      if (index == run_name.len() || run_name[index] == "+") begin
        tests.push_back(run_name.substr(first, index - 1));
        first = index + 1;
      end
    end
    foreach (tests[index]) begin
      if (index > 0) begin
        next_cycle();
        clear_bench();
      end
      run_test(tests[index]);
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    while (watchdog_cycles == 0 || cycle - watchdog_start < watchdog_cycles) begin
      @(posedge clk);
    end
    $display("[%0t] %s: watchdog after %0d cycles (upper at %s, lower at %s)", $time, test_name,
             cycle - watchdog_start, model.output_position(0), model.output_position(1));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
