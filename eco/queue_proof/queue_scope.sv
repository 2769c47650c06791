// APB block, clock crossing and reset control, wired as in the top.
module queue_scope #(
  parameter bit VARIANT = 1'b0  // 1 takes dwc_apb_regs_variant
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        core_rst_n,
  output logic        core_handshake_rst_n,
  output logic        core_start,
  output logic        core_mode,
  output logic [15:0] core_pixels,
  output logic [7:0]  core_sets,
  output logic [5:0]  core_width,
  output logic [15:0] core_height,
  output logic        core_irq_clear,
  output logic        core_irq_enable,
  input  logic        core_busy,
  input  logic        core_done_pending,
  input  logic [15:0] core_layers_done,
  input  logic [31:0] core_word_count
);

  // RESETS
  logic apb_rst_n;
  logic apb_handshake_rst_n;

  dwc_reset_ctrl u_reset_ctrl (
    .clk                  (clk),
    .pclk                 (pclk),
    .rst_n                (rst_n),
    .presetn              (presetn),
    .core_rst_n           (core_rst_n),
    .core_handshake_rst_n (core_handshake_rst_n),
    .apb_rst_n            (apb_rst_n),
    .apb_handshake_rst_n  (apb_handshake_rst_n)
  );

  // APB BLOCK
  logic        start_req;
  logic        start_mode;
  logic [15:0] start_pixels;
  logic [7:0]  start_sets;
  logic [5:0]  start_width;
  logic [15:0] start_height;
  logic        clear_req;
  logic        apb_irq_enable;
  logic        start_busy;
  // The clear handshake's busy flag, in the RTL before the clear mend (release
  // 1.1); the mended RTL of release 1.3 has none.
`ifdef DWC_CLEAR_BUSY_PORTS
  logic        clear_busy;
`endif
  logic        core_in_reset;
  logic        status_busy;
  logic        status_done_pending;
  logic [15:0] status_layers_done;
  logic [31:0] status_word_count;

  if (VARIANT) begin : apb
    dwc_apb_regs_variant u_apb_regs (
      .pclk                (pclk),
      .rst_n               (apb_rst_n),
      .psel                (psel),
      .penable             (penable),
      .pwrite              (pwrite),
      .paddr               (paddr),
      .pwdata              (pwdata),
      .prdata              (prdata),
      .pready              (pready),
      .pslverr             (pslverr),
      .core_in_reset       (core_in_reset),
      .status_busy         (status_busy),
      .status_done_pending (status_done_pending),
      .status_layers_done  (status_layers_done),
      .status_word_count   (status_word_count),
      .start_busy          (start_busy),
`ifdef DWC_CLEAR_BUSY_PORTS
      .clear_busy          (clear_busy),
`endif
      .start_req           (start_req),
      .start_mode          (start_mode),
      .start_pixels        (start_pixels),
      .start_sets          (start_sets),
      .start_width         (start_width),
      .start_height        (start_height),
      .clear_req           (clear_req),
      .irq_enable          (apb_irq_enable)
    );
  end else begin : apb
    dwc_apb_regs u_apb_regs (
      .pclk                (pclk),
      .rst_n               (apb_rst_n),
      .psel                (psel),
      .penable             (penable),
      .pwrite              (pwrite),
      .paddr               (paddr),
      .pwdata              (pwdata),
      .prdata              (prdata),
      .pready              (pready),
      .pslverr             (pslverr),
      .core_in_reset       (core_in_reset),
      .status_busy         (status_busy),
      .status_done_pending (status_done_pending),
      .status_layers_done  (status_layers_done),
      .status_word_count   (status_word_count),
      .start_busy          (start_busy),
`ifdef DWC_CLEAR_BUSY_PORTS
      .clear_busy          (clear_busy),
`endif
      .start_req           (start_req),
      .start_mode          (start_mode),
      .start_pixels        (start_pixels),
      .start_sets          (start_sets),
      .start_width         (start_width),
      .start_height        (start_height),
      .clear_req           (clear_req),
      .irq_enable          (apb_irq_enable)
    );
  end

  // CLOCK CROSSING
  dwc_cdc u_cdc (
    .pclk                 (pclk),
    .pclk_handshake_rst_n (apb_handshake_rst_n),
    .clk                  (clk),
    .clk_rst_n            (core_rst_n),
    .clk_handshake_rst_n  (core_handshake_rst_n),
    .start_req            (start_req),
    .start_mode           (start_mode),
    .start_pixels         (start_pixels),
    .start_sets           (start_sets),
    .start_width          (start_width),
    .start_height         (start_height),
    .clear_req            (clear_req),
    .irq_enable           (apb_irq_enable),
    .start_busy           (start_busy),
`ifdef DWC_CLEAR_BUSY_PORTS
    .clear_busy           (clear_busy),
`endif
    .core_in_reset        (core_in_reset),
    .status_busy          (status_busy),
    .status_done_pending  (status_done_pending),
    .status_layers_done   (status_layers_done),
    .status_word_count    (status_word_count),
    .core_start           (core_start),
    .core_mode            (core_mode),
    .core_pixels          (core_pixels),
    .core_sets            (core_sets),
    .core_width           (core_width),
    .core_height          (core_height),
    .core_irq_clear       (core_irq_clear),
    .core_irq_enable      (core_irq_enable),
    .core_busy            (core_busy),
    .core_done_pending    (core_done_pending),
    .core_layers_done     (core_layers_done),
    .core_word_count      (core_word_count)
  );

endmodule
