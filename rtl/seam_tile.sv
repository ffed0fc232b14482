// Seam tile partition

module seam_tile
  import weser_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_id,
  input  logic [6:0]  frame_bands,
  input  logic [1:0]  seam_open,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_gap,
  output logic        out_last,

  output logic [ROW_LINK_BITS-1:0]    row_tx_data,
  output logic                        row_tx_valid,
  input  logic [ROW_LINK_BITS-1:0]    row_rx_data,
  input  logic                        row_rx_valid,
  output logic [COLUMN_LINK_BITS-1:0] col_tx_data,
  output logic                        col_tx_valid,
  input  logic [COLUMN_LINK_BITS-1:0] col_rx_data,
  input  logic                        col_rx_valid,

  output logic        seq_ready,
  input  logic        seq_go,
  input  logic        seq_hold,
  input  logic        seq_commit,
  output logic        seq_sof,
  input  logic        seq_accept,
  input  logic        seq_drop,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // Scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  // Port registers
  logic        tile_rst_n;
  logic [2:0]  tile_id_q;
  logic [6:0]  frame_bands_q;
  logic [1:0]  seam_open_q;
  logic        go;
  logic        hold;
  logic        commit;
  logic        accept;
  logic        drop;
  logic        cfg_request;
  logic        cfg_request_write;
  logic [11:0] cfg_request_addr;
  logic [31:0] cfg_request_wdata;

  // Input stream
  logic        input_valid;
  logic [31:0] input_tdata;
  logic        input_tlast;
  logic        input_tuser;
  logic        input_ready;

  // Input side
  logic        sof;
  logic        beat_room;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [9:0]  beat_row;
  logic [8:0]  beat_index;
  logic        beat_filler;
  logic        beat_accept;
  logic        beat_drop;
  logic        count_short_row;
  logic        count_long_row;
  logic        count_early_frame;
  logic        count_restarted_frame;
  logic        count_dropped_beat;
  logic        count_dropped_frame;

  logic         pixel_row_read;
  logic [7:0]   pixel_row_address;
  logic         pixel_column_read;
  logic [7:0]   pixel_column_address;
  logic [127:0] row_word;
  logic [127:0] column_word;

  logic        store_valid;
  logic [63:0] store_data;
  logic [3:0]  store_full_scale;
  logic        store_last;
  logic        store_first;
  logic        store_ready;
  logic        frame_accept;
  logic        frame_drop;

  // Registers
  logic        regs_rvalid;
  logic [31:0] regs_rdata;
  logic        profile_enable;
  logic        tracker_enable;
  logic [3*TAPS*COEF_BITS-1:0] coef_active;
  logic        profile_request;
  logic        profile_write;
  logic [11:0] profile_address;
  logic [15:0] profile_wdata;
  logic        profile_response;
  logic [15:0] profile_rdata;
  logic        init_start;
  logic        init_busy;
  logic        track_host_valid;
  logic        track_host_write;
  logic [9:0]  track_host_offset;
  logic [31:0] track_host_wdata;
  logic        track_host_rvalid;
  logic [31:0] track_host_rdata;
  logic        count_horizontal_full_scale;
  logic        count_vertical_full_scale;

  // Row store reads
  logic        read_slot;
  logic        read_request;
  logic [1:0]  read_bank;
  logic        read_pair;
  logic        read_final;
  logic [7:0]  read_address;
  logic        read_valid;
  logic [63:0] read_data [HALF_TAPS];
  logic        read_full_scale;
  logic [3:0]  bank_full;
  logic [3:0]  bank_first;
  logic [3:0]  bank_accepted;

  // Output side
  logic        ready;
  logic        advance;
  logic        frame_start;
  logic        coef_commit;
  logic        beat_out_valid;
  logic [31:0] beat_out_data;
  logic        beat_out_gap;
  logic        beat_out_last;

  logic                  interp_valid;
  logic [1:0]            interp_set [2];
  logic [PIXEL_BITS-1:0] interp_taps [2][TAPS];
  logic                  interp_out_valid;
  logic [PIXEL_BITS-1:0] interp_out_pixel [2];

  logic                  horizontal_valid;
  logic                  horizontal_first;
  logic                  horizontal_last;
  logic [5:0]            horizontal_band;
  logic [PIXEL_BITS-1:0] horizontal_own [2];
  logic [PIXEL_BITS-1:0] horizontal_neighbour [2];
  logic                  horizontal_own_full_scale;
  logic                  horizontal_neighbour_full_scale;
  logic                  vertical_valid;
  logic                  vertical_first;
  logic                  vertical_last;
  logic [5:0]            vertical_band;
  logic [PIXEL_BITS-1:0] vertical_own;
  logic [PIXEL_BITS-1:0] vertical_neighbour;
  logic                  vertical_own_full_scale;
  logic                  vertical_neighbour_full_scale;
  logic [5:0]            gain_horizontal_band;
  logic [5:0]            gain_vertical_band;
  logic [GAIN_BITS-1:0]  gain_horizontal;
  logic [GAIN_BITS-1:0]  gain_vertical;

  // Links
  logic                        row_send;
  logic [ROW_LINK_BITS-1:0]    row_send_data;
  logic                        row_head_valid;
  logic [ROW_LINK_BITS-1:0]    row_head_data;
  logic                        row_pop;
  logic                        column_send;
  logic [COLUMN_LINK_BITS-1:0] column_send_data;
  logic                        column_head_valid;
  logic [COLUMN_LINK_BITS-1:0] column_head_data;
  logic                        column_pop;

  assign scan_out = '0;

  // Register reset and static inputs at the pins
  // The top's reset pipeline to the tiles is one stage shorter to make up for tile_rst_n.
  // seam_open changes with the go of a gap row, so its flop keeps it aligned with go.
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
    tile_id_q <= tile_id;
    frame_bands_q <= frame_bands;
    seam_open_q <= seam_open;
  end

  // Register sequencer and host inputs
  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      go <= 1'b0;
      hold <= 1'b0;
      commit <= 1'b0;
      accept <= 1'b0;
      drop <= 1'b0;
      cfg_request <= 1'b0;
    end else begin
      go <= seq_go;
      hold <= seq_hold;
      commit <= seq_commit;
      accept <= seq_accept;
      drop <= seq_drop;
      cfg_request <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_request_write <= cfg_write;
      cfg_request_addr <= cfg_addr;
      cfg_request_wdata <= cfg_wdata;
    end
  end

  // Register outputs
  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      seq_ready <= 1'b0;
      seq_sof <= 1'b0;
      out_valid <= 1'b0;
      out_gap <= 1'b0;
      out_last <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      seq_ready <= ready;
      seq_sof <= sof;
      out_valid <= beat_out_valid;
      out_gap <= beat_out_gap;
      out_last <= beat_out_last;
      cfg_rvalid <= regs_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= beat_out_data;
    cfg_rdata <= regs_rdata;
  end

  // Take the input stream
  seam_tile_input_slice #(
    .WIDTH (34)
  ) u_input_slice (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .in_valid  (s_axis_tvalid),
    .in_data   ({s_axis_tuser, s_axis_tlast, s_axis_tdata}),
    .in_ready  (s_axis_tready),
    .out_valid (input_valid),
    .out_data  ({input_tuser, input_tlast, input_tdata}),
    .out_ready (input_ready)
  );

  tile_input u_tile_input (
    .clk                   (clk),
    .rst_n                 (tile_rst_n),
    .frame_bands           (frame_bands_q),
    .s_axis_tdata          (input_tdata),
    .s_axis_tvalid         (input_valid),
    .s_axis_tready         (input_ready),
    .s_axis_tlast          (input_tlast),
    .s_axis_tuser          (input_tuser),
    .seq_sof               (sof),
    .seq_accept            (accept),
    .seq_drop              (drop),
    .beat_room             (beat_room),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_row              (beat_row),
    .beat_index            (beat_index),
    .beat_filler           (beat_filler),
    .beat_accept           (beat_accept),
    .beat_drop             (beat_drop),
    .count_short_row       (count_short_row),
    .count_long_row        (count_long_row),
    .count_early_frame     (count_early_frame),
    .count_restarted_frame (count_restarted_frame),
    .count_dropped_beat    (count_dropped_beat),
    .count_dropped_frame   (count_dropped_frame)
  );

  // Correct edge pixels
  gain_stage u_gain_stage (
    .clk                  (clk),
    .rst_n                (tile_rst_n),
    .profile_enable       (profile_enable),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_row             (beat_row),
    .beat_index           (beat_index),
    .beat_filler          (beat_filler),
    .beat_accept          (beat_accept),
    .beat_drop            (beat_drop),
    .beat_room            (beat_room),
    .pixel_row_read       (pixel_row_read),
    .pixel_row_address    (pixel_row_address),
    .pixel_column_read    (pixel_column_read),
    .pixel_column_address (pixel_column_address),
    .row_word             (row_word),
    .column_word          (column_word),
    .store_valid          (store_valid),
    .store_data           (store_data),
    .store_full_scale     (store_full_scale),
    .store_last           (store_last),
    .store_first          (store_first),
    .store_ready          (store_ready),
    .frame_accept         (frame_accept),
    .frame_drop           (frame_drop)
  );

  profile_store u_profile_store (
    .clk                  (clk),
    .rst_n                (tile_rst_n),
    .pixel_row_read       (pixel_row_read),
    .pixel_row_address    (pixel_row_address),
    .pixel_column_read    (pixel_column_read),
    .pixel_column_address (pixel_column_address),
    .row_word             (row_word),
    .column_word          (column_word),
    .profile_request      (profile_request),
    .profile_write        (profile_write),
    .profile_address      (profile_address),
    .profile_wdata        (profile_wdata),
    .profile_response     (profile_response),
    .profile_rdata        (profile_rdata),
    .init_start           (init_start),
    .init_busy            (init_busy)
  );

  // Decode registers
  tile_regs u_tile_regs (
    .clk                   (clk),
    .rst_n                 (tile_rst_n),
    .tile_id               (tile_id_q),
    .cfg_valid             (cfg_request),
    .cfg_write             (cfg_request_write),
    .cfg_addr              (cfg_request_addr),
    .cfg_wdata             (cfg_request_wdata),
    .cfg_rvalid            (regs_rvalid),
    .cfg_rdata             (regs_rdata),
    .seq_commit            (coef_commit),
    .profile_enable        (profile_enable),
    .tracker_enable        (tracker_enable),
    .coef_active           (coef_active),
    .profile_request       (profile_request),
    .profile_write         (profile_write),
    .profile_address       (profile_address),
    .profile_wdata         (profile_wdata),
    .profile_response      (profile_response),
    .profile_rdata         (profile_rdata),
    .init_start            (init_start),
    .init_busy             (init_busy),
    .track_host_valid      (track_host_valid),
    .track_host_write      (track_host_write),
    .track_host_offset     (track_host_offset),
    .track_host_wdata      (track_host_wdata),
    .track_host_rvalid     (track_host_rvalid),
    .track_host_rdata      (track_host_rdata),
    .count_short_row       (count_short_row),
    .count_long_row        (count_long_row),
    .count_early_frame     (count_early_frame),
    .count_restarted_frame (count_restarted_frame),
    .count_dropped_beat    (count_dropped_beat),
    .count_dropped_frame   (count_dropped_frame),
    .count_horizontal_full_scale (count_horizontal_full_scale),
    .count_vertical_full_scale (count_vertical_full_scale)
  );

  // Store rows
  row_store u_row_store (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .store_valid    (store_valid),
    .store_data     (store_data),
    .store_full_scale (store_full_scale),
    .store_last     (store_last),
    .store_first    (store_first),
    .store_ready    (store_ready),
    .frame_accept   (frame_accept),
    .frame_drop     (frame_drop),
    .read_slot      (read_slot),
    .read_request   (read_request),
    .read_bank      (read_bank),
    .read_pair      (read_pair),
    .read_final     (read_final),
    .read_address   (read_address),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_full_scale (read_full_scale),
    .bank_full      (bank_full),
    .bank_first     (bank_first),
    .bank_accepted  (bank_accepted)
  );

  // Send rows out
  tile_output u_tile_output (
    .clk                  (clk),
    .rst_n                (tile_rst_n),
    .test_mode            (test_mode),
    .frame_bands          (frame_bands_q),
    .seam_open            (seam_open_q),
    .go                   (go),
    .hold                 (hold),
    .commit               (commit),
    .ready                (ready),
    .advance              (advance),
    .frame_start          (frame_start),
    .coef_commit          (coef_commit),
    .read_slot            (read_slot),
    .read_request         (read_request),
    .read_bank            (read_bank),
    .read_pair            (read_pair),
    .read_final           (read_final),
    .read_address         (read_address),
    .read_valid           (read_valid),
    .read_data            (read_data),
    .read_full_scale      (read_full_scale),
    .bank_full            (bank_full),
    .bank_first           (bank_first),
    .bank_accepted        (bank_accepted),
    .interp_valid         (interp_valid),
    .interp_set           (interp_set),
    .interp_taps          (interp_taps),
    .interp_out_valid     (interp_out_valid),
    .interp_out_pixel     (interp_out_pixel),
    .horizontal_valid     (horizontal_valid),
    .horizontal_first     (horizontal_first),
    .horizontal_last      (horizontal_last),
    .horizontal_band      (horizontal_band),
    .horizontal_own       (horizontal_own),
    .horizontal_neighbour (horizontal_neighbour),
    .horizontal_own_full_scale (horizontal_own_full_scale),
    .horizontal_neighbour_full_scale (horizontal_neighbour_full_scale),
    .vertical_valid       (vertical_valid),
    .vertical_first       (vertical_first),
    .vertical_last        (vertical_last),
    .vertical_band        (vertical_band),
    .vertical_own         (vertical_own),
    .vertical_neighbour   (vertical_neighbour),
    .vertical_own_full_scale (vertical_own_full_scale),
    .vertical_neighbour_full_scale (vertical_neighbour_full_scale),
    .gain_horizontal_band (gain_horizontal_band),
    .gain_vertical_band   (gain_vertical_band),
    .gain_horizontal      (gain_horizontal),
    .gain_vertical        (gain_vertical),
    .row_send             (row_send),
    .row_send_data        (row_send_data),
    .row_head_valid       (row_head_valid),
    .row_head_data        (row_head_data),
    .row_pop              (row_pop),
    .column_send          (column_send),
    .column_send_data     (column_send_data),
    .column_head_valid    (column_head_valid),
    .column_head_data     (column_head_data),
    .column_pop           (column_pop),
    .out_valid            (beat_out_valid),
    .out_data             (beat_out_data),
    .out_gap              (beat_out_gap),
    .out_last             (beat_out_last)
  );

  // Interpolate gap pixels
  interpolator u_interpolator (
    .clk         (clk),
    .advance     (advance),
    .in_valid    (interp_valid),
    .in_set      (interp_set),
    .in_taps     (interp_taps),
    .coef_active (coef_active),
    .out_valid   (interp_out_valid),
    .out_pixel   (interp_out_pixel)
  );

  // Track seam gains
  seam_tracker u_seam_tracker (
    .clk                  (clk),
    .rst_n                (tile_rst_n),
    .advance              (advance),
    .tracker_enable       (tracker_enable),
    .frame_start          (frame_start),
    .horizontal_valid     (horizontal_valid),
    .horizontal_first     (horizontal_first),
    .horizontal_last      (horizontal_last),
    .horizontal_band      (horizontal_band),
    .horizontal_own       (horizontal_own),
    .horizontal_neighbour (horizontal_neighbour),
    .horizontal_own_full_scale (horizontal_own_full_scale),
    .horizontal_neighbour_full_scale (horizontal_neighbour_full_scale),
    .vertical_valid       (vertical_valid),
    .vertical_first       (vertical_first),
    .vertical_last        (vertical_last),
    .vertical_band        (vertical_band),
    .vertical_own         (vertical_own),
    .vertical_neighbour   (vertical_neighbour),
    .vertical_own_full_scale (vertical_own_full_scale),
    .vertical_neighbour_full_scale (vertical_neighbour_full_scale),
    .gain_horizontal_band (gain_horizontal_band),
    .gain_vertical_band   (gain_vertical_band),
    .gain_horizontal      (gain_horizontal),
    .gain_vertical        (gain_vertical),
    .track_host_valid     (track_host_valid),
    .track_host_write     (track_host_write),
    .track_host_offset    (track_host_offset),
    .track_host_wdata     (track_host_wdata),
    .track_host_rvalid    (track_host_rvalid),
    .track_host_rdata     (track_host_rdata),
    .count_horizontal_full_scale (count_horizontal_full_scale),
    .count_vertical_full_scale (count_vertical_full_scale)
  );

  // Exchange edge pixels
  link_transmit #(
    .WIDTH (ROW_LINK_BITS)
  ) u_row_transmit (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .test_mode (test_mode),
    .send      (row_send),
    .send_data (row_send_data),
    .tx_valid  (row_tx_valid),
    .tx_data   (row_tx_data)
  );

  link_receive #(
    .WIDTH (ROW_LINK_BITS),
    .DEPTH (8)
  ) u_row_receive (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .test_mode  (test_mode),
    .advance    (advance),
    .rx_valid   (row_rx_valid),
    .rx_data    (row_rx_data),
    .pop        (row_pop),
    .head_valid (row_head_valid),
    .head_data  (row_head_data)
  );

  link_transmit #(
    .WIDTH (COLUMN_LINK_BITS)
  ) u_column_transmit (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .test_mode (test_mode),
    .send      (column_send),
    .send_data (column_send_data),
    .tx_valid  (col_tx_valid),
    .tx_data   (col_tx_data)
  );

  // Two entries are enough because only one first-pixels transfer a row is in flight.
  link_receive #(
    .WIDTH (COLUMN_LINK_BITS),
    .DEPTH (2)
  ) u_column_receive (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .test_mode  (test_mode),
    .advance    (advance),
    .rx_valid   (col_rx_valid),
    .rx_data    (col_rx_data),
    .pop        (column_pop),
    .head_valid (column_head_valid),
    .head_data  (column_head_data)
  );

endmodule
