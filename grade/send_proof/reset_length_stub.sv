// Declaration of reset_length for the SystemVerilog reader, which takes the body from reset_length.v.
module reset_length (
  input logic clk,
  input logic pclk,
  input logic arst_n
);
endmodule
