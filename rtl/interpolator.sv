// Gap pixel interpolator

module interpolator
  import weser_pkg::*;
(
  input  logic                                clk,
  input  logic                                advance,
  input  logic                                in_valid,
  input  logic [1:0]                          in_set [2],
  input  logic [PIXEL_BITS-1:0]               in_taps [2][TAPS],
  input  logic [3*TAPS*COEF_BITS-1:0]         coef_active,
  output logic                                out_valid,
  output logic [PIXEL_BITS-1:0]               out_pixel [2]
);

  localparam int LANES = 2;
  localparam int HALF_BITS = PIXEL_BITS / 2;
  localparam int PRODUCT_BITS = HALF_BITS + COEF_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + $clog2(TAPS);
  localparam int INTEGER_BITS = SUM_BITS - 1;

  logic                           tap_valid;
  logic [PIXEL_BITS-1:0]          tap_pixel [LANES][TAPS];
  logic signed [COEF_BITS-1:0]    tap_coef [LANES][TAPS];
  logic signed [COEF_BITS-1:0]    selected_coef [LANES][TAPS];

  logic                           product_valid;
  logic signed [PRODUCT_BITS-1:0] product_low [LANES][TAPS];
  logic signed [PRODUCT_BITS-1:0] product_high [LANES][TAPS];

  logic                           sum_valid;
  logic signed [SUM_BITS-1:0]     sum_low [LANES];
  logic signed [SUM_BITS-1:0]     sum_high [LANES];
  logic signed [SUM_BITS-1:0]     tree_low [LANES];
  logic signed [SUM_BITS-1:0]     tree_high [LANES];

  logic signed [INTEGER_BITS-1:0] integer_sum [LANES];
  logic [PIXEL_BITS-1:0]          clamped [LANES];

  // Select coefficient set
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        case (in_set[lane])
          2'd0:    selected_coef[lane][tap] = coef_active[tap*COEF_BITS +: COEF_BITS];
          2'd1:    selected_coef[lane][tap] = coef_active[(TAPS+tap)*COEF_BITS +: COEF_BITS];
          default: selected_coef[lane][tap] = coef_active[(2*TAPS+tap)*COEF_BITS +: COEF_BITS];
        endcase
      end
    end
  end

  // Register taps
  always_ff @(posedge clk) begin
    if (advance) begin
      tap_valid <= in_valid;
      tap_pixel <= in_taps;
      tap_coef <= selected_coef;
    end
  end

  // Multiply pixel halves
  always_ff @(posedge clk) begin
    if (advance) begin
      product_valid <= tap_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          product_low[lane][tap] <= PRODUCT_BITS'(signed'({1'b0, tap_pixel[lane][tap][HALF_BITS-1:0]}))
                                  * PRODUCT_BITS'(tap_coef[lane][tap]);
          product_high[lane][tap] <= PRODUCT_BITS'(signed'({1'b0, tap_pixel[lane][tap][PIXEL_BITS-1:HALF_BITS]}))
                                   * PRODUCT_BITS'(tap_coef[lane][tap]);
        end
      end
    end
  end

  // Sum products in pairs
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      tree_low[lane] = '0;
      tree_high[lane] = '0;
      for (int pair = 0; pair < TAPS / 2; pair++) begin
        tree_low[lane] = tree_low[lane]
                       + (SUM_BITS'(product_low[lane][2*pair]) + SUM_BITS'(product_low[lane][2*pair+1]));
        tree_high[lane] = tree_high[lane]
                        + (SUM_BITS'(product_high[lane][2*pair]) + SUM_BITS'(product_high[lane][2*pair+1]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_valid <= product_valid;
      sum_low <= tree_low;
      sum_high <= tree_high;
    end
  end

  // Add halves and clamp
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic round_carry;

    metal_option_low u_round_option (
      .value (round_carry)
    );

    gap_final_adder u_final_adder (
      .high_sum    (sum_high[lane]),
      .low_sum     (sum_low[lane]),
      .round_carry (round_carry),
      .integer_sum (integer_sum[lane])
    );

    always_comb begin
      if (integer_sum[lane][INTEGER_BITS-1]) begin
        clamped[lane] = '0;
      end else if (|integer_sum[lane][INTEGER_BITS-2:PIXEL_BITS]) begin
        clamped[lane] = '1;
      end else begin
        clamped[lane] = integer_sum[lane][PIXEL_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_valid <= sum_valid;
      out_pixel <= clamped;
    end
  end

  // Reject undefined set
  assert property (@(posedge clk) advance && in_valid |-> in_set[0] != 2'd3 && in_set[1] != 2'd3);

endmodule
