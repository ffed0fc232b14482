// Top unknown-state reset bench

`timescale 1ps/1ps

module weser_tsc_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 20;
  localparam int REGISTER_RESET_CYCLES = 5;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [7:0] tile_tready;
  logic [127:0] upper_tdata;
  logic [15:0] upper_tkeep;
  logic upper_tvalid;
  logic upper_tlast;
  logic [1:0] upper_tuser;
  logic [127:0] lower_tdata;
  logic [15:0] lower_tkeep;
  logic lower_tvalid;
  logic lower_tlast;
  logic [1:0] lower_tuser;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0] scan_out;

  // Clocks at 1 GHz and 250 MHz, reg_clk edges off clk edges
  always #500 clk = ~clk;

  initial begin
    #300;
    forever #2000 reg_clk = ~reg_clk;
  end

  weser_tsc dut (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .tile0_tdata  ('0),
    .tile0_tvalid (1'b0),
    .tile0_tlast  (1'b0),
    .tile0_tuser  (1'b0),
    .tile0_tready (tile_tready[0]),
    .tile1_tdata  ('0),
    .tile1_tvalid (1'b0),
    .tile1_tlast  (1'b0),
    .tile1_tuser  (1'b0),
    .tile1_tready (tile_tready[1]),
    .tile2_tdata  ('0),
    .tile2_tvalid (1'b0),
    .tile2_tlast  (1'b0),
    .tile2_tuser  (1'b0),
    .tile2_tready (tile_tready[2]),
    .tile3_tdata  ('0),
    .tile3_tvalid (1'b0),
    .tile3_tlast  (1'b0),
    .tile3_tuser  (1'b0),
    .tile3_tready (tile_tready[3]),
    .tile4_tdata  ('0),
    .tile4_tvalid (1'b0),
    .tile4_tlast  (1'b0),
    .tile4_tuser  (1'b0),
    .tile4_tready (tile_tready[4]),
    .tile5_tdata  ('0),
    .tile5_tvalid (1'b0),
    .tile5_tlast  (1'b0),
    .tile5_tuser  (1'b0),
    .tile5_tready (tile_tready[5]),
    .tile6_tdata  ('0),
    .tile6_tvalid (1'b0),
    .tile6_tlast  (1'b0),
    .tile6_tuser  (1'b0),
    .tile6_tready (tile_tready[6]),
    .tile7_tdata  ('0),
    .tile7_tvalid (1'b0),
    .tile7_tlast  (1'b0),
    .tile7_tuser  (1'b0),
    .tile7_tready (tile_tready[7]),
    .upper_tdata  (upper_tdata),
    .upper_tkeep  (upper_tkeep),
    .upper_tvalid (upper_tvalid),
    .upper_tlast  (upper_tlast),
    .upper_tuser  (upper_tuser),
    .upper_tready (1'b1),
    .lower_tdata  (lower_tdata),
    .lower_tkeep  (lower_tkeep),
    .lower_tvalid (lower_tvalid),
    .lower_tlast  (lower_tlast),
    .lower_tuser  (lower_tuser),
    .lower_tready (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_in      ('0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_out     (scan_out)
  );

  int unknown_cycles [string];
  int checked;

  function automatic void note(string name, logic unknown);
    if (unknown) begin
      if (!unknown_cycles.exists(name)) begin
        $display("cycle %0d: %s is unknown", checked, name);
        unknown_cycles[name] = 0;
      end
      unknown_cycles[name]++;
    end
  endfunction

  // Hold each reset for its minimum length with both clocks running
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    $display("resets released at %0d ps", $time);

    // Control outputs must be known on every cycle, data only while valid
    for (checked = 0; checked < RUN_CYCLES; checked++) begin
      @(negedge clk);
      for (int tile = 0; tile < 8; tile++) begin
        note($sformatf("tile%0d_tready", tile), $isunknown(tile_tready[tile]));
      end
      note("upper_tvalid", $isunknown(upper_tvalid));
      note("upper_tlast", $isunknown(upper_tlast));
      note("upper_tuser", $isunknown(upper_tuser));
      note("upper_tkeep", $isunknown(upper_tkeep));
      note("upper_tdata while valid", upper_tvalid === 1'b1 && $isunknown(upper_tdata));
      note("lower_tvalid", $isunknown(lower_tvalid));
      note("lower_tlast", $isunknown(lower_tlast));
      note("lower_tuser", $isunknown(lower_tuser));
      note("lower_tkeep", $isunknown(lower_tkeep));
      note("lower_tdata while valid", lower_tvalid === 1'b1 && $isunknown(lower_tdata));
      note("reg_ack", $isunknown(reg_ack));
      note("reg_rdata while acknowledged", reg_ack === 1'b1 && $isunknown(reg_rdata));
      note("scan_out", $isunknown(scan_out));
      if (checked % 100 == 99) begin
        $display("checked %0d cycles after reset", checked + 1);
      end
    end

    // Report
    foreach (unknown_cycles[name]) begin
      $display("%s unknown in %0d of %0d cycles", name, unknown_cycles[name], RUN_CYCLES);
    end
    if (unknown_cycles.size() != 0) begin
      $error("reset check: %0d outputs unknown after reset", unknown_cycles.size());
    end else begin
      $display("reset check: every control output known for %0d cycles after reset", RUN_CYCLES);
    end
    $finish;
  end

endmodule
