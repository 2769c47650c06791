// Proof model of the two-flop synchronizer, in which a change may pass one edge late.
module dwc_sync2 #(
  parameter int WIDTH = 1,
  parameter int LATE = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A first stage that goes metastable settles to the old or the new value,
  // so a change passes it on this edge or on the next. The choice is free
  // at every edge, and a change is never held twice.
  (* anyseq *) logic [WIDTH-1:0] late;

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;
  logic [WIDTH-1:0] held_q;
  logic [WIDTH-1:0] held2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= '0;
      sync_q <= '0;
      held_q <= '0;
      held2_q <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] != meta_q[i] && (LATE == 2 ? !held2_q[i] : !held_q[i]) && late[i]) begin
          held_q[i]  <= 1'b1;
          held2_q[i] <= held_q[i];
        end else begin
          meta_q[i]  <= d[i];
          held_q[i]  <= 1'b0;
          held2_q[i] <= 1'b0;
        end
      end
      sync_q <= meta_q;
    end
  end

  assign q = sync_q;

endmodule
