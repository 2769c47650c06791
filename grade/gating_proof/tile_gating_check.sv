// Control and gate enables of the gated tile of release 2.1 against the grade's tile.
module tile_gating_check #(
  parameter int RF_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         act_in_valid,
  input  logic [31:0]  act_in_data,
  input  logic [7:0]   act_in_tag,
  input  logic         cfg_mode,
  input  logic [2:0]   cfg_tile_id,
  input  logic         scan_en,
  input  logic [127:0] psum_in_data,
  input  logic [5:0]   psum_in_tok,
  input  logic [63:0]  wgt_in_data,
  input  logic         wgt_in_valid,
  input  logic [3:0]   scan_in
);

  localparam int ENTRIES = RF_DEPTH / 4;

  // BOTH TILES
  logic [127:0] gated_psum_out_data;
  logic [5:0]   gated_psum_out_tok;
  logic [63:0]  gated_wgt_out_data;
  logic         gated_wgt_out_valid;
  logic [3:0]   gated_scan_out;
  logic [127:0] grade_psum_out_data;
  logic [5:0]   grade_psum_out_tok;
  logic [63:0]  grade_wgt_out_data;
  logic         grade_wgt_out_valid;
  logic [3:0]   grade_scan_out;

  dwc_tile #(
    .RF_DEPTH (RF_DEPTH)
  ) u_gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .act_in_valid  (act_in_valid),
    .act_in_data   (act_in_data),
    .act_in_tag    (act_in_tag),
    .cfg_mode      (cfg_mode),
    .cfg_tile_id   (cfg_tile_id),
    .scan_en       (scan_en),
    .psum_in_data  (psum_in_data),
    .psum_in_tok   (psum_in_tok),
    .wgt_in_data   (wgt_in_data),
    .wgt_in_valid  (wgt_in_valid),
    .scan_in       (scan_in),
    .psum_out_data (gated_psum_out_data),
    .psum_out_tok  (gated_psum_out_tok),
    .wgt_out_data  (gated_wgt_out_data),
    .wgt_out_valid (gated_wgt_out_valid),
    .scan_out      (gated_scan_out)
  );

  dwc_tile_grade #(
    .RF_DEPTH (RF_DEPTH)
  ) u_grade (
    .clk           (clk),
    .rst_n         (rst_n),
    .act_in_valid  (act_in_valid),
    .act_in_data   (act_in_data),
    .act_in_tag    (act_in_tag),
    .cfg_mode      (cfg_mode),
    .cfg_tile_id   (cfg_tile_id),
    .scan_en       (scan_en),
    .psum_in_data  (psum_in_data),
    .psum_in_tok   (psum_in_tok),
    .wgt_in_data   (wgt_in_data),
    .wgt_in_valid  (wgt_in_valid),
    .scan_in       (scan_in),
    .psum_out_data (grade_psum_out_data),
    .psum_out_tok  (grade_psum_out_tok),
    .wgt_out_data  (grade_wgt_out_data),
    .wgt_out_valid (grade_wgt_out_valid),
    .scan_out      (grade_scan_out)
  );

  // CLOCK, SCAN AND RESET
  // Scan shift forces every gate open and is left out, because the proof
  // covers the function only. Reset is low at the first edge, since the
  // operand control of the gated tile starts free and only reset sets it.
  clock_toggle u_clock (
    .clk (clk)
  );

  logic clk_started = 1'b0;

  always_ff @(posedge clk)
    clk_started <= 1'b1;

  always_comb begin
    assume (!scan_en);
    if (!clk_started)
      assume (!rst_n);
  end

  // DEPTHWISE ADVANCES
  // Advances in a row with mode 1 since the last pointwise advance or reset,
  // counted up to two.
  logic       advance;
  logic       mode;
  logic [1:0] depthwise_advances;
  logic       operands_zero;
  logic       operands_stopped;

  assign advance = u_grade.u_ctrl.advance_q;
  assign mode    = u_grade.u_ctrl.mode;

  always_ff @(posedge clk) begin
    if (!rst_n)
      depthwise_advances <= 2'd0;
    else if (advance && !mode)
      depthwise_advances <= 2'd0;
    else if (advance && depthwise_advances != 2'd2)
      depthwise_advances <= depthwise_advances + 2'd1;
  end

  assign operands_zero    = depthwise_advances == 2'd2;
  assign operands_stopped = mode && operands_zero;

  // POWER-UP STATE
  // Every control flop starts free but equal in both tiles. The gated
  // tile's own control flops and the counter start free, and reset clears
  // them.
  `define SAME(path) (u_gated.path == u_grade.path)

  logic same_ctrl;

  assign same_ctrl = `SAME(u_ctrl.advance_q)
                   & `SAME(u_ctrl.act)
                   & `SAME(u_ctrl.tag_q)
                   & `SAME(u_ctrl.mode)
                   & `SAME(u_ctrl.tile_id_q)
                   & `SAME(u_ctrl.stage0_q)
                   & `SAME(u_ctrl.stage1_q)
                   & `SAME(u_ctrl.stage2_q)
                   & `SAME(u_ctrl.stage3_q)
                   & `SAME(u_ctrl.stage4_q)
                   & `SAME(u_ctrl.wgt_out_data)
                   & `SAME(u_ctrl.wgt_out_valid)
                   & `SAME(u_ctrl.tag_delay_q)
                   & `SAME(u_ctrl.lane_valid_q)
                   & `SAME(u_ctrl.last_q)
                   & `SAME(u_ctrl.swap_q)
                   & `SAME(u_ctrl.middle_update_q)
                   & `SAME(u_ctrl.ring_q)
                   & `SAME(u_ctrl.update_entry)
                   & `SAME(u_ctrl.last_read_q)
                   & `SAME(u_ctrl.drain_take);

  logic same_rf_control;

  assign same_rf_control = `SAME(u_rf.add_entry_q)
                         & `SAME(u_rf.read_entry_q)
                         & `SAME(u_rf.bypass_q)
                         & `SAME(u_rf.write_entry_q);

  always_comb begin
    if (!clk_started)
      assume (same_ctrl && same_rf_control);
  end

  // CONTROL
  // No control flop depends on data, so the control of both tiles matches
  // without the data path, which the PE and register-file tasks compare.
  // The gated tile's operand control follows the count.
  always_comb begin
    if (clk_started) begin
      same_psum_out_tok: assert (gated_psum_out_tok == grade_psum_out_tok);
      same_wgt_out: assert (gated_wgt_out_data == grade_wgt_out_data
                            && gated_wgt_out_valid == grade_wgt_out_valid);
      same_scan_out: assert (gated_scan_out == grade_scan_out);
      same_control: assert (same_ctrl);
      same_register_file_control: assert (same_rf_control);
      advance_count: assert (depthwise_advances != 2'd3);
      tap_zero: assert (u_gated.u_ctrl.tap_zero_q == (depthwise_advances != 2'd0));
      product_zero: assert (u_gated.u_ctrl.product_zero_q == operands_zero);
    end
  end

  // OPERAND GATES
  // Each row's gate is open in reset and at every advance but the third and
  // later ones of a depthwise run. The weight of every PE off the diagonal
  // is zero from the first advance of that run to the next pointwise advance,
  // and its product from the second, before the gate stops.
  for (genvar row = 0; row < 4; row++) begin : g_operand
    always_comb begin
      if (clk_started) begin
        operand_gate: assert (u_gated.g_row[row].u_cg_operand.enable
                              == ((advance && !operands_stopped) || !rst_n));
      end
    end

    for (genvar col = 0; col < 4; col++) begin : g_col
      if (row != col) begin : g_off_diagonal
        always_comb begin
          if (clk_started && depthwise_advances != 2'd0)
            zero_weight: assert (u_gated.g_row[row].g_col[col].u_pe.wact_q == 8'd0);
          if (clk_started && operands_zero)
            zero_product: assert (u_gated.g_row[row].g_col[col].u_pe.product == 16'd0);
        end
      end
    end
  end

  // REGISTER-FILE WORD GATES
  // A word's gate is open exactly at the edges at which the grade's file
  // writes or clears that word, which includes every edge in reset.
  for (genvar lane = 0; lane < 4; lane++) begin : g_word_lane
    for (genvar e = 0; e < ENTRIES; e++) begin : g_word_entry
      always_comb begin
        if (clk_started) begin
          word_gate: assert (u_gated.u_rf.g_ring[lane].g_entry[e].u_cg_word.enable
                             == (u_grade.depthwise_enable
                                 && (u_grade.u_rf.write_entry_q[e] || u_grade.u_rf.clear[lane * ENTRIES + e])));
        end
      end
    end
  end

  `undef SAME

endmodule
