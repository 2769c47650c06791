// Handshake flops and credit counts of the three data ports at the west end.
module dwc_skid_ctrl #(
  parameter int WGT_CREDITS  = 4,
  parameter int RES_PTR_BITS = 3
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       act_valid,
  output logic       act_ready,
  output logic       act_write,
  output logic [6:0] act_write_address,
  output logic       act_landed,
  input  logic [6:0] act_release,

  input  logic       wgt_valid,
  output logic       wgt_ready,
  output logic       wgt_write,
  input  logic       wgt_written,
  input  logic       wgt_release,

  input  logic       res_ready,
  output logic       res_valid,
  input  logic       res_push,
  input  logic       res_push_last,
  output logic       res_accepted,
  output logic       layer_done
);

  // ACTIVATION PORT
  // Every cycle with act_ready high takes one free ring entry. It is given
  // back two edges later if the registered pair shows that no beat came.
  // Entries that come back in this cycle already count for act_ready.
  logic       act_valid_q;
  logic       act_ready_q;
  logic       act_accept;
  logic       act_refused;
  logic       act_ready_next;
  logic [7:0] act_free_q;
  logic [7:0] act_free_now;
  logic [6:0] act_pointer_q;

  always_ff @(posedge clk) begin
    act_valid_q <= act_valid;
    act_ready_q <= act_ready;
  end

  assign act_accept     = act_valid_q & act_ready_q;
  assign act_refused    = act_ready_q & ~act_valid_q;
  assign act_free_now   = act_free_q + 8'(act_refused) + 8'(act_release);
  assign act_ready_next = act_free_now != 8'd0;

  // act_ready, wgt_ready and res_valid are cleared asynchronously, so that
  // no transfer happens on the edge at which the reset asserts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      act_ready <= 1'b0;
    else
      act_ready <= act_ready_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_free_q    <= 8'd128;
      act_pointer_q <= 7'd0;
    end else begin
      act_free_q    <= act_free_now - 8'(act_ready_next);
      act_pointer_q <= act_pointer_q + 7'(act_accept);
    end
  end

  assign act_write         = act_accept;
  assign act_write_address = act_pointer_q;

  // The write pipeline to the farthest bank is as long as the read
  // pipeline, so a beat may be read from the cycle after its write leaves.
  assign act_landed = act_accept;

  // WEIGHT PORT
  // A beat needs a free ring entry and a credit for the skid buffer at the
  // kernel buffer. The credit returns when the word is written.
  logic       wgt_valid_q;
  logic       wgt_ready_q;
  logic       wgt_accept;
  logic       wgt_refused;
  logic       wgt_ready_next;
  logic [8:0] wgt_free_q;
  logic [8:0] wgt_free_now;
  logic [3:0] wgt_credit_q;
  logic [3:0] wgt_credit_now;

  always_ff @(posedge clk) begin
    wgt_valid_q <= wgt_valid;
    wgt_ready_q <= wgt_ready;
  end

  assign wgt_accept     = wgt_valid_q & wgt_ready_q;
  assign wgt_refused    = wgt_ready_q & ~wgt_valid_q;
  assign wgt_free_now   = wgt_free_q + 9'(wgt_refused) + 9'(wgt_release);
  assign wgt_credit_now = wgt_credit_q + 4'(wgt_refused) + 4'(wgt_written);
  assign wgt_ready_next = (wgt_free_now != 9'd0) & (wgt_credit_now != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wgt_ready <= 1'b0;
    else
      wgt_ready <= wgt_ready_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_free_q   <= 9'd256;
      wgt_credit_q <= 4'(WGT_CREDITS);
    end else begin
      wgt_free_q   <= wgt_free_now - 9'(wgt_ready_next);
      wgt_credit_q <= wgt_credit_now - 4'(wgt_ready_next);
    end
  end

  assign wgt_write = wgt_accept;

  // RESULT PORT
  // This copy of the result queues holds the layer-end flag of each word.
  logic res_valid_next;
  logic res_last;
  logic res_ready_q;
  logic res_shown_q;
  logic res_shown_last_q;

  dwc_skid_res_slice #(
    .WIDTH    (1),
    .PTR_BITS (RES_PTR_BITS)
  ) u_res_last (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (res_push),
    .push_data      (res_push_last),
    .res_ready      (res_ready),
    .out_valid      (res_valid),
    .out_valid_next (res_valid_next),
    .out_data       (res_last)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= res_valid_next;
  end

  always_ff @(posedge clk) begin
    res_ready_q      <= res_ready;
    res_shown_q      <= res_valid;
    res_shown_last_q <= res_last;
  end

  assign res_accepted = res_ready_q & res_shown_q;
  assign layer_done   = res_accepted & res_shown_last_q;

endmodule
