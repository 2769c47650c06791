--- a/rtl/top/dwc_apb_regs.sv
+++ b/rtl/top/dwc_apb_regs.sv
@@ -154,7 +154,7 @@
   logic start_send;
 
   assign start_write = write_done & select_start & bit0_q;
-  assign start_send  = start_queued_q & ~engine_busy;
+  assign start_send  = start_queued_q & ~status_busy;
 
   always_ff @(posedge pclk) begin
     if (!rst_n || core_in_reset)
