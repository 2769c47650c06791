// Output collector of release 2.1 with a gate on each word against the grade's collector.
module collect_gating_check #(
  parameter int PTR_BITS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mode,
  input  logic         tile_valid,
  input  logic         tile_word,
  input  logic         tile_close,
  input  logic [127:0] psum_data,
  input  logic [4:0]   psum_tok,
  input  logic         release_now,
  input  logic         release_bank
);

  localparam int DEPTH = 1 << PTR_BITS;

  // BOTH COLLECTORS
  localparam int OUTPUT_BITS = 2 + 8 + 128 + 2 + 2 + 16 + 1 + 1 + 1 + 8;

  logic [OUTPUT_BITS-1:0] gated_outputs;
  logic [OUTPUT_BITS-1:0] grade_outputs;

  dwc_out_collect #(
    .PTR_BITS (PTR_BITS)
  ) u_gated (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .mode               (mode),
    .tile_valid         (tile_valid),
    .tile_word          (tile_word),
    .tile_close         (tile_close),
    .psum_data          (psum_data),
    .psum_tok           (psum_tok),
    .bank_write         (gated_outputs[1:0]),
    .bank_write_address (gated_outputs[9:2]),
    .bank_write_data    (gated_outputs[137:10]),
    .bank_handed        (gated_outputs[139:138]),
    .bank_layer_end     (gated_outputs[141:140]),
    .bank_last_address  (gated_outputs[157:142]),
    .hand_now           (gated_outputs[158]),
    .hand_bank          (gated_outputs[159]),
    .hand_layer_end     (gated_outputs[160]),
    .hand_last_address  (gated_outputs[168:161]),
    .release_now        (release_now),
    .release_bank       (release_bank)
  );

  dwc_out_collect_grade #(
    .PTR_BITS (PTR_BITS)
  ) u_grade (
    .clk                (clk),
    .rst_n              (rst_n),
    .mode               (mode),
    .tile_valid         (tile_valid),
    .tile_word          (tile_word),
    .tile_close         (tile_close),
    .psum_data          (psum_data),
    .psum_tok           (psum_tok),
    .bank_write         (grade_outputs[1:0]),
    .bank_write_address (grade_outputs[9:2]),
    .bank_write_data    (grade_outputs[137:10]),
    .bank_handed        (grade_outputs[139:138]),
    .bank_layer_end     (grade_outputs[141:140]),
    .bank_last_address  (grade_outputs[157:142]),
    .hand_now           (grade_outputs[158]),
    .hand_bank          (grade_outputs[159]),
    .hand_layer_end     (grade_outputs[160]),
    .hand_last_address  (grade_outputs[168:161]),
    .release_now        (release_now),
    .release_bank       (release_bank)
  );

  // CLOCK AND SCAN
  // Scan shift forces every gate open and is left out, because the proof
  // covers the function only. No reset is needed, since both collectors
  // start from the same free state.
  clock_toggle u_clock (
    .clk (clk)
  );

  logic clk_started = 1'b0;

  always_ff @(posedge clk)
    clk_started <= 1'b1;

  // STATE OF BOTH COLLECTORS
  `define SAME(path) (u_gated.path == u_grade.path)

  logic             same_control;
  logic [DEPTH-1:0] same_word;

  assign same_control = `SAME(advance_q)
                      & `SAME(capture_q)
                      & `SAME(word_q)
                      & `SAME(close_q)
                      & `SAME(write_ptr_q)
                      & `SAME(read_ptr_q)
                      & `SAME(count_q)
                      & `SAME(nonempty_q)
                      & `SAME(single_q)
                      & `SAME(close_pending_q)
                      & `SAME(fill_sel_q)
                      & `SAME(fill_address_q)
                      & `SAME(fill_last_q)
                      & `SAME(handed_q)
                      & `SAME(layer_end_q)
                      & `SAME(last_address_q);

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    assign same_word[word] = u_gated.g_word[word].word_q == u_grade.data_q[word];
  end

  `undef SAME

  always_comb begin
    assume (!scan_en);
    if (!clk_started)
      assume (same_control && &same_word);
  end

  // OUTPUTS AND STATE
  always_comb begin
    same_outputs: assert (gated_outputs == grade_outputs);
    same_queue_control: assert (same_control);
    same_words: assert (&same_word);
  end

  // WORD GATES
  // A word's gate is open exactly at the edges at which the grade's
  // collector writes that word.
  for (genvar word = 0; word < DEPTH; word++) begin : g_gate
    always_comb begin
      word_gate: assert (u_gated.g_word[word].u_cg_word.enable
                         == (u_grade.push && u_grade.write_ptr_q == PTR_BITS'(word)));
    end
  end

endmodule
