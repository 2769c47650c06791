// Tile of the convolution engine with a 4 x 4 PE array, its partial-sum register file and control.
module dwc_tile #(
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
  input  logic [3:0]   scan_in,
  output logic [127:0] psum_out_data,
  output logic [5:0]   psum_out_tok,
  output logic [63:0]  wgt_out_data,
  output logic         wgt_out_valid,
  output logic [3:0]   scan_out
);

  logic                       array_enable;
  logic                       depthwise_enable;
  logic                       tap_enable;
  logic                       array_clk;
  logic                       depthwise_clk;
  logic                       chain_clk;
  logic                       tap_clk;
  logic [3:0]                 row_clk;

  logic                       mode;
  logic [3:0][7:0]            act;
  logic [3:0]                 swap;
  logic [3:0][3:0][7:0]       shadow;
  logic [3:0][7:0]            tap;
  logic [3:0]                 drain_take;
  logic [RF_DEPTH/4-1:0]      update_entry;
  logic [RF_DEPTH-1:0]        drain_entry;
  logic [31:0]                drain_word;

  logic [3:0][3:0][31:0]      psum_above;   // [row][lane]
  logic [3:0][3:0][31:0]      psum;         // [row][lane]
  logic [3:0][3:0][15:0]      product;      // [row][column]

  // CLOCK GATES
  dwc_clock_gate u_cg_ctrl (
    .clk     (clk),
    .enable  (array_enable),
    .scan_en (scan_en),
    .gclk    (array_clk)
  );

  dwc_clock_gate u_cg_rf (
    .clk     (clk),
    .enable  (depthwise_enable),
    .scan_en (scan_en),
    .gclk    (depthwise_clk)
  );

  dwc_clock_gate u_cg_wgt (
    .clk     (clk),
    .enable  (wgt_in_valid),
    .scan_en (scan_en),
    .gclk    (chain_clk)
  );

  dwc_clock_gate u_cg_tap (
    .clk     (clk),
    .enable  (tap_enable),
    .scan_en (scan_en),
    .gclk    (tap_clk)
  );

  // CONTROL
  dwc_tile_ctrl #(
    .RF_DEPTH (RF_DEPTH)
  ) u_ctrl (
    .clk              (clk),
    .array_clk        (array_clk),
    .depthwise_clk    (depthwise_clk),
    .chain_clk        (chain_clk),
    .tap_clk          (tap_clk),
    .rst_n            (rst_n),
    .act_in_valid     (act_in_valid),
    .act_in_data      (act_in_data),
    .act_in_tag       (act_in_tag),
    .cfg_mode         (cfg_mode),
    .cfg_tile_id      (cfg_tile_id),
    .psum_in_tok      (psum_in_tok),
    .wgt_in_data      (wgt_in_data),
    .wgt_in_valid     (wgt_in_valid),
    .psum_out_tok     (psum_out_tok),
    .wgt_out_data     (wgt_out_data),
    .wgt_out_valid    (wgt_out_valid),
    .array_enable     (array_enable),
    .depthwise_enable (depthwise_enable),
    .tap_enable       (tap_enable),
    .mode             (mode),
    .act              (act),
    .swap             (swap),
    .shadow           (shadow),
    .tap              (tap),
    .drain_take       (drain_take),
    .update_entry     (update_entry),
    .drain_entry      (drain_entry)
  );

  // PE ARRAY
  // Row 0 takes psum_in straight into its adders, and row 3 takes the drained word in its lane's slot.
  assign psum_above[0] = psum_in_data;
  assign psum_above[1] = psum[0];
  assign psum_above[2] = psum[1];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign psum_above[3][lane] = drain_take[lane] ? drain_word : psum[2][lane];
  end

  for (genvar row = 0; row < 4; row++) begin : g_row
    dwc_clock_gate u_cg_row (
      .clk     (clk),
      .enable  (array_enable),
      .scan_en (scan_en),
      .gclk    (row_clk[row])
    );

    for (genvar col = 0; col < 4; col++) begin : g_col
      dwc_pe #(
        .DIAGONAL (row == col)
      ) u_pe (
        .clk        (row_clk[row]),
        .mode       (mode),
        .swap       (swap[row]),
        .act_in     (act[row]),
        .shadow     (shadow[row][col]),
        .tap        (row == col ? tap[col] : 8'd0),
        .psum_above (psum_above[row][col]),
        .product    (product[row][col]),
        .psum       (psum[row][col])
      );
    end
  end

  assign psum_out_data = psum[3];

  // REGISTER FILE
  dwc_psum_rf #(
    .RF_DEPTH (RF_DEPTH)
  ) u_rf (
    .clk          (depthwise_clk),
    .rst_n        (rst_n),
    .product      ({product[3][3], product[2][2], product[1][1], product[0][0]}),
    .update_entry (update_entry),
    .drain_entry  (drain_entry),
    .drain_word   (drain_word)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
