--- a/rtl/top/dwc_apb_regs.sv
+++ b/rtl/top/dwc_apb_regs.sv
@@ -117,7 +117,7 @@
   assign shape_held        = write_q & (select_mode | select_pw_shape | select_dw_shape) & start_queued_q;
   // A cancel is refused when no start is queued, when the queue sends its
   // start in the cancel's access phase, and when START[0] is written with it.
-  assign cancel_refused    = write_q & select_start & bit1_q & (bit0_q | ~start_queued_q | ~engine_busy);
+  assign cancel_refused    = write_q & select_start & bit1_q & (bit0_q | ~start_queued_q | ~status_busy);
 
   assign core_access = write_q ? (select_start | select_irq_status)
                                : (select_status | select_irq_status | select_word_count);
