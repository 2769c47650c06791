// Declaration of clock_toggle for the SystemVerilog reader, which takes the body from clock_toggle.v.
module clock_toggle (
  input logic clk
);
endmodule
