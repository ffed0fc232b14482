--- a/tb/weser_tsc_tb.sv
+++ b/tb/weser_tsc_tb.sv
@@ -2156,20 +2156,20 @@
     check_register(top_address(12'h003));
     expect_full_scale('{8, 16, 0, 8, 8, 16, 8, 8}, '{1, 1, 0, 0, 1, 2, 0, 0});
 
-    // Check that bands which met full scale have stepped, except in the tile whose tracker is off
-    check_band(0, 2, 1'b1);
-    check_band(4, 2, 1'b1);
-    check_band(2, 31, 1'b1);
-    check_band(6, 31, 1'b1);
-    check_band(2, 40, 1'b1);
-    check_band(6, 40, 1'b1);
-    check_band(1, 63, 1'b1);
-    check_band(5, 63, 1'b1);
-    check_band(7, 10, 1'b1);
+    // Check that A1 held every band that met full scale in frame 0
+    check_band(0, 2, 1'b0);
+    check_band(4, 2, 1'b0);
+    check_band(2, 31, 1'b0);
+    check_band(6, 31, 1'b0);
+    check_band(2, 40, 1'b0);
+    check_band(6, 40, 1'b0);
+    check_band(1, 63, 1'b0);
+    check_band(5, 63, 1'b0);
+    check_band(7, 10, 1'b0);
     check_band(3, 10, 1'b0);
-    check_band(0, 64, 1'b1);
-    check_band(1, 64, 1'b1);
-    check_band(5, 64, 1'b1);
+    check_band(0, 64, 1'b0);
+    check_band(1, 64, 1'b0);
+    check_band(5, 64, 1'b0);
     check_band(3, 64, 1'b0);
     check_counters();
 
@@ -2519,7 +2519,9 @@
     TEST_LATE_RESTART,
     TEST_DROP_IN_FLIGHT,
     TEST_WINDOW_EDGE,
-    TEST_DARK_SETTLE
+    TEST_DARK_SETTLE,
+    TEST_ROUND_TIES,
+    TEST_FULL_SCALE_SKIP
   } test_e;
 
   test_e requested_test = TEST_NONE;
@@ -2629,6 +2631,18 @@
     requested_test = TEST_NONE;
   end
 
+  initial forever begin
+    wait (requested_test == TEST_ROUND_TIES);
+    test_round_ties();
+    requested_test = TEST_NONE;
+  end
+
+  initial forever begin
+    wait (requested_test == TEST_FULL_SCALE_SKIP);
+    test_full_scale_skip();
+    requested_test = TEST_NONE;
+  end
+
   task automatic run_test(input string name);
     test_name = name;
     $display("[%0t] %s: start with %0d taps", $time, test_name, TAPS);
@@ -2650,6 +2664,8 @@
       "drop_in_flight": requested_test = TEST_DROP_IN_FLIGHT;
       "window_edge": requested_test = TEST_WINDOW_EDGE;
       "dark_settle": requested_test = TEST_DARK_SETTLE;
+      "round_ties": requested_test = TEST_ROUND_TIES;
+      "full_scale_skip": requested_test = TEST_FULL_SCALE_SKIP;
       default: begin
         $display("BENCH FAIL");
         $fatal(1, "unknown test %s", test_name);
@@ -2721,4 +2737,251 @@
     $fatal(1, "watchdog");
   end
 
+  // Respin A1
+
+  // Output pixel worked out by hand
+  typedef struct {
+    int out;
+    int frame;
+    int row;
+    int beat;
+    int slot;
+    int value;
+    string label;
+    bit seen;
+  } hand_pixel_t;
+
+  hand_pixel_t hand_pixels [$];
+  int hand_frames [2];
+  int hand_row [2];
+  int hand_beat [2];
+
+  // Compute the respin's results in the model
+  initial begin
+    weser_model_pkg::revision = REVISION_A1;
+  end
+
+  // Count each output's position apart from the main monitor and compare the pixels worked out by hand
+  always @(negedge clk) begin
+    for (int out = 0; out < 2; out++) begin
+      if (rst_n !== 1'b1) begin
+        hand_frames[out] = 0;
+        hand_row[out] = GAP_ROW;
+        hand_beat[out] = 0;
+      end else if (out_tvalid[out] === 1'b1 && out_tready[out] === 1'b1) begin
+        if (out_tuser[out][0] === 1'b1) begin
+          hand_frames[out]++;
+          hand_row[out] = GAP_ROW;
+          hand_beat[out] = 0;
+        end
+        compare_hand_pixels(out, out_tdata[out]);
+        hand_beat[out]++;
+        if (hand_beat[out] == ROW_SLOTS) begin
+          hand_beat[out] = 0;
+          hand_row[out]++;
+        end
+      end
+    end
+  end
+
+  function automatic void compare_hand_pixels(int out, bit [127:0] data);
+    foreach (hand_pixels[index]) begin
+      hand_pixel_t pixel = hand_pixels[index];
+      int seen = int'(data[16 * pixel.slot +: 16]);
+      if (pixel.seen || pixel.out != out || pixel.frame != hand_frames[out] - 1 || pixel.row != hand_row[out] ||
+          pixel.beat != hand_beat[out]) begin
+        continue;
+      end
+      hand_pixels[index].seen = 1'b1;
+      $display("[%0t] %s: %s is %0d, %0d worked out by hand", $time, test_name, pixel.label, seen, pixel.value);
+      if (seen != pixel.value) begin
+        fail($sformatf("%s is %0d, %0d worked out by hand", pixel.label, seen, pixel.value));
+      end
+    end
+  endfunction
+
+  function automatic void expect_gap_row(int frame, int tile, int column, int value, string why);
+    hand_pixel_t pixel;
+    pixel.out = tile / 4;
+    pixel.frame = frame;
+    pixel.row = GAP_ROW;
+    pixel.beat = column / 2;
+    pixel.slot = 2 * (tile % 4) + column % 2;
+    pixel.value = value;
+    pixel.label = $sformatf("frame %0d gap row pixel %0d of tile %0d (%s)", frame, column, tile, why);
+    pixel.seen = 1'b0;
+    hand_pixels.push_back(pixel);
+  endfunction
+
+  // Gap pixel A (side 0) or B (side 1) east of a tile, in the gap beat of a tile row
+  function automatic void expect_vertical_gap(int frame, int tile, int row, int side, int value, string why);
+    hand_pixel_t pixel;
+    pixel.out = tile / 4;
+    pixel.frame = frame;
+    pixel.row = row;
+    pixel.beat = ROW_BEATS;
+    pixel.slot = 2 * (tile % 4) + side;
+    pixel.value = value;
+    pixel.label = $sformatf("frame %0d row %0d gap pixel %s east of tile %0d (%s)", frame, row, side ? "B" : "A", tile,
+                            why);
+    pixel.seen = 1'b0;
+    hand_pixels.push_back(pixel);
+  endfunction
+
+  task automatic check_hand_pixels();
+    foreach (hand_pixels[index]) begin
+      if (!hand_pixels[index].seen) begin
+        fail($sformatf("%s never left the output", hand_pixels[index].label));
+      end
+    end
+    hand_pixels.delete();
+  endtask
+
+  task automatic test_round_ties();
+    int offset [TILES];
+    hand_pixels.delete();
+    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
+    set_frame_bands(1);
+
+    // Keep every tile flat at 1,000 with its tracker off, so that only the placed pixels leave a fraction
+    data_mode = DATA_STATIC;
+    for (int tile = 0; tile < TILES; tile++) begin
+      level[tile] = 1000;
+      write_register(tile_address(tile, 12'h001), 0);
+    end
+
+    // Weigh the gap rows of tiles 0 and 4 by 0.25 a tap, and the vertical gap of tile 0 by 1/1024 and 1023/1024
+    write_coefficients(0, SET_V, '{0, 256, 256, 0}, '{256, 256});
+    write_coefficients(4, SET_V, '{0, 256, 256, 0}, '{256, 256});
+    write_coefficients(0, SET_A, '{0, 1, 1023, 0}, '{1, 1023});
+    write_coefficients(0, SET_B, '{0, 1023, 1, 0}, '{1023, 1});
+    write_register(top_address(12'h004), 1);
+
+    // Place quarter steps on both sides of the horizontal seam
+    place_pixel(0, 0, 0, 10, 43);
+    place_pixel(0, 4, 0, 10, 83);
+    place_pixel(0, 0, 0, 11, 43);
+    place_pixel(0, 4, 0, 11, 79);
+    place_pixel(0, 0, 0, 12, 32767);
+    place_pixel(0, 4, 0, 12, 32767);
+    place_pixel(0, 0, 0, 13, 83);
+    place_pixel(0, 4, 0, 13, 43);
+    place_pixel(0, 0, 0, 14, 43);
+    place_pixel(0, 4, 0, 14, 84);
+    place_pixel(0, 0, 0, 15, 43);
+    place_pixel(0, 4, 0, 15, 82);
+    for (int tile = 0; tile < TILES; tile += 4) begin
+      expect_gap_row(0, tile, 10, 32, "31.5 from 10.75 and 20.75");
+      expect_gap_row(0, tile, 11, 30, "30.5");
+      expect_gap_row(0, tile, 12, 16384, "16383.5");
+      expect_gap_row(0, tile, 13, 32, "31.5 on the odd lane");
+      expect_gap_row(0, tile, 14, 32, "31.75");
+      expect_gap_row(0, tile, 15, 31, "31.25");
+    end
+
+    // Place 1/1024 steps around ties across the vertical seam of tiles 0 and 1
+    place_pixel(0, 0, 1, 1023, 543);
+    place_pixel(0, 1, 1, 0, 31);
+    place_pixel(0, 0, 2, 1023, 542);
+    place_pixel(0, 1, 2, 0, 31);
+    place_pixel(0, 0, 3, 1023, 544);
+    place_pixel(0, 1, 3, 0, 31);
+    place_pixel(0, 0, 4, 1023, 542);
+    place_pixel(0, 1, 4, 0, 30);
+    expect_vertical_gap(0, 0, 1, 0, 32, "31.5");
+    expect_vertical_gap(0, 0, 1, 1, 542, "542.5");
+    expect_vertical_gap(0, 0, 2, 0, 31, "31.4990");
+    expect_vertical_gap(0, 0, 2, 1, 542, "541.5010");
+    expect_vertical_gap(0, 0, 3, 0, 32, "31.5010");
+    expect_vertical_gap(0, 0, 3, 1, 543, "543.4990");
+    expect_vertical_gap(0, 0, 4, 0, 30, "30.5");
+    expect_vertical_gap(0, 0, 4, 1, 542, "541.5");
+
+    random_offsets(offset, 40);
+    run_frames(0, 1, offset);
+    wait_quiet(20000);
+    check_hand_pixels();
+    check_coefficients(0);
+  endtask
+
+  // Read a band gain, and hold both the model and the block to the value worked out by hand
+  task automatic expect_band_gain(input int tile, input int word, input int gain, input string when);
+    bit [31:0] value;
+    if (model.candidate[0].gain[tile][word] != gain) begin
+      fail($sformatf("model gain of tile %0d band %0d is %0d %s, %0d worked out by hand", tile, word,
+                     model.candidate[0].gain[tile][word], when, gain));
+    end
+    check_register_value(tile_address(tile, 12'h100 + word), value);
+    $display("[%0t] %s: tile %0d BAND_GAIN %0d reads %0d %s, %0d worked out by hand", $time, test_name, tile, word,
+             value, when, gain);
+    if (value != gain) begin
+      fail($sformatf("tile %0d BAND_GAIN %0d reads %0d %s, %0d worked out by hand", tile, word, value, when, gain));
+    end
+  endtask
+
+  task automatic test_full_scale_skip();
+    int offset [TILES];
+    int tiles [6] = '{0, 0, 0, 4, 4, 4};
+    int words [6] = '{3, 4, 5, 3, 4, 5};
+    int after_one [6] = '{512, 511, 512, 512, 513, 512};
+    int after_two [6] = '{511, 510, 511, 513, 514, 513};
+    int column_tiles [4] = '{0, 1, 4, 5};
+    int column_one [4] = '{512, 512, 513, 511};
+    int column_two [4] = '{511, 513, 514, 510};
+    power_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
+    set_frame_bands(1);
+
+    // Flat tiles of 40,000 and 10,000 in a checkerboard step every seam by one each frame
+    data_mode = DATA_STATIC;
+    for (int tile = 0; tile < TILES; tile++) begin
+      level[tile] = ((tile + tile / 4) % 2 == 0) ? 40000 : 10000;
+    end
+
+    // Let every filter copy one tap, so that no gap pixel has a fraction and only the tracker differs from A0
+    for (int tile = 0; tile < TILES; tile++) begin
+      write_coefficients(tile, SET_V, '{0, 1024, 0, 0}, '{1024, 0});
+      write_coefficients(tile, SET_A, '{0, 1024, 0, 0}, '{1024, 0});
+      write_coefficients(tile, SET_B, '{0, 0, 1024, 0}, '{0, 1024});
+    end
+    write_register(top_address(12'h004), 1);
+
+    // Place full scale in frame 0 on the last pixel of horizontal band 3 in tile 0, the first pixel of band 5
+    // in tile 4, the last row of vertical band 0 in tile 0 and row 1 of column 0 in tile 2, east of tile 1
+    place_pixel(0, 0, 0, 63, 65535);
+    place_pixel(0, 4, 0, 80, 65535);
+    place_pixel(0, 0, 15, 1023, 65535);
+    place_pixel(0, 2, 1, 0, 65535);
+    random_offsets(offset, 40);
+    run_frames(0, 1, offset);
+    wait_quiet(20000);
+    expect_full_scale('{16, 0, 0, 0, 16, 0, 0, 0}, '{1, 1, 0, 0, 0, 0, 0, 0});
+
+    // Read the sums that a held band still writes
+    check_register(tile_address(0, 12'h200 + 2 * 3));
+    check_register(tile_address(0, 12'h200 + 2 * 3 + 1));
+    check_register(tile_address(1, 12'h200 + 2 * BANDS));
+    check_register(tile_address(1, 12'h200 + 2 * BANDS + 1));
+
+    // Check that frame 1 applied the steps of the clean bands alone
+    run_frames(1, 1, offset);
+    wait_quiet(20000);
+    foreach (tiles[index]) begin
+      expect_band_gain(tiles[index], words[index], after_one[index], "after frame 1");
+    end
+    foreach (column_tiles[index]) begin
+      expect_band_gain(column_tiles[index], BANDS, column_one[index], "after frame 1");
+    end
+
+    // Check that frame 2 applied the step that each held band recorded in frame 1
+    run_frames(2, 1, offset);
+    wait_quiet(20000);
+    foreach (tiles[index]) begin
+      expect_band_gain(tiles[index], words[index], after_two[index], "after frame 2");
+    end
+    foreach (column_tiles[index]) begin
+      expect_band_gain(column_tiles[index], BANDS, column_two[index], "after frame 2");
+    end
+    check_counters();
+  endtask
+
 endmodule
