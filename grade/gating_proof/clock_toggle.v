// Clock of the gating proofs, which changes level at every step.
module clock_toggle (
  input clk
);

  // The global clock ticks at every step, and only the Verilog reader takes
  // it, so this file is read as Verilog over its stub. The clock starts low,
  // so every gate latch is transparent before the first edge.
  reg clk_q = 1'b1;

  always @($global_clock)
    clk_q <= clk;

  always @*
    assume (clk == !clk_q);

endmodule
