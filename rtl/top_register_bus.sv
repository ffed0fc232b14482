// Core register bus

module top_register_bus (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic request,
  input  logic request_write,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic idle,
  output logic response_valid,
  output logic [31:0] response_data,
  output logic top_valid,
  input  logic [31:0] top_rdata,
  output logic [7:0] cfg_valid,
  output logic cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [7:0] cfg_rvalid,
  input  logic [31:0] cfg_rdata [8]
);

  logic busy;
  logic request_clk;
  logic tile_response_valid;
  logic [31:0] tile_response_data;
  logic response_load;
  logic response_clk;

  // Hold the request fields for the tiles and the top registers
  clock_gate u_request_gate (
    .clk(clk),
    .enable(request),
    .test_enable(test_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_write <= request_write;
    cfg_addr <= request_addr[11:0];
    cfg_wdata <= request_wdata;
  end

  // Send the request pulse to one tile or to the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      top_valid <= 1'b0;
    end else begin
      cfg_valid <= '0;
      top_valid <= request & request_addr[15];
      if (request && !request_addr[15]) begin
        cfg_valid[request_addr[14:12]] <= 1'b1;
      end
    end
  end

  // Register the tile responses
  logic [31:0] tile_rdata;

  always_comb begin
    tile_rdata = '0;
    for (int t = 0; t < 8; t++) begin
      tile_rdata = tile_rdata | (cfg_rdata[t] & {32{cfg_rvalid[t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_response_valid <= 1'b0;
    end else begin
      tile_response_valid <= |cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    tile_response_data <= tile_rdata;
  end

  // Answer once and free the bus
  assign response_load = busy & (top_valid | tile_response_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_load;
      if (request) begin
        busy <= 1'b1;
      end else if (response_load) begin
        busy <= 1'b0;
      end
    end
  end

  clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load),
    .test_enable(test_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (cfg_write) begin
      response_data <= '0;
    end else if (top_valid) begin
      response_data <= top_rdata;
    end else begin
      response_data <= tile_response_data;
    end
  end

  assign idle = ~busy;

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

  // Check that requests wait for the bus
  request_only_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) request |-> !busy);

endmodule
