// Register port, reg_clk side

module top_register_port (
  input  logic reg_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic request_level,
  output logic request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic acknowledge_level,
  input  logic [31:0] response_data
);

  logic acknowledge_seen;
  logic capture;
  logic complete;
  logic request_clk;
  logic rdata_clk;

  synchronizer u_acknowledge_sync (
    .clk(reg_clk),
    .data_in(acknowledge_level),
    .data_out(acknowledge_seen)
  );

  // Take a request once the last handshake has returned to zero
  assign capture = reg_req & ~request_level & ~acknowledge_seen;
  assign complete = request_level & acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= complete;
      if (capture) begin
        request_level <= 1'b1;
      end else if (complete) begin
        request_level <= 1'b0;
      end
    end
  end

  // Request and answer registers
  clock_gate u_request_gate (
    .clk(reg_clk),
    .enable(capture),
    .test_enable(test_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(complete),
    .test_enable(test_mode),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= response_data;
  end

endmodule
