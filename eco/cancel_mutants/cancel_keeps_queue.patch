--- a/rtl/top/dwc_apb_regs.sv
+++ b/rtl/top/dwc_apb_regs.sv
@@ -170,7 +170,7 @@
       start_queued_q <= 1'b0;
     else if (start_write & engine_busy)
       start_queued_q <= 1'b1;
-    else if (start_send | start_cancel)
+    else if (start_send)
       start_queued_q <= 1'b0;
   end
 
