// Clock ratio for the proof: every pclk period spans at least three clk edges.
module clock_ratio (
  input clk,
  input pclk
);

  reg       clk_q = 1'b0;
  reg       pclk_q = 1'b0;
  reg [1:0] clk_edges = 2'd0;  // after the last pclk edge, up to three

  wire clk_edge  = clk && !clk_q;
  wire pclk_edge = pclk && !pclk_q;

  always @($global_clock) begin
    clk_q  <= clk;
    pclk_q <= pclk;
    if (pclk_edge)
      clk_edges <= 2'd0;
    else if (clk_edge && clk_edges != 2'd3)
      clk_edges <= clk_edges + 2'd1;
  end

  // A clk edge in the same step as a pclk edge counts once, for the period
  // that this pclk edge ends.
  always @* begin
    if (pclk_edge)
      assume (clk_edges + clk_edge >= 3);
  end

endmodule
