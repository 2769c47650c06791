package bank_full_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import varna_dwc_ref_pkg::*;
  import varna_dwc_bench_pkg::*;

  // FREEZE POINT
  // With results refused from the start of a pointwise layer, the ring fills
  // with 128 beats, the first 33 wavefronts carry no word, and 520 words fill
  // both output banks and the collector queue before the array stops.
  localparam int RING_ENTRIES   = 128;
  localparam int WORDLESS_WAVES = 33;
  localparam int RESULT_PLACES  = 2 * 256 + 8;
  localparam int FREEZE_BEATS   = RING_ENTRIES + WORDLESS_WAVES + RESULT_PLACES;
  localparam int BANK_WORDS     = 256;
  localparam int QUIET_CYCLES   = 300;
  localparam int FREEZE_LIMIT   = 20000;

  class bank_full_bench extends varna_dwc_bench;

    function new(virtual varna_dwc_tb_if bus);
      super.new(bus);
    endfunction

    // Returns once no beat has been taken for QUIET_CYCLES cycles.
    task automatic wait_quiet(dwc_layer layer);
      int seen;
      int quiet;
      int waited;
      seen = act_accepted;
      quiet = 0;
      waited = 0;
      while (quiet < QUIET_CYCLES) begin
        @(posedge vif.clk);
        waited++;
        if (act_accepted != seen) begin
          seen = act_accepted;
          quiet = 0;
        end
        else begin
          quiet++;
        end
        if (waited > FREEZE_LIMIT) fatal($sformatf("%s: beats still taken after %0d cycles", layer.name, FREEZE_LIMIT));
      end
    endtask

    // Refuses every result word from before the start until the beats have
    // stopped, then counts the beats taken since the layer was queued.
    task automatic check_freeze(dwc_layer layer);
      int id;
      int base;
      int taken;
      if (layer == null) return;
      if (layer.beat_count() <= FREEZE_BEATS) report_error($sformatf("%s: %0d beats cannot fill the banks", layer.name, layer.beat_count()));

      res_force_low = 1000000;
      clk_wait(2);
      base = act_accepted;
      id = queue_layer(layer);
      start_layer(layer);

      wait_quiet(layer);
      taken = act_accepted - base;
      note($sformatf("%s: %0d of %0d beats taken before the array froze, %0d expected", layer.name, taken, layer.beat_count(), FREEZE_BEATS));
      if (taken != FREEZE_BEATS) report_error($sformatf("%s: %0d beats taken while the port refused every word, the freeze point is %0d", layer.name, taken, FREEZE_BEATS));
      if (received[id] != 0) report_error($sformatf("%s: %0d result words accepted while res_ready was low", layer.name, received[id]));

      // Second fill: one bank drained and returned gives exactly 256 places.
      if (layer.beat_count() > FREEZE_BEATS + BANK_WORDS) begin
        res_force_low = 0;
        while (received[id] < BANK_WORDS) @(posedge vif.clk);
        res_force_low = 1000000;
        wait_quiet(layer);
        taken = act_accepted - base;
        note($sformatf("%s: %0d beats taken after one bank returned, %0d expected", layer.name, taken, FREEZE_BEATS + BANK_WORDS));
        if (taken != FREEZE_BEATS + BANK_WORDS) report_error($sformatf("%s: %0d beats taken after one bank returned, the freeze point is %0d", layer.name, taken, FREEZE_BEATS + BANK_WORDS));
      end

      res_force_low = 0;
      wait_layer(id);
    endtask

    task automatic run();
      vif.rst_n = 1'b1;
      vif.presetn = 1'b1;
      monitors_on = 0;
      vif.psel = 1'b0;
      vif.penable = 1'b0;
      vif.pwrite = 1'b0;
      vif.paddr = '0;
      vif.pwdata = '0;
      vif.act_valid = 1'b0;
      vif.act_data = '0;
      vif.wgt_valid = 1'b0;
      vif.wgt_data = '0;
      vif.res_ready = 1'b0;
      vif.scan_en = 1'b0;
      vif.scan_in = '0;
      cycle = 0;
      presetn_release_ns = -1000.0;
      core_release_ns = -1000.0;
      traffic_clean();
      shadow_reset();
      test_name = "bank_full";
      watchdog_ns = 400000.0;
      fork
        clk_process();
        pclk_process();
        count_core_resets();
        note_apb_release();
        note_core_release();
        watchdog();
      join_none
      note($sformatf("test %s, seed %0d, clk %0.3f ns (%0.3f high), pclk 10 ns from %0.3f ns", test_name, seed, period_ns, clk_high_ns, pclk_phase_ns));

      // Power-on reset
      #0.5;
      vif.rst_n = 1'b0;
      vif.presetn = 1'b0;
      #20.0;
      monitors_on = 1;
      #(100.0 + real'(rand_range(0, 999)) / 100.0);
      vif.presetn = 1'b1;
      #(real'(rand_range(0, 999)) / 1000.0);
      vif.rst_n = 1'b1;
      presetn_release_ns = $realtime;
      pclk_wait(6);

      check_freeze(need_case("pw_workload"));
      check_freeze(random_pw("pw_one_set", 1, 1024));
      check_freeze(random_pw("pw_twelve_sets", 12, 64));

      clk_wait(50);
      if (expected_queue.size() != 0) report_error($sformatf("%0d result words never arrived", expected_queue.size()));
      note($sformatf("%0d refused result words were checked in the following cycle", refused_checks));
      if (refused_checks == 0) report_error("no result word was refused, so the hold rule was not checked");
      finish_run();
    endtask

  endclass

endpackage

// The locked bench's module constructs its own bench class, so its wiring
// of the top is repeated here for the subclass.
module bank_full_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bank_full_pkg::*;

  varna_dwc_tb_if bus ();

  // DUT INPUTS
  logic         rst_n;
  logic         act_valid;
  logic [255:0] act_data;
  logic         wgt_valid;
  logic [63:0]  wgt_data;
  logic         res_ready;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic         scan_en;
  logic [8:0]   scan_in;

  varna_dwc dut (
    .clk       (bus.clk),
    .rst_n     (rst_n),
    .act_valid (act_valid),
    .act_ready (bus.act_ready),
    .act_data  (act_data),
    .wgt_valid (wgt_valid),
    .wgt_ready (bus.wgt_ready),
    .wgt_data  (wgt_data),
    .res_valid (bus.res_valid),
    .res_ready (res_ready),
    .res_data  (bus.res_data),
    .pclk      (bus.pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (bus.prdata),
    .pready    (bus.pready),
    .pslverr   (bus.pslverr),
    .irq       (bus.irq),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (bus.scan_out)
  );

  // The inputs reach the pins through module variables, because the
  // simulator does not schedule the resets and the logic behind them from
  // values written through a virtual interface.
  initial begin
    forever begin
      rst_n = bus.rst_n;
      act_valid = bus.act_valid;
      act_data = bus.act_data;
      wgt_valid = bus.wgt_valid;
      wgt_data = bus.wgt_data;
      res_ready = bus.res_ready;
      presetn = bus.presetn;
      psel = bus.psel;
      penable = bus.penable;
      pwrite = bus.pwrite;
      paddr = bus.paddr;
      pwdata = bus.pwdata;
      scan_en = bus.scan_en;
      scan_in = bus.scan_in;
      @(bus.rst_n or bus.act_valid or bus.act_data or bus.wgt_valid or bus.wgt_data or bus.res_ready or bus.presetn
        or bus.psel or bus.penable or bus.pwrite or bus.paddr or bus.pwdata or bus.scan_en or bus.scan_in);
    end
  end

  bank_full_bench bench;

  // CLOCKS
  initial begin
    bench = new(bus);
    bench.setup();
    fork
      forever begin
        bus.clk = 1'b0;
        #(bench.clk_low_ns);
        bus.clk = 1'b1;
        #(bench.clk_high_ns);
      end
      begin
        bus.pclk = 1'b0;
        #(bench.pclk_phase_ns);
        forever begin
          bus.pclk = 1'b1;
          #5.0;
          bus.pclk = 1'b0;
          #5.0;
        end
      end
      bench.run();
    join
  end

endmodule
