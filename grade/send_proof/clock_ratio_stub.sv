// Declaration of clock_ratio for the SystemVerilog reader, which takes the body from clock_ratio.v.
module clock_ratio (
  input logic clk,
  input logic pclk
);
endmodule
