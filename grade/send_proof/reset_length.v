// Minimum length of a reset for the proof, in the edges that it must span.
module reset_length (
  input clk,
  input pclk,
  input arst_n
);

  // The state of the previous step of the proof. The global clock ticks at
  // every step, and only the Verilog reader takes it, so this file is read
  // as Verilog over its stub.
  reg clk_q = 1'b0;
  reg pclk_q = 1'b0;
  reg arst_q = 1'b0;

  // Edges while the reset is low: three of clk, then two of pclk
  reg [1:0] clk_edges = 2'd0;
  reg [1:0] pclk_edges = 2'd0;

  always @($global_clock) begin
    clk_q  <= clk;
    pclk_q <= pclk;
    arst_q <= arst_n;
    if (arst_n) begin
      clk_edges  <= 2'd0;
      pclk_edges <= 2'd0;
    end else begin
      if (clk && !clk_q && clk_edges != 2'd3)
        clk_edges <= clk_edges + 2'd1;
      if (pclk && !pclk_q && clk_edges == 2'd3 && pclk_edges != 2'd2)
        pclk_edges <= pclk_edges + 2'd1;
    end
  end

  // The proof starts in reset, and a reset ends only after those edges
  always @* begin
    if (!arst_q && !(clk_edges == 2'd3 && pclk_edges == 2'd2))
      assume (!arst_n);
  end

endmodule
