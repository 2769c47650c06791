// Signed int8 multiply-accumulate PE of the tile array.
module dwc_pe #(
  parameter bit DIAGONAL = 1'b0
) (
  input  logic               clk,
  input  logic               mode,        // 1 in depthwise layers
  input  logic               swap,        // load the shadow weight at this advance
  input  logic signed [7:0]  act_in,
  input  logic signed [7:0]  shadow,
  input  logic signed [7:0]  tap,         // depthwise tap, zero for PEs off the diagonal
  input  logic        [31:0] psum_above,
  output logic signed [15:0] product,
  output logic        [31:0] psum
);

  logic signed [7:0]  act_q;
  logic signed [7:0]  wact_q;
  logic signed [15:0] addend;

  always_ff @(posedge clk) begin
    act_q <= act_in;
  end

  // WEIGHT OPERAND
  always_ff @(posedge clk) begin
    if (mode)
      wact_q <= tap;
    else if (swap)
      wact_q <= shadow;
  end

  // MULTIPLY AND ADD
  always_ff @(posedge clk) begin
    product <= act_q * wact_q;
  end

  // A diagonal product feeds the register file in depthwise layers, so it is kept off the lane there.
  if (DIAGONAL) begin : g_diagonal
    assign addend = product & {16{~mode}};
  end else begin : g_lane
    assign addend = product;
  end

  always_ff @(posedge clk) begin
    psum <= psum_above + {{16{addend[15]}}, addend};
  end

endmodule
