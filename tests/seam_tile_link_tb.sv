// Seam tile link transmit bench

`timescale 1ns / 1ps

module seam_tile_link_tb;

  import weser_pkg::*;

  localparam int ROW_LINK = 0;
  localparam int COLUMN_LINK = 1;

  // Minimum core reset, 20 ns
  localparam int RESET_CYCLES = 20;

  localparam int ROWS = 4;
  localparam int LINE_BLANK = 16;
  localparam int GO_GUARD = 15;
  localparam int ACCEPT_DELAY = 7;
  localparam int DRAIN_CYCLES = 200;
  localparam int WATCHDOG_CYCLES = 20000;

  // The gap row sends one row link word a beat, and every output row one column link word
  localparam int ROW_WORDS_EXPECTED = ROW_BEATS;
  localparam int COLUMN_WORDS_EXPECTED = ROWS + 1;

  logic clk;
  logic rst_n;
  real period_ns;
  longint cycle;

  logic [31:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic s_axis_tuser;

  logic [31:0] out_data;
  logic out_valid;
  logic out_gap;
  logic out_last;

  logic [ROW_LINK_BITS-1:0] row_tx_data;
  logic row_tx_valid;
  logic [ROW_LINK_BITS-1:0] row_rx_data;
  logic row_rx_valid;
  logic [COLUMN_LINK_BITS-1:0] col_tx_data;
  logic col_tx_valid;
  logic [COLUMN_LINK_BITS-1:0] col_rx_data;
  logic col_rx_valid;

  logic seq_ready;
  logic seq_go;
  logic seq_hold;
  logic seq_commit;
  logic seq_sof;
  logic seq_accept;
  logic seq_drop;

  logic cfg_valid;
  logic cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;

  logic [7:0] scan_out;
  logic [1:0] seam_open;

  seam_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_id       (3'd0),
    .frame_bands   (7'd1),
    .seam_open     (seam_open),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_gap       (out_gap),
    .out_last      (out_last),
    .row_tx_data   (row_tx_data),
    .row_tx_valid  (row_tx_valid),
    .row_rx_data   (row_rx_data),
    .row_rx_valid  (row_rx_valid),
    .col_tx_data   (col_tx_data),
    .col_tx_valid  (col_tx_valid),
    .col_rx_data   (col_rx_data),
    .col_rx_valid  (col_rx_valid),
    .seq_ready     (seq_ready),
    .seq_go        (seq_go),
    .seq_hold      (seq_hold),
    .seq_commit    (seq_commit),
    .seq_sof       (seq_sof),
    .seq_accept    (seq_accept),
    .seq_drop      (seq_drop),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .scan_in       (8'd0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_out      (scan_out)
  );

  string run_name;
  int hold_percent;
  bit checking;

  // Link monitor state
  bit link_armed [2];
  int link_words [2];
  logic [ROW_LINK_BITS-1:0] link_last [2];

  // Sequencer state
  bit ready_seen;
  bit sof_seen;
  int go_guard;
  int accept_countdown;
  int goes;
  int held_cycles;

  // Top link stage of the loop back
  logic [ROW_LINK_BITS-1:0] row_stage_data;
  logic row_stage_valid;
  logic [COLUMN_LINK_BITS-1:0] column_stage_data;
  logic column_stage_valid;

  function automatic void fail(string text);
    $display("[%0t] MISMATCH %s: %s", $time, run_name, text);
    $display("BENCH FAIL");
    $fatal(1, "%s: %s", run_name, text);
  endfunction

  // Clock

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

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive inputs a fifth of a period after the edge, clear of the gated clocks
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns * 0.2);
  endtask

  // Check the transmit data against its valid bit

  function automatic void watch_link(int link, logic valid, logic [ROW_LINK_BITS-1:0] data);
    string name = link == ROW_LINK ? "row link" : "column link";
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail($sformatf("%s valid is %b after reset", name, valid));
    end
    if (link_armed[link] && !valid && data !== link_last[link]) begin
      fail($sformatf("%s data changed from %h to %h with its valid bit at 0 (cycle %0d, %0d words sent)",
                     name, link_last[link], data, cycle, link_words[link]));
    end
    if (valid) begin
      link_words[link]++;
      if (!link_armed[link]) begin
        $display("[%0t] %s: first word %h, the data is checked from here on", $time, name, data);
      end else if (link == COLUMN_LINK) begin
        $display("[%0t] %s: word %0d %h", $time, name, link_words[link], data);
      end
      link_armed[link] = 1'b1;
    end
    link_last[link] = data;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      watch_link(ROW_LINK, row_tx_valid, row_tx_data);
      watch_link(COLUMN_LINK, col_tx_valid, ROW_LINK_BITS'(col_tx_data));
    end
    ready_seen = seq_ready === 1'b1;
    sof_seen = seq_sof === 1'b1;

    // Load the link stage from the transmit registers
    row_stage_data = row_tx_data;
    row_stage_valid = rst_n && row_tx_valid === 1'b1;
    column_stage_data = col_tx_data;
    column_stage_valid = rst_n && col_tx_valid === 1'b1;
  end

  // Loop each link back to its own receiver through one register stage, as the top does

  always begin
    next_cycle();
    if (seam_open[0]) begin
      row_rx_data = row_stage_data;
      row_rx_valid = row_stage_valid;
    end
    if (seam_open[1]) begin
      col_rx_data = column_stage_data;
      col_rx_valid = column_stage_valid;
    end
  end

  // Sequencer: a go for every ready, an accept for every start of frame, random holds

  always begin
    next_cycle();
    seq_go = 1'b0;
    seq_hold = 1'b0;
    seq_accept = 1'b0;
    if (rst_n) begin
      if (ready_seen && go_guard == 0) begin
        seq_go = 1'b1;
        go_guard = GO_GUARD;
        goes++;
        $display("[%0t] go %0d (%s)", $time, goes, goes == 1 ? "gap row" : $sformatf("row %0d", goes - 2));
      end else if (hold_percent > 0 && $urandom_range(99) < hold_percent) begin
        seq_hold = 1'b1;
        held_cycles++;
      end else if (go_guard > 0) begin
        go_guard--;
      end
      if (accept_countdown > 0) begin
        accept_countdown--;
        if (accept_countdown == 0) begin
          seq_accept = 1'b1;
          $display("[%0t] frame accepted", $time);
        end
      end
      if (sof_seen && accept_countdown == 0 && !seq_accept) begin
        accept_countdown = ACCEPT_DELAY;
      end
    end
  end

  // Input rows

  function automatic logic [15:0] pixel(int row, int column);
    return 16'(1000 + 97 * row + 3 * column);
  endfunction

  task automatic send_beat(int row, int beat);
    bit taken;
    s_axis_tdata = {pixel(row, 2 * beat + 1), pixel(row, 2 * beat)};
    s_axis_tuser = row == 0 && beat == 0;
    s_axis_tlast = beat == ROW_BEATS - 1;
    s_axis_tvalid = 1'b1;
    do begin
      @(negedge clk);
      taken = s_axis_tready === 1'b1;
      next_cycle();
    end while (!taken);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_rows();
    for (int row = 0; row < ROWS; row++) begin
      for (int beat = 0; beat < ROW_BEATS; beat++) begin
        send_beat(row, beat);
      end
      $display("[%0t] input row %0d sent", $time, row);
      repeat (LINE_BLANK) next_cycle();
    end
  endtask

  // Main

  initial begin
    int seed;
    if (!$value$plusargs("seam_open=%d", seam_open)) begin
      seam_open = 2'b11;
    end
    if (!$value$plusargs("hold_percent=%d", hold_percent)) begin
      hold_percent = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    run_name = $sformatf("seam_open=%0d hold_percent=%0d", seam_open, hold_percent);
    $display("[%0t] %s: start, %0d rows with seam_open %b", $time, run_name, ROWS, seam_open);

    cycle = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    row_rx_data = '0;
    row_rx_valid = 1'b0;
    col_rx_data = '0;
    col_rx_valid = 1'b0;
    seq_go = 1'b0;
    seq_hold = 1'b0;
    seq_commit = 1'b0;
    seq_accept = 1'b0;
    seq_drop = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    go_guard = 0;
    accept_countdown = 0;
    goes = 0;
    held_cycles = 0;
    for (int link = 0; link < 2; link++) begin
      link_armed[link] = 1'b0;
      link_words[link] = 0;
      link_last[link] = '0;
    end

    // Reset
    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
    checking = 1'b1;
    $display("[%0t] reset released after %0d cycles", $time, RESET_CYCLES);

    // Feed the rows, then wait for the last column word and drain
    send_rows();
    while (link_words[COLUMN_LINK] < COLUMN_WORDS_EXPECTED) begin
      next_cycle();
    end
    repeat (DRAIN_CYCLES) next_cycle();

    // Count the words
    if (link_words[ROW_LINK] != ROW_WORDS_EXPECTED) begin
      fail($sformatf("%0d row link words, %0d expected", link_words[ROW_LINK], ROW_WORDS_EXPECTED));
    end
    if (link_words[COLUMN_LINK] != COLUMN_WORDS_EXPECTED) begin
      fail($sformatf("%0d column link words, %0d expected", link_words[COLUMN_LINK], COLUMN_WORDS_EXPECTED));
    end
    $display("[%0t] %s: %0d row link and %0d column link words checked over %0d cycles, %0d held",
             $time, run_name, link_words[ROW_LINK], link_words[COLUMN_LINK], cycle, held_cycles);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    while (cycle < WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog after %0d cycles, %0d goes, %0d row link and %0d column link words", cycle, goes,
                   link_words[ROW_LINK], link_words[COLUMN_LINK]));
  end

endmodule
