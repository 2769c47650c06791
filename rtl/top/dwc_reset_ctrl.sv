// Reset synchronizers of the core and APB resets in both clock domains.
module dwc_reset_ctrl (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  output logic core_rst_n,
  output logic core_handshake_rst_n,
  output logic apb_rst_n,
  output logic apb_handshake_rst_n
);

  // Each reset has one synchronizer per domain, and a handshake reset is
  // the AND of its domain's two copies, so it releases on the same edge as
  // the domain's own reset when the other reset was already high. Two
  // synchronizers of one reset edge could resolve a cycle apart.

  // CORE DOMAIN
  logic clk_apb_rst_n;  // presetn seen in clk

  dwc_reset_sync u_rst_clk_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst_n_out (core_rst_n)
  );

  dwc_reset_sync u_presetn_clk_sync (
    .clk       (clk),
    .arst_n    (presetn),
    .rst_n_out (clk_apb_rst_n)
  );

  assign core_handshake_rst_n = core_rst_n & clk_apb_rst_n;

  // APB DOMAIN
  logic pclk_core_rst_n;  // rst_n seen in pclk

  dwc_reset_sync u_presetn_pclk_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .rst_n_out (apb_rst_n)
  );

  dwc_reset_sync u_rst_pclk_sync (
    .clk       (pclk),
    .arst_n    (rst_n),
    .rst_n_out (pclk_core_rst_n)
  );

  assign apb_handshake_rst_n = apb_rst_n & pclk_core_rst_n;

endmodule
