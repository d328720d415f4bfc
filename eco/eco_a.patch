diff -ruN a/rtl/viterbi.sv b/rtl/viterbi.sv
--- a/rtl/viterbi.sv
+++ b/rtl/viterbi.sv
@@ -180,7 +180,6 @@
     .clear       (start),
     .start       (forward_done),
     .last_step   (last_step),
-    .metric      (metric),
     .read_enable (read_enable),
     .read_addr   (read_addr),
     .survivor_lo (survivor_lo),
diff -ruN a/rtl/viterbi_traceback.sv b/rtl/viterbi_traceback.sv
--- a/rtl/viterbi_traceback.sv
+++ b/rtl/viterbi_traceback.sv
@@ -8,7 +8,6 @@
   input  logic                         clear,
   input  logic                         start,
   input  logic [6:0]                   last_step,
-  input  logic [63:0][METRIC_BITS-1:0] metric,
   output logic                         read_enable,
   output logic [7:0]                   read_addr,
   input  logic [31:0]                  survivor_lo,
@@ -26,18 +25,14 @@
 
   trace_state_t           state;
   logic [5:0]             search_index;
-  logic [METRIC_BITS-1:0] candidate;
-  logic [METRIC_BITS-1:0] candidate_lead;
-  logic [METRIC_BITS-1:0] best_metric;
-  logic [5:0]             best_state;
-  logic [5:0]             start_state;
   logic                   seed;
   logic [1:0]             read_pipe;
   logic [5:0]             path_state;
   logic [63:0]            survivor;
   logic                   last_data;
 
-  // Sequence the search and the traceback reads
+  // Sequence the traceback reads. The search slot of 64 cycles stays, although nothing is searched, so that
+  // the block timing and the state register stay those of the base revision.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
@@ -96,33 +91,13 @@
     end
   end
 
-  // Search the best final metric, compared modulo 2^METRIC_BITS
-  assign candidate = metric[search_index];
-  assign candidate_lead = candidate - best_metric;
-
-  always_ff @(posedge clk) begin
-    if (state == SEARCH && (search_index == 6'd0 || candidate_lead[METRIC_BITS-1])) begin
-      best_metric <= candidate;
-      best_state <= search_index;
-    end
-  end
-
-  // Load the start state from the search
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      start_state <= '0;
-    end else if (state == PICK) begin
-      start_state <= best_state;
-    end
-  end
-
-  // Follow the decisions backwards, one step per cycle
+  // Follow the decisions backwards from state 0, one step per cycle, because the tail bits end every block there
   assign survivor = {survivor_hi, survivor_lo};
   assign last_data = read_pipe[1] && !read_pipe[0];
 
   always_ff @(posedge clk) begin
     if (seed) begin
-      path_state <= start_state;
+      path_state <= '0;
     end else if (read_pipe[1]) begin
       path_state <= {path_state[4:0], survivor[path_state]};
     end
diff -ruN a/rtl/viterbi_trellis.sv b/rtl/viterbi_trellis.sv
--- a/rtl/viterbi_trellis.sv
+++ b/rtl/viterbi_trellis.sv
@@ -14,7 +14,8 @@
 
   // Start value of each state at the first step of a block. Every state loads
   // its value through the same path, so changing a value needs no other change.
-  localparam logic [64*METRIC_BITS-1:0] START_METRIC = '0;
+  // State 0 starts a quarter of the metric range ahead (-256 modulo 1,024).
+  localparam logic [64*METRIC_BITS-1:0] START_METRIC = (64*METRIC_BITS)'(3 << (METRIC_BITS - 2));
 
   // Encoder outputs b0 to b2, b3 repeats b0
   localparam logic [6:0] GENERATOR_0 = 7'o133;
@@ -79,6 +80,36 @@
 
   end
 
+  // The check below is for simulation only. Synthesis would build it into about 9,000 gates.
+`ifndef SYNTHESIS
+  // Two compared sums differ by the spread of the metrics plus at most one branch metric of 28, and the modulo
+  // comparison needs them less than half the range apart. The spread is read against state 0, which is exact
+  // below half the range, and it grows by at most 28 a step, so the first step at the limit is always seen.
+  localparam int SPREAD_LIMIT = 2 ** (METRIC_BITS - 1) - 28;
+
+  function automatic int metric_spread(logic [63:0][METRIC_BITS-1:0] values);
+    logic signed [METRIC_BITS-1:0] offset;
+    int                            lowest;
+    int                            highest;
+    lowest = 0;
+    highest = 0;
+    for (int s = 1; s < 64; s++) begin
+      offset = values[s] - values[0];
+      lowest = (int'(offset) < lowest) ? int'(offset) : lowest;
+      highest = (int'(offset) > highest) ? int'(offset) : highest;
+    end
+    return highest - lowest;
+  endfunction
+
+  // Check the metrics that every step compares
+  always_ff @(posedge clk) begin
+    if (step) begin
+      assert (metric_spread(metric) < SPREAD_LIMIT)
+        else $error("path metric spread %0d reaches the comparison limit %0d", metric_spread(metric), SPREAD_LIMIT);
+    end
+  end
+`endif
+
   // Register the decisions for the survivor write
   always_ff @(posedge clk) begin
     if (step) begin
diff -ruN a/tb/drm_scanner_tb.sv b/tb/drm_scanner_tb.sv
--- a/tb/drm_scanner_tb.sv
+++ b/tb/drm_scanner_tb.sv
@@ -797,8 +797,18 @@
   task automatic test_low_snr();
     scan("low_snr");
 
-    // Weak data cells take every path metric past 256 and leave the last CRC bit to the traceback start
+    // Weak data cells take every path metric past 256 and leave the last CRC bit to the traceback start. Their tail
+    // ends in state 1, so the traceback from state 0 fails both CRCs.
     scan("weak_cells");
+
+    // Noise moves the best final state off state 0, where the tails end
+    scan("zero_tail");
+
+    // Noise at the start of the FAC, where only the advantage of state 0 keeps the path
+    scan("start_advantage");
+
+    // Weak fine symbols at shift 0 and 3 dB, where a soft value off by 512 LSB loses the FAC
+    scan("low_scale");
   endtask
 
   task automatic test_ring_regs();
@@ -1176,7 +1186,7 @@
       "ecc":          watchdog_us = 6000.0;
       "reset_core":   watchdog_us = 4500.0;
       "reset_min":    watchdog_us = 13000.0;
-      "low_snr":      watchdog_us = 6500.0;
+      "low_snr":      watchdog_us = 16500.0;
       default:        watchdog_us = 3500.0;
     endcase
     $display("[%0.0f ns] run %s, core clock %0.3f ns", $realtime, test_name, core_period);
diff -ruN a/tb/drm_tb_pkg.sv b/tb/drm_tb_pkg.sv
--- a/tb/drm_tb_pkg.sv
+++ b/tb/drm_tb_pkg.sv
@@ -51,15 +51,15 @@
     $display("[%0.0f ns] FAIL %s", $realtime, message);
   endfunction
 
-  // Read a case's expect.txt into the expected table
+  // Read a case's expectations for ECO A into the expected table
   function automatic void load_expect(string name);
     int fd;
     int count;
     string key;
     longint value;
-    fd = $fopen({"tests/cases/", name, "/expect.txt"}, "r");
+    fd = $fopen({"tests/cases/", name, "/expect_eco_a.txt"}, "r");
     if (fd == 0) begin
-      fail({"cannot open expect.txt of ", name});
+      fail({"cannot open expect_eco_a.txt of ", name});
       return;
     end
     while (!$feof(fd)) begin
diff -ruN a/tb/units/viterbi_tb.sv b/tb/units/viterbi_tb.sv
--- a/tb/units/viterbi_tb.sv
+++ b/tb/units/viterbi_tb.sv
@@ -169,9 +169,9 @@
 
   // Encode, puncture, damage and store the block in the deinterleaver model.
   // A kept bit is flipped, weakened or erased with the given rates in per mille.
-  // Every state starts at metric 0 and traceback starts from the best state, so
-  // both ends of a block are weakly protected. A block that must decode correctly
-  // is damaged only margin steps away from either end.
+  // State 0 starts 256 ahead and traceback starts from state 0, so both ends of a
+  // block are protected by the known encoder state. A block that must decode
+  // correctly is still damaged only margin steps away from either end.
   task automatic send_block(bit sdc, int flip_rate, int weak_rate, int erase_rate, int flip_limit, int margin);
     bit [5:0] state;
     bit [6:0] window;
@@ -221,12 +221,11 @@
     int        candidate [2];
     bit [6:0]  window;
     bit [3:0]  field;
-    int        best;
     bit [5:0]  state;
     bit [15:0] register;
     bit        decoded_data [72];
     for (int s = 0; s < 64; s++) begin
-      metric[s] = 0;
+      metric[s] = (s == 0) ? -256 : 0;
     end
     for (int k = 0; k < step_count(sdc); k++) begin
       for (int t = 0; t < 64; t++) begin
@@ -246,13 +245,7 @@
       end
       metric = metric_next;
     end
-    best = 0;
-    for (int s = 1; s < 64; s++) begin
-      if (metric[s] < metric[best]) begin
-        best = s;
-      end
-    end
-    state = 6'(best);
+    state = '0;
     for (int k = step_count(sdc) - 1; k >= 0; k--) begin
       ref_bit[k] = state[5];
       state = {state[4:0], decision[k][state]};
