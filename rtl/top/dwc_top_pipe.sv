// Register pipeline that delays a bus by a fixed number of cycles.
module dwc_top_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (STAGES == 0) begin : g_wire
    assign q = d;
  end else begin : g_regs
    logic [STAGES-1:0][WIDTH-1:0] stage_q;

    always_ff @(posedge clk) begin
      stage_q[0] <= d;
      for (int i = 1; i < STAGES; i++)
        stage_q[i] <= stage_q[i-1];
    end

    assign q = stage_q[STAGES-1];
  end

endmodule
