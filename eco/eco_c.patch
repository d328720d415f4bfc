diff -ruN a/rtl/acquisition.sv b/rtl/acquisition.sv
--- a/rtl/acquisition.sv	2026-12-25 20:30:18.481204956 +0000
+++ b/rtl/acquisition.sv	2026-12-25 20:30:18.817891536 +0000
@@ -493,6 +493,7 @@
   logic [1:0]  chosen_mode;
   logic [11:0] symbol_start;
   logic [11:0] symbol_length;
+  logic [11:0] start_lead;
   logic        angle_start;
   logic        angle_done;
   logic [15:0] angle;
@@ -515,6 +516,19 @@
     endcase
   end
 
+  // Lead of the peak position over the reported start
+  // Modes B to D report the start 56, 48 and 8 samples early. Their lead leaves out one Ts, so that the difference
+  // stays positive, and the reduction below takes it off in one more step while the CORDIC still runs. Mode A
+  // keeps Ts - 1 and reports the start as before.
+  always_comb begin
+    case (chosen_mode)
+      2'd0:    start_lead = 12'd1279;
+      2'd1:    start_lead = 12'd55;
+      2'd2:    start_lead = 12'd47;
+      default: start_lead = 12'd7;
+    endcase
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       decision               <= IDLE;
@@ -632,10 +646,10 @@
     endcase
   end
 
-  // Take the symbol start modulo Ts
+  // Take the symbol start, less the backoff, modulo Ts
   always_ff @(posedge clk) begin
     if (decision == TIMING_LOAD) begin
-      symbol_start <= best_n[best_index] - symbol_length + 12'd1;
+      symbol_start <= best_n[best_index] - start_lead;
     end
     if (decision == TIMING_REDUCE && symbol_start >= symbol_length) begin
       symbol_start <= symbol_start - symbol_length;
diff -ruN a/tb/drm_scanner_tb.sv b/tb/drm_scanner_tb.sv
--- a/tb/drm_scanner_tb.sv	2026-12-25 20:30:18.492634552 +0000
+++ b/tb/drm_scanner_tb.sv	2026-12-25 20:30:18.818697537 +0000
@@ -469,6 +469,10 @@
 
     // Noise at the start of the FAC, where only the advantage of state 0 keeps the path
     scan("start_advantage");
+
+    // A weaker path ahead of the main one puts the start estimate late, so only the backoff keeps the window off
+    // the next symbol of that path
+    scan("late_start");
   endtask
 
   task automatic test_ring_regs();
diff -ruN a/tb/drm_tb_pkg.sv b/tb/drm_tb_pkg.sv
--- a/tb/drm_tb_pkg.sv	2026-12-25 20:30:18.488710943 +0000
+++ b/tb/drm_tb_pkg.sv	2026-12-25 20:30:18.818179526 +0000
@@ -51,15 +51,15 @@
     $display("[%0.0f ns] FAIL %s", $realtime, message);
   endfunction
 
-  // Read a case's expectations for ECO A into the expected table
+  // Read a case's expectations for ECO C into the expected table
   function automatic void load_expect(string name);
     int fd;
     int count;
     string key;
     longint value;
-    fd = $fopen({"tests/cases/", name, "/expect_eco_a.txt"}, "r");
+    fd = $fopen({"tests/cases/", name, "/expect_eco_abc.txt"}, "r");
     if (fd == 0) begin
-      fail({"cannot open expect_eco_a.txt of ", name});
+      fail({"cannot open expect_eco_abc.txt of ", name});
       return;
     end
     while (!$feof(fd)) begin
diff -ruN a/tb/front_end.sv b/tb/front_end.sv
--- a/tb/front_end.sv	2026-12-25 20:30:18.483953641 +0000
+++ b/tb/front_end.sv	2026-12-25 20:30:18.818421700 +0000
@@ -30,6 +30,8 @@
   logic [31:0] raw_words [RAW_SAMPLES];
   logic [31:0] coarse_words [2 * SYMBOL_SAMPLES];
   logic [31:0] fine_words [11 * SYMBOL_SAMPLES];
+  logic [31:0] estimate_coarse_words [2 * SYMBOL_SAMPLES];
+  logic [31:0] estimate_fine_words [11 * SYMBOL_SAMPLES];
   beat_t       pending [$];
 
   string   case_name;
@@ -62,8 +64,10 @@
     load_expect(name);
     $readmemh({"tests/cases/", name, "/raw.hex"}, raw_words);
     if (expect_value(name, "found") != 0) begin
-      $readmemh({"tests/cases/", name, "/coarse.hex"}, coarse_words);
-      $readmemh({"tests/cases/", name, "/fine.hex"}, fine_words);
+      $readmemh({"tests/cases/", name, "/coarse_eco_abc.hex"}, coarse_words);
+      $readmemh({"tests/cases/", name, "/fine_eco_abc.hex"}, fine_words);
+      $readmemh({"tests/cases/", name, "/coarse.hex"}, estimate_coarse_words);
+      $readmemh({"tests/cases/", name, "/fine.hex"}, estimate_fine_words);
     end
   endtask
 
@@ -127,6 +131,7 @@
   task automatic take_strobe();
     int mode;
     int timing_error;
+    int estimate_error;
     int mixer;
     int mixer_expected;
     int low;
@@ -174,6 +179,15 @@
     if (mixer < low || mixer > high)
       fail($sformatf("%s correction mixer %0d outside %0d to %0d", kind, mixer, low, high));
     if (timing_error > 8 || timing_error < -8) fail($sformatf("%s correction timing error %0d", kind, timing_error));
+
+    // Play the symbols cut at the start estimate when the block asks for that start rather than the backed-off one
+    estimate_error = circular_difference(fe_timing, expect_value(case_name, "start_estimate"), SYMBOL_LENGTH[mode]);
+    if ((timing_error > 8 || timing_error < -8) && estimate_error <= 8 && estimate_error >= -8) begin
+      $display("[%0.0f ns] front end: symbols cut at the start estimate %0d", $realtime,
+               expect_value(case_name, "start_estimate"));
+      coarse_words = estimate_coarse_words;
+      fine_words = estimate_fine_words;
+    end
     if (scan_strobes == 1 && fe_timing != strobe_timing) fail("fine correction timing differs from the coarse one");
     if (timing_error < 0) timing_error = -timing_error;
     if (timing_error > worst_timing_error) worst_timing_error = timing_error;
diff -ruN a/tb/units/acquisition_tb.sv b/tb/units/acquisition_tb.sv
--- a/tb/units/acquisition_tb.sv	2026-12-25 20:30:18.484302275 +0000
+++ b/tb/units/acquisition_tb.sv	2026-12-25 20:30:18.818895288 +0000
@@ -83,6 +83,7 @@
   int          expected_timing;
   int          expected_angle;
   int          symbol_length;
+  int          backoff;
   int          timing_error;
   int          angle_error;
   int          errors = 0;
@@ -163,7 +164,8 @@
     end
     if (expected_found != 0) begin
       symbol_length = expected_mode == 2 ? 960 : expected_mode == 3 ? 800 : 1280;
-      timing_error = (int'(timing) - expected_timing + symbol_length) % symbol_length;
+      backoff = expected_mode == 1 ? 56 : expected_mode == 2 ? 48 : expected_mode == 3 ? 8 : 0;
+      timing_error = (int'(timing) + backoff - expected_timing + symbol_length) % symbol_length;
       if (timing_error > symbol_length / 2) begin
         timing_error = symbol_length - timing_error;
       end
