// Behaviour of the clock gate cell for the gating proofs, in place of the wrapper around the kit's cell.
module dwc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The cell latches its enable while the clock is low and ANDs the latch
  // with the clock, so a change of enable in the high phase never cuts or
  // lengthens a pulse.
  logic enable_latch;

  always_latch begin
    if (!clk)
      enable_latch = enable | scan_en;
  end

  assign gclk = clk & enable_latch;

endmodule
