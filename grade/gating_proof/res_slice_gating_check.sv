// Result slice of release 2.1 with a gate on each word against the grade's slice.
module res_slice_gating_check #(
  parameter int WIDTH    = 16,
  parameter int PTR_BITS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             res_ready,
  input  logic             out_valid
);

  localparam int DEPTH = 1 << PTR_BITS;

  // BOTH SLICES
  logic             gated_out_valid_next;
  logic [WIDTH-1:0] gated_out_data;
  logic             grade_out_valid_next;
  logic [WIDTH-1:0] grade_out_data;

  dwc_skid_res_slice #(
    .WIDTH      (WIDTH),
    .PTR_BITS   (PTR_BITS),
    .WORD_GATES (1'b1)
  ) u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (push),
    .push_data      (push_data),
    .res_ready      (res_ready),
    .out_valid      (out_valid),
    .out_valid_next (gated_out_valid_next),
    .out_data       (gated_out_data)
  );

  dwc_skid_res_slice_grade #(
    .WIDTH    (WIDTH),
    .PTR_BITS (PTR_BITS)
  ) u_grade (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (push),
    .push_data      (push_data),
    .res_ready      (res_ready),
    .out_valid      (out_valid),
    .out_valid_next (grade_out_valid_next),
    .out_data       (grade_out_data)
  );

  // CLOCK AND SCAN
  // Scan shift forces every gate open and is left out, because the proof
  // covers the function only. No reset is needed, since both slices start
  // from the same free state.
  clock_toggle u_clock (
    .clk (clk)
  );

  logic clk_started = 1'b0;

  always_ff @(posedge clk)
    clk_started <= 1'b1;

  // STATE OF BOTH SLICES
  `define SAME(path) (u_gated.path == u_grade.path)

  logic             same_control;
  logic [DEPTH-1:0] same_word;

  assign same_control = `SAME(write_ptr_q)
                      & `SAME(read_ptr_q)
                      & `SAME(count_q)
                      & `SAME(nonempty_q)
                      & `SAME(out_data);

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    assign same_word[word] = u_gated.g_gated.g_entry[word].word_q == u_grade.entry_q[word];
  end

  `undef SAME

  always_comb begin
    assume (!scan_en);
    if (!clk_started)
      assume (same_control && &same_word);
  end

  // OUTPUTS AND STATE
  always_comb begin
    same_outputs: assert (gated_out_valid_next == grade_out_valid_next && gated_out_data == grade_out_data);
    same_queue_control: assert (same_control);
    same_words: assert (&same_word);
  end

  // WORD GATES
  // A word's gate is open exactly at the edges at which the grade's slice
  // writes that word.
  for (genvar word = 0; word < DEPTH; word++) begin : g_gate
    always_comb begin
      word_gate: assert (u_gated.g_gated.g_entry[word].u_cg_word.enable
                         == (push && u_grade.write_ptr_q == PTR_BITS'(word)));
    end
  end

endmodule
