// Tile input register slice

module seam_tile_input_slice #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             main_free;
  logic             skid_next;

  assign take = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;
  assign skid_next = !main_free && (skid_valid || take);

  // Keep tready registered with one beat of skid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || take;
      end
      skid_valid <= skid_next;
      in_ready <= !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!main_free && take) begin
      skid_data <= in_data;
    end
  end

endmodule
