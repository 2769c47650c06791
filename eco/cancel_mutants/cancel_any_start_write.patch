--- a/rtl/top/dwc_apb_regs.sv
+++ b/rtl/top/dwc_apb_regs.sv
@@ -163,7 +163,7 @@
 
   assign start_write  = write_done & select_start & bit0_q;
   assign start_send   = start_queued_q & ~engine_busy;
-  assign start_cancel = write_done & select_start & bit1_q;
+  assign start_cancel = write_done & select_start;
 
   always_ff @(posedge pclk) begin
     if (!rst_n || core_in_reset)
