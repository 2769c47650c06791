// Proof model of the reset synchronizer, whose release may take one edge more.
module dwc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_out
);

  (* anyseq *) logic late;

  logic [STAGES-1:0] stage_q;
  logic              held_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_q <= '0;
      held_q  <= 1'b0;
    end else if (!stage_q[0] && !held_q && late) begin
      held_q <= 1'b1;
    end else begin
      stage_q <= {stage_q[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n_out = stage_q[STAGES-1];

endmodule
