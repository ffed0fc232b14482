// Tile input register slice

module top_input_slice (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [31:0] s_tdata,
  input  logic s_tvalid,
  input  logic s_tlast,
  input  logic s_tuser,
  output logic s_tready,
  output logic [31:0] m_tdata,
  output logic m_tvalid,
  output logic m_tlast,
  output logic m_tuser,
  input  logic m_tready
);

  logic ready_q;
  logic main_valid;
  logic skid_valid;
  logic [33:0] main_beat;
  logic [33:0] skid_beat;
  logic main_clk;
  logic skid_clk;

  // Decide where an accepted beat goes
  logic accept;
  logic main_free;
  logic main_load;
  logic skid_load;
  logic skid_valid_next;

  assign accept = s_tvalid & ready_q;
  assign main_free = ~main_valid | m_tready;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = accept & ~main_free;
  assign skid_valid_next = skid_valid ? ~main_free : skid_load;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      main_valid <= main_load | (main_valid & ~m_tready);
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next;
    end
  end

  // Beat registers
  clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(test_mode),
    .gated_clk(main_clk)
  );

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_beat <= skid_valid ? skid_beat : {s_tuser, s_tlast, s_tdata};
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= {s_tuser, s_tlast, s_tdata};
  end

  assign s_tready = ready_q;
  assign m_tvalid = main_valid;
  assign m_tdata = main_beat[31:0];
  assign m_tlast = main_beat[32];
  assign m_tuser = main_beat[33];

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

  // Check the skid buffer never drops a beat
  skid_never_overwritten: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) accept |-> !skid_valid);

endmodule
