--- a/rtl/top/dwc_apb_regs.sv
+++ b/rtl/top/dwc_apb_regs.sv
@@ -40,7 +40,7 @@
   localparam logic [11:0] OFFSET_IRQ_STATUS = 12'h01C;
   localparam logic [11:0] OFFSET_WORD_COUNT = 12'h020;
 
-  localparam logic [31:0] ID_VALUE       = 32'h5644_0001;
+  localparam logic [31:0] ID_VALUE       = 32'h5644_0002;
   localparam logic [31:0] PW_SHAPE_RESET = 32'h0001_0040;
   localparam logic [31:0] DW_SHAPE_RESET = 32'h0003_0003;
 
@@ -98,20 +98,25 @@
   logic shape_invalid;
   logic read_only_write;
   logic start_refused;
+  logic shape_held;
   logic core_access;
   logic access_error;
   logic write_done;
+  logic start_queued_q;
+  logic engine_busy;
 
   assign pointwise_invalid = (pixels_q < 16'd64) | (sets_q == 8'd0);
   assign depthwise_invalid = (width_q < 6'd3) | (width_q > 6'd62) | (height_q < 16'd3);
   assign shape_invalid     = mode_q ? depthwise_invalid : pointwise_invalid;
   assign read_only_write   = write_q & (select_id | select_status | select_word_count);
-  assign start_refused     = write_q & select_start & bit0_q & (status_busy | start_busy | shape_invalid);
+  assign engine_busy       = status_busy | start_busy;
+  assign start_refused     = write_q & select_start & bit0_q & (start_queued_q | shape_invalid);
+  assign shape_held        = write_q & (select_mode | select_pw_shape | select_dw_shape) & start_queued_q;
 
   assign core_access = write_q ? (select_start | select_irq_status)
                                : (select_status | select_irq_status | select_word_count);
 
-  assign access_error = ~mapped | read_only_write | start_refused | (core_in_reset & core_access);
+  assign access_error = ~mapped | read_only_write | start_refused | shape_held | (core_in_reset & core_access);
   assign write_done   = access_q & write_q & ~access_error;
 
   // REGISTER WRITES
@@ -141,10 +146,29 @@
 
   assign irq_enable = irq_enable_q;
 
+  // START QUEUE
+  // A start accepted while the engine is busy waits here, and the shape
+  // registers are held until it is sent. It is sent in the first cycle in
+  // which a start written by the host would have been accepted.
+  logic start_write;
+  logic start_send;
+
+  assign start_write = write_done & select_start & bit0_q;
+  assign start_send  = start_queued_q & ~engine_busy;
+
+  always_ff @(posedge pclk) begin
+    if (!rst_n || core_in_reset)
+      start_queued_q <= 1'b0;
+    else if (start_write & engine_busy)
+      start_queued_q <= 1'b1;
+    else if (start_send)
+      start_queued_q <= 1'b0;
+  end
+
   // START COMMAND
-  // The command stays in these flops until the next accepted start, which
-  // is refused until the core has taken this one.
-  assign start_req = write_done & select_start & bit0_q;
+  // The command stays in these flops until the next start is sent, which
+  // waits until the core has taken this one.
+  assign start_req = (start_write & ~engine_busy) | start_send;
 
   always_ff @(posedge pclk) begin
     if (start_req) begin
@@ -171,7 +195,7 @@
       OFFSET_PW_SHAPE[11:2]:   read_data = {8'd0, sets_q, pixels_q};
       OFFSET_DW_SHAPE[11:2]:   read_data = {height_q, 10'd0, width_q};
       OFFSET_IRQ_ENABLE[11:2]: read_data[0] = irq_enable_q;
-      OFFSET_STATUS[11:2]:     read_data = {status_layers_done, 14'd0, status_done_pending, status_busy | start_busy};
+      OFFSET_STATUS[11:2]:     read_data = {status_layers_done, 13'd0, start_queued_q, status_done_pending, engine_busy | start_queued_q};
       OFFSET_IRQ_STATUS[11:2]: read_data[0] = status_done_pending;
       OFFSET_WORD_COUNT[11:2]: read_data = status_word_count;
       default:                 read_data = '0;
