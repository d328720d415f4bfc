diff -ruN a/rtl/drm_scanner.sv b/rtl/drm_scanner.sv
--- a/rtl/drm_scanner.sv
+++ b/rtl/drm_scanner.sv
@@ -388,10 +388,10 @@
   logic        ecc_valid;
   logic [7:0]  ecc_index;
   logic        ecc_ready;
-  /* verilator lint_off UNUSEDSIGNAL */
   logic        ecc_single;
   logic        ecc_double;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic        ecc_double_flag;
+  logic [7:0]  ecc_corrected_count;
 
   scorer u_scorer (
     .clk           (core_clk),
@@ -421,7 +421,9 @@
     .ecc_index     (ecc_index),
     .ecc_ready     (ecc_ready),
     .ecc_single    (ecc_single),
-    .ecc_double    (ecc_double)
+    .ecc_double    (ecc_double),
+    .ecc_double_flag     (ecc_double_flag),
+    .ecc_corrected_count (ecc_corrected_count)
   );
 
   // Register ring node
@@ -454,6 +456,8 @@
     .latch_data      (latch_data),
     .latch_single    (latch_single),
     .latch_double    (latch_double),
+    .ecc_double_flag     (ecc_double_flag),
+    .ecc_corrected_count (ecc_corrected_count),
     .ecc_inject      (ecc_inject),
     .inject_clear    (inject_clear),
     .busy            (busy),
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -19,6 +19,8 @@
   input  logic [40:0] latch_data,
   input  logic        latch_single,
   input  logic        latch_double,
+  input  logic        ecc_double_flag,
+  input  logic [7:0]  ecc_corrected_count,
   output logic [17:0] ecc_inject,
   input  logic        inject_clear,
   input  logic        busy,
@@ -328,6 +330,8 @@
     .latch_data     (latch_data),
     .latch_single   (latch_single),
     .latch_double   (latch_double),
+    .ecc_double_flag     (ecc_double_flag),
+    .ecc_corrected_count (ecc_corrected_count),
     .ecc_inject     (ecc_inject),
     .inject_clear   (inject_clear),
     .busy           (busy),
diff -ruN a/rtl/ring_node_registers.sv b/rtl/ring_node_registers.sv
--- a/rtl/ring_node_registers.sv
+++ b/rtl/ring_node_registers.sv
@@ -19,6 +19,8 @@
   input  logic [40:0] latch_data,
   input  logic        latch_single,
   input  logic        latch_double,
+  input  logic        ecc_double_flag,
+  input  logic [7:0]  ecc_corrected_count,
   output logic [17:0] ecc_inject,
   input  logic        inject_clear,
   input  logic        busy,
@@ -49,6 +51,8 @@
   localparam logic [7:0] ADDR_TABLE_INDEX   = 8'h08;
   localparam logic [7:0] ADDR_TABLE_LOW     = 8'h09;
   localparam logic [7:0] ADDR_TABLE_HIGH    = 8'h0A;
+  localparam logic [7:0] ADDR_ECC_DOUBLE    = 8'h0B;
+  localparam logic [7:0] ADDR_ECC_CORRECTED = 8'h0C;
   localparam logic [7:0] ADDR_ECC_INJECT    = 8'h0D;
 
   localparam logic [31:0] ID_VALUE = 32'h4452_4D01;
@@ -117,6 +121,8 @@
         ADDR_TABLE_INDEX: read_value <= {24'd0, latch_index};
         ADDR_TABLE_LOW:   read_value <= latch_data[31:0];
         ADDR_TABLE_HIGH:  read_value <= {latched, latch_double, latch_single, 20'd0, latch_data[40:32]};
+        ADDR_ECC_DOUBLE:    read_value <= {31'd0, ecc_double_flag};
+        ADDR_ECC_CORRECTED: read_value <= {24'd0, ecc_corrected_count};
         ADDR_ECC_INJECT:  read_value <= {14'd0, ecc_inject};
         default:          read_value <= '0;
       endcase
diff -ruN a/rtl/scorer.sv b/rtl/scorer.sv
--- a/rtl/scorer.sv
+++ b/rtl/scorer.sv
@@ -30,7 +30,9 @@
   output logic [7:0]  ecc_index,
   input  logic        ecc_ready,
   output logic        ecc_single,
-  output logic        ecc_double
+  output logic        ecc_double,
+  output logic        ecc_double_flag,
+  output logic [7:0]  ecc_corrected_count
 );
 
   typedef enum logic [3:0] {
@@ -134,6 +136,23 @@
     end
   end
 
+  // Keep the error status of the table since its last clear
+  // Both registers load every cycle, with no enable, so that synthesis gates no clock for them and they stay on the
+  // frozen clock leaves.
+  logic count_step;
+
+  assign count_step = ecc_single && ecc_corrected_count != 8'd255;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ecc_double_flag     <= 1'b0;
+      ecc_corrected_count <= '0;
+    end else begin
+      ecc_double_flag     <= ecc_double_flag || ecc_double;
+      ecc_corrected_count <= ecc_corrected_count + {7'd0, count_step};
+    end
+  end
+
   // Log2 of the sums in Q5.8
   function automatic logic [7:0] log_fraction(logic [4:0] index);
     case (index)
diff -ruN a/tb/drm_scanner_tb.sv b/tb/drm_scanner_tb.sv
--- a/tb/drm_scanner_tb.sv
+++ b/tb/drm_scanner_tb.sv
@@ -1156,6 +1156,176 @@
     scan("mode_c");
   endtask
 
+  // Table error status
+
+  task automatic expect_ecc_status(input int corrected, input bit double_seen, input string what);
+    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, corrected, {"ECC_CORRECTED ", what});
+    expect_register(REG_ECC_DOUBLE, 32'hFFFF_FFFF, double_seen, {"ECC_DOUBLE ", what});
+  endtask
+
+  // Read a status register with a packet that starts in the next ring cycle
+  task automatic read_ecc_at_once(input logic [7:0] address, input logic [31:0] value, input bit error_allowed,
+                                  input string what);
+    logic [7:0]  status;
+    logic [31:0] data;
+    @(negedge ring_clk);
+    ring.access(8'd0, 1'b0, address, 32'h0, 8'd0, -1, status, data);
+    $display("[%0.0f ns] read of 0x%02h in the first ring cycle %s: status 0x%02h, 0x%08h", $realtime, address, what,
+             status, data);
+    if (status == 8'h01 && data != value) fail($sformatf("register 0x%02h reads 0x%08h %s, expected 0x%08h", address,
+                                                         data, what, value));
+    if (status != 8'h01 && !error_allowed) fail($sformatf("read of 0x%02h %s returned status 0x%02h", address, what,
+                                                          status));
+  endtask
+
+  // Latch an entry, wait until LATCHED reads 1 and check the error flags of that read
+  task automatic latch_checked(input int entry, input logic [1:0] flags);
+    logic [31:0] high;
+    write(REG_TABLE_INDEX, entry);
+    for (int poll = 0; poll < 4; poll++) begin
+      read(REG_TABLE_HIGH, high);
+      if (high[31]) break;
+    end
+    if (!high[31]) fail($sformatf("entry %0d never latched", entry));
+    if (high[30:29] != flags) fail($sformatf("entry %0d latched with TABLE_HIGH 0x%08h, error flags %0b expected", entry,
+                                             high, flags));
+  endtask
+
+  // Finish a scan whose table update meets an entry with a double error, which sends ECC_ERROR before SCAN_DONE
+  task automatic finish_scan_past_double(string name, int double_entry, int entry, int flags);
+    event_t      taken [$];
+    logic [31:0] word;
+    events.wait_for(EVENT_SCAN_DONE, taken);
+    $display("[%0.0f ns] scan %s done with %0d events", $realtime, name, taken.size());
+    if (taken.size() != 4 || taken[0].kind != EVENT_BLOCK_DONE || taken[1].kind != EVENT_BLOCK_DONE ||
+        taken[2].kind != EVENT_ECC_ERROR) begin
+      fail($sformatf("scan sent %0d events, expected BLOCK_DONE, BLOCK_DONE, ECC_ERROR, SCAN_DONE", taken.size()));
+      return;
+    end
+    if (taken[2].word0 != ({4'h3, 8'(expect_value(name, "channel")), 20'd0} | (double_entry << 4)))
+      fail($sformatf("ECC_ERROR 0x%08h during the update, entry %0d expected", taken[2].word0, double_entry));
+    word = expect_value(name, "event_scan") | (entry << 4);
+    if (taken[3].word0 != word) fail($sformatf("SCAN_DONE 0x%08h, expected 0x%08h", taken[3].word0, word));
+    check_entry(name, entry, taken[3].word1[28:24], flags);
+  endtask
+
+  // Follows test_ecc, which leaves a double error in entry 0 after three reads that corrected a single error
+  task automatic test_ecc_status();
+    logic [7:0]  bytes [$];
+    logic [8:0]  returned [$];
+    logic [7:0]  status;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] previous;
+    bit          performed;
+    bit          scan_over;
+    int          reads;
+
+    fe.repeat_allowed = 1;
+    expect_ecc_status(3, 1, "after the single and double error runs");
+
+    $display("[%0.0f ns] writes to the status registers", $realtime);
+    write(REG_ECC_DOUBLE, 32'h0);
+    write(REG_ECC_CORRECTED, 32'h0);
+    write(REG_ECC_CORRECTED, 32'hFFFF_FFFF);
+    expect_ecc_status(3, 1, "after writes");
+
+    $display("[%0.0f ns] single error written over the entry with the double error", $realtime);
+    write(REG_ECC_INJECT, 32'h0001_0005);
+    start_scan("mode_d");
+    finish_scan_past_double("mode_d", 0, 0, 1);
+    table_service.delete();
+    table_channel.delete();
+    table_service.push_back(expect_value("mode_d", "service_id"));
+    table_channel.push_back(expect_value("mode_d", "channel"));
+    expect_ecc_status(4, 1, "after a latch of the corrected entry");
+
+    $display("[%0.0f ns] scan with no double error in the table, with a sample and a ring reset", $realtime);
+    entry_flags = 0;
+    start_scan("mode_c");
+    while (!(fe.raw_accepted >= 1500)) @(posedge ring_clk);
+    $display("[%0.0f ns] sample reset during the raw band", $realtime);
+    pulse_resets(0, SAMPLE_RESET_MIN, 0);
+    read_ecc_at_once(REG_ECC_CORRECTED, 4, 0, "after sample reset");
+    expect_ecc_status(4, 1, "after sample reset");
+
+    $display("[%0.0f ns] ring reset during a read of ECC_DOUBLE", $realtime);
+    ring.idle(10);
+    bytes = '{8'h00, 8'h00, REG_ECC_DOUBLE, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+    fork
+      ring.frame(bytes, 8, returned);
+      begin
+        ring.idle(5);
+        #11.0;
+        pulse_resets(0, 0, 300.0);
+      end
+    join
+    ring.idle(12);
+    @(negedge ring_clk);
+    pulse_resets(0, 0, RING_RESET_MIN);
+    bytes = '{8'h00, 8'h00, REG_ECC_DOUBLE, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+    ring.frame(bytes, -1, returned);
+    performed = returned[0][8] && returned[7][8] && returned[7][7:0] == 8'h01;
+    $display("[%0.0f ns] read in the first ring cycle after ring reset returned %0s", $realtime,
+             performed ? "done" : "without access");
+    if (performed && {returned[3][7:0], returned[4][7:0], returned[5][7:0], returned[6][7:0]} != 32'd1)
+      fail("ECC_DOUBLE read in the first ring cycle after ring reset did not return 1");
+    if (!performed && returned[7][8] && returned[7][7:0] != 8'h00) fail("cut frame returned with a status bit");
+    expect_ecc_status(4, 1, "after ring reset");
+
+    // Read ECC_CORRECTED back to back while the update reads entry 0
+    while (!(fe.scan_strobes == 2)) @(posedge ring_clk);
+    previous = 4;
+    fork
+      begin
+        finish_scan("mode_c");
+        scan_over = 1;
+      end
+      while (!scan_over) begin
+        read(REG_ECC_CORRECTED, value);
+        reads++;
+        if (value < previous || value > 5)
+          fail($sformatf("ECC_CORRECTED read 0x%08h during the scan, after %0d", value, previous));
+        previous = value;
+      end
+    join
+    $display("[%0.0f ns] %0d reads of ECC_CORRECTED during the scan", $realtime, reads);
+    expect_ecc_status(5, 1, "after a scan that read no double error");
+
+    $display("[%0.0f ns] latches of the corrected entry up to the limit", $realtime);
+    for (int count = 6; count <= 257; count++) begin
+      latch_checked(0, 2'b01);
+      expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, count > 255 ? 255 : count, "ECC_CORRECTED after a latch");
+    end
+    latch_checked(1, 2'b00);
+    latch_checked(2, 2'b00);
+    expect_ecc_status(255, 1, "after latches of clean entries");
+
+    $display("[%0.0f ns] core reset during a scan and a read", $realtime);
+    start_scan("mode_c");
+    while (!(fe.raw_accepted >= 1000)) @(posedge ring_clk);
+    ring.idle(10);
+    fork
+      ring.access(8'd0, 1'b0, REG_ECC_CORRECTED, 32'h0, 8'd0, 8, status, data);
+      begin
+        ring.idle(4);
+        pulse_resets(1000.0, 0, 0);
+      end
+    join
+    $display("[%0.0f ns] read across the core reset: status 0x%02h, 0x%08h", $realtime, status, data);
+    if (status == 8'h01 && data != 255) fail($sformatf("read across core reset returned 0x%08h", data));
+    read_ecc_at_once(REG_ECC_DOUBLE, 0, 1, "after core reset");
+    read(REG_ECC_CORRECTED, value);
+    read(REG_STATUS, data);
+    $display("[%0.0f ns] ECC_CORRECTED 0x%08h with TABLE_READY %0b", $realtime, value, data[1]);
+    if (value != 0) fail($sformatf("ECC_CORRECTED 0x%08h after core reset", value));
+    fe.flush();
+    wait_table_ready();
+    expect_ecc_status(0, 0, "after core reset");
+    ring.idle(50);
+    if (events.events.size() != 0) fail("event from a scan stopped by core reset");
+  endtask
+
   // Watchdog
   initial begin
     logic [31:0] status;
@@ -1183,7 +1353,7 @@
       "mode_d":       watchdog_us = 5500.0;
       "nosignal":     watchdog_us = 2500.0;
       "ring_regs":    watchdog_us = 500.0;
-      "ecc":          watchdog_us = 6000.0;
+      "ecc":          watchdog_us = 13000.0;
       "reset_core":   watchdog_us = 4500.0;
       "reset_min":    watchdog_us = 13000.0;
       "low_snr":      watchdog_us = 16500.0;
@@ -1217,7 +1387,10 @@
       end
       "nosignal":     test_nosignal();
       "ring_regs":    test_ring_regs();
-      "ecc":          test_ecc();
+      "ecc": begin
+        test_ecc();
+        test_ecc_status();
+      end
       "stale_tag":    test_stale_tag();
       "reset_core":   test_reset_core();
       "reset_sample": test_reset_sample();
diff -ruN a/tb/units/ring_node_tb.sv b/tb/units/ring_node_tb.sv
--- a/tb/units/ring_node_tb.sv
+++ b/tb/units/ring_node_tb.sv
@@ -23,6 +23,8 @@
   logic [40:0] latch_data = '0;
   logic        latch_single = 1'b0;
   logic        latch_double = 1'b0;
+  logic        ecc_double_flag = 1'b1;
+  logic [7:0]  ecc_corrected_count = 8'hA5;
   logic [17:0] ecc_inject;
   logic        inject_clear = 1'b0;
   logic        busy = 1'b1;
@@ -196,8 +198,8 @@
     expect_read(8'h05, 32'h0012_3456, "SERVICE");
     expect_read(8'h06, 32'd78, "DEC_STEPS");
     expect_read(8'h07, 32'd79, "DEC_CYCLES");
-    expect_read(8'h0B, 32'd0, "ECC_DOUBLE");
-    expect_read(8'h0C, 32'd0, "ECC_CORRECTED");
+    expect_read(8'h0B, 32'd1, "ECC_DOUBLE");
+    expect_read(8'h0C, 32'hA5, "ECC_CORRECTED");
     expect_read(8'h3C, 32'd0, "unused address");
 
     $display("ring_node_tb: register writes");
diff -ruN a/tb/units/scorer_tb.sv b/tb/units/scorer_tb.sv
--- a/tb/units/scorer_tb.sv
+++ b/tb/units/scorer_tb.sv
@@ -32,6 +32,8 @@
   logic        ecc_ready = 1'b0;
   logic        ecc_single;
   logic        ecc_double;
+  logic        ecc_double_flag;
+  logic [7:0]  ecc_corrected_count;
 
   int errors = 0;
   int ecc_events = 0;
@@ -42,6 +44,22 @@
 
   scorer dut (.*);
 
+  // Follow the error status from the decode pulses, one cycle behind them
+  int corrected_expected = 0;
+  bit double_expected = 1'b0;
+
+  always @(posedge clk) begin
+    if (rst_n) begin
+      if (ecc_corrected_count != 8'(corrected_expected) || ecc_double_flag != double_expected) begin
+        errors++;
+        $display("FAIL %0t: error status %0d and %0b, expected %0d and %0b", $time, ecc_corrected_count,
+                 ecc_double_flag, corrected_expected, double_expected);
+      end
+      if (ecc_single && corrected_expected < 255) corrected_expected <= corrected_expected + 1;
+      if (ecc_double) double_expected <= 1'b1;
+    end
+  end
+
   // Stand-alone codec for the exhaustive checks
   logic [40:0] codec_data;
   logic [47:0] codec_code;
@@ -284,6 +302,10 @@
     check(latch_data == entry(24'h999999, 8'd2, snr_db, 1'b1) && !latch_single && !latch_double,
           "latch served after the update");
 
+    $display("scorer_tb: %0d corrected reads, double error %0s", ecc_corrected_count,
+             ecc_double_flag ? "seen" : "not seen");
+    check(ecc_corrected_count != 0 && ecc_double_flag, "error status reached by the runs");
+
     if (errors == 0) begin
       $display("scorer_tb: PASS");
     end else begin
