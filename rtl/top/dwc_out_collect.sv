// Collector that writes the words leaving u_tile7 into the filling output bank.
module dwc_out_collect #(
  parameter int PTR_BITS = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            mode,

  input  logic            tile_valid,      // act_in_valid of u_tile7
  input  logic            tile_word,       // depthwise: the advance carries a result word
  input  logic            tile_close,      // depthwise: the word closes the layer
  input  logic [127:0]    psum_data,
  input  logic [4:0]      psum_tok,

  output logic [1:0]      bank_write,
  output logic [7:0]      bank_write_address,
  output logic [127:0]    bank_write_data,

  output logic [1:0]      bank_handed,
  output logic [1:0]      bank_layer_end,
  output logic [1:0][7:0] bank_last_address,
  output logic            hand_now,
  output logic            hand_bank,
  output logic            hand_layer_end,
  output logic [7:0]      hand_last_address,
  input  logic            release_now,
  input  logic            release_bank
);

  localparam int DEPTH = 1 << PTR_BITS;

  // CAPTURE
  // advance_q repeats the tile's own registered valid, so u_tile7 moves its
  // row-3 registers at the edge that sets capture_q, and the new word is
  // taken at the edge after.
  logic       advance_q;
  logic       capture_q;
  logic [1:0] word_q;
  logic [1:0] close_q;
  logic       push;
  logic       push_close;
  logic [3:0] lane_keep;

  always_ff @(posedge clk) begin
    advance_q <= tile_valid;
    capture_q <= advance_q;
    word_q    <= {word_q[0], tile_word};
    close_q   <= {close_q[0], tile_close};
  end

  assign push       = capture_q & (mode ? word_q[1] : psum_tok[0]);
  assign push_close = mode ? close_q[1] : psum_tok[4];
  assign lane_keep  = psum_tok[3:0] | {4{~mode}};

  // WORD QUEUE
  // The sequencer issues a word only with a free place for it in the banks
  // or in this queue, so the queue never overflows.
  logic [DEPTH-1:0][127:0] data_q;
  logic [PTR_BITS-1:0]     write_ptr_q;
  logic [PTR_BITS-1:0]     read_ptr_q;
  logic [PTR_BITS:0]       count_q;
  logic [PTR_BITS:0]       count_next;
  logic                    nonempty_q;
  logic                    single_q;        // exactly one word queued
  logic                    close_pending_q;
  logic                    pop;
  logic                    head_close;

  always_ff @(posedge clk) begin
    if (push) begin
      for (int lane = 0; lane < 4; lane++)
        data_q[write_ptr_q][32*lane +: 32] <= psum_data[32*lane +: 32] & {32{lane_keep[lane]}};
    end
  end

  // The closing word is the last of its layer, and the next layer starts
  // only after it has left, so it is at the head when it is alone.
  assign head_close = close_pending_q & single_q;
  assign count_next = count_q + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);

  // BANK WRITE
  logic            fill_sel_q;
  logic [7:0]      fill_address_q;
  logic            fill_last_q;     // fill_address_q is 255
  logic [1:0]      handed_q;
  logic [1:0]      layer_end_q;
  logic [1:0][7:0] last_address_q;

  assign pop                = nonempty_q & ~handed_q[fill_sel_q];
  assign bank_write         = {pop & fill_sel_q, pop & ~fill_sel_q};
  assign bank_write_address = fill_address_q;
  assign bank_write_data    = data_q[read_ptr_q];

  assign hand_now          = pop & (fill_last_q | head_close);
  assign hand_bank         = fill_sel_q;
  assign hand_layer_end    = head_close;
  assign hand_last_address = fill_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q     <= '0;
      read_ptr_q      <= '0;
      count_q         <= '0;
      nonempty_q      <= 1'b0;
      single_q        <= 1'b0;
      close_pending_q <= 1'b0;
      fill_sel_q      <= 1'b0;
      fill_address_q  <= 8'd0;
      fill_last_q     <= 1'b0;
      handed_q        <= 2'b00;
    end else begin
      write_ptr_q <= write_ptr_q + PTR_BITS'(push);
      read_ptr_q  <= read_ptr_q + PTR_BITS'(pop);
      count_q     <= count_next;
      nonempty_q  <= count_next != '0;
      single_q    <= count_next == (PTR_BITS+1)'(1);

      if (push && push_close)
        close_pending_q <= 1'b1;
      else if (pop && head_close)
        close_pending_q <= 1'b0;

      if (hand_now) begin
        fill_sel_q     <= ~fill_sel_q;
        fill_address_q <= 8'd0;
        fill_last_q    <= 1'b0;
      end else if (pop) begin
        fill_address_q <= fill_address_q + 8'd1;
        fill_last_q    <= fill_address_q == 8'd254;
      end

      // The collector hands only a bank that the drain does not hold.
      if (hand_now)
        handed_q[hand_bank] <= 1'b1;
      if (release_now)
        handed_q[release_bank] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_now) begin
      last_address_q[hand_bank] <= fill_address_q;
      layer_end_q[hand_bank]    <= head_close;
    end
  end

  assign bank_handed       = handed_q;
  assign bank_layer_end    = layer_end_q;
  assign bank_last_address = last_address_q;

endmodule
