diff -ruN a/rtl/sram_1p_256x48.sv b/rtl/sram_1p_256x48.sv
--- a/rtl/sram_1p_256x48.sv	2026-12-26 14:39:50.282534023 +0000
+++ b/rtl/sram_1p_256x48.sv	2026-12-26 14:39:50.640276001 +0000
@@ -42,7 +42,7 @@
     if (!rst_n) begin
       access_done <= 1'b1;
     end else begin
-      access_done <= enable;
+      access_done <= enable && !write;
     end
   end
 
