--- a/rtl/top/dwc_apb_regs.sv
+++ b/rtl/top/dwc_apb_regs.sv
@@ -17,7 +17,6 @@
   input  logic [15:0] status_layers_done,
   input  logic [31:0] status_word_count,
   input  logic        start_busy,
-  input  logic        clear_busy,
 
   output logic        start_req,
   output logic        start_mode,
@@ -190,8 +189,11 @@
   end
 
   // INTERRUPT CLEAR
-  // A clear written while an earlier one is in flight is merged with it.
-  assign clear_req = write_done & select_irq_status & bit0_q & ~clear_busy;
+  // Every accepted clear flips the clear toggle. Two writes end at least two
+  // pclk cycles apart and a flip reaches the core within three clk edges, so
+  // a clear never meets the one before it in flight (the Varna-DWC
+  // specification, section Crossings and resets).
+  assign clear_req = write_done & select_irq_status & bit0_q;
 
   // READ DATA
   logic [31:0] read_data;
--- a/rtl/top/dwc_cdc.sv
+++ b/rtl/top/dwc_cdc.sv
@@ -15,7 +15,6 @@
   input  logic        clear_req,
   input  logic        irq_enable,
   output logic        start_busy,
-  output logic        clear_busy,
   output logic        core_in_reset,
   output logic        status_busy,
   output logic        status_done_pending,
@@ -128,9 +127,7 @@
   logic [15:0] snapshot_layers_done_q;
   logic [31:0] snapshot_word_count_q;
   logic        snapshot_start_ack_q;
-  logic        snapshot_clear_ack_q;
   logic        copy_start_ack_q;
-  logic        copy_clear_ack_q;
 
   dwc_sync2 u_status_req_sync (
     .clk   (clk),
@@ -148,8 +145,8 @@
       status_ack_q <= status_req_sync;
   end
 
-  // The start and clear acknowledgements travel in the snapshot, so the
-  // pclk side sees a handshake end only together with its effect. Two
+  // The start acknowledgement travels in the snapshot, so the pclk side
+  // sees the start handshake end only together with its effect. Two
   // synchronizers can resolve one edge apart, and a snapshot taken at the
   // edge after a pulse then counts the pulse itself. The sequencer must
   // raise busy and drop done pending at that edge.
@@ -162,7 +159,6 @@
       snapshot_layers_done_q  <= core_layers_done;
       snapshot_word_count_q   <= core_word_count;
       snapshot_start_ack_q    <= start_seen_q;
-      snapshot_clear_ack_q    <= clear_seen_q;
     end
   end
 
@@ -193,12 +189,10 @@
       status_layers_done  <= snapshot_layers_done_q;
       status_word_count   <= snapshot_word_count_q;
       copy_start_ack_q    <= snapshot_start_ack_q;
-      copy_clear_ack_q    <= snapshot_clear_ack_q;
     end
   end
 
   assign start_busy = start_toggle_q ^ copy_start_ack_q;
-  assign clear_busy = clear_toggle_q ^ copy_clear_ack_q;
 
   // LEVELS
   dwc_sync2 u_irq_enable_sync (
--- a/rtl/top/varna_dwc.sv
+++ b/rtl/top/varna_dwc.sv
@@ -98,7 +98,6 @@
   logic        clear_req;
   logic        apb_irq_enable;
   logic        start_busy;
-  logic        clear_busy;
   logic        core_in_reset;
   logic        status_busy;
   logic        status_done_pending;
@@ -135,7 +134,6 @@
     .status_layers_done  (status_layers_done),
     .status_word_count   (status_word_count),
     .start_busy          (start_busy),
-    .clear_busy          (clear_busy),
     .start_req           (start_req),
     .start_mode          (start_mode),
     .start_pixels        (start_pixels),
@@ -161,7 +159,6 @@
     .clear_req            (clear_req),
     .irq_enable           (apb_irq_enable),
     .start_busy           (start_busy),
-    .clear_busy           (clear_busy),
     .core_in_reset        (core_in_reset),
     .status_busy          (status_busy),
     .status_done_pending  (status_done_pending),
