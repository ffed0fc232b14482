// Seam tile scan shift bench

`timescale 1ns/1ps

module seam_tile_scan_tb;

  logic clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Shift clock at 100 MHz
  always #5 clk = ~clk;

  seam_tile dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .tile_id       ('0),
    .frame_bands   ('0),
    .seam_open     ('0),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .out_data      (),
    .out_valid     (),
    .out_gap       (),
    .out_last      (),
    .row_tx_data   (),
    .row_tx_valid  (),
    .row_rx_data   ('0),
    .row_rx_valid  (1'b0),
    .col_tx_data   (),
    .col_tx_valid  (),
    .col_rx_data   ('0),
    .col_rx_valid  (1'b0),
    .seq_ready     (),
    .seq_go        (1'b0),
    .seq_hold      (1'b0),
    .seq_commit    (1'b0),
    .seq_sof       (),
    .seq_accept    (1'b0),
    .seq_drop      (1'b0),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cfg_rvalid    (),
    .cfg_rdata     (),
    .scan_in       (scan_in),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_out      (scan_out)
  );

  scan_shift_checker shift_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
