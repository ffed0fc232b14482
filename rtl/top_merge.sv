// Output merge with skid FIFO

module top_merge #(
  parameter int DEPTH = 12,
  parameter int THRESHOLD = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [3:0] lane_valid,
  input  logic [3:0] lane_gap,
  input  logic [3:0] lane_last,
  input  logic [31:0] lane_data [4],
  output logic [127:0] tdata,
  output logic [15:0] tkeep,
  output logic tvalid,
  output logic tlast,
  output logic [1:0] tuser,
  input  logic tready,
  output logic hold_request
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  // Assemble a beat from the four lanes
  logic beat_valid;
  logic beat_gap;
  logic beat_last;
  logic [129:0] beat;

  assign beat_valid = lane_valid[0];
  assign beat_gap = lane_gap[0];
  assign beat_last = lane_last[0];

  // Clear lane 3 on gap beats because the east tile of a row has no vertical gap.
  assign beat = {beat_gap, beat_last, lane_data[3] & {32{~beat_last}}, lane_data[2], lane_data[1], lane_data[0]};

  // Skid FIFO
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [COUNT_BITS-1:0] count;
  logic [129:0] entry [DEPTH];
  logic [129:0] head;

  for (genvar i = 0; i < DEPTH; i++) begin : storage
    logic entry_clk;
    logic [129:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid && write_pointer == POINTER_BITS'(i)),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= beat;
    end

    assign entry[i] = word;
  end

  // Select the oldest entry with a one-hot pointer to keep decode out of the read path
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {130{read_select[i]}});
    end
  end

  // Output register at the pins
  logic load;
  logic out_valid;
  logic out_first;
  logic out_gap;
  logic out_last;
  logic row_start;
  logic [127:0] out_data;
  logic out_clk;

  assign load = (count != '0) & (~out_valid | tready);

  clock_gate u_output_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= head[127:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_gap <= 1'b0;
      out_last <= 1'b0;
      row_start <= 1'b1;
    end else begin
      out_valid <= load | (out_valid & ~tready);
      if (load) begin
        out_first <= head[129] & row_start;
        out_gap <= head[129];
        out_last <= head[128];
        row_start <= head[128];
      end
    end
  end

  // Advance pointers and level
  logic [COUNT_BITS-1:0] count_held;
  logic [COUNT_BITS-1:0] count_after_read;

  // Prepare both levels so that tready, which arrives late from the pins, only selects.
  assign count_held = count + COUNT_BITS'(beat_valid);
  assign count_after_read = count_held - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
      hold_request <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (load) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= load ? count_after_read : count_held;
      hold_request <= count >= COUNT_BITS'(THRESHOLD);
    end
  end

  assign tdata = out_data;
  assign tvalid = out_valid;
  assign tlast = out_last;
  assign tuser = {out_gap, out_first};
  assign tkeep = {{4{~out_last}}, 12'hFFF};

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

  // Check depth, lockstep lanes and stream rules
  read_select_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) $onehot(read_select));

  fifo_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) beat_valid |-> count < COUNT_BITS'(DEPTH));

  lanes_in_step: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (lane_valid == 4'b0000) || (lane_valid == 4'b1111 && (lane_gap == 4'b0000 || lane_gap == 4'b1111) && (lane_last == 4'b0000 || lane_last == 4'b1111)));

  beat_held_until_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    tvalid && !tready |=> tvalid && $stable({tdata, tlast, tuser}));

endmodule
