diff -ruN a/rtl/acquisition.sv b/rtl/acquisition.sv
--- a/rtl/acquisition.sv
+++ b/rtl/acquisition.sv
@@ -410,6 +410,23 @@
     endcase
   end
 
+  // Store each peak's index with the backoff of its mode already taken off
+  // Modes B to D report the start 56, 48 and 8 samples early. The timing load subtracts Ts - 1 from the stored
+  // index, so the index is stored with Ts - 1 less the backoff added: 1224, 912 and 792 samples, modulo 4096 as
+  // the load is. The load then gives the index less the backoff, and its reduction leaves the start modulo Ts.
+  // The addition lies between two registers, a whole cycle, where the load after the mode decision has little
+  // time to spare. Mode A stores the index as before.
+  logic [11:0] peak_offset;
+
+  always_comb begin
+    case (peak_mode)
+      2'd0:    peak_offset = 12'd0;
+      2'd1:    peak_offset = 12'd1224;
+      2'd2:    peak_offset = 12'd912;
+      default: peak_offset = 12'd792;
+    endcase
+  end
+
   // Form both metrics ahead of the comparison, because the read mux, two subtractions and the
   // comparison do not fit one cycle. No update of this mode lies in between.
   always_ff @(posedge clk) begin
@@ -464,7 +481,7 @@
       best_phi[peak_mode]       <= phi;
       best_re[peak_mode]        <= normal_re;
       best_im[peak_mode]        <= normal_im;
-      best_n[peak_mode]         <= peak_n;
+      best_n[peak_mode]         <= peak_n + peak_offset;
     end
   end
 
@@ -632,7 +649,7 @@
     endcase
   end
 
-  // Take the symbol start modulo Ts
+  // Take the symbol start, less the backoff that the stored index carries, modulo Ts
   always_ff @(posedge clk) begin
     if (decision == TIMING_LOAD) begin
       symbol_start <= best_n[best_index] - symbol_length + 12'd1;
diff -ruN a/tb/drm_scanner_tb.sv b/tb/drm_scanner_tb.sv
--- a/tb/drm_scanner_tb.sv
+++ b/tb/drm_scanner_tb.sv
@@ -809,6 +809,10 @@
 
     // Weak fine symbols at shift 0 and 3 dB, where a soft value off by 512 LSB loses the FAC
     scan("low_scale");
+
+    // A weaker path ahead of the main one puts the start estimate late, so only the backoff keeps the window off
+    // the next symbol of that path
+    scan("late_start");
   endtask
 
   task automatic test_ring_regs();
diff -ruN a/tb/drm_tb_pkg.sv b/tb/drm_tb_pkg.sv
--- a/tb/drm_tb_pkg.sv
+++ b/tb/drm_tb_pkg.sv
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
--- a/tb/front_end.sv
+++ b/tb/front_end.sv
@@ -30,6 +30,8 @@
   logic [31:0] raw_words [RAW_SAMPLES];
   logic [31:0] coarse_words [2 * SYMBOL_SAMPLES];
   logic [31:0] fine_words [11 * SYMBOL_SAMPLES];
+  logic [31:0] estimate_coarse_words [2 * SYMBOL_SAMPLES];
+  logic [31:0] estimate_fine_words [11 * SYMBOL_SAMPLES];
   beat_t       pending [$];
 
   string   case_name;
@@ -65,8 +67,10 @@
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
 
@@ -130,6 +134,7 @@
   task automatic take_strobe();
     int mode;
     int timing_error;
+    int estimate_error;
     int mixer;
     int mixer_expected;
     int low;
@@ -177,6 +182,15 @@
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
--- a/tb/units/acquisition_tb.sv
+++ b/tb/units/acquisition_tb.sv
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
