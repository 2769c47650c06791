--- a/tests/unit/apb_cdc_tb.sv
+++ b/tests/unit/apb_cdc_tb.sv
@@ -9,6 +9,8 @@
   localparam int SWEEP_STEP   = 347;
   localparam int SWEEP_SPAN   = 120000;
   localparam int COPY_LAG_MAX = 8 * PCLK_PERIOD;
+  localparam int CLK_PERIOD   = CLK_HIGH + CLK_LOW;
+  localparam int CLEAR_REACH_MAX = 5 * CLK_PERIOD;
 
   localparam logic [11:0] ID          = 12'h000;
   localparam logic [11:0] MODE        = 12'h004;
@@ -72,7 +74,11 @@
   logic [15:0] status_layers_done;
   logic [31:0] status_word_count;
   logic        start_busy;
+`ifdef DWC_CLEAR_BUSY_PORTS
+  // Only to run the test against the RTL before the clear mend, whose
+  // clear handshake had a busy flag.
   logic        clear_busy;
+`endif
   logic        start_req;
   logic        start_mode;
   logic [15:0] start_pixels;
@@ -112,7 +118,9 @@
     .status_layers_done  (status_layers_done),
     .status_word_count   (status_word_count),
     .start_busy          (start_busy),
+`ifdef DWC_CLEAR_BUSY_PORTS
     .clear_busy          (clear_busy),
+`endif
     .start_req           (start_req),
     .start_mode          (start_mode),
     .start_pixels        (start_pixels),
@@ -138,7 +146,9 @@
     .clear_req            (clear_req),
     .irq_enable           (irq_enable),
     .start_busy           (start_busy),
+`ifdef DWC_CLEAR_BUSY_PORTS
     .clear_busy           (clear_busy),
+`endif
     .core_in_reset        (core_in_reset),
     .status_busy          (status_busy),
     .status_done_pending  (status_done_pending),
@@ -256,11 +266,27 @@
     end
   end
 
+  // irq as the sequencer drives it, done pending AND the enable from a flop
+  logic core_irq;
+
+  always_ff @(posedge clk) begin
+    if (!clk_rst_n)
+      core_irq <= 1'b0;
+    else
+      core_irq <= core_done_pending & core_irq_enable;
+  end
+
   // START AND CLEAR BOOKKEEPING
   logic [46:0] expected_commands[$];  // snapshots of accepted starts, oldest first
   int          start_count   = 0;
   bit          clear_allowed = 1'b0;
   int          clear_count   = 0;
+  // Every accepted clear reaches the core, where the model's done pending
+  // falls, by the fifth clk edge after the pclk edge that ends its write, so
+  // irq falls by the sixth (the Varna-DWC interface, section Interrupt).
+  time         clear_write_edge  = 0;
+  time         clear_reach_worst = 0;
+  time         clear_times[$];
 
   logic [46:0] layer_command;
 
@@ -282,7 +308,15 @@
     if (core_irq_clear && clk_rst_n) begin
       clear_count++;
       check(clear_allowed, "core interrupt clear without an accepted IRQ_STATUS write");
+      if (clear_allowed) begin
+        if ($time - clear_write_edge > clear_reach_worst)
+          clear_reach_worst = $time - clear_write_edge;
+        check($time - clear_write_edge <= time'(CLEAR_REACH_MAX),
+              $sformatf("clear reached the core %0d ps after the edge that ended its write",
+                        $time - clear_write_edge));
+      end
       clear_allowed = 1'b0;
+      clear_times.push_back($time);
     end
   end
 
@@ -307,9 +341,9 @@
     end
   end
 
-  // HANDSHAKE ENDS AGAINST THE COPY
-  // A handshake ends only with a copy that shows its effect. Layers here
-  // last far longer than a handshake, so busy must still be seen.
+  // HANDSHAKE END AGAINST THE COPY
+  // The start handshake ends only with a copy that shows its effect. Layers
+  // here last far longer than a handshake, so busy must still be seen.
   bit powered_up = 1'b0;
 
   always @(negedge start_busy) begin
@@ -317,10 +351,6 @@
       check(status_busy, "start handshake ended with a copy that shows the core idle");
   end
 
-  always @(negedge clear_busy) begin
-    if (powered_up && pclk_handshake_rst_n)
-      check(!status_done_pending, "clear handshake ended with a copy that shows done pending");
-  end
 
   // APB RESPONSE DURING RESET
   int pclk_edges_since_release = 0;
@@ -416,8 +446,10 @@
       accept_start();
     if (address[11:2] == START[11:2] && data[1] && !data[0] && expected_commands.size() > 0)
       void'(expected_commands.pop_back());
-    if (address[11:2] == IRQ_STATUS[11:2] && data[0])
-      clear_allowed = 1'b1;
+    if (address[11:2] == IRQ_STATUS[11:2] && data[0]) begin
+      clear_allowed    = 1'b1;
+      clear_write_edge = $time - 1;
+    end
   endtask
 
   task automatic write_reg(input logic [11:0] address, input logic [31:0] data,
@@ -449,15 +481,16 @@
     apb(1'b0, address, 32'h0, data, error, unused_waits);
   endtask
 
-  // Polls a status register until bit 0 reads as wanted and the handshake is
-  // no longer busy.
+  // Polls a status register until bit 0 reads as wanted and, unless it waits
+  // for a clear, which has no handshake end, the start handshake is no longer
+  // busy.
   task automatic poll(input logic [11:0] address, input logic bit0, input bit clear_handshake,
                       input int limit, input string failure);
     logic [31:0] data;
     logic        error;
     for (int polls = 0; polls <= limit; polls++) begin
       read_value(address, data, error);
-      if (!error && data[0] == bit0 && !(clear_handshake ? clear_busy : start_busy))
+      if (!error && data[0] == bit0 && (clear_handshake || !start_busy))
         return;
     end
     check(1'b0, $sformatf("%s after %0d polls", failure, limit));
@@ -686,19 +719,70 @@
     clear_done("status copy");
   endtask
 
-  task automatic test_clear_merge();
+  // Two clears back to back each reach the core, since the first has acted
+  // before the second is written.
+  task automatic test_clear_back_to_back();
     int clears_before;
-    wait_idle("clear merge");
-    write_reg(START, 32'h1, 1'b0, "START for the clear merge");
-    wait_done("clear merge");
+    step = "clears back to back";
+    wait_idle("clears back to back");
+    write_reg(START, 32'h1, 1'b0, "START for the clears back to back");
+    wait_done("clears back to back");
     clears_before = clear_count;
     write_reg(IRQ_STATUS, 32'h1, 1'b0, "first clear");
-    check(clear_busy, "clear not in flight after the first write");
-    write_reg(IRQ_STATUS, 32'h1, 1'b0, "second clear while the first is in flight");
-    wait (!clear_busy);
+    write_reg(IRQ_STATUS, 32'h1, 1'b0, "second clear, back to back");
     repeat (10) after_edge();
-    check(clear_count == clears_before + 1, $sformatf("%0d core clears for two merged writes", clear_count - clears_before));
-    read_reg(IRQ_STATUS, 32'h0, 1'b0, "IRQ_STATUS after the merged clear");
+    check(clear_count == clears_before + 2,
+          $sformatf("%0d core clears for two clears back to back", clear_count - clears_before));
+    read_reg(IRQ_STATUS, 32'h0, 1'b0, "IRQ_STATUS after two clears back to back");
+  endtask
+
+  // A clear written after an earlier clear has reached the core clears the
+  // done pending of a layer that ended in between: the first clear ends a
+  // layer's done pending, the next layer ends after that clear has reached
+  // the core, and the second clear, written two to twelve pclk cycles after
+  // the first, must lower irq and done pending within six clk cycles.
+  task automatic test_clear_after_clear();
+    time first_edge;
+    time second_edge;
+    time first_arrival;
+    time layer_end;
+    int  clears_before;
+    write_reg(IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE for a clear after a clear");
+    for (int spacing = 2; spacing <= 12; spacing++) begin
+      step = $sformatf("clear %0d pclk cycles after a clear", spacing);
+      wait_idle(step);
+      if (!status_done_pending) begin
+        write_reg(START, 32'h1, 1'b0, {step, ": START of the first layer"});
+        wait_done(step);
+        wait_idle(step);
+      end
+      write_reg(START, 32'h1, 1'b0, {step, ": START of the second layer"});
+      // The first clear's write ends two pclk edges after it is issued, and
+      // the layer then ends 10 to 20 clk cycles later.
+      do
+        after_edge();
+      while (!core_busy || remaining * CLK_PERIOD > 2 * PCLK_PERIOD + 20 * CLK_PERIOD);
+      clears_before = clear_count;
+      write_reg(IRQ_STATUS, 32'h1, 1'b0, {step, ": first clear"});
+      first_edge = $time - 1;
+      repeat (spacing - 2) after_edge();
+      write_reg(IRQ_STATUS, 32'h1, 1'b0, {step, ": second clear"});
+      second_edge = $time - 1;
+      layer_end     = done_rise_time;
+      first_arrival = (clear_times.size() > clears_before) ? clear_times[clears_before] : second_edge;
+      repeat (6) @(posedge clk);
+      #1;
+      check(layer_end > first_arrival && layer_end < second_edge,
+            $sformatf("%s: the layer did not end between the first clear's arrival and the second write (%0d, %0d and %0d ps after the first write)",
+                      step, first_arrival - first_edge, layer_end - first_edge, second_edge - first_edge));
+      check(!core_done_pending, {step, ": done pending six clk cycles after the second clear"});
+      check(!core_irq, {step, ": irq six clk cycles after the second clear"});
+      check(clear_count == clears_before + 2,
+            $sformatf("%s: %0d core clears for two clears", step, clear_count - clears_before));
+      repeat (9) after_edge();
+      read_reg(IRQ_STATUS, 32'h0, 1'b0, {step, ": IRQ_STATUS after the second clear"});
+    end
+    write_reg(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE after a clear after a clear");
   endtask
 
   task automatic test_core_reset_alone();
@@ -891,7 +975,7 @@
     join
     repeat (8) after_edge();
     wait_idle({what, ": settle"});
-    check(!start_busy && !clear_busy, {what, ": handshake left busy"});
+    check(!start_busy, {what, ": start handshake left busy"});
   endtask
 
   // Each reset in every phase of a start handshake
@@ -1209,7 +1293,8 @@
     test_start_checks();
     test_start_end(64);
     test_status_copy();
-    test_clear_merge();
+    test_clear_back_to_back();
+    test_clear_after_clear();
     test_core_reset_alone();
     test_core_release(RELEASE_ROUNDS);
     test_presetn_release(RELEASE_ROUNDS);
@@ -1225,6 +1310,7 @@
       $display("START under %s: %0d refused, %0d taken by the core, %0d lost",
                reset_name(which), refused_count[which], taken_count[which], lost_count[which]);
     $display("status copy lag, worst seen: %0d ps", copy_lag_worst);
+    $display("clear reach to the core, worst seen: %0d ps", clear_reach_worst);
     step = "synchronizer draws";
     for (which = 0; which < SYNCS; which++) begin
       $display("%s: %0d draws without the extra cycle, %0d with it",
