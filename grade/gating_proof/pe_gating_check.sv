// PE off the diagonal with a gated operand clock against the grade's PE, under the operand gate's enable.
module pe_gating_check (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              mode,
  input  logic              swap,
  input  logic signed [7:0] act_in,
  input  logic signed [7:0] shadow,
  input  logic       [31:0] psum_above
);

  // CLOCKS
  // The row gate opens at every advance and in reset. The operand gate
  // takes the enable that the tile task proves for it, in terms of a count
  // of depthwise advances kept here.
  logic       row_clk;
  logic       operand_clk;
  logic [1:0] depthwise_advances;
  logic       operands_stopped;

  clock_toggle u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      depthwise_advances <= 2'd0;
    else if (advance && !mode)
      depthwise_advances <= 2'd0;
    else if (advance && depthwise_advances != 2'd2)
      depthwise_advances <= depthwise_advances + 2'd1;
  end

  assign operands_stopped = mode && depthwise_advances == 2'd2;

  dwc_clock_gate u_cg_row (
    .clk     (clk),
    .enable  (advance || !rst_n),
    .scan_en (1'b0),
    .gclk    (row_clk)
  );

  dwc_clock_gate u_cg_operand (
    .clk     (clk),
    .enable  ((advance && !operands_stopped) || !rst_n),
    .scan_en (1'b0),
    .gclk    (operand_clk)
  );

  // BOTH PES
  logic signed [15:0] gated_product;
  logic        [31:0] gated_psum;
  logic signed [15:0] grade_product;
  logic        [31:0] grade_psum;

  dwc_pe #(
    .DIAGONAL (1'b0)
  ) u_gated (
    .clk         (row_clk),
    .operand_clk (operand_clk),
    .mode        (mode),
    .swap        (swap),
    .act_in      (act_in),
    .shadow      (shadow),
    .tap         (8'd0),
    .psum_above  (psum_above),
    .product     (gated_product),
    .psum        (gated_psum)
  );

  dwc_pe_grade #(
    .DIAGONAL (1'b0)
  ) u_grade (
    .clk        (row_clk),
    .mode       (mode),
    .swap       (swap),
    .act_in     (act_in),
    .shadow     (shadow),
    .tap        (8'd0),
    .psum_above (psum_above),
    .product    (grade_product),
    .psum       (grade_psum)
  );

  // POWER-UP STATE
  // Both PEs start free but equal, and the proof starts with reset low at
  // the first edge.
  logic clk_started = 1'b0;

  always_ff @(posedge clk)
    clk_started <= 1'b1;

  `define SAME(path) (u_gated.path == u_grade.path)

  always_comb begin
    if (!clk_started) begin
      assume (!rst_n);
      assume (`SAME(act_q) && `SAME(wact_q) && `SAME(product) && `SAME(psum));
    end
  end

  // OUTPUTS AND STATE
  // The activation operand may differ from the stop of the operand gate to
  // the next pointwise advance, while the weight and the product are zero.
  always_comb begin
    if (clk_started) begin
      same_outputs: assert (gated_product == grade_product && gated_psum == grade_psum);
      same_weight: assert (`SAME(wact_q));
      same_activation: assert (depthwise_advances == 2'd2 || `SAME(act_q));
      advance_count: assert (depthwise_advances != 2'd3);
      if (depthwise_advances != 2'd0)
        zero_weight: assert (u_gated.wact_q == 8'sd0);
      if (depthwise_advances == 2'd2)
        zero_product: assert (u_gated.product == 16'sd0);
    end
  end

  `undef SAME

endmodule
