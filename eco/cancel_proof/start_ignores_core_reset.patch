--- a/rtl/top/dwc_apb_regs.sv
+++ b/rtl/top/dwc_apb_regs.sv
@@ -119,7 +119,7 @@
   // start in the cancel's access phase, and when START[0] is written with it.
   assign cancel_refused    = write_q & select_start & bit1_q & (bit0_q | ~start_queued_q | ~engine_busy);
 
-  assign core_access = write_q ? (select_start | select_irq_status)
+  assign core_access = write_q ? select_irq_status
                                : (select_status | select_irq_status | select_word_count);
 
   assign access_error = ~mapped | read_only_write | start_refused | shape_held | cancel_refused | (core_in_reset & core_access);
