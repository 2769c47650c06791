--- a/rtl/top/dwc_apb_regs.sv
+++ b/rtl/top/dwc_apb_regs.sv
@@ -174,6 +174,15 @@
       start_queued_q <= 1'b0;
   end
 
+  logic cancelled_q;
+
+  always_ff @(posedge pclk) begin
+    if (!rst_n || core_in_reset || !engine_busy)
+      cancelled_q <= 1'b0;
+    else if (start_cancel)
+      cancelled_q <= 1'b1;
+  end
+
   // START COMMAND
   // The command stays in these flops until the next start is sent, which
   // waits until the core has taken this one.
@@ -204,7 +213,7 @@
       OFFSET_PW_SHAPE[11:2]:   read_data = {8'd0, sets_q, pixels_q};
       OFFSET_DW_SHAPE[11:2]:   read_data = {height_q, 10'd0, width_q};
       OFFSET_IRQ_ENABLE[11:2]: read_data[0] = irq_enable_q;
-      OFFSET_STATUS[11:2]:     read_data = {status_layers_done, 13'd0, start_queued_q, status_done_pending, engine_busy | start_queued_q};
+      OFFSET_STATUS[11:2]:     read_data = {status_layers_done, 13'd0, start_queued_q | cancelled_q, status_done_pending, engine_busy | start_queued_q};
       OFFSET_IRQ_STATUS[11:2]: read_data[0] = status_done_pending;
       OFFSET_WORD_COUNT[11:2]: read_data = status_word_count;
       default:                 read_data = '0;
