--- a/rtl/top/dwc_apb_regs.sv
+++ b/rtl/top/dwc_apb_regs.sv
@@ -60,7 +60,7 @@
     word_q   <= paddr;
     write_q  <= pwrite;
     bit0_q   <= pwdata[0];
-    bit1_q   <= pwdata[1];
+    bit1_q   <= pwdata[0];
   end
 
   // DECODE
