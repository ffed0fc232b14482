// Weser-TSC constants

package weser_pkg;

  // Sizing
  localparam int TAPS = 2;
  localparam int HALF_TAPS = TAPS / 2;

  // Word widths
  localparam int PIXEL_BITS = 16;
  localparam int COEF_BITS = 12;
  localparam int GAIN_BITS = 10;

  // Row and frame geometry
  localparam int ROW_PIXELS = 1024;
  localparam int ROW_BEATS = ROW_PIXELS / 2;
  localparam int ROW_WORDS = ROW_PIXELS / 4;
  localparam int BAND_ROWS = 16;
  localparam int MAX_BANDS = 64;

  // Exchange link widths, with the full-scale flag above the pixels
  localparam int ROW_LINK_FLAG = PIXEL_BITS * TAPS;
  localparam int COLUMN_LINK_FLAG = PIXEL_BITS * HALF_TAPS;
  localparam int ROW_LINK_BITS = ROW_LINK_FLAG + 1;
  localparam int COLUMN_LINK_BITS = COLUMN_LINK_FLAG + 1;

  // Interpolator pipeline depth
  localparam int INTERP_LATENCY = 4;

endpackage
