--- a/rtl/top/dwc_apb_regs.sv
+++ b/rtl/top/dwc_apb_regs.sv
@@ -40,7 +40,7 @@
   localparam logic [11:0] OFFSET_IRQ_STATUS = 12'h01C;
   localparam logic [11:0] OFFSET_WORD_COUNT = 12'h020;
 
-  localparam logic [31:0] ID_VALUE       = 32'h5644_0002;
+  localparam logic [31:0] ID_VALUE       = 32'h5644_0003;
   localparam logic [31:0] PW_SHAPE_RESET = 32'h0001_0040;
   localparam logic [31:0] DW_SHAPE_RESET = 32'h0003_0003;
 
@@ -53,12 +53,14 @@
   logic [11:2] word_q;
   logic        write_q;
   logic        bit0_q;
+  logic        bit1_q;
 
   always_ff @(posedge pclk) begin
     access_q <= psel & (~penable | ~pready);
     word_q   <= paddr;
     write_q  <= pwrite;
     bit0_q   <= pwdata[0];
+    bit1_q   <= pwdata[1];
   end
 
   // DECODE
@@ -99,6 +101,7 @@
   logic read_only_write;
   logic start_refused;
   logic shape_held;
+  logic cancel_refused;
   logic core_access;
   logic access_error;
   logic write_done;
@@ -112,11 +115,14 @@
   assign engine_busy       = status_busy | start_busy;
   assign start_refused     = write_q & select_start & bit0_q & (start_queued_q | shape_invalid);
   assign shape_held        = write_q & (select_mode | select_pw_shape | select_dw_shape) & start_queued_q;
+  // A cancel is refused when no start is queued, when the queue sends its
+  // start in the cancel's access phase, and when START[0] is written with it.
+  assign cancel_refused    = write_q & select_start & bit1_q & (bit0_q | ~start_queued_q | ~engine_busy);
 
   assign core_access = write_q ? (select_start | select_irq_status)
                                : (select_status | select_irq_status | select_word_count);
 
-  assign access_error = ~mapped | read_only_write | start_refused | shape_held | (core_in_reset & core_access);
+  assign access_error = ~mapped | read_only_write | start_refused | shape_held | cancel_refused | (core_in_reset & core_access);
   assign write_done   = access_q & write_q & ~access_error;
 
   // REGISTER WRITES
@@ -149,19 +155,22 @@
   // START QUEUE
   // A start accepted while the engine is busy waits here, and the shape
   // registers are held until it is sent. It is sent in the first cycle in
-  // which a start written by the host would have been accepted.
+  // which a start written by the host would have been accepted, unless an
+  // accepted cancel removes it first.
   logic start_write;
   logic start_send;
+  logic start_cancel;
 
-  assign start_write = write_done & select_start & bit0_q;
-  assign start_send  = start_queued_q & ~engine_busy;
+  assign start_write  = write_done & select_start & bit0_q;
+  assign start_send   = start_queued_q & ~engine_busy;
+  assign start_cancel = write_done & select_start & bit1_q;
 
   always_ff @(posedge pclk) begin
     if (!rst_n || core_in_reset)
       start_queued_q <= 1'b0;
     else if (start_write & engine_busy)
       start_queued_q <= 1'b1;
-    else if (start_send)
+    else if (start_send | start_cancel)
       start_queued_q <= 1'b0;
   end
 
