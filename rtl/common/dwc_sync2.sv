// Two-flop synchronizer for levels and toggles entering a clock domain.
module dwc_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

`ifdef DWC_SYNC_JITTER
  // METASTABILITY MODEL
  // For simulation only. A change may pass the first stage one cycle late, as
  // it can in silicon when that stage goes metastable. Each change draws one
  // bit of a shift register without reset, whose start state the simulator
  // randomizes.
  logic [15:0]      draw_q;
  logic [WIDTH-1:0] held_q;

  always_ff @(posedge clk)
    draw_q <= {draw_q[14:0], draw_q[15] ^ draw_q[13] ^ draw_q[12] ^ draw_q[10] ^ (draw_q == '0)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= '0;
      sync_q <= '0;
      held_q <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] != meta_q[i] && !held_q[i] && draw_q[i % 16]) begin
          held_q[i] <= 1'b1;
        end else begin
          meta_q[i] <= d[i];
          held_q[i] <= 1'b0;
        end
      end
      sync_q <= meta_q;
    end
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= '0;
      sync_q <= '0;
    end else begin
      meta_q <= d;
      sync_q <= meta_q;
    end
  end
`endif

  assign q = sync_q;

endmodule
