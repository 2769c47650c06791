// Layer sequencer that issues wavefronts, loads the weight chain and keeps the layer status.
module dwc_seq #(
  parameter int OUT_CREDITS = 520,
  parameter int SETTLE      = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        cmd_mode,
  input  logic [15:0] cmd_pixels,
  input  logic [7:0]  cmd_sets,
  input  logic [5:0]  cmd_width,
  input  logic [15:0] cmd_height,
  input  logic        irq_clear,
  input  logic        irq_enable,

  input  logic        act_landed,
  input  logic        wgt_written,
  input  logic        bank_release,
  input  logic        res_accepted,
  input  logic        layer_done,

  output logic        layer_mode,
  output logic        wave_valid,
  output logic [7:0]  wave_tag,
  output logic        wave_word,
  output logic        wave_close,
  output logic        act_read,
  output logic [6:0]  act_read_address,
  output logic [6:0]  act_release,
  output logic        kbuf_read,
  output logic [7:0]  kbuf_read_address,

  output logic        busy,
  output logic        done_pending,
  output logic [15:0] layers_done,
  output logic [31:0] word_count,
  output logic        irq
);

  logic begin_layer;
  logic issue;

  assign begin_layer = start & ~busy;

  // LAYER COMMAND
  logic        mode_q;
  logic [15:0] pixels_m1_q;         // PIXELS - 1
  logic [15:0] trigger_q;           // pixels left in a set at its pixel 31
  logic [5:0]  width_m3_q;          // W - 3
  logic [5:0]  width_q;
  logic [6:0]  width2;              // 2W
  logic [6:0]  width2p1;            // 2W + 1

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
    end else if (begin_layer) begin
      mode_q <= cmd_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_layer) begin
      pixels_m1_q <= cmd_pixels - 16'd1;
      trigger_q   <= cmd_pixels - 16'd32;
      width_m3_q  <= cmd_width - 6'd3;
      width_q     <= cmd_width;
    end
  end

  assign width2   = {width_q, 1'b0};
  assign width2p1 = {width_q, 1'b1};

  assign layer_mode = mode_q;

  // STREAM ACCOUNTING
  // act_avail_q counts the beats that have landed in every bank and are not
  // freed yet, from the ring's free pointer free_ptr_q on. out_credit_q
  // counts the places left for result words in the two output banks and the
  // collector queue. A bank gives back all its places when it returns.
  // issue settles late, so each count and the flags that the next issue
  // decision reads are prepared for both outcomes, and issue only selects.
  logic [7:0] act_avail_q;
  logic [6:0] free_ptr_q;
  logic [6:0] release_amount;
  logic [9:0] out_credit_q;
  logic [9:0] consume_amount;
  logic [7:0] avail_kept;
  logic [7:0] avail_taken;
  logic [9:0] credit_kept;
  logic [9:0] credit_taken;
  logic [6:0] need_q;
  logic [6:0] need_taken;
  logic       need_swap;
  logic       avail_some_q;        // act_avail_q is not 0
  logic       avail_enough_q;      // act_avail_q covers need_q
  logic       credit_some_q;       // out_credit_q is not 0
  logic       credit_period_q;     // out_credit_q holds a period of eight words

  assign avail_kept   = act_avail_q + 8'(act_landed);
  assign avail_taken  = avail_kept - 8'(release_amount);
  assign credit_kept  = out_credit_q + (bank_release ? 10'd256 : 10'd0);
  assign credit_taken = credit_kept - consume_amount;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_avail_q     <= 8'd0;
      avail_some_q    <= 1'b0;
      avail_enough_q  <= 1'b0;
      out_credit_q    <= 10'(OUT_CREDITS);
      credit_some_q   <= 1'b1;
      credit_period_q <= 1'b1;
    end else begin
      act_avail_q    <= issue ? avail_taken : avail_kept;
      avail_some_q   <= issue ? (avail_taken != 8'd0) : (avail_kept != 8'd0);
      avail_enough_q <= issue ? (avail_taken >= {1'b0, need_taken}) : (avail_kept >= {1'b0, need_q});
      if (begin_layer) begin
        out_credit_q    <= 10'(OUT_CREDITS);
        credit_some_q   <= 1'b1;
        credit_period_q <= 1'b1;
      end else begin
        out_credit_q    <= issue ? credit_taken : credit_kept;
        credit_some_q   <= issue ? (credit_taken != 10'd0) : (credit_kept != 10'd0);
        credit_period_q <= issue ? (credit_taken >= 10'd8) : (credit_kept >= 10'd8);
      end
    end
  end

  // WEIGHT LOADING
  // A load reads a set (16 words) or the taps (40 words) in ring order.
  // The set may be swapped in SETTLE cycles after its last read, once it
  // has reached the last stage of u_tile7.
  logic       load_read;
  logic       load_next_set;
  logic [5:0] load_left_q;
  logic [3:0] settle_q;
  logic       set_ready_q;
  logic [7:0] kbuf_pointer_q;
  logic [8:0] wgt_avail_q;
  logic       swap_issue;

  assign load_read = (load_left_q != 6'd0) & (wgt_avail_q != 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_left_q    <= 6'd0;
      settle_q       <= 4'd0;
      set_ready_q    <= 1'b0;
      kbuf_pointer_q <= 8'd0;
      wgt_avail_q    <= 9'd0;
    end else begin
      wgt_avail_q    <= wgt_avail_q + 9'(wgt_written) - 9'(load_read);
      kbuf_pointer_q <= kbuf_pointer_q + 8'(load_read);

      if (begin_layer)
        load_left_q <= cmd_mode ? 6'd40 : 6'd16;
      else if (load_next_set)
        load_left_q <= 6'd16;
      else if (load_read)
        load_left_q <= load_left_q - 6'd1;

      if (load_read && load_left_q == 6'd1)
        settle_q <= 4'(SETTLE - 1);
      else if (settle_q != 4'd0)
        settle_q <= settle_q - 4'd1;

      if (begin_layer || swap_issue)
        set_ready_q <= 1'b0;
      else if (settle_q == 4'd1)
        set_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      kbuf_read <= 1'b0;
    else
      kbuf_read <= load_read;
  end

  always_ff @(posedge clk)
    kbuf_read_address <= kbuf_pointer_q;

  // POINTWISE SCHEDULE
  // Wavefront e of the layer runs from 0 to T + 30 and reads entry e of the
  // layer. Two advances without a read follow. Advance e leaves the word of
  // pixel e - 33 at u_tile7.
  logic        run_q;
  logic [15:0] pix_left_q;
  logic        pix_first_q;
  logic        pix_last_q;
  logic [7:0]  sets_left_q;
  logic        set_last_q;
  logic [5:0]  warm_q;
  logic        warm_done_q;
  logic        tail_q;
  logic [5:0]  tail_count_q;
  logic        tail_read_q;
  logic        pw_read;
  logic        pw_word;
  logic        pw_swap;
  logic        pw_last;
  logic        pw_ok;
  logic        pw_issue;

  assign pw_read  = ~tail_q | tail_read_q;
  assign pw_word  = warm_done_q | tail_q;
  assign pw_swap  = ~tail_q & pix_first_q;
  assign pw_last  = ~tail_q & pix_last_q & set_last_q;
  assign pw_ok    = (~pw_read | avail_some_q)
                  & (~pw_word | credit_some_q)
                  & (~pw_swap | set_ready_q);
  assign pw_issue = issue & ~mode_q;

  // Set j + 1 is read once wavefront j * PIXELS + 31 is issued. Its first
  // words reach each tile after the swap of set j has left that tile.
  assign load_next_set = pw_issue & ~tail_q & ~set_last_q & (pix_left_q == trigger_q);
  assign swap_issue    = pw_issue & pw_swap;

  always_ff @(posedge clk) begin
    if (begin_layer) begin
      pix_left_q   <= cmd_pixels - 16'd1;
      pix_first_q  <= 1'b1;
      pix_last_q   <= 1'b0;
      sets_left_q  <= cmd_sets - 8'd1;
      set_last_q   <= cmd_sets == 8'd1;
      warm_q       <= 6'd0;
      warm_done_q  <= 1'b0;
      tail_q       <= 1'b0;
      tail_count_q <= 6'd0;
      tail_read_q  <= 1'b1;
    end else if (pw_issue && !tail_q) begin
      if (warm_q == 6'd32)
        warm_done_q <= 1'b1;
      else
        warm_q <= warm_q + 6'd1;

      if (pix_last_q) begin
        pix_left_q  <= pixels_m1_q;
        pix_first_q <= 1'b1;
        pix_last_q  <= 1'b0;
        tail_q      <= set_last_q;
        sets_left_q <= sets_left_q - 8'd1;
        set_last_q  <= sets_left_q == 8'd1;
      end else begin
        pix_left_q  <= pix_left_q - 16'd1;
        pix_first_q <= 1'b0;
        pix_last_q  <= pix_left_q == 16'd1;
      end
    end else if (pw_issue) begin
      tail_count_q <= tail_count_q + 6'd1;
      if (tail_count_q == 6'd30)
        tail_read_q <= 1'b0;
    end
  end

  // DEPTHWISE SCHEDULE
  // Cycle c of period q updates output s = q - 2 + c / 3 at column offset
  // kj = 2 - c / 3 and row offset ki = c mod 3. lead_q, prev_q and prev2_q
  // tell whether outputs q, q - 1 and q - 2 exist, and ptr0_q, ptr1_q and
  // ptr2_q hold the ring entries of their top left pixels. After the last
  // output the periods run on until exit period S + 5.
  logic [3:0]  cycle_q;
  logic [1:0]  period_q;            // q, held at 2 from period 2 on
  logic        lead_q;
  logic        prev_q;
  logic        prev2_q;
  logic [5:0]  col_q;
  logic        col_last_q;
  logic [15:0] rows_left_q;
  logic        row_last_q;
  logic [2:0]  flush_q;             // periods since the last output
  logic [6:0]  ptr0_q;
  logic [6:0]  ptr1_q;
  logic [6:0]  ptr2_q;
  logic [1:0]  group;
  logic [1:0]  row;
  logic        dw_update;
  logic        dw_word;
  logic        dw_close;
  logic        dw_end;
  logic        dw_ok;
  logic        dw_issue;
  logic [6:0]  dw_pointer;
  logic [6:0]  dw_row_offset;
  logic [6:0]  dw_address;

  always_comb begin
    case (cycle_q)
      4'd0, 4'd1, 4'd2: group = 2'd0;
      4'd3, 4'd4, 4'd5: group = 2'd1;
      default:          group = 2'd2;
    endcase
    case (cycle_q)
      4'd0, 4'd3, 4'd6: row = 2'd0;
      4'd1, 4'd4, 4'd7: row = 2'd1;
      default:          row = 2'd2;
    endcase
  end

  assign dw_update = (group == 2'd0) ? prev2_q : (group == 2'd1) ? prev_q : lead_q;
  assign dw_word   = period_q[1] & (cycle_q != 4'd8);
  assign dw_close  = (flush_q == 3'd5) & (cycle_q == 4'd7);
  assign dw_end    = (flush_q == 3'd5) & (cycle_q == 4'd8);

  // A period starts only when every pixel it reads has landed and the
  // banks have room for its eight words, so the array never stops inside
  // a period.
  assign dw_ok = (cycle_q != 4'd0)
               | (avail_enough_q
                  & (~period_q[1] | credit_period_q)
                  & ((period_q != 2'd0) | set_ready_q));
  assign dw_issue = issue & mode_q;

  assign dw_pointer    = (group == 2'd0) ? ptr2_q : (group == 2'd1) ? ptr1_q : ptr0_q;
  assign dw_row_offset = (row == 2'd0) ? 7'd0 : (row == 2'd1) ? {1'b0, width_q} : width2;
  assign dw_address    = dw_pointer + dw_row_offset + 7'(2'd2 - group);

  // NEXT PERIOD
  // These inputs change only at the end of a period, so the values for the
  // next period are registered ahead, in two steps, and taken over in
  // cycle 8.
  logic [6:0] ptr0_next_q;
  logic [6:0] free_next_q;
  logic       reads_next_q;
  logic [6:0] release_next_q;
  logic [6:0] need_next_q;

  always_ff @(posedge clk) begin
    ptr0_next_q    <= ptr0_q + ((lead_q & col_last_q & ~row_last_q) ? 7'd3 : 7'd1);
    free_next_q    <= prev_q ? ptr1_q + 7'd2 : prev2_q ? free_ptr_q + width2p1 : free_ptr_q;
    reads_next_q   <= prev_q | lead_q;
    release_next_q <= free_next_q - free_ptr_q;
    need_next_q    <= reads_next_q ? ptr0_next_q + width2p1 - free_next_q : 7'd0;
    col_last_q     <= col_q == width_m3_q;
    row_last_q     <= rows_left_q == 16'd0;
  end

  assign need_swap  = mode_q & (cycle_q == 4'd8);
  assign need_taken = need_swap ? need_next_q : need_q;

  always_ff @(posedge clk) begin
    if (begin_layer) begin
      cycle_q     <= 4'd0;
      period_q    <= 2'd0;
      lead_q      <= 1'b1;
      prev_q      <= 1'b0;
      prev2_q     <= 1'b0;
      col_q       <= 6'd0;
      rows_left_q <= cmd_height - 16'd3;
      flush_q     <= 3'd0;
      ptr0_q      <= free_ptr_q;
      ptr1_q      <= free_ptr_q;
      ptr2_q      <= free_ptr_q;
      need_q      <= {cmd_width, 1'b1};
    end else if (dw_issue && cycle_q == 4'd8) begin
      cycle_q <= 4'd0;
      if (period_q != 2'd2)
        period_q <= period_q + 2'd1;
      lead_q  <= lead_q & ~(col_last_q & row_last_q);
      prev_q  <= lead_q;
      prev2_q <= prev_q;
      ptr0_q  <= ptr0_next_q;
      ptr1_q  <= ptr0_q;
      ptr2_q  <= ptr1_q;
      need_q  <= need_next_q;
      if (!lead_q)
        flush_q <= flush_q + 3'd1;
      else if (col_last_q) begin
        col_q       <= 6'd0;
        rows_left_q <= rows_left_q - 16'd1;
      end else
        col_q <= col_q + 6'd1;
    end else if (dw_issue) begin
      cycle_q <= cycle_q + 4'd1;
    end
  end

  // ISSUE
  assign issue = run_q & (mode_q ? dw_ok : pw_ok);

  // The pointwise free pointer follows the reads, and the depthwise one
  // moves once a period.
  logic [6:0] ring_step;

  assign release_amount = mode_q ? ((cycle_q == 4'd8) ? release_next_q : 7'd0) : 7'(pw_read);
  assign consume_amount = mode_q ? ((cycle_q == 4'd0 && period_q[1]) ? 10'd8 : 10'd0) : 10'(pw_word);
  assign ring_step      = mode_q ? ((cycle_q == 4'd8) ? free_next_q : free_ptr_q) : free_ptr_q + 7'(pw_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q  <= 1'b0;
      free_ptr_q <= 7'd0;
    end else begin
      if (begin_layer)
        run_q <= 1'b1;
      else if ((pw_issue && tail_q && tail_count_q == 6'd32) || (dw_issue && dw_end))
        run_q <= 1'b0;

      if (issue)
        free_ptr_q <= ring_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wave_valid <= 1'b0;
      act_read   <= 1'b0;
    end else begin
      wave_valid <= issue;
      act_read   <= issue & (mode_q ? dw_update : pw_read);
    end
  end

  always_ff @(posedge clk) begin
    wave_tag         <= mode_q ? {cycle_q, dw_update, 3'b000} : {5'b00000, pw_last, ~tail_q, pw_swap};
    wave_word        <= dw_word;
    wave_close       <= dw_close;
    act_read_address <= mode_q ? dw_address : free_ptr_q;
    act_release      <= issue ? release_amount : 7'd0;
  end

  // STATUS
  // The word count carries into its upper half from a registered flag, so
  // no carry runs through all 32 bits.
  logic low_full_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      done_pending <= 1'b0;
      layers_done  <= 16'd0;
      word_count   <= 32'd0;
      low_full_q   <= 1'b0;
      irq          <= 1'b0;
    end else begin
      if (begin_layer)
        busy <= 1'b1;
      else if (layer_done)
        busy <= 1'b0;

      if (layer_done)
        done_pending <= 1'b1;
      else if (irq_clear)
        done_pending <= 1'b0;

      layers_done <= layers_done + 16'(layer_done);

      if (begin_layer) begin
        word_count <= 32'd0;
        low_full_q <= 1'b0;
      end else if (res_accepted) begin
        word_count[15:0] <= word_count[15:0] + 16'd1;
        low_full_q       <= word_count[15:0] == 16'hfffe;
        if (low_full_q)
          word_count[31:16] <= word_count[31:16] + 16'd1;
      end

      irq <= done_pending & irq_enable;
    end
  end

endmodule
