// Input-row bank of 128 x 64 bits with a registered read port.
module dwc_sram_act_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_read_data;

  fakeregfile_128x64 u_mem (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_read_data)
  );

  // An address launched at edge t is read by the macro at t + 1 and lands
  // in this register at t + 2.
  always_ff @(posedge clk)
    read_data <= macro_read_data;

endmodule
