diff --git a/design.json b/design.json
index d542f18..2a6d8ef 100644
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=registers",
       "+test=review",
       "+test=random",
-      "+test=resets_both +verilator+rand+reset+2 +verilator+seed+3"
+      "+test=resets_both +verilator+rand+reset+2 +verilator+seed+3",
+      "+test=pixel_range"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/orw_model.py b/model/orw_model.py
index d4d343f..db7b3ae 100644
--- a/model/orw_model.py
+++ b/model/orw_model.py
@@ -321,7 +321,8 @@ def bicubic(taps, phase_x, phase_y, phase_bits):
         rows.append(wrap((s + 8) >> 4, 14))
     v = sum(c * h for c, h in zip(cy, rows))
     assert fits_signed(v + 2048, 26)
-    return clamp((v + 2048) >> 12, 0, 255)
+    # A valid cell gives 1 at least, because the correlator reads 0 as no data.
+    return clamp((v + 2048) >> 12, 1, 255)
 
 
 def window_taps(window, sel_x, sel_y):
@@ -576,6 +577,10 @@ def self_check():
         for phase in range(1 << bits):
             assert bicubic([[77] * 4] * 4, phase, phase, bits) == 77
     assert bicubic([[10, 20, 30, 40]] * 4, 0, 0, 6) == 20
+    assert bicubic([[0] * 4] * 4, 0, 0, 7) == 1
+    assert bicubic([[1] * 4] * 4, 0, 0, 7) == 1
+    assert bicubic([[255, 0, 0, 255]] * 4, 64, 0, 7) == 1
+    assert bicubic([[0, 255, 255, 0]] * 4, 64, 0, 7) == 255
 
     for z in (1, 2, 3, 255, 32768, 65535, 65536, 1 << 20, 3 << 28, (1 << 31) - 1):
         k, m, idx, r0, e, r = reciprocal(z)
diff --git a/rtl/orw_bicubic.sv b/rtl/orw_bicubic.sv
index 5f761dd..bf25438 100644
--- a/rtl/orw_bicubic.sv
+++ b/rtl/orw_bicubic.sv
@@ -25,6 +25,7 @@ module orw_bicubic
   output logic                  f_cell,
   output logic                  f_last,
   output logic [7:0]            f_pixel,
+  output logic                  f_ok,
   output logic                  busy
 );
 
@@ -170,6 +171,12 @@ module orw_bicubic
                       + 26'sd2048;
   assign rounded      = 14'(vertical_sum >>> 12);
 
+  // The pixel's validity follows it into the packer, which raises a valid
+  // cell's 0 to 1. It has no reset, like the pixel it qualifies.
+  always_ff @(posedge core_clk) begin
+    f_ok <= stage_ok[4];
+  end
+
   always_ff @(posedge core_clk) begin
     if (!stage_ok[4] || rounded < 0) begin
       f_pixel <= 8'd0;
diff --git a/rtl/orw_engine.sv b/rtl/orw_engine.sv
index 01ce9ba..3cb6096 100644
--- a/rtl/orw_engine.sv
+++ b/rtl/orw_engine.sv
@@ -363,6 +363,7 @@ module orw_engine #(
   logic          f_cell;
   logic          f_last;
   logic [7:0]    f_pixel;
+  logic          f_ok;
   logic          resampler_busy;
 
   orw_bicubic #(
@@ -384,6 +385,7 @@ module orw_engine #(
     .f_cell      (f_cell),
     .f_last      (f_last),
     .f_pixel     (f_pixel),
+    .f_ok        (f_ok),
     .busy        (resampler_busy)
   );
 
@@ -397,6 +399,7 @@ module orw_engine #(
     .f_cell         (f_cell),
     .f_last         (f_last),
     .f_pixel        (f_pixel),
+    .f_ok           (f_ok),
     .resampler_busy (resampler_busy),
     .pix_ready      (pix_ready),
     .pix_valid      (pix_valid),
diff --git a/rtl/orw_out_pack.sv b/rtl/orw_out_pack.sv
index 5687958..a56d902 100644
--- a/rtl/orw_out_pack.sv
+++ b/rtl/orw_out_pack.sv
@@ -9,6 +9,7 @@ module orw_out_pack (
   input  logic        f_cell,
   input  logic        f_last,
   input  logic [7:0]  f_pixel,
+  input  logic        f_ok,
   input  logic        resampler_busy,
 
   input  logic        pix_ready,
@@ -27,9 +28,13 @@ module orw_out_pack (
   logic [3:0]  beats_held;
   logic [1:0]  lane;
   logic        beat_done;
+  logic [7:0]  pixel;
 
   assign beat_done = f_cell & ((lane == 2'd3) | f_last);
 
+  // The correlator reads pixel 0 as no data, so a valid cell gives at least 1.
+  assign pixel = (f_ok && f_pixel == 8'd0) ? 8'd1 : f_pixel;
+
   // ---------------------------------------------------------------------------
   // Buffer
   // ---------------------------------------------------------------------------
@@ -44,7 +49,7 @@ module orw_out_pack (
     for (int beat = 0; beat < BEATS; beat++) begin
       for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
         if (f_cell && write_index == 3'(beat) && lane == 2'(byte_lane)) begin
-          buffer[beat][8*byte_lane +: 8] <= f_pixel;
+          buffer[beat][8*byte_lane +: 8] <= pixel;
         end
       end
     end
diff --git a/rtl/orw_regs.sv b/rtl/orw_regs.sv
index bd915a4..7cdb5c6 100644
--- a/rtl/orw_regs.sv
+++ b/rtl/orw_regs.sv
@@ -62,7 +62,7 @@ module orw_regs (
   localparam logic [7:0]  ADDR_ARB_WEIGHT   = 8'h17;
   localparam logic [7:0]  ADDR_PREFETCH     = 8'h18;
 
-  localparam logic [31:0] BLOCK_ID          = 32'h4F52_5701;
+  localparam logic [31:0] BLOCK_ID          = 32'h4F52_5702;
   localparam int          POSE_TERMS        = 12;
 
   typedef struct packed {
diff --git a/tb/orw_tb.sv b/tb/orw_tb.sv
index e41b637..22adecb 100644
--- a/tb/orw_tb.sv
+++ b/tb/orw_tb.sv
@@ -26,7 +26,7 @@ module orw_tb;
   localparam logic [7:0]  ADDR_PREFETCH     = 8'h18;
   localparam int          LAST_RW           = 'h18;
 
-  localparam logic [31:0] ID_VALUE          = 32'h4F52_5701;
+  localparam logic [31:0] ID_VALUE          = 32'h4F52_5702;
 
   localparam int          BUSY              = 0;
   localparam int          PENDING           = 1;
@@ -62,6 +62,17 @@ module orw_tb;
   localparam int          READY_AFTER_VALID = 5;
   localparam int          READY_COUNTED     = 6;
 
+  // pixel classes of the reference model
+  localparam int          CLASS_BEHIND      = 0;
+  localparam int          CLASS_BELOW_ZMIN  = 1;
+  localparam int          CLASS_OUTSIDE     = 2;
+  localparam int          CLASS_NEGATIVE    = 3;
+  localparam int          CLASS_ZERO        = 4;
+  localparam int          CLASS_ONE         = 5;
+  localparam int          CLASS_IN_RANGE    = 6;
+  localparam int          CLASS_ABOVE_255   = 7;
+  localparam int          CLASSES           = 8;
+
   typedef logic [31:0] regfile_t [0:31];
 
   // ==========================================================================
@@ -394,6 +405,10 @@ module orw_tb;
 
   int image_generation_now = 0;
 
+  // pixel class and checked cells by class
+  int     pixel_class = CLASS_IN_RANGE;
+  longint class_count [0:CLASSES-1];
+
   function automatic int model_pixel(Frame f, int i, int j);
     int     u;
     int     v;
@@ -466,8 +481,14 @@ module orw_tb;
     x  = int'(longint'(ex) + ((longint'(h) * f.folded[9]) >>> 8));
     y  = int'(longint'(ey) + ((longint'(h) * f.folded[10]) >>> 8));
     z  = int'(longint'(ez) + ((longint'(h) * f.folded[11]) >>> 8));
-    if (z <= 0 || longint'(z) < f.zmin)
+    if (z <= 0) begin
+      pixel_class = CLASS_BEHIND;
+      return 0;
+    end
+    if (longint'(z) < f.zmin) begin
+      pixel_class = CLASS_BELOW_ZMIN;
       return 0;
+    end
 
     // reciprocal
     k = 30;
@@ -487,8 +508,10 @@ module orw_tb;
     y_int   = yq >>> 8;
     phase_x = int'((xq >> (8 - PHASE_BITS)) & (PHASES - 1));
     phase_y = int'((yq >> (8 - PHASE_BITS)) & (PHASES - 1));
-    if (x_int < -2 || x_int > f.image_w + 1 || y_int < -2 || y_int > f.image_h + 1)
+    if (x_int < -2 || x_int > f.image_w + 1 || y_int < -2 || y_int > f.image_h + 1) begin
+      pixel_class = CLASS_OUTSIDE;
       return 0;
+    end
     for (int n = 0; n < 4; n++) begin
       col[n] = int'(clamp(x_int - 1 + n, 0, f.image_w - 1));
       row[n] = int'(clamp(y_int - 1 + n, 0, f.image_h - 1));
@@ -512,7 +535,19 @@ module orw_tb;
     for (int jj = 0; jj < 4; jj++)
       vsum += longint'(coef[phase_y][jj]) * hrow[jj];
     pixel = (vsum + 2048) >>> 12;
-    return int'(clamp(pixel, 0, 255));
+    if (pixel < 0)
+      pixel_class = CLASS_NEGATIVE;
+    else if (pixel == 0)
+      pixel_class = CLASS_ZERO;
+    else if (pixel == 1)
+      pixel_class = CLASS_ONE;
+    else if (pixel > 255)
+      pixel_class = CLASS_ABOVE_255;
+    else
+      pixel_class = CLASS_IN_RANGE;
+
+    // A valid cell gives 1 at least, because the correlator reads 0 as no data.
+    return int'(clamp(pixel, 1, 255));
   endfunction
 
   // ==========================================================================
@@ -1225,6 +1260,7 @@ module orw_tb;
       i        = index % f.grid_w;
       j        = index / f.grid_w;
       expected = model_pixel(f, i, j);
+      class_count[pixel_class]++;
       if (data[8 * q +: 8] !== 8'(expected)) begin
         f.mismatches++;
         if (f.mismatches <= 8)
@@ -2117,6 +2153,7 @@ module orw_tb;
   logic [31:0] case_data [0:CASE_WORDS-1];
 
   task automatic check_model_cases();
+    string    case_file;
     regfile_t regs;
     Frame     f;
     int       at;
@@ -2126,9 +2163,11 @@ module orw_tb;
     int       index;
     int       wrong;
 
+    if (!$value$plusargs("cases=%s", case_file))
+      case_file = CASE_FILE;
     for (int n = 0; n < CASE_WORDS; n++)
       case_data[n] = 'x;
-    $readmemh(CASE_FILE, case_data);
+    $readmemh(case_file, case_data);
     at    = 0;
     cases = 0;
     while (at < CASE_WORDS && case_data[at] === CASE_MARK) begin
@@ -2159,7 +2198,7 @@ module orw_tb;
       cases++;
     end
     if (cases == 0 || at >= CASE_WORDS || case_data[at] !== END_MARK)
-      fail($sformatf("%s unreadable or cut short after %0d cases", CASE_FILE, cases));
+      fail($sformatf("%s unreadable or cut short after %0d cases", case_file, cases));
     note($sformatf("%0d model cases compared", cases));
   endtask
 
@@ -2742,6 +2781,77 @@ module orw_tb;
     case_end();
   endtask
 
+  // ==========================================================================
+  // Test: pixel range
+  // ==========================================================================
+
+  task automatic test_pixel_range();
+    view_t v;
+    Frame  f;
+    string names [0:CLASSES-1];
+
+    names = '{"behind", "below_zmin", "outside", "negative", "zero", "one", "in_range", "above_255"};
+
+    case_begin("id_value");
+    reg_check(ADDR_ID, ID_VALUE, "block identifier");
+    case_end();
+
+    ready_mode      = READY_BURSTS;
+    dma_gap_percent = 10;
+    dma_jitter      = 20;
+
+    // With a whole-pixel pose at exactly one pixel a cell, every sample lies
+    // on or next to a whole pixel, where the filter passes the image through.
+    // The noise values 0, 1 and 255 then reach the output.
+    case_begin("range_phase_zero");
+    v        = default_view();
+    v.grid_w = 64;
+    v.grid_h = 64;
+    v.focal  = 512.0;
+    v.x0     = 40.0;
+    v.y0     = 36.0;
+    v.relief = 0.0;
+    v.tilt_x = 0.0;
+    v.tilt_y = 0.0;
+    start_view("phase zero", v, CTRL_LOAD_TERRAIN, f);
+    wait_beats(f, f.beats / 2);
+    reg_check(ADDR_ID, ID_VALUE, "block identifier during a frame");
+    wait_idle();
+    case_end();
+
+    // fractional phases, left columns and top rows outside the image
+    case_begin("range_overshoot_edges");
+    v        = default_view();
+    v.grid_w = 64;
+    v.grid_h = 48;
+    v.x0     = -12.3;
+    v.y0     = -9.6;
+    run_frame("overshoot edges", v, 0);
+    case_end();
+
+    // depth below ZMIN from row 14, at or below 0 from row 32
+    case_begin("range_depth");
+    ready_mode     = READY_RANDOM;
+    v              = default_view();
+    v.grid_w       = 32;
+    v.grid_h       = 40;
+    v.depth_step_v = -16384.0;
+    v.zmin         = 300000;
+    v.relief       = 0.0;
+    v.x0           = 100.2;
+    v.y0           = 100.7;
+    run_frame("range depth", v, 0);
+    case_end();
+
+    case_begin("range_classes_reached");
+    for (int n = 0; n < CLASSES; n++) begin
+      note($sformatf("pixel class %s: %0d cells checked", names[n], class_count[n]));
+      if (class_count[n] == 0)
+        fail($sformatf("no checked cell of pixel class %s", names[n]));
+    end
+    case_end();
+  endtask
+
   // ==========================================================================
   // Run selection
   // ==========================================================================
@@ -2851,6 +2961,15 @@ module orw_tb;
     end
   end
 
+  initial begin : run_pixel_range
+    wait (test_go);
+    if (test_name == "pixel_range") begin
+      void'($urandom(test_seed));
+      test_pixel_range();
+      test_done = 1'b1;
+    end
+  end
+
   initial begin : main
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -2868,7 +2987,7 @@ module orw_tb;
     test_go = 1'b1;
     case (test_name)
       "workload", "resident", "passthrough", "resets_core", "resets_reg", "resets_both",
-      "borders", "registers", "review", "random":
+      "borders", "registers", "review", "random", "pixel_range":
         wait (test_done);
       default:
         fail({"unknown test ", test_name});
