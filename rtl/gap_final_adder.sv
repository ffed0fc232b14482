// Gap filter final adder

module gap_final_adder
  import weser_pkg::*;
(
  input  logic signed [PIXEL_BITS/2+COEF_BITS+$clog2(TAPS)-1:0] high_sum,
  input  logic signed [PIXEL_BITS/2+COEF_BITS+$clog2(TAPS)-1:0] low_sum,
  input  logic                                                   round_carry,
  output logic signed [PIXEL_BITS/2+COEF_BITS+$clog2(TAPS)-2:0] integer_sum
);

  localparam int SUM_BITS = PIXEL_BITS / 2 + COEF_BITS + $clog2(TAPS);
  localparam int INTEGER_BITS = SUM_BITS - 1;
  localparam int HIGH_SHIFT = PIXEL_BITS / 2;
  localparam int FRACTION_BITS = 10;

  // Nothing reads the fraction while results are truncated. Both nets are kept so that the
  // round-half-to-even change can tap them from spare cells.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [FRACTION_BITS-1:0] fraction;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic integer_carry;
  logic signed [INTEGER_BITS-1:0] high_integer;
  logic signed [INTEGER_BITS-1:0] low_integer;

  // Add fraction bits
  assign {integer_carry, fraction} = {1'b0, low_sum[FRACTION_BITS-1:0]}
                                   + {1'b0, high_sum[FRACTION_BITS-HIGH_SHIFT-1:0], {HIGH_SHIFT{1'b0}}};

  // Align integer bits
  assign high_integer = INTEGER_BITS'(high_sum >>> (FRACTION_BITS - HIGH_SHIFT));
  assign low_integer = INTEGER_BITS'(low_sum >>> FRACTION_BITS);
  // Add the carries
  // round_carry is a second carry into the integer part. A0 ties it low through a metal option;
  // rounding half to even drives it from spare gates.
  assign integer_sum = high_integer + low_integer
                     + {{(INTEGER_BITS-1){1'b0}}, integer_carry}
                     + {{(INTEGER_BITS-1){1'b0}}, round_carry};

endmodule
