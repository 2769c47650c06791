// Weight skid buffer and write port of the kernel buffer at the east end.
module dwc_skid_wgt #(
  parameter int PTR_BITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,

  input  logic        read_enable,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic        written,
  output logic        chain_shift
);

  localparam int DEPTH = 1 << PTR_BITS;

  logic [DEPTH-1:0][63:0] entry_q;
  logic [PTR_BITS-1:0]    write_ptr_q;
  logic [PTR_BITS-1:0]    read_ptr_q;
  logic [PTR_BITS:0]      count_q;
  logic                   nonempty;
  logic                   push;
  logic                   pop;

  // PORT ARBITRATION
  // The chain read goes first. A word that meets a read, or finds older
  // words waiting, is queued and written in order.
  assign nonempty     = count_q != '0;
  assign write_enable = (nonempty | in_valid) & ~read_enable;
  assign write_data   = nonempty ? entry_q[read_ptr_q] : in_data;
  assign push         = in_valid & (read_enable | nonempty);
  assign pop          = write_enable & nonempty;

  // QUEUE
  always_ff @(posedge clk) begin
    if (push)
      entry_q[write_ptr_q] <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q   <= '0;
      read_ptr_q    <= '0;
      count_q       <= '0;
      write_address <= 8'd0;
    end else begin
      write_ptr_q   <= write_ptr_q + PTR_BITS'(push);
      read_ptr_q    <= read_ptr_q + PTR_BITS'(pop);
      count_q       <= count_q + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
      write_address <= write_address + 8'(write_enable);
    end
  end

  // WRITE COUNT AND CHAIN SHIFT
  // Read data lands in the buffer's output register two edges after the
  // read, which is when the chain of u_tile0 takes it.
  logic [1:0] read_q;

  always_ff @(posedge clk) begin
    written <= write_enable;
    read_q  <= {read_q[0], read_enable};
  end

  assign chain_shift = read_q[1];

endmodule
