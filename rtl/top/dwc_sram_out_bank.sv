// Output bank of 256 x 128 bits, a module of its own since a parameter could pick its macro only by renaming u_mem.
module dwc_sram_out_bank (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The macro has one port. A read takes it, and a write in the same cycle
  // is not performed, so the caller keeps that write pending.
  logic         port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [127:0] macro_read_data;

  assign port_enable  = read_enable | write_enable;
  assign port_write   = write_enable & ~read_enable;
  assign port_address = read_enable ? read_address : write_address;

  fakeram_256x128 u_mem (
    .clk     (clk),
    .ce_in   (port_enable),
    .we_in   (port_write),
    .addr_in (port_address),
    .wd_in   (write_data),
    .rd_out  (macro_read_data)
  );

  // An address launched at edge t is read by the macro at t + 1 and lands
  // in this register at t + 2.
  always_ff @(posedge clk)
    read_data <= macro_read_data;

endmodule
