// Register file of release 2.1 with a gate on each word against the grade's register file.
module rf_gating_check #(
  parameter int RF_DEPTH = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  depthwise_advance,
  input  logic [3:0][15:0]      product,
  input  logic [RF_DEPTH/4-1:0] update_entry,
  input  logic [RF_DEPTH-1:0]   drain_entry
);

  localparam int ENTRIES = RF_DEPTH / 4;

  // CLOCKS
  // The file's clock opens at every depthwise advance and in reset, as in
  // the tile.
  logic depthwise_enable;
  logic depthwise_clk;

  clock_toggle u_clock (
    .clk (clk)
  );

  assign depthwise_enable = depthwise_advance | ~rst_n;

  dwc_clock_gate u_cg_rf (
    .clk     (clk),
    .enable  (depthwise_enable),
    .scan_en (1'b0),
    .gclk    (depthwise_clk)
  );

  // BOTH FILES
  logic [31:0] gated_drain_word;
  logic [31:0] grade_drain_word;

  dwc_psum_rf #(
    .RF_DEPTH (RF_DEPTH)
  ) u_gated (
    .clk              (depthwise_clk),
    .root_clk         (clk),
    .depthwise_enable (depthwise_enable),
    .scan_en          (1'b0),
    .rst_n            (rst_n),
    .product          (product),
    .update_entry     (update_entry),
    .drain_entry      (drain_entry),
    .drain_word       (gated_drain_word)
  );

  dwc_psum_rf_grade #(
    .RF_DEPTH (RF_DEPTH)
  ) u_grade (
    .clk          (depthwise_clk),
    .rst_n        (rst_n),
    .product      (product),
    .update_entry (update_entry),
    .drain_entry  (drain_entry),
    .drain_word   (grade_drain_word)
  );

  // STATE OF BOTH FILES
  // Both files start free but equal. No reset is needed.
  `define SAME(path) (u_gated.path == u_grade.path)

  logic same_state;

  assign same_state = `SAME(add_entry_q)
                    & `SAME(read_entry_q)
                    & `SAME(bypass_q)
                    & `SAME(write_entry_q)
                    & `SAME(result_q)
                    & `SAME(entry_q)
                    & `SAME(drain_word);

  `undef SAME

  logic clk_started = 1'b0;

  always_ff @(posedge clk)
    clk_started <= 1'b1;

  always_comb begin
    if (!clk_started)
      assume (same_state);
  end

  // OUTPUT AND STATE
  always_comb begin
    same_drain_word: assert (gated_drain_word == grade_drain_word);
    same_words: assert (same_state);
  end

endmodule
