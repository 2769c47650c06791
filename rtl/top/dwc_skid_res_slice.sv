// Result word queue of one lane group and the output register that drives its pins.
module dwc_skid_res_slice #(
  parameter int WIDTH    = 16,
  parameter int PTR_BITS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             res_ready,       // raw pin
  input  logic             out_valid,       // this copy of res_valid
  output logic             out_valid_next,
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH = 1 << PTR_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [PTR_BITS-1:0]         write_ptr_q;
  logic [PTR_BITS-1:0]         read_ptr_q;
  logic [PTR_BITS:0]           count_q;
  logic                        nonempty_q;

  // QUEUE
  always_ff @(posedge clk) begin
    if (push)
      entry_q[write_ptr_q] <= push_data;
  end

  // res_ready arrives late over a long route, so both outcomes of the
  // count are prepared ahead and res_ready only selects between them.
  logic              pop_if_ready;
  logic              pop_if_held;
  logic [PTR_BITS:0] count_if_ready;
  logic [PTR_BITS:0] count_if_held;

  assign pop_if_ready   = nonempty_q;
  assign pop_if_held    = nonempty_q & ~out_valid;
  assign count_if_ready = count_q + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop_if_ready);
  assign count_if_held  = count_q + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop_if_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      nonempty_q  <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + PTR_BITS'(push);
      read_ptr_q  <= res_ready ? read_ptr_q + PTR_BITS'(pop_if_ready) : read_ptr_q + PTR_BITS'(pop_if_held);
      count_q     <= res_ready ? count_if_ready : count_if_held;
      nonempty_q  <= res_ready ? (count_if_ready != '0) : (count_if_held != '0);
    end
  end

  // OUTPUT REGISTER
  // res_ready is the last select in front of the flops, and both of its
  // inputs are ready long before it arrives.
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] kept;

  assign head           = entry_q[read_ptr_q];
  assign kept           = out_valid ? out_data : head;
  assign out_valid_next = res_ready ? nonempty_q : (out_valid | nonempty_q);

  always_ff @(posedge clk)
    out_data <= res_ready ? head : kept;

endmodule
