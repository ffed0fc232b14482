// Weser-TSC top level

module weser_tsc
  import weser_pkg::*;
(
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic [31:0] tile0_tdata,
  input  logic tile0_tvalid,
  input  logic tile0_tlast,
  input  logic tile0_tuser,
  output logic tile0_tready,
  input  logic [31:0] tile1_tdata,
  input  logic tile1_tvalid,
  input  logic tile1_tlast,
  input  logic tile1_tuser,
  output logic tile1_tready,
  input  logic [31:0] tile2_tdata,
  input  logic tile2_tvalid,
  input  logic tile2_tlast,
  input  logic tile2_tuser,
  output logic tile2_tready,
  input  logic [31:0] tile3_tdata,
  input  logic tile3_tvalid,
  input  logic tile3_tlast,
  input  logic tile3_tuser,
  output logic tile3_tready,
  input  logic [31:0] tile4_tdata,
  input  logic tile4_tvalid,
  input  logic tile4_tlast,
  input  logic tile4_tuser,
  output logic tile4_tready,
  input  logic [31:0] tile5_tdata,
  input  logic tile5_tvalid,
  input  logic tile5_tlast,
  input  logic tile5_tuser,
  output logic tile5_tready,
  input  logic [31:0] tile6_tdata,
  input  logic tile6_tvalid,
  input  logic tile6_tlast,
  input  logic tile6_tuser,
  output logic tile6_tready,
  input  logic [31:0] tile7_tdata,
  input  logic tile7_tvalid,
  input  logic tile7_tlast,
  input  logic tile7_tuser,
  output logic tile7_tready,
  output logic [127:0] upper_tdata,
  output logic [15:0] upper_tkeep,
  output logic upper_tvalid,
  output logic upper_tlast,
  output logic [1:0] upper_tuser,
  input  logic upper_tready,
  output logic [127:0] lower_tdata,
  output logic [15:0] lower_tkeep,
  output logic lower_tvalid,
  output logic lower_tlast,
  output logic [1:0] lower_tuser,
  input  logic lower_tready,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [8:0] scan_in,
  input  logic scan_en,
  input  logic test_mode,
  output logic [8:0] scan_out
);

  // Pipeline lengths
  localparam int DISTRIBUTION_STAGES = 3;
  localparam int OUTPUT_STAGES = 2;
  localparam int TILE_HOLD_LATENCY = 2;
  localparam int GO_GUARD = 15;

  // The input slice of tiles 4 to 6 delays their reports by one cycle, so the window reaches one cycle
  // past the 256 cycles by which the inputs may be apart at the ports.
  localparam int ALIGN_WINDOW = 257;

  // The hold round trip is 9 beats: the merge's hold register and the sequencer's issue register (2),
  // the distribution to the tiles (3), the tile's seq_hold input register and out_valid output register (2),
  // and the output path (2). A level of HOLD_THRESHOLD raises the hold, and up to 9 more beats land after it.
  localparam int HOLD_THRESHOLD = 3;
  localparam int HOLD_ROUND_TRIP = 2 + DISTRIBUTION_STAGES + TILE_HOLD_LATENCY + OUTPUT_STAGES;
  localparam int SKID_DEPTH = HOLD_THRESHOLD + HOLD_ROUND_TRIP;

  // Resets
  logic core_rst_n;
  logic [7:0] tile_rst_n;
  logic bridge_rst_n;
  logic register_rst_n;

  top_reset_tree #(.STAGES(DISTRIBUTION_STAGES)) u_reset (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .tile_rst_n(tile_rst_n),
    .bridge_rst_n(bridge_rst_n),
    .register_rst_n(register_rst_n)
  );

  // Tile inputs
  logic [31:0] tile_tdata [8];
  logic [7:0] tile_tvalid;
  logic [7:0] tile_tlast;
  logic [7:0] tile_tuser;
  logic [7:0] tile_tready;

  assign tile_tdata[0] = tile0_tdata;
  assign tile_tvalid[0] = tile0_tvalid;
  assign tile_tlast[0] = tile0_tlast;
  assign tile_tuser[0] = tile0_tuser;
  assign tile0_tready = tile_tready[0];

  assign tile_tdata[1] = tile1_tdata;
  assign tile_tvalid[1] = tile1_tvalid;
  assign tile_tlast[1] = tile1_tlast;
  assign tile_tuser[1] = tile1_tuser;
  assign tile1_tready = tile_tready[1];

  assign tile_tdata[2] = tile2_tdata;
  assign tile_tvalid[2] = tile2_tvalid;
  assign tile_tlast[2] = tile2_tlast;
  assign tile_tuser[2] = tile2_tuser;
  assign tile2_tready = tile_tready[2];

  assign tile_tdata[3] = tile3_tdata;
  assign tile_tvalid[3] = tile3_tvalid;
  assign tile_tlast[3] = tile3_tlast;
  assign tile_tuser[3] = tile3_tuser;
  assign tile3_tready = tile_tready[3];

  assign tile_tdata[7] = tile7_tdata;
  assign tile_tvalid[7] = tile7_tvalid;
  assign tile_tlast[7] = tile7_tlast;
  assign tile_tuser[7] = tile7_tuser;
  assign tile7_tready = tile_tready[7];

  // Register slices for the west row
  top_input_slice u_slice4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .s_tdata(tile4_tdata),
    .s_tvalid(tile4_tvalid),
    .s_tlast(tile4_tlast),
    .s_tuser(tile4_tuser),
    .s_tready(tile4_tready),
    .m_tdata(tile_tdata[4]),
    .m_tvalid(tile_tvalid[4]),
    .m_tlast(tile_tlast[4]),
    .m_tuser(tile_tuser[4]),
    .m_tready(tile_tready[4])
  );

  top_input_slice u_slice5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .s_tdata(tile5_tdata),
    .s_tvalid(tile5_tvalid),
    .s_tlast(tile5_tlast),
    .s_tuser(tile5_tuser),
    .s_tready(tile5_tready),
    .m_tdata(tile_tdata[5]),
    .m_tvalid(tile_tvalid[5]),
    .m_tlast(tile_tlast[5]),
    .m_tuser(tile_tuser[5]),
    .m_tready(tile_tready[5])
  );

  top_input_slice u_slice6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .s_tdata(tile6_tdata),
    .s_tvalid(tile6_tvalid),
    .s_tlast(tile6_tlast),
    .s_tuser(tile6_tuser),
    .s_tready(tile6_tready),
    .m_tdata(tile_tdata[6]),
    .m_tvalid(tile_tvalid[6]),
    .m_tlast(tile_tlast[6]),
    .m_tuser(tile_tuser[6]),
    .m_tready(tile_tready[6])
  );

  // Partitions
  logic [31:0] out_data [8];
  logic [7:0] out_valid;
  logic [7:0] out_gap;
  logic [7:0] out_last;
  logic [ROW_LINK_BITS-1:0] row_tx_data [8];
  logic [7:0] row_tx_valid;
  logic [ROW_LINK_BITS-1:0] row_rx_data [8];
  logic [7:0] row_rx_valid;
  logic [COLUMN_LINK_BITS-1:0] col_tx_data [8];
  logic [7:0] col_tx_valid;
  logic [COLUMN_LINK_BITS-1:0] col_rx_data [8];
  logic [7:0] col_rx_valid;
  logic [7:0] seq_ready;
  logic [7:0] seq_go;
  logic [7:0] seq_hold;
  logic [7:0] seq_commit;
  logic [7:0] seq_sof;
  logic [7:0] seq_accept;
  logic [7:0] seq_drop;
  logic [7:0] horizontal_open;
  logic [7:0] east_open;
  logic [6:0] tile_frame_bands [8];
  logic [7:0] cfg_valid;
  logic cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [7:0] cfg_rvalid;
  logic [31:0] cfg_rdata [8];
  logic [7:0] tile_scan_out [8];

  seam_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .tile_id(3'd0),
    .frame_bands(tile_frame_bands[0]),
    .seam_open({east_open[0], horizontal_open[0]}),
    .s_axis_tdata(tile_tdata[0]),
    .s_axis_tvalid(tile_tvalid[0]),
    .s_axis_tready(tile_tready[0]),
    .s_axis_tlast(tile_tlast[0]),
    .s_axis_tuser(tile_tuser[0]),
    .out_data(out_data[0]),
    .out_valid(out_valid[0]),
    .out_gap(out_gap[0]),
    .out_last(out_last[0]),
    .row_tx_data(row_tx_data[0]),
    .row_tx_valid(row_tx_valid[0]),
    .row_rx_data(row_rx_data[0]),
    .row_rx_valid(row_rx_valid[0]),
    .col_tx_data(col_tx_data[0]),
    .col_tx_valid(col_tx_valid[0]),
    .col_rx_data(col_rx_data[0]),
    .col_rx_valid(col_rx_valid[0]),
    .seq_ready(seq_ready[0]),
    .seq_go(seq_go[0]),
    .seq_hold(seq_hold[0]),
    .seq_commit(seq_commit[0]),
    .seq_sof(seq_sof[0]),
    .seq_accept(seq_accept[0]),
    .seq_drop(seq_drop[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0]),
    .scan_in(tile_scan_out[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(tile_scan_out[0])
  );

  seam_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .tile_id(3'd1),
    .frame_bands(tile_frame_bands[1]),
    .seam_open({east_open[1], horizontal_open[1]}),
    .s_axis_tdata(tile_tdata[1]),
    .s_axis_tvalid(tile_tvalid[1]),
    .s_axis_tready(tile_tready[1]),
    .s_axis_tlast(tile_tlast[1]),
    .s_axis_tuser(tile_tuser[1]),
    .out_data(out_data[1]),
    .out_valid(out_valid[1]),
    .out_gap(out_gap[1]),
    .out_last(out_last[1]),
    .row_tx_data(row_tx_data[1]),
    .row_tx_valid(row_tx_valid[1]),
    .row_rx_data(row_rx_data[1]),
    .row_rx_valid(row_rx_valid[1]),
    .col_tx_data(col_tx_data[1]),
    .col_tx_valid(col_tx_valid[1]),
    .col_rx_data(col_rx_data[1]),
    .col_rx_valid(col_rx_valid[1]),
    .seq_ready(seq_ready[1]),
    .seq_go(seq_go[1]),
    .seq_hold(seq_hold[1]),
    .seq_commit(seq_commit[1]),
    .seq_sof(seq_sof[1]),
    .seq_accept(seq_accept[1]),
    .seq_drop(seq_drop[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1]),
    .scan_in(tile_scan_out[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(tile_scan_out[1])
  );

  seam_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .tile_id(3'd2),
    .frame_bands(tile_frame_bands[2]),
    .seam_open({east_open[2], horizontal_open[2]}),
    .s_axis_tdata(tile_tdata[2]),
    .s_axis_tvalid(tile_tvalid[2]),
    .s_axis_tready(tile_tready[2]),
    .s_axis_tlast(tile_tlast[2]),
    .s_axis_tuser(tile_tuser[2]),
    .out_data(out_data[2]),
    .out_valid(out_valid[2]),
    .out_gap(out_gap[2]),
    .out_last(out_last[2]),
    .row_tx_data(row_tx_data[2]),
    .row_tx_valid(row_tx_valid[2]),
    .row_rx_data(row_rx_data[2]),
    .row_rx_valid(row_rx_valid[2]),
    .col_tx_data(col_tx_data[2]),
    .col_tx_valid(col_tx_valid[2]),
    .col_rx_data(col_rx_data[2]),
    .col_rx_valid(col_rx_valid[2]),
    .seq_ready(seq_ready[2]),
    .seq_go(seq_go[2]),
    .seq_hold(seq_hold[2]),
    .seq_commit(seq_commit[2]),
    .seq_sof(seq_sof[2]),
    .seq_accept(seq_accept[2]),
    .seq_drop(seq_drop[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2]),
    .scan_in(tile_scan_out[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(tile_scan_out[2])
  );

  seam_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .tile_id(3'd3),
    .frame_bands(tile_frame_bands[3]),
    .seam_open({east_open[3], horizontal_open[3]}),
    .s_axis_tdata(tile_tdata[3]),
    .s_axis_tvalid(tile_tvalid[3]),
    .s_axis_tready(tile_tready[3]),
    .s_axis_tlast(tile_tlast[3]),
    .s_axis_tuser(tile_tuser[3]),
    .out_data(out_data[3]),
    .out_valid(out_valid[3]),
    .out_gap(out_gap[3]),
    .out_last(out_last[3]),
    .row_tx_data(row_tx_data[3]),
    .row_tx_valid(row_tx_valid[3]),
    .row_rx_data(row_rx_data[3]),
    .row_rx_valid(row_rx_valid[3]),
    .col_tx_data(col_tx_data[3]),
    .col_tx_valid(col_tx_valid[3]),
    .col_rx_data(col_rx_data[3]),
    .col_rx_valid(col_rx_valid[3]),
    .seq_ready(seq_ready[3]),
    .seq_go(seq_go[3]),
    .seq_hold(seq_hold[3]),
    .seq_commit(seq_commit[3]),
    .seq_sof(seq_sof[3]),
    .seq_accept(seq_accept[3]),
    .seq_drop(seq_drop[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3]),
    .scan_in(tile_scan_out[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(tile_scan_out[3])
  );

  seam_tile u_tile4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .tile_id(3'd4),
    .frame_bands(tile_frame_bands[4]),
    .seam_open({east_open[4], horizontal_open[4]}),
    .s_axis_tdata(tile_tdata[4]),
    .s_axis_tvalid(tile_tvalid[4]),
    .s_axis_tready(tile_tready[4]),
    .s_axis_tlast(tile_tlast[4]),
    .s_axis_tuser(tile_tuser[4]),
    .out_data(out_data[4]),
    .out_valid(out_valid[4]),
    .out_gap(out_gap[4]),
    .out_last(out_last[4]),
    .row_tx_data(row_tx_data[4]),
    .row_tx_valid(row_tx_valid[4]),
    .row_rx_data(row_rx_data[4]),
    .row_rx_valid(row_rx_valid[4]),
    .col_tx_data(col_tx_data[4]),
    .col_tx_valid(col_tx_valid[4]),
    .col_rx_data(col_rx_data[4]),
    .col_rx_valid(col_rx_valid[4]),
    .seq_ready(seq_ready[4]),
    .seq_go(seq_go[4]),
    .seq_hold(seq_hold[4]),
    .seq_commit(seq_commit[4]),
    .seq_sof(seq_sof[4]),
    .seq_accept(seq_accept[4]),
    .seq_drop(seq_drop[4]),
    .cfg_valid(cfg_valid[4]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[4]),
    .cfg_rdata(cfg_rdata[4]),
    .scan_in(scan_in[7:0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(tile_scan_out[4])
  );

  seam_tile u_tile5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .tile_id(3'd5),
    .frame_bands(tile_frame_bands[5]),
    .seam_open({east_open[5], horizontal_open[5]}),
    .s_axis_tdata(tile_tdata[5]),
    .s_axis_tvalid(tile_tvalid[5]),
    .s_axis_tready(tile_tready[5]),
    .s_axis_tlast(tile_tlast[5]),
    .s_axis_tuser(tile_tuser[5]),
    .out_data(out_data[5]),
    .out_valid(out_valid[5]),
    .out_gap(out_gap[5]),
    .out_last(out_last[5]),
    .row_tx_data(row_tx_data[5]),
    .row_tx_valid(row_tx_valid[5]),
    .row_rx_data(row_rx_data[5]),
    .row_rx_valid(row_rx_valid[5]),
    .col_tx_data(col_tx_data[5]),
    .col_tx_valid(col_tx_valid[5]),
    .col_rx_data(col_rx_data[5]),
    .col_rx_valid(col_rx_valid[5]),
    .seq_ready(seq_ready[5]),
    .seq_go(seq_go[5]),
    .seq_hold(seq_hold[5]),
    .seq_commit(seq_commit[5]),
    .seq_sof(seq_sof[5]),
    .seq_accept(seq_accept[5]),
    .seq_drop(seq_drop[5]),
    .cfg_valid(cfg_valid[5]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[5]),
    .cfg_rdata(cfg_rdata[5]),
    .scan_in(tile_scan_out[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(tile_scan_out[5])
  );

  seam_tile u_tile6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .tile_id(3'd6),
    .frame_bands(tile_frame_bands[6]),
    .seam_open({east_open[6], horizontal_open[6]}),
    .s_axis_tdata(tile_tdata[6]),
    .s_axis_tvalid(tile_tvalid[6]),
    .s_axis_tready(tile_tready[6]),
    .s_axis_tlast(tile_tlast[6]),
    .s_axis_tuser(tile_tuser[6]),
    .out_data(out_data[6]),
    .out_valid(out_valid[6]),
    .out_gap(out_gap[6]),
    .out_last(out_last[6]),
    .row_tx_data(row_tx_data[6]),
    .row_tx_valid(row_tx_valid[6]),
    .row_rx_data(row_rx_data[6]),
    .row_rx_valid(row_rx_valid[6]),
    .col_tx_data(col_tx_data[6]),
    .col_tx_valid(col_tx_valid[6]),
    .col_rx_data(col_rx_data[6]),
    .col_rx_valid(col_rx_valid[6]),
    .seq_ready(seq_ready[6]),
    .seq_go(seq_go[6]),
    .seq_hold(seq_hold[6]),
    .seq_commit(seq_commit[6]),
    .seq_sof(seq_sof[6]),
    .seq_accept(seq_accept[6]),
    .seq_drop(seq_drop[6]),
    .cfg_valid(cfg_valid[6]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[6]),
    .cfg_rdata(cfg_rdata[6]),
    .scan_in(tile_scan_out[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(tile_scan_out[6])
  );

  seam_tile u_tile7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .tile_id(3'd7),
    .frame_bands(tile_frame_bands[7]),
    .seam_open({east_open[7], horizontal_open[7]}),
    .s_axis_tdata(tile_tdata[7]),
    .s_axis_tvalid(tile_tvalid[7]),
    .s_axis_tready(tile_tready[7]),
    .s_axis_tlast(tile_tlast[7]),
    .s_axis_tuser(tile_tuser[7]),
    .out_data(out_data[7]),
    .out_valid(out_valid[7]),
    .out_gap(out_gap[7]),
    .out_last(out_last[7]),
    .row_tx_data(row_tx_data[7]),
    .row_tx_valid(row_tx_valid[7]),
    .row_rx_data(row_rx_data[7]),
    .row_rx_valid(row_rx_valid[7]),
    .col_tx_data(col_tx_data[7]),
    .col_tx_valid(col_tx_valid[7]),
    .col_rx_data(col_rx_data[7]),
    .col_rx_valid(col_rx_valid[7]),
    .seq_ready(seq_ready[7]),
    .seq_go(seq_go[7]),
    .seq_hold(seq_hold[7]),
    .seq_commit(seq_commit[7]),
    .seq_sof(seq_sof[7]),
    .seq_accept(seq_accept[7]),
    .seq_drop(seq_drop[7]),
    .cfg_valid(cfg_valid[7]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[7]),
    .cfg_rdata(cfg_rdata[7]),
    .scan_in(tile_scan_out[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(tile_scan_out[7])
  );

  // Exchange switch
  top_switch u_switch (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .row_tx_data(row_tx_data),
    .row_tx_valid(row_tx_valid),
    .row_rx_data(row_rx_data),
    .row_rx_valid(row_rx_valid),
    .col_tx_data(col_tx_data),
    .col_tx_valid(col_tx_valid),
    .col_rx_data(col_rx_data),
    .col_rx_valid(col_rx_valid)
  );

  // Output paths to the merges
  logic [31:0] lane_data [8];
  logic [7:0] lane_valid;
  logic [7:0] lane_gap;
  logic [7:0] lane_last;

  for (genvar t = 0; t < 8; t++) begin : output_path
    top_control_pipeline #(.WIDTH(1), .STAGES(OUTPUT_STAGES)) u_valid (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_data(out_valid[t]),
      .out_data(lane_valid[t])
    );

    top_pipeline #(.WIDTH(34), .STAGES(OUTPUT_STAGES)) u_beat (
      .clk(clk),
      .in_data({out_gap[t], out_last[t], out_data[t]}),
      .out_data({lane_gap[t], lane_last[t], lane_data[t]})
    );
  end

  // Output merges
  logic upper_hold;
  logic lower_hold;

  top_merge #(.DEPTH(SKID_DEPTH), .THRESHOLD(HOLD_THRESHOLD)) u_upper_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_valid(lane_valid[3:0]),
    .lane_gap(lane_gap[3:0]),
    .lane_last(lane_last[3:0]),
    .lane_data(lane_data[0:3]),
    .tdata(upper_tdata),
    .tkeep(upper_tkeep),
    .tvalid(upper_tvalid),
    .tlast(upper_tlast),
    .tuser(upper_tuser),
    .tready(upper_tready),
    .hold_request(upper_hold)
  );

  top_merge #(.DEPTH(SKID_DEPTH), .THRESHOLD(HOLD_THRESHOLD)) u_lower_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_valid(lane_valid[7:4]),
    .lane_gap(lane_gap[7:4]),
    .lane_last(lane_last[7:4]),
    .lane_data(lane_data[4:7]),
    .tdata(lower_tdata),
    .tkeep(lower_tkeep),
    .tvalid(lower_tvalid),
    .tlast(lower_tlast),
    .tuser(lower_tuser),
    .tready(lower_tready),
    .hold_request(lower_hold)
  );

  // Row sequencer
  logic [6:0] frame_bands;
  logic [9:0] seam_active;
  logic commit_pending;
  logic commit_apply;
  logic [15:0] frames_accepted;
  logic [15:0] frames_dropped;

  top_sequencer #(.STAGES(DISTRIBUTION_STAGES), .GO_GUARD(GO_GUARD), .WINDOW(ALIGN_WINDOW)) u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_ready(seq_ready),
    .tile_sof(seq_sof),
    .upper_hold(upper_hold),
    .lower_hold(lower_hold),
    .frame_bands(frame_bands),
    .seam_active(seam_active),
    .commit_pending(commit_pending),
    .commit_apply(commit_apply),
    .frames_accepted(frames_accepted),
    .frames_dropped(frames_dropped),
    .tile_go(seq_go),
    .tile_hold(seq_hold),
    .tile_commit(seq_commit),
    .tile_accept(seq_accept),
    .tile_drop(seq_drop),
    .tile_horizontal_open(horizontal_open),
    .tile_east_open(east_open),
    .tile_frame_bands(tile_frame_bands)
  );

  // Register port and bridge
  logic request_level;
  logic request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic acknowledge_level;
  logic [31:0] response_data;
  logic bus_request;
  logic bus_idle;
  logic bus_response_valid;
  logic [31:0] bus_response_data;
  logic top_valid;
  logic [31:0] top_rdata;

  top_register_port u_register_port (
    .reg_clk(reg_clk),
    .rst_n(register_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge_level(acknowledge_level),
    .response_data(response_data)
  );

  top_register_bridge u_register_bridge (
    .clk(clk),
    .rst_n(bridge_rst_n),
    .test_mode(test_mode),
    .request_level(request_level),
    .acknowledge_level(acknowledge_level),
    .response_data(response_data),
    .bus_request(bus_request),
    .bus_idle(bus_idle),
    .bus_response_valid(bus_response_valid),
    .bus_response_data(bus_response_data)
  );

  // Core register bus and top registers
  top_register_bus u_register_bus (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .request(bus_request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .idle(bus_idle),
    .response_valid(bus_response_valid),
    .response_data(bus_response_data),
    .top_valid(top_valid),
    .top_rdata(top_rdata),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata)
  );

  top_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(top_valid),
    .access_write(cfg_write),
    .access_offset(cfg_addr),
    .access_wdata(cfg_wdata[9:0]),
    .read_data(top_rdata),
    .commit_apply(commit_apply),
    .frames_accepted(frames_accepted),
    .frames_dropped(frames_dropped),
    .frame_bands(frame_bands),
    .seam_active(seam_active),
    .commit_pending(commit_pending)
  );

  // Chain the partitions from tile 4 round to tile 0. The layout inserts the top's
  // clk flops between tile 0 and scan_out, and gives chain 8 the reg_clk flops.
  assign scan_out = {1'b0, tile_scan_out[0]};

  // Arm the checks once a reset has lasted 8 cycles, because a random start state can show the
  // pipelined reset low for a cycle or two and then high before the first reset arrives
  logic [3:0] reset_cycles = '0;
  logic checks_armed;

  assign checks_armed = reset_cycles[3];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_cycles <= checks_armed ? reset_cycles : reset_cycles + 4'd1;
    end else if (!checks_armed) begin
      reset_cycles <= '0;
    end
  end

  // Check that both rows deliver their beats together
  rows_in_step: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !checks_armed) lane_valid[0] == lane_valid[4]);

endmodule
