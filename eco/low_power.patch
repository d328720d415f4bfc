diff -ruN a/rtl/capture.sv b/rtl/capture.sv
--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -329,6 +329,7 @@
 
   sram_1p_1024x32 u_ring_lo (
     .clk    (clk),
+    .rst_n  (rst_n),
     .enable (ring_enable[0]),
     .write  (ring_write_enable[0]),
     .addr   (ring_addr[0]),
@@ -338,6 +339,7 @@
 
   sram_1p_1024x32 u_ring_hi (
     .clk    (clk),
+    .rst_n  (rst_n),
     .enable (ring_enable[1]),
     .write  (ring_write_enable[1]),
     .addr   (ring_addr[1]),
diff -ruN a/rtl/corrections.sv b/rtl/corrections.sv
--- a/rtl/corrections.sv
+++ b/rtl/corrections.sv
@@ -125,18 +125,26 @@
     end
   end
 
-  // Latch the inputs and run the shift-add multiply
+  // Latch the inputs
+  logic multiply_start;
+
+  assign multiply_start = (state == IDLE || state == RELEASE) && start;
+
+  always_ff @(posedge clk) begin
+    if (multiply_start) begin
+      work_tag    <= tag;
+      work_mode   <= mode;
+      work_timing <= timing;
+      offset_word <= {int_offset[9], int_offset, 16'd0} + {{11{frac_angle[15]}}, frac_angle};
+    end
+  end
+
+  // Run the shift-add multiply
+  // The clear sits under the load enable, because synthesis gates no bank whose clear overrides its enable.
   always_ff @(posedge clk) begin
-    if ((state == IDLE || state == RELEASE) && start) begin
-      work_tag     <= tag;
-      work_mode    <= mode;
-      work_timing  <= timing;
-      offset_word  <= {int_offset[9], int_offset, 16'd0} + {{11{frac_angle[15]}}, frac_angle};
-      product_high <= 29'd0;
-      round_bit    <= 1'b0;
-    end else if (state == MULTIPLY) begin
-      product_high <= {partial_sum[28], partial_sum[28:1]};
-      round_bit    <= partial_sum[0];
+    if (multiply_start || state == MULTIPLY) begin
+      product_high <= multiply_start ? 29'd0 : {partial_sum[28], partial_sum[28:1]};
+      round_bit    <= multiply_start ? 1'b0 : partial_sum[0];
     end
   end
 
diff -ruN a/rtl/demapper.sv b/rtl/demapper.sv
--- a/rtl/demapper.sv
+++ b/rtl/demapper.sv
@@ -105,6 +105,7 @@
 
   sram_1p_1024x16 u_deint_ram (
     .clk    (clk),
+    .rst_n  (rst_n),
     .enable (ram_enable),
     .write  (ram_write),
     .addr   (ram_addr),
diff -ruN a/rtl/equalizer.sv b/rtl/equalizer.sv
--- a/rtl/equalizer.sv
+++ b/rtl/equalizer.sv
@@ -141,6 +141,7 @@
   // Take the write data straight from the new estimate, which holds until the next reference lands
   sram_1p_256x32 u_gain_ram (
     .clk    (clk),
+    .rst_n  (rst_n),
     .enable (gain_enable),
     .write  (gain_write),
     .addr   (gain_addr),
@@ -330,6 +331,71 @@
     endcase
   end
 
+  // Accumulator
+  // It is written apart from the control block below, with an explicit enable, because synthesis finds no enable
+  // for it inside that block and clocks all 38 bits in every cycle.
+  logic               accumulator_load;
+  logic signed [37:0] accumulator_next;
+
+  always_comb begin
+    accumulator_load = 1'b0;
+    accumulator_next = accumulator;
+
+    // Land products, only while a symbol is in work
+    if (state != IDLE) begin
+      case (product_tag)
+        TAG_LOAD: begin
+          accumulator_load = 1'b1;
+          accumulator_next = 38'(product);
+        end
+        TAG_ADD, TAG_SIGNAL: begin
+          accumulator_load = 1'b1;
+          accumulator_next = accumulator + 38'(product);
+        end
+        TAG_SUBTRACT: begin
+          accumulator_load = 1'b1;
+          accumulator_next = accumulator - 38'(product);
+        end
+        default: begin
+        end
+      endcase
+    end
+
+    // Clear, divide and shift, in place of any product that lands
+    case (state)
+      DETECT_START, UPDATE_START: begin
+        accumulator_load = 1'b1;
+        accumulator_next = '0;
+      end
+      DIVIDE: begin
+        accumulator_load = 1'b1;
+        accumulator_next = {accumulator[36:0], quotient_bit};
+      end
+      NORMALIZE: begin
+        if (accumulator[37:13] != '0) begin
+          accumulator_load = 1'b1;
+          accumulator_next = accumulator >>> 1;
+        end
+      end
+      STREAM_SHIFT: begin
+        if (shift_count != '0) begin
+          accumulator_load = 1'b1;
+          accumulator_next = accumulator >>> 1;
+        end
+      end
+      default: begin
+      end
+    endcase
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      accumulator <= '0;
+    end else if (accumulator_load) begin
+      accumulator <= accumulator_next;
+    end
+  end
+
   // Control and datapath
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -360,7 +426,6 @@
       interpolated_q <= '0;
       gain_step_i <= '0;
       gain_step_q <= '0;
-      accumulator <= '0;
       remainder <= '0;
       divide_count <= '0;
       scale_shift <= '0;
@@ -389,13 +454,9 @@
       // Land products, only while a symbol is in work so that a new scan starts clean
       if (state != IDLE) begin
         case (product_tag)
-          TAG_LOAD: accumulator <= 38'(product);
-          TAG_ADD: accumulator <= accumulator + 38'(product);
-          TAG_SUBTRACT: accumulator <= accumulator - 38'(product);
           TAG_GAIN_I: gain_new_i <= rounded_gain;
           TAG_GAIN_Q: gain_new_q <= rounded_gain;
           TAG_SIGNAL: begin
-            accumulator <= accumulator + 38'(product);
             if (entry_valid) begin
               signal_sum <= sum_saturated;
             end
@@ -435,7 +496,6 @@
         DETECT_START: begin
           entry <= 8'(first_entry);
           carrier <= first_carrier;
-          accumulator <= '0;
           step <= '0;
           state <= DETECT;
         end
@@ -492,7 +552,6 @@
         UPDATE_START: begin
           entry <= 8'(first_entry);
           carrier <= first_carrier;
-          accumulator <= '0;
           reference_count <= '0;
           entry_valid <= written[loop_position];
           step <= '0;
@@ -558,7 +617,6 @@
         // cell_re and cell_im are Re and Im of Y conj(H), shifted right by the same S and clipped.
         // A noiseless 4-QAM cell thus has |cell_re| = |cell_im| = cell_scale / sqrt 2 at mean |H|^2.
         DIVIDE: begin
-          accumulator <= {accumulator[36:0], quotient_bit};
           remainder <= quotient_bit ? 7'(partial_remainder - {1'b0, reference_count}) : partial_remainder[6:0];
           divide_count <= divide_count + 6'd1;
           if (divide_count == 6'd37) begin
@@ -569,7 +627,6 @@
 
         NORMALIZE: begin
           if (accumulator[37:13] != '0) begin
-            accumulator <= accumulator >>> 1;
             scale_shift <= scale_shift + 5'd1;
           end else begin
             cell_scale <= accumulator[15:0];
@@ -658,7 +715,6 @@
         // Shift z by S, one bit per cycle
         STREAM_SHIFT: begin
           if (shift_count != '0) begin
-            accumulator <= accumulator >>> 1;
             shift_count <= shift_count - 5'd1;
           end else if (!imaginary) begin
             cell_re <= clipped_cell;
diff -ruN a/rtl/event_out.sv b/rtl/event_out.sv
--- a/rtl/event_out.sv
+++ b/rtl/event_out.sv
@@ -95,15 +95,37 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Pick the words and their slots
+  logic [32:0]      first_word;
+  logic [32:0]      second_word;
+  logic [DEPTH-1:0] write_first;
+  logic [DEPTH-1:0] write_second;
+
+  always_comb begin
     if (ecc_ready) begin
-      fifo_word[write_pointer] <= {1'b1, ecc_word0};
+      first_word = {1'b1, ecc_word0};
     end else if (block_ready) begin
-      fifo_word[write_pointer]        <= {1'b0, block_word0};
-      fifo_word[write_pointer + 4'd1] <= {1'b1, block_word1};
-    end else if (scan_ready) begin
-      fifo_word[write_pointer]        <= {1'b0, scan_word0};
-      fifo_word[write_pointer + 4'd1] <= {1'b1, scan_word1};
+      first_word = {1'b0, block_word0};
+    end else begin
+      first_word = {1'b0, scan_word0};
+    end
+    second_word = block_ready ? {1'b1, block_word1} : {1'b1, scan_word1};
+  end
+
+  always_comb begin
+    for (int slot = 0; slot < DEPTH; slot++) begin
+      write_first[slot]  = push_count != 2'd0 && write_pointer == 4'(slot);
+      write_second[slot] = push_count == 2'd2 && write_pointer + 4'd1 == 4'(slot);
+    end
+  end
+
+  // Write each slot under one enable
+  // The tlast bit shares the enable of its word, so that synthesis gates the whole word with one clock gate.
+  always_ff @(posedge clk) begin
+    for (int slot = 0; slot < DEPTH; slot++) begin
+      if (write_first[slot] || write_second[slot]) begin
+        fifo_word[slot] <= write_first[slot] ? first_word : second_word;
+      end
     end
   end
 
diff -ruN a/rtl/fft.sv b/rtl/fft.sv
--- a/rtl/fft.sv
+++ b/rtl/fft.sv
@@ -254,6 +254,7 @@
 
   sram_1p_1024x32 u_fft_ram (
     .clk   (clk),
+    .rst_n (rst_n),
     .enable(ram_enable),
     .write (ram_write),
     .addr  (ram_addr),
diff -ruN a/rtl/scorer.sv b/rtl/scorer.sv
--- a/rtl/scorer.sv
+++ b/rtl/scorer.sv
@@ -65,6 +65,7 @@
 
   sram_1p_256x48 u_table_ram (
     .clk    (clk),
+    .rst_n  (rst_n),
     .enable (mem_enable),
     .write  (mem_write),
     .addr   (mem_addr),
@@ -137,19 +138,23 @@
   end
 
   // Keep the error status of the table since its last clear
-  // Both registers load every cycle, with no enable, so that synthesis gates no clock for them and they stay on the
-  // frozen clock leaves.
   logic count_step;
 
   assign count_step = ecc_single && ecc_corrected_count != 8'd255;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      ecc_double_flag     <= 1'b0;
-      ecc_corrected_count <= '0;
+      ecc_double_flag <= 1'b0;
     end else begin
-      ecc_double_flag     <= ecc_double_flag || ecc_double;
-      ecc_corrected_count <= ecc_corrected_count + {7'd0, count_step};
+      ecc_double_flag <= ecc_double_flag || ecc_double;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ecc_corrected_count <= '0;
+    end else if (count_step) begin
+      ecc_corrected_count <= ecc_corrected_count + 8'd1;
     end
   end
 
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -532,7 +532,6 @@
       scan_entry      <= '0;
       scan_mode       <= '0;
       scan_occupancy  <= '0;
-      scan_service_id <= '0;
       scan_snr_db     <= '0;
       service_id      <= '0;
       update_start    <= 1'b0;
@@ -548,7 +547,6 @@
         scan_entry      <= '0;
         scan_mode       <= '0;
         scan_occupancy  <= '0;
-        scan_service_id <= '0;
         scan_snr_db     <= '0;
       end
 
@@ -565,8 +563,7 @@
         if (!viterbi_block) begin
           scan_fac_ok <= viterbi_crc_ok;
           if (viterbi_crc_ok) begin
-            scan_service_id <= decoded_service_id;
-            service_id      <= decoded_service_id;
+            service_id <= decoded_service_id;
           end
         end else begin
           scan_sdc_ok <= viterbi_crc_ok;
@@ -587,6 +584,24 @@
     end
   end
 
+  // Hold the service identifier of the scan
+  // This bank is written apart from the results above, so that synthesis finds its enable and gates its clock.
+  logic service_clear;
+  logic service_load;
+
+  assign service_clear = scan_state != ACQUIRE && scan_state_next == ACQUIRE;
+  assign service_load  = scan_state == DECODE && viterbi_done && !viterbi_block && viterbi_crc_ok;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      scan_service_id <= '0;
+    end else if (service_load) begin
+      scan_service_id <= decoded_service_id;
+    end else if (service_clear) begin
+      scan_service_id <= '0;
+    end
+  end
+
   assign update_fac_ok     = scan_fac_ok;
   assign update_sdc_ok     = scan_sdc_ok;
   assign update_service_id = scan_service_id;
diff -ruN a/rtl/sram_1p_1024x16.sv b/rtl/sram_1p_1024x16.sv
--- a/rtl/sram_1p_1024x16.sv
+++ b/rtl/sram_1p_1024x16.sv
@@ -2,6 +2,7 @@
 
 module sram_1p_1024x16 (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        enable,
   input  logic        write,
   input  logic [9:0]  addr,
@@ -13,11 +14,12 @@
   logic [15:0] macro_dout;
 
   // A_DLY high and BIST off, as the datasheet asks
+  // A_REN follows A_MEN, so reads stop while the macro is idle and writes still write through.
   RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (enable),
     .A_WEN       (write),
-    .A_REN       (1'b1),
+    .A_REN       (enable),
     .A_ADDR      (addr),
     .A_DIN       (wdata),
     .A_DLY       (1'b1),
@@ -33,9 +35,25 @@
     .A_BIST_BM   ('0)
   );
 
-  // Register the read data with no logic in front
+  // Flag each access
+  // The flag resets high, so that the register copies the output in every cycle of reset, as it did without it.
+  logic access_done;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      access_done <= 1'b1;
+    end else begin
+      access_done <= enable;
+    end
+  end
+
+  // Register the read data after an access
+  // The output changes only on an edge with A_MEN high, so a load in any other cycle would copy the same value.
+  // Synthesis gates the clock of this bank, which leaves no logic in front of its data pins.
   always_ff @(posedge clk) begin
-    rdata <= macro_dout;
+    if (access_done) begin
+      rdata <= macro_dout;
+    end
   end
 
 endmodule
diff -ruN a/rtl/sram_1p_1024x32.sv b/rtl/sram_1p_1024x32.sv
--- a/rtl/sram_1p_1024x32.sv
+++ b/rtl/sram_1p_1024x32.sv
@@ -2,6 +2,7 @@
 
 module sram_1p_1024x32 (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        enable,
   input  logic        write,
   input  logic [9:0]  addr,
@@ -12,11 +13,12 @@
   logic [31:0] macro_dout;
 
   // A_DLY high and BIST off, as the datasheet asks
+  // A_REN follows A_MEN, so reads stop while the macro is idle and writes still write through.
   RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (enable),
     .A_WEN       (write),
-    .A_REN       (1'b1),
+    .A_REN       (enable),
     .A_ADDR      (addr),
     .A_DIN       (wdata),
     .A_DLY       (1'b1),
@@ -32,9 +34,25 @@
     .A_BIST_BM   ('0)
   );
 
-  // Register the read data with no logic in front
+  // Flag each access
+  // The flag resets high, so that the register copies the output in every cycle of reset, as it did without it.
+  logic access_done;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      access_done <= 1'b1;
+    end else begin
+      access_done <= enable;
+    end
+  end
+
+  // Register the read data after an access
+  // The output changes only on an edge with A_MEN high, so a load in any other cycle would copy the same value.
+  // Synthesis gates the clock of this bank, which leaves no logic in front of its data pins.
   always_ff @(posedge clk) begin
-    rdata <= macro_dout;
+    if (access_done) begin
+      rdata <= macro_dout;
+    end
   end
 
 endmodule
diff -ruN a/rtl/sram_1p_256x32.sv b/rtl/sram_1p_256x32.sv
--- a/rtl/sram_1p_256x32.sv
+++ b/rtl/sram_1p_256x32.sv
@@ -2,6 +2,7 @@
 
 module sram_1p_256x32 (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  addr,
@@ -12,11 +13,12 @@
   logic [31:0] macro_dout;
 
   // A_DLY high and BIST off, as the datasheet asks
+  // A_REN follows A_MEN, so reads stop while the macro is idle and writes still write through.
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (enable),
     .A_WEN       (write),
-    .A_REN       (1'b1),
+    .A_REN       (enable),
     .A_ADDR      (addr),
     .A_DIN       (wdata),
     .A_DLY       (1'b1),
@@ -32,9 +34,25 @@
     .A_BIST_BM   ('0)
   );
 
-  // Register the read data with no logic in front
+  // Flag each access
+  // The flag resets high, so that the register copies the output in every cycle of reset, as it did without it.
+  logic access_done;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      access_done <= 1'b1;
+    end else begin
+      access_done <= enable;
+    end
+  end
+
+  // Register the read data after an access
+  // The output changes only on an edge with A_MEN high, so a load in any other cycle would copy the same value.
+  // Synthesis gates the clock of this bank, which leaves no logic in front of its data pins.
   always_ff @(posedge clk) begin
-    rdata <= macro_dout;
+    if (access_done) begin
+      rdata <= macro_dout;
+    end
   end
 
 endmodule
diff -ruN a/rtl/sram_1p_256x48.sv b/rtl/sram_1p_256x48.sv
--- a/rtl/sram_1p_256x48.sv
+++ b/rtl/sram_1p_256x48.sv
@@ -2,6 +2,7 @@
 
 module sram_1p_256x48 (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  addr,
@@ -12,11 +13,12 @@
   logic [47:0] macro_dout;
 
   // A_DLY high and BIST off, as the datasheet asks
+  // A_REN follows A_MEN, so reads stop while the macro is idle and writes still write through.
   RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (enable),
     .A_WEN       (write),
-    .A_REN       (1'b1),
+    .A_REN       (enable),
     .A_ADDR      (addr),
     .A_DIN       (wdata),
     .A_DLY       (1'b1),
@@ -32,9 +34,25 @@
     .A_BIST_BM   ('0)
   );
 
-  // Register the read data with no logic in front
+  // Flag each access
+  // The flag resets high, so that the register copies the output in every cycle of reset, as it did without it.
+  logic access_done;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      access_done <= 1'b1;
+    end else begin
+      access_done <= enable;
+    end
+  end
+
+  // Register the read data after an access
+  // The output changes only on an edge with A_MEN high, so a load in any other cycle would copy the same value.
+  // Synthesis gates the clock of this bank, which leaves no logic in front of its data pins.
   always_ff @(posedge clk) begin
-    rdata <= macro_dout;
+    if (access_done) begin
+      rdata <= macro_dout;
+    end
   end
 
 endmodule
