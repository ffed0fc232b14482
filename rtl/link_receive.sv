// Exchange link receive skew buffer

module link_receive #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             advance,
  input  logic             rx_valid,
  input  logic [WIDTH-1:0] rx_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LATENCY_LIMIT = 8;

  // A transfer spends two cycles between the sender's register and the input register below,
  // one in the top's link stage and one here, whether or not a hold is active.
  localparam logic [3:0] ARRIVAL_AGE = 4'd2;

  logic                    input_valid;
  logic [WIDTH-1:0]        input_data;
  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    take;
  logic                    input_clk;
  logic                    buffer_clk;
  logic [3:0]              age [DEPTH];

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rx_valid;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (test_mode),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= rx_data;
  end

  // Write entries
  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (test_mode),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (input_valid) begin
      entry[write_pointer] <= input_data;
    end
  end

  // Move pointers
  assign head_valid = count != '0;
  assign head_data = entry[read_pointer];
  assign take = pop && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(input_valid) - (POINTER_BITS+1)'(take);
    end
  end

  // Count cycles without hold per entry. Only the latency assertion reads the age.
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (input_valid && write_pointer == POINTER_BITS'(index)) begin
        age[index] <= ARRIVAL_AGE;
      end else if (advance && age[index] != 4'hF) begin
        age[index] <= age[index] + 4'd1;
      end
    end
  end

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

  // Check the buffer never overflows
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) input_valid |-> count < (POINTER_BITS+1)'(DEPTH) || take);

  // Check the link latency
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) take |-> advance && age[read_pointer] < 4'(LATENCY_LIMIT));

endmodule
