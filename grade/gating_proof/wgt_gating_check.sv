// Weight skid of release 2.1 with a gate on each word against the grade's weight skid.
module wgt_gating_check #(
  parameter int PTR_BITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        read_enable
);

  localparam int DEPTH = 1 << PTR_BITS;

  // BOTH SKIDS
  localparam int OUTPUT_BITS = 1 + 8 + 64 + 1 + 1;

  logic [OUTPUT_BITS-1:0] gated_outputs;
  logic [OUTPUT_BITS-1:0] grade_outputs;

  dwc_skid_wgt #(
    .PTR_BITS (PTR_BITS)
  ) u_gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .read_enable   (read_enable),
    .write_enable  (gated_outputs[0]),
    .write_address (gated_outputs[8:1]),
    .write_data    (gated_outputs[72:9]),
    .written       (gated_outputs[73]),
    .chain_shift   (gated_outputs[74])
  );

  dwc_skid_wgt_grade #(
    .PTR_BITS (PTR_BITS)
  ) u_grade (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .read_enable   (read_enable),
    .write_enable  (grade_outputs[0]),
    .write_address (grade_outputs[8:1]),
    .write_data    (grade_outputs[72:9]),
    .written       (grade_outputs[73]),
    .chain_shift   (grade_outputs[74])
  );

  // CLOCK AND SCAN
  // Scan shift forces every gate open and is left out, because the proof
  // covers the function only. No reset is needed, since both skids start
  // from the same free state.
  clock_toggle u_clock (
    .clk (clk)
  );

  logic clk_started = 1'b0;

  always_ff @(posedge clk)
    clk_started <= 1'b1;

  // STATE OF BOTH SKIDS
  `define SAME(path) (u_gated.path == u_grade.path)

  logic             same_control;
  logic [DEPTH-1:0] same_word;

  assign same_control = `SAME(write_ptr_q)
                      & `SAME(read_ptr_q)
                      & `SAME(count_q)
                      & `SAME(write_address)
                      & `SAME(written)
                      & `SAME(read_q);

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    assign same_word[word] = u_gated.g_entry[word].word_q == u_grade.entry_q[word];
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
  // A word's gate is open exactly at the edges at which the grade's skid
  // writes that word.
  for (genvar word = 0; word < DEPTH; word++) begin : g_gate
    always_comb begin
      word_gate: assert (u_gated.g_entry[word].u_cg_word.enable
                         == (u_grade.push && u_grade.write_ptr_q == PTR_BITS'(word)));
    end
  end

endmodule
