// Four-state check that every control output of the top is known from the release of both resets on.
`timescale 1ns/1ps
module varna_dwc_xsim_tb;

  localparam realtime CLK_PERIOD   = 0.941;
  localparam realtime PCLK_PERIOD  = 10.0;
  localparam realtime PCLK_OFFSET  = 3.3;   // no pclk edge on a clk edge or on the reset edges
  localparam realtime RESET_START  = 20.3;
  localparam realtime RESET_LENGTH = 40.0;  // minimum length of either reset
  localparam int      CHECK_CYCLES = 600;   // clk cycles after the release
  localparam int      OUTPUTS      = 7;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         act_valid;
  logic [255:0] act_data;
  logic         wgt_valid;
  logic [63:0]  wgt_data;
  logic         res_ready;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic         scan_en;
  logic [8:0]   scan_in;

  logic         act_ready;
  logic         wgt_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [8:0]   scan_out;

  string        names [OUTPUTS] = '{"act_ready", "wgt_ready", "res_valid", "pready", "pslverr", "irq", "scan_out"};
  int           unknown [OUTPUTS];
  realtime      first_unknown [OUTPUTS];
  int           samples;
  bit           released;

  varna_dwc dut (.*);

  // CLOCKS
  // Both run from the start, and every flop, input and reset begins unknown.
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // RESETS
  // Inputs stay unknown until both resets assert together, and take idle
  // values from then on.
  initial begin
    #(RESET_START);
    rst_n     = 1'b0;
    presetn   = 1'b0;
    act_valid = 1'b0;
    act_data  = '0;
    wgt_valid = 1'b0;
    wgt_data  = '0;
    res_ready = 1'b1;
    psel      = 1'b0;
    penable   = 1'b0;
    pwrite    = 1'b0;
    paddr     = '0;
    pwdata    = '0;
    scan_en   = 1'b0;
    scan_in   = '0;
    #(RESET_LENGTH);
    rst_n    = 1'b1;
    presetn  = 1'b1;
    released = 1'b1;
  end

  // CHECKS
  // Sampled at both edges of both clocks and at the release itself.
  function automatic void sample();
    logic [OUTPUTS-1:0] known;
    known = {!$isunknown(scan_out), !$isunknown(irq), !$isunknown(pslverr), !$isunknown(pready),
             !$isunknown(res_valid), !$isunknown(wgt_ready), !$isunknown(act_ready)};
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!known[index]) begin
        if (unknown[index] == 0)
          first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end
  endfunction

  always @(clk or pclk or posedge released) begin
    if (released)
      sample();
  end

  initial begin
    wait (released);
    repeat (CHECK_CYCLES) @(posedge clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0)
        $display("PASS %s known in all %0d samples", names[index], samples);
      else
        $error("FAIL %s unknown in %0d of %0d samples, first at %.3f ns", names[index], unknown[index], samples,
               first_unknown[index]);
    end
    $display("reset_x_sim: checked %0d clk cycles and %0d samples from %.3f ns", CHECK_CYCLES, samples,
             RESET_START + RESET_LENGTH);
    $finish;
  end

endmodule
