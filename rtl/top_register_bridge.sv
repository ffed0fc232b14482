// Register bridge, core side

module top_register_bridge (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic request_level,
  output logic acknowledge_level,
  output logic [31:0] response_data,
  output logic bus_request,
  input  logic bus_idle,
  input  logic bus_response_valid,
  input  logic [31:0] bus_response_data
);

  logic request_seen;
  logic waiting;
  logic finish;
  logic response_clk;

  synchronizer u_request_sync (
    .clk(clk),
    .data_in(request_level),
    .data_out(request_seen)
  );

  // Four-phase handshake with the register side
  // The request level stays high for some cycles into a reset while waiting is held clear, so the
  // reset gates the request. Otherwise a PROFILE_DATA write could be repeated at the next entry.
  assign bus_request = rst_n & request_seen & ~acknowledge_level & ~waiting & bus_idle;
  assign finish = waiting & bus_response_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      if (bus_request) begin
        waiting <= 1'b1;
      end else if (finish) begin
        waiting <= 1'b0;
      end
      if (finish) begin
        acknowledge_level <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  // Hold the answer while the register side reads it
  clock_gate u_response_gate (
    .clk(clk),
    .enable(finish),
    .test_enable(test_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= bus_response_data;
  end

endmodule
