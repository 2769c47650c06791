--- a/rtl/top/dwc_apb_regs.sv
+++ b/rtl/top/dwc_apb_regs.sv
@@ -157,7 +157,7 @@
   assign start_send  = start_queued_q & ~engine_busy;
 
   always_ff @(posedge pclk) begin
-    if (!rst_n || core_in_reset)
+    if (core_in_reset)
       start_queued_q <= 1'b0;
     else if (start_write & engine_busy)
       start_queued_q <= 1'b1;
