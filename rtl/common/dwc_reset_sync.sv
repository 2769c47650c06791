// Reset synchronizer with asynchronous assertion and synchronous release.
module dwc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage_q;

`ifdef DWC_SYNC_JITTER
  // METASTABILITY MODEL
  // For simulation only. A release may take one more cycle, as it can in
  // silicon when the first stage goes metastable. Each release draws one bit
  // of a shift register without reset, whose start state the simulator
  // randomizes.
  logic [15:0] draw_q;
  logic        held_q;

  always_ff @(posedge clk)
    draw_q <= {draw_q[14:0], draw_q[15] ^ draw_q[13] ^ draw_q[12] ^ draw_q[10] ^ (draw_q == '0)};

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_q <= '0;
      held_q  <= 1'b0;
    end else if (!stage_q[0] && !held_q && draw_q[0]) begin
      held_q <= 1'b1;
    end else begin
      stage_q <= {stage_q[STAGES-2:0], 1'b1};
    end
  end
`else
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      stage_q <= '0;
    else
      stage_q <= {stage_q[STAGES-2:0], 1'b1};
  end
`endif

  assign rst_n_out = stage_q[STAGES-1];

endmodule
