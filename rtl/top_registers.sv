// Top registers

module top_registers
  import weser_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic access_valid,
  input  logic access_write,
  input  logic [11:0] access_offset,
  input  logic [9:0] access_wdata,
  output logic [31:0] read_data,
  input  logic commit_apply,
  input  logic [15:0] frames_accepted,
  input  logic [15:0] frames_dropped,
  output logic [6:0] frame_bands,
  output logic [9:0] seam_active,
  output logic commit_pending
);

  localparam logic [31:0] BLOCK_ID = {28'h5754_010, 4'(TAPS)};

  logic [6:0] frame_bands_q;
  logic [9:0] seam_stage;

  // Decode writes
  logic write_frame_bands;
  logic write_seam_stage;
  logic write_commit;

  assign write_frame_bands = access_valid & access_write & (access_offset == 12'h001);
  assign write_seam_stage = access_valid & access_write & (access_offset == 12'h002);
  assign write_commit = access_valid & access_write & (access_offset == 12'h004);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_bands_q <= 7'd64;
      seam_stage <= 10'h3FF;
      seam_active <= 10'h3FF;
      commit_pending <= 1'b0;
    end else begin
      if (write_frame_bands) begin
        frame_bands_q <= access_wdata[6:0];
      end
      if (write_seam_stage) begin
        seam_stage <= access_wdata[9:0];
      end
      if (commit_apply) begin
        seam_active <= seam_stage;
      end
      commit_pending <= write_commit | (commit_pending & ~commit_apply);
    end
  end

  // Treat 0 and values above 64 as 64
  assign frame_bands = (frame_bands_q == 7'd0 || frame_bands_q > 7'd64) ? 7'd64 : frame_bands_q;

  // Read multiplexer
  always_comb begin
    case (access_offset)
      12'h000: read_data = BLOCK_ID;
      12'h001: read_data = {25'd0, frame_bands_q};
      12'h002: read_data = {22'd0, seam_stage};
      12'h003: read_data = {22'd0, seam_active};
      12'h004: read_data = {31'd0, commit_pending};
      12'h005: read_data = {16'd0, frames_accepted};
      12'h006: read_data = {16'd0, frames_dropped};
      default: read_data = '0;
    endcase
  end

endmodule
