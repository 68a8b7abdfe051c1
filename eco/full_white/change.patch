diff -ruN a/model/remosaic_model_pkg.sv b/model/remosaic_model_pkg.sv
--- a/model/remosaic_model_pkg.sv
+++ b/model/remosaic_model_pkg.sv
@@ -20,8 +20,8 @@
   localparam int MODEL_CLIP_LEVEL = 1008;
 
   // BUILD: NEIGHBORS at 3:0, highlight recovery at 8 and the metal revision at 15:12, which is 0 in the base
-  // revision and in release 1.0 and 1 in release 1.1
-  localparam int MODEL_METAL_REVISION = 1;
+  // revision and in release 1.0, 1 in releases 1.1 and 2.0 and 2 in release 2.1
+  localparam int MODEL_METAL_REVISION = 2;
 
   function automatic bit [31:0] model_build(input int neighbors, input bit recovery = 1'b1,
                                             input int metal_revision = MODEL_METAL_REVISION);
@@ -85,7 +85,8 @@
   endfunction
 
   function automatic void model_bin(input model_cfg_t cfg, input int we, input int ce, input int co, input int wo,
-                                    output int white, output int colour, output bit clipped);
+                                    output int white, output int colour, output bit clipped,
+                                    input bit recovery = 1'b1);
     int white_even;
     int colour_even;
     int colour_odd;
@@ -97,7 +98,9 @@
     colour_odd = co & 'h3ff;
     white_odd = wo & 'h3ff;
 
-    moving = cfg.motion_en && (model_pair_moving(cfg, white_even, white_odd) ||
+    // from release 2.1 a white at full scale is no evidence of motion, and the base rule still tests its pair
+    moving = cfg.motion_en && ((model_pair_moving(cfg, white_even, white_odd) &&
+                                !(recovery && (white_even >= MODEL_CLIP_LEVEL || white_odd >= MODEL_CLIP_LEVEL))) ||
                                model_pair_moving(cfg, colour_even, colour_odd));
     if (moving) begin
       white = 2 * white_odd;
@@ -131,7 +134,7 @@
     int white;
     int colour;
     bit clipped;
-    model_bin(cfg, we, ce, co, wo, white, colour, clipped);
+    model_bin(cfg, we, ce, co, wo, white, colour, clipped, recovery);
     if (recovery && clipped)
       return white | (colour << 11) | (1 << 23);
     return white | (model_ratio(white, colour) << 11);
diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -23,7 +23,7 @@
 
   localparam logic [31:0] ID_VALUE = 32'h524D_0001;
   localparam logic HIGHLIGHT_RECOVERY = 1'b1;
-  localparam logic [3:0] METAL_REVISION = 4'd1;
+  localparam logic [3:0] METAL_REVISION = 4'd2;
 
   // word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
diff -ruN a/rtl/bin_unit.sv b/rtl/bin_unit.sv
--- a/rtl/bin_unit.sv
+++ b/rtl/bin_unit.sv
@@ -56,7 +56,9 @@
       odd_full[b] <= &odd_pixels[20*b+14 +: 6];
     end
 
-    assign bin_moving[b] = cfg_motion_en & (pair_moving[2*b] | pair_moving[2*b+1]);
+    // a full white is no evidence of motion, so its pair's noise test is dropped
+    assign bin_moving[b] = cfg_motion_en &
+                           ((pair_moving[2*b] & ~(even_full[b] | odd_full[b])) | pair_moving[2*b+1]);
 
     // a moving bin drops its even white, so only the odd one can clip it
     always_ff @(posedge clk) begin
diff -ruN a/tb/remosaic_tb.sv b/tb/remosaic_tb.sv
--- a/tb/remosaic_tb.sv
+++ b/tb/remosaic_tb.sv
@@ -903,10 +903,10 @@
       return rand_range(CLIP_LEVEL, FULL_SCALE - 1);
     endfunction
 
-    // Kinds 0 to 3 are clipped with the default noise test: both whites, the even or the odd one alone beside a
-    // white just below the clip level and close enough to keep the pair still, and a moving bin's odd white. Kind 4
-    // is a moving bin with only its even white at full scale, and kind 5 has full-scale colour samples, so neither
-    // is clipped.
+    // Kinds 0 to 4 are clipped with the default noise test: both whites, the even or the odd one alone beside a
+    // white just below the clip level and close enough to keep the pair still, and the odd or the even one alone
+    // beside a white far below it, which keeps the bin still from release 2.1 because a full white is no evidence
+    // of motion. Kind 5 has full-scale colour samples and is not clipped.
     function void highlight_bin(frame_rec f, int k, int c, int kind);
       int colour;
       int high_white;
@@ -1027,6 +1027,8 @@
       set_bin(f, 5, 101, 400, 250, 250, 400);
       set_bin(f, 3, 6, 1023, 1023, 1023, 1023);
       set_bin(f, 5, 61, 400, 210, 600, 1023);
+      set_bin(f, 1, 1101, 300, 200, 203, 1023);
+      set_bin(f, 2, 1000, 1023, 210, 210, 400);
       set_bin(f, 7, 1201, 1023, 100, 260, 400);
       set_bin(f, 8, 41, 400, 1023, 1023, 400);
       return f;
@@ -1037,10 +1039,10 @@
       model_cfg_t defaults;
       int final_pixels[];
       int base_pixels[];
-      int rows[12];
-      int columns[12];
-      int final_values[12];
-      int base_values[12];
+      int rows[14];
+      int columns[14];
+      int final_values[14];
+      int base_values[14];
       int colours[5];
       int ratios[5];
       int gains[5];
@@ -1053,6 +1055,8 @@
           model_bin_word(defaults, 400, 250, 250, 400) != 'h140320 ||
           model_bin_word(defaults, 1023, 1023, 1023, 1023) != 'hBFF7FE ||
           model_bin_word(defaults, 400, 210, 600, 1023) != 'hA587FE ||
+          model_bin_word(defaults, 300, 200, 203, 1023) != 'h8C9D2B ||
+          model_bin_word(defaults, 1023, 210, 210, 400) != 'h8D258F ||
           model_bin_word(defaults, 1023, 100, 260, 400) != 'h14CB20 ||
           model_bin_word(defaults, 400, 1023, 1023, 400) != 'h51D320)
         fail("model bin words differ from the examples");
@@ -1063,10 +1067,10 @@
 
       model_frame(12, defaults, f.rows, f.pixels, final_pixels);
       model_frame(12, defaults, f.rows, f.pixels, base_pixels, 1'b0);
-      rows = '{0, 0, 0, 1, 1, 2, 3, 3, 5, 5, 7, 8};
-      columns = '{0, 2, 4, 1, 3, 2, 6, 8, 61, 101, 1201, 43};
-      final_values = '{500, 1401, 480, 1401, 420, 1401, 2046, 100, 1200, 420, 421, 775};
-      base_values = '{548, 1397, 515, 1381, 511, 1373, 260, 103, 1073, 474, 422, 775};
+      rows = '{0, 0, 0, 1, 1, 1, 2, 2, 3, 3, 5, 5, 7, 8};
+      columns = '{0, 2, 4, 1, 3, 1101, 2, 1000, 6, 8, 61, 101, 1201, 43};
+      final_values = '{500, 1401, 480, 1401, 420, 403, 1401, 420, 2046, 100, 1200, 420, 421, 775};
+      base_values = '{548, 1397, 515, 1381, 511, 977, 1373, 421, 260, 103, 1073, 474, 422, 775};
       foreach (rows[i]) begin
         if (final_pixels[rows[i] * BIN_COLUMNS + columns[i]] != final_values[i])
           fail($sformatf("model gives %0d at site (%0d, %0d) of the examples, expected %0d",
@@ -2568,7 +2572,8 @@
     // The clip level: whites at 1,007, 1,008, 1,015, 1,022 and 1,023, and at 991, 959, 895, 767 and 511, each with
     // one of bits 9:4 cleared, in the even and the odd white sample, in bin 0 and bin 1 of a beat, in still bins and
     // in bins moving by their white pair or by their colour pair, and colour samples at the same levels. A bin clips
-    // from 1,008 up (release 1.1), no longer at 1,023 alone (release 1.0).
+    // from 1,008 up (release 1.1), no longer at 1,023 alone (release 1.0). From release 2.1 the white pair is not
+    // tested at those levels, so patterns 3 and 4 move only where v is below 1,008.
     // The patterns, with v the level under test and h a white 10 to 60 below it that keeps the pair still:
     //   0  still, We = v, Wo = h                     4  moving by the whites, We = 300, Wo = v
     //   1  still, We = h, Wo = v                     5  moving by the colours, We = v, Wo = h
@@ -2672,9 +2677,9 @@
                 bit clipped;
                 bit moving;
                 bit expected;
-                moving = c.motion_en && p >= 3 && p <= 6;
+                moving = c.motion_en && (p == 3 || p == 4 ? !clips[l] : p == 5 || p == 6);
                 case (p)
-                  3, 5: expected = !moving && clips[l];
+                  5: expected = !moving && clips[l];
                   6: expected = moving ? clips[l] : 1'b1;
                   7: expected = 1'b0;
                   default: expected = clips[l];
@@ -2690,6 +2695,239 @@
       finish_run(10'd0);
     endtask
 
+    // Full whites in the noise test (release 2.1): a white at 1,008 or above is no evidence of motion, so its bin
+    // moves only by its colour pair. The cases, with the pixel that each gives under the defaults with motion
+    // detection on and off and under a threshold of 16 (NOISE_GAIN 0, NOISE_OFFSET 1) with it on:
+    //    0  even white full, colours still            402   402   402   moving in release 2.0
+    //    1  odd white full, colours still             402   402   402   moving in release 2.0
+    //    2  both whites full, colours still           402   402   402   moving in release 2.0 at 16
+    //    3  review finding E-2, both full, moving     1400  800   1400
+    //    4  even white full, colours moving           300   750   300
+    //    5  odd white full, colours moving            300   750   300
+    //    6  even white at 1,008, colours still        302   302   302   moving in release 2.0
+    //    7  odd white at 1,008, colours still         1006  1006  1006  moving in release 2.0
+    //    8  even white at 1,007, odd 1,000            1004  1004  1000
+    //    9  even white at 1,008, odd 1,000            1004  1004  1004  moving in release 2.0 at 16
+    //   10  even white at 1,007, odd 300              300   -     300
+    //   11  odd white at 1,007, even 300              1007  -     1007
+    //   12  odd white full, colours 200 and 203       403   403   403   406 in release 2.0
+    //   13  both whites full, colours 200 and 203     403   403   403   406 in release 2.0 at 16
+    //   14  even white full, colours 4 apart          296   296   296   300 in release 2.0
+    //   15  even white full, colours 5 apart          295   295   300   300 in release 2.0
+    //   16  odd white full, colours 4 apart           404   404   404   408 in release 2.0
+    //   17  odd white full, colours 5 apart           405   405   410   410 in release 2.0
+    // Cases 12 and 13 have colour samples that differ, so a clipped bin shows by its C alone whether it summed its
+    // pairs or doubled the odd samples. Cases 14 to 17 put the colour pair of a bin with one full white at the
+    // threshold of 16, where a difference of 4 is still and one of 5 moves.
+    // The field and every case bin that is not clipped have a ratio of 512, so the running ratio stays 512 and a
+    // site gives C when clipped and (W + 1) / 2 when not. Cases 10 and 11 with motion detection off are the
+    // exception: their ratio reaches their own running ratio through the site two columns to the left, so they and
+    // the sites behind them in the row and colour are checked against the model alone. The cases stand every third
+    // binned row: in bin 0 beside a still field bin, in bin 1, in both bins of a beat, and in both bins reversed.
+    task test_full_white();
+      localparam int CASES = 18;
+      localparam int ROWS = 4;
+      int we[CASES];
+      int ce[CASES];
+      int co[CASES];
+      int wo[CASES];
+      bit moving_default[CASES];
+      bit moving_low[CASES];
+      int pixel_default[CASES];
+      int pixel_off[CASES];
+      int pixel_low[CASES];
+      int placed[ROWS][CASES][2];
+      bit [31:0] build;
+      int white;
+      int colour;
+      bit clipped;
+      model_cfg_t c;
+      frame_rec f;
+      frame_rec g;
+
+      we = '{1023, 300, 1008, 1023, 1023, 300, 1008, 300, 1007, 1008, 1007, 300,
+             300, 1008, 1023, 1023, 300, 300};
+      ce = '{200, 200, 200, 100, 600, 600, 152, 502, 504, 504, 152, 502,
+             200, 200, 146, 145, 200, 200};
+      co = '{202, 202, 202, 700, 150, 150, 150, 504, 500, 500, 150, 504,
+             203, 203, 150, 150, 204, 205};
+      wo = '{300, 1023, 1023, 1023, 300, 1023, 300, 1008, 1000, 1000, 300, 1007,
+             1023, 1023, 300, 300, 1023, 1023};
+      moving_default = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1,
+                         1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
+      moving_low = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1,
+                     1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
+      pixel_default = '{402, 402, 402, 1400, 300, 300, 302, 1006, 1004, 1004, 300, 1007,
+                        403, 403, 296, 295, 404, 405};
+      pixel_off = '{402, 402, 402, 800, 750, 750, 302, 1006, 1004, 1004, -1, -1,
+                    403, 403, 296, 295, 404, 405};
+      pixel_low = '{402, 402, 402, 1400, 300, 300, 302, 1006, 1000, 1004, 300, 1007,
+                    403, 403, 296, 300, 404, 410};
+
+      // BUILD names the rule: highlight recovery and a metal revision of 2 or more
+      reg_read(ADDR_BUILD, build);
+      if (recovery && (build[BUILD_HIGHLIGHT] !== 1'b1 || build[BUILD_METAL +: 4] < 2))
+        fail($sformatf("BUILD 0x%08h, expected highlight recovery and a metal revision of at least 2", build));
+
+      // review finding E-2: the colour pair moves, so the bin keeps release 2.0's outcome
+      if (recovery) begin
+        model_bin(model_default_cfg(), 1023, 100, 700, 1023, white, colour, clipped);
+        if (white != 2046 || colour != 1400 || !clipped)
+          fail($sformatf("model: E-2 bin gives W %0d, C %0d, clipped %0d, expected W 2046, C 1400, clipped 1", white,
+                         colour, clipped));
+      end
+
+      // cases 12 and 13 by hand, where release 2.0 gives W 2046 and C 406
+      if (recovery) begin
+        model_bin(model_default_cfg(), 300, 200, 203, 1023, white, colour, clipped);
+        if (white != 1323 || colour != 403 || !clipped)
+          fail($sformatf("model: odd full bin gives W %0d, C %0d, clipped %0d, expected 1323, 403, 1", white, colour,
+                         clipped));
+        c = model_default_cfg();
+        c.noise_gain = 0;
+        c.noise_offset = 1;
+        model_bin(c, 1008, 200, 203, 1023, white, colour, clipped);
+        if (white != 2031 || colour != 403 || !clipped)
+          fail($sformatf("model: both full bin at 16 gives W %0d, C %0d, clipped %0d, expected 2031, 403, 1", white,
+                         colour, clipped));
+      end
+
+      for (int t = 0; t < CASES; t++) begin
+        placed[0][t] = '{t, -1};
+        placed[1][t] = '{-1, t};
+        placed[2][t] = '{t, (t + 1) % CASES};
+        placed[3][t] = '{CASES - 1 - t, t};
+      end
+
+      f = new("full whites", 28);
+      fill_flat(f, 400, 200, 400, 200, 400, 200);
+      for (int r = 0; r < ROWS; r++)
+        for (int t = 0; t < CASES; t++)
+          for (int b = 0; b < 2; b++)
+            if (placed[r][t][b] >= 0)
+              set_bin(f, 2 + 3 * r, 8 + 6 * t + b, we[placed[r][t][b]], ce[placed[r][t][b]], co[placed[r][t][b]],
+                      wo[placed[r][t][b]]);
+
+      for (int n = 0; n < 4; n++) begin
+        bit low;
+        low = n >= 2;
+        c = model_default_cfg();
+        c.motion_en = n % 2 == 0;
+        if (low) begin
+          c.noise_gain = 0;
+          c.noise_offset = 1;
+        end
+        stage_and_commit(c);
+        if (low)
+          g = new($sformatf("full whites, threshold 16, motion detection %0d", c.motion_en), 28);
+        else
+          g = new($sformatf("full whites, default threshold, motion detection %0d", c.motion_en), 28);
+        g.pixels = f.pixels;
+        expect_frame(g, c);
+
+        // each case bin against the rule and its pixel against the table
+        if (recovery)
+          for (int r = 0; r < ROWS; r++) begin
+            bit disturbed[2];
+            disturbed = '{1'b0, 1'b0};
+            for (int t = 0; t < CASES; t++)
+              for (int b = 0; b < 2; b++) begin
+                int i;
+                int k;
+                int column;
+                bit moving;
+                int expected_white;
+                int expected_colour;
+                bit expected_clipped;
+                int pixel;
+                int table_pixel;
+                bit disturbing;
+                i = placed[r][t][b];
+                if (i < 0)
+                  continue;
+                k = 2 + 3 * r;
+                column = 8 + 6 * t + b;
+                moving = c.motion_en && (low ? moving_low[i] : moving_default[i]);
+                expected_white = moving ? 2 * wo[i] : we[i] + wo[i];
+                expected_colour = moving ? 2 * co[i] : ce[i] + co[i];
+                expected_clipped = wo[i] >= CLIP_LEVEL || (!moving && we[i] >= CLIP_LEVEL);
+                model_bin(c, we[i], ce[i], co[i], wo[i], white, colour, clipped);
+                if (white != expected_white || colour != expected_colour || clipped != expected_clipped)
+                  fail($sformatf("%s: model bin (%0d, %0d), case %0d: W %0d, C %0d, clipped %0d, by hand %0d, %0d, %0d",
+                                 g.name, k, column, i, white, colour, clipped, expected_white, expected_colour,
+                                 expected_clipped));
+                disturbing = !expected_clipped && expected_colour * 1024 / expected_white != 512;
+                pixel = expected_clipped ? expected_colour : (expected_white + 1) / 2;
+                table_pixel = !c.motion_en ? pixel_off[i] : low ? pixel_low[i] : pixel_default[i];
+                if (disturbing != (table_pixel < 0))
+                  fail($sformatf("%s: case %0d, ratio other than 512 %0d by the rule, table pixel %0d", g.name, i,
+                                 disturbing, table_pixel));
+                else if (!disturbing && pixel != table_pixel)
+                  fail($sformatf("%s: case %0d gives %0d by the rule, not the table's value", g.name, i, pixel));
+                disturbed[b] |= disturbing;
+                if (!disturbed[b])
+                  site_check(g, k, column, pixel, $sformatf("case %0d", i));
+              end
+          end
+        play_frame(g, MIN_BLANKING);
+      end
+      finish_run(10'd0);
+    endtask
+
+    // Bins that release 2.0 took as moving and unclipped, green with We = 1023, Wo = 400 and Ce = Co = 210, are
+    // clipped from release 2.1. They stand at the start of row 0 and of row 3, where they are leading sites, and in
+    // row 6 after the first site, four columns after a bin with a ratio of 1536 that raises the running ratio. No
+    // bin of the frame moves from release 2.1, so motion detection on and off must give the same output. In release
+    // 2.0 the case bins move, and 2,624 pixels of the frame differ, among them every green site of rows 0 to 3.
+    task test_full_white_frame();
+      int rows[9];
+      int columns[9];
+      int values[9];
+      int off_pixels[];
+      model_cfg_t c;
+      model_cfg_t still;
+      frame_rec f;
+      frame_rec g;
+
+      if (recovery && model_bin_word(model_default_cfg(), 1023, 210, 210, 400) != 'h8D258F)
+        fail($sformatf("model: case bin word 0x%06h, expected 0x8D258F",
+                       model_bin_word(model_default_cfg(), 1023, 210, 210, 400)));
+      if (recovery && neighbors != 12)
+        fail($sformatf("NEIGHBORS %0d, and the hand values of the case frame are for 12", neighbors));
+
+      f = new("full whites at row starts", 20);
+      fill_flat(f, 400, 250, 400, 300, 400, 50);
+      set_bin(f, 0, 0, 1023, 210, 210, 400);
+      set_bin(f, 3, 1, 1023, 210, 210, 400);
+      set_bin(f, 6, 16, 400, 600, 600, 400);
+      set_bin(f, 6, 20, 1023, 210, 210, 400);
+
+      // leading sites, zero weights and the held running ratio
+      rows = '{0, 0, 1, 2, 3, 3, 6, 6, 6};
+      columns = '{0, 2, 1, 0, 1, 3, 18, 20, 22};
+      values = '{420, 500, 500, 500, 420, 500, 524, 419, 518};
+
+      for (int n = 0; n < 2; n++) begin
+        c = model_default_cfg();
+        c.motion_en = n == 0;
+        stage_and_commit(c);
+        g = new($sformatf("full whites at row starts, motion detection %0d", c.motion_en), 20);
+        g.pixels = f.pixels;
+        expect_frame(g, c);
+        foreach (rows[i])
+          site_check(g, rows[i], columns[i], values[i], "case frame");
+        if (n == 0) begin
+          still = c;
+          still.motion_en = 1'b0;
+          model_frame(neighbors, still, g.rows, g.pixels, off_pixels, recovery);
+          if (recovery && off_pixels != g.expect_a)
+            fail("model: the case frame differs with motion detection on and off");
+        end
+        play_frame(g, MIN_BLANKING);
+      end
+      finish_run(10'd0);
+    endtask
+
     // A row every 916 cycles and a frame every 1,375,000, which is 60 fps with room for 1,500 rows. What the 1,440
     // rows leave of the frame is vertical blanking.
     task test_full_frame();
@@ -2832,6 +3070,8 @@
         "highlight_reset": test_highlight_reset();
         "highlight_random": test_highlight_random();
         "clip_level": test_clip_level();
+        "full_white": test_full_white();
+        "full_white_frame": test_full_white_frame();
         "full_frame": test_full_frame();
         default: begin
           $display("BENCH FAIL: unknown test %s", name);
