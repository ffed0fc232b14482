// Top scan shift bench

`timescale 1ns/1ps

module weser_tsc_scan_tb;

  logic clk = 1'b0;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  // Shift both clocks at 100 MHz, in phase
  always #5 clk = ~clk;

  weser_tsc dut (
    .clk          (clk),
    .reg_clk      (clk),
    .rst_n        (1'b1),
    .reg_rst_n    (1'b1),
    .tile0_tdata  ('0),
    .tile0_tvalid (1'b0),
    .tile0_tlast  (1'b0),
    .tile0_tuser  (1'b0),
    .tile0_tready (),
    .tile1_tdata  ('0),
    .tile1_tvalid (1'b0),
    .tile1_tlast  (1'b0),
    .tile1_tuser  (1'b0),
    .tile1_tready (),
    .tile2_tdata  ('0),
    .tile2_tvalid (1'b0),
    .tile2_tlast  (1'b0),
    .tile2_tuser  (1'b0),
    .tile2_tready (),
    .tile3_tdata  ('0),
    .tile3_tvalid (1'b0),
    .tile3_tlast  (1'b0),
    .tile3_tuser  (1'b0),
    .tile3_tready (),
    .tile4_tdata  ('0),
    .tile4_tvalid (1'b0),
    .tile4_tlast  (1'b0),
    .tile4_tuser  (1'b0),
    .tile4_tready (),
    .tile5_tdata  ('0),
    .tile5_tvalid (1'b0),
    .tile5_tlast  (1'b0),
    .tile5_tuser  (1'b0),
    .tile5_tready (),
    .tile6_tdata  ('0),
    .tile6_tvalid (1'b0),
    .tile6_tlast  (1'b0),
    .tile6_tuser  (1'b0),
    .tile6_tready (),
    .tile7_tdata  ('0),
    .tile7_tvalid (1'b0),
    .tile7_tlast  (1'b0),
    .tile7_tuser  (1'b0),
    .tile7_tready (),
    .upper_tdata  (),
    .upper_tkeep  (),
    .upper_tvalid (),
    .upper_tlast  (),
    .upper_tuser  (),
    .upper_tready (1'b1),
    .lower_tdata  (),
    .lower_tkeep  (),
    .lower_tvalid (),
    .lower_tlast  (),
    .lower_tuser  (),
    .lower_tready (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_in      (scan_in),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_out     (scan_out)
  );

  scan_shift_checker shift_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
