--- a/rtl/gap_final_adder.sv
+++ b/rtl/gap_final_adder.sv
@@ -31,8 +31,8 @@
   assign high_integer = INTEGER_BITS'(high_sum >>> (FRACTION_BITS - HIGH_SHIFT));
   assign low_integer = INTEGER_BITS'(low_sum >>> FRACTION_BITS);
   // Add the carries
-  // round_carry is a second carry into the integer part. A0 ties it low through a metal option;
-  // rounding half to even drives it from spare gates.
+  // round_carry is a second carry into the integer part, the round-up of half to even. It arrives
+  // from a register, because the ripple from it to the integer's top bit takes most of the cycle.
   assign integer_sum = high_integer + low_integer
                      + {{(INTEGER_BITS-1){1'b0}}, integer_carry}
                      + {{(INTEGER_BITS-1){1'b0}}, round_carry};
--- a/rtl/interpolator.sv
+++ b/rtl/interpolator.sv
@@ -18,6 +18,7 @@
   localparam int PRODUCT_BITS = HALF_BITS + COEF_BITS;
   localparam int SUM_BITS = PRODUCT_BITS + $clog2(TAPS);
   localparam int INTEGER_BITS = SUM_BITS - 1;
+  localparam int FRACTION_BITS = 10;
 
   logic                           tap_valid;
   logic [PIXEL_BITS-1:0]          tap_pixel [LANES][TAPS];
@@ -34,6 +35,11 @@
   logic signed [SUM_BITS-1:0]     tree_low [LANES];
   logic signed [SUM_BITS-1:0]     tree_high [LANES];
 
+  logic [FRACTION_BITS:0]         next_fraction [LANES];
+  logic [LANES-1:0]               next_lsb;
+  logic [LANES-1:0]               round_up_next;
+  logic [LANES-1:0]               truncate;
+
   logic signed [INTEGER_BITS-1:0] integer_sum [LANES];
   logic [PIXEL_BITS-1:0]          clamped [LANES];
 
@@ -96,18 +102,32 @@
     end
   end
 
-  // Add halves and clamp
-  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
-    logic round_carry;
+  // Decide the round-up half to even a stage early, from the sums being registered. The final
+  // adder's ripple leaves round_carry no time for logic after sum_low.
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      next_fraction[lane] = {1'b0, tree_low[lane][FRACTION_BITS-1:0]}
+                          + {1'b0, tree_high[lane][FRACTION_BITS-HALF_BITS-1:0], {HALF_BITS{1'b0}}};
+      next_lsb[lane] = tree_high[lane][FRACTION_BITS-HALF_BITS] ^ tree_low[lane][FRACTION_BITS]
+                     ^ next_fraction[lane][FRACTION_BITS];
+      round_up_next[lane] = next_fraction[lane][FRACTION_BITS-1]
+                          & (|next_fraction[lane][FRACTION_BITS-2:0] | next_lsb[lane]);
+    end
+  end
 
-    metal_option_low u_round_option (
-      .value (round_carry)
-    );
+  // Keep the truncate flag, the complement of the round-up, as the spare flop of the respin does
+  always_ff @(posedge clk) begin
+    if (advance) begin
+      truncate <= ~round_up_next;
+    end
+  end
 
+  // Add halves and clamp
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     gap_final_adder u_final_adder (
       .high_sum    (sum_high[lane]),
       .low_sum     (sum_low[lane]),
-      .round_carry (round_carry),
+      .round_carry (~truncate[lane]),
       .integer_sum (integer_sum[lane])
     );
 
--- a/rtl/seam_tracker.sv
+++ b/rtl/seam_tracker.sv
@@ -70,12 +70,14 @@
   logic                          accumulate_full_scale;
   (* keep *) logic               step_horizontal;
   (* keep *) logic               step_vertical;
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic               band_first_horizontal;
   (* keep *) logic               band_first_vertical;
-  /* verilator lint_on UNUSEDSIGNAL */
   (* keep *) logic               full_scale_horizontal;
   (* keep *) logic               full_scale_vertical;
+  logic                          full_scale_band_horizontal;
+  logic                          full_scale_band_vertical;
+  logic                          full_scale_band_horizontal_next;
+  logic                          full_scale_band_vertical_next;
   logic [2*SUM_BITS-1:0]         previous_sum;
   logic [2*SUM_BITS-1:0]         next_sum;
 
@@ -188,8 +190,7 @@
   assign next_sum[SUM_BITS-1:0] = previous_sum[SUM_BITS-1:0] + SUM_BITS'(accumulate_own);
   assign next_sum[2*SUM_BITS-1:SUM_BITS] = previous_sum[2*SUM_BITS-1:SUM_BITS] + SUM_BITS'(accumulate_neighbour);
 
-  // Mark the steps per seam direction. These nets gate nothing yet and are kept for the metal-only
-  // change, which holds back the update of a band with a full-scale step.
+  // Mark the steps per seam direction
   assign step_horizontal = accumulate_valid & ~accumulate_word[WORD_BITS-1];
   assign step_vertical = accumulate_valid & accumulate_word[WORD_BITS-1];
   assign band_first_horizontal = step_horizontal & accumulate_first;
@@ -252,15 +253,32 @@
   assign step_up_decided = {1'b0, own_sum} + {8'b0, own_sum[SUM_BITS-1:7]} + DEAD_BAND_FLOOR
                          < {1'b0, neighbour_sum};
 
-  // Keep one enable register per seam direction. The two are equal today, and the kept copies give
-  // each direction its own net for gating its updates in a metal-only change.
+  // Flag a band with a full-scale step, one flag per seam direction. The flags are spare flops,
+  // which have no reset, so a flag is unknown until its direction's first band starts, and no
+  // decision reads the enables before then.
+  assign full_scale_band_horizontal_next = step_horizontal
+                                         ? (band_first_horizontal ? full_scale_horizontal
+                                                                  : full_scale_band_horizontal | full_scale_horizontal)
+                                         : full_scale_band_horizontal;
+  assign full_scale_band_vertical_next = step_vertical
+                                       ? (band_first_vertical ? full_scale_vertical
+                                                              : full_scale_band_vertical | full_scale_vertical)
+                                       : full_scale_band_vertical;
+
+  always_ff @(posedge clk) begin
+    full_scale_band_horizontal <= full_scale_band_horizontal_next;
+    full_scale_band_vertical <= full_scale_band_vertical_next;
+  end
+
+  // Enable each direction's update unless its band had a full-scale step. The decision samples the
+  // enable in the cycle after the band's last step, so the enable takes the flag's next value.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       update_enable_horizontal <= 1'b1;
       update_enable_vertical <= 1'b1;
     end else begin
-      update_enable_horizontal <= tracker_enable;
-      update_enable_vertical <= tracker_enable;
+      update_enable_horizontal <= tracker_enable & ~full_scale_band_horizontal_next;
+      update_enable_vertical <= tracker_enable & ~full_scale_band_vertical_next;
     end
   end
 
