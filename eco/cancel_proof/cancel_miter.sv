// Release 1.3 APB side against a variant of its APB block, with pslverr free in one reset window.
module cancel_miter #(
  parameter bit FALL_WINDOW     = 1'b1,  // 0 leaves the fall of rst_n out of the window
  parameter bit POWER_UP_WINDOW = 1'b1   // 0 leaves power-up out of the window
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
  input  logic        core_busy,
  input  logic        core_done_pending,
  input  logic [15:0] core_layers_done,
  input  logic [31:0] core_word_count
);

  // BOTH COPIES
  localparam int OUTPUT_BITS = 32 + 2 + 2 + 1 + 1 + 16 + 8 + 6 + 16 + 2;
  localparam int PSLVERR_BIT = 33;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] variant_outputs;

  queue_scope #(.VARIANT(1'b0)) u_design (
    .clk                  (clk),
    .pclk                 (pclk),
    .rst_n                (rst_n),
    .presetn              (presetn),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .paddr                (paddr),
    .pwdata               (pwdata),
    .prdata               (design_outputs[31:0]),
    .pready               (design_outputs[32]),
    .pslverr              (design_outputs[33]),
    .core_rst_n           (design_outputs[34]),
    .core_handshake_rst_n (design_outputs[35]),
    .core_start           (design_outputs[36]),
    .core_mode            (design_outputs[37]),
    .core_pixels          (design_outputs[53:38]),
    .core_sets            (design_outputs[61:54]),
    .core_width           (design_outputs[67:62]),
    .core_height          (design_outputs[83:68]),
    .core_irq_clear       (design_outputs[84]),
    .core_irq_enable      (design_outputs[85]),
    .core_busy            (core_busy),
    .core_done_pending    (core_done_pending),
    .core_layers_done     (core_layers_done),
    .core_word_count      (core_word_count)
  );

  queue_scope #(.VARIANT(1'b1)) u_variant (
    .clk                  (clk),
    .pclk                 (pclk),
    .rst_n                (rst_n),
    .presetn              (presetn),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .paddr                (paddr),
    .pwdata               (pwdata),
    .prdata               (variant_outputs[31:0]),
    .pready               (variant_outputs[32]),
    .pslverr              (variant_outputs[33]),
    .core_rst_n           (variant_outputs[34]),
    .core_handshake_rst_n (variant_outputs[35]),
    .core_start           (variant_outputs[36]),
    .core_mode            (variant_outputs[37]),
    .core_pixels          (variant_outputs[53:38]),
    .core_sets            (variant_outputs[61:54]),
    .core_width           (variant_outputs[67:62]),
    .core_height          (variant_outputs[83:68]),
    .core_irq_clear       (variant_outputs[84]),
    .core_irq_enable      (variant_outputs[85]),
    .core_busy            (core_busy),
    .core_done_pending    (core_done_pending),
    .core_layers_done     (core_layers_done),
    .core_word_count      (core_word_count)
  );

  // STATE OF BOTH COPIES
  `define SAME(path) (u_design.path == u_variant.path)

  logic same_resets;
  logic same_apb;
  logic same_start_crossing;
  logic same_status_crossing;
  logic same_state;

  assign same_resets = `SAME(u_reset_ctrl.u_rst_clk_sync.stage_q)
                     & `SAME(u_reset_ctrl.u_presetn_clk_sync.stage_q)
                     & `SAME(u_reset_ctrl.u_presetn_pclk_sync.stage_q)
                     & `SAME(u_reset_ctrl.u_rst_pclk_sync.stage_q);

  assign same_apb = `SAME(apb.u_apb_regs.access_q)
                  & `SAME(apb.u_apb_regs.word_q)
                  & `SAME(apb.u_apb_regs.write_q)
                  & `SAME(apb.u_apb_regs.bit0_q)
                  & `SAME(apb.u_apb_regs.bit1_q)
                  & `SAME(apb.u_apb_regs.mode_q)
                  & `SAME(apb.u_apb_regs.pixels_q)
                  & `SAME(apb.u_apb_regs.sets_q)
                  & `SAME(apb.u_apb_regs.width_q)
                  & `SAME(apb.u_apb_regs.height_q)
                  & `SAME(apb.u_apb_regs.irq_enable_q)
                  & `SAME(apb.u_apb_regs.start_queued_q)
                  & `SAME(apb.u_apb_regs.start_mode)
                  & `SAME(apb.u_apb_regs.start_pixels)
                  & `SAME(apb.u_apb_regs.start_sets)
                  & `SAME(apb.u_apb_regs.start_width)
                  & `SAME(apb.u_apb_regs.start_height);

  assign same_start_crossing = `SAME(u_cdc.start_toggle_q)
                             & `SAME(u_cdc.u_start_sync.meta_q)
                             & `SAME(u_cdc.u_start_sync.sync_q)
                             & `SAME(u_cdc.start_seen_q)
                             & `SAME(u_cdc.core_start)
                             & `SAME(u_cdc.core_mode)
                             & `SAME(u_cdc.core_pixels)
                             & `SAME(u_cdc.core_sets)
                             & `SAME(u_cdc.core_width)
                             & `SAME(u_cdc.core_height)
                             & `SAME(u_cdc.clear_toggle_q)
                             & `SAME(u_cdc.u_clear_sync.meta_q)
                             & `SAME(u_cdc.u_clear_sync.sync_q)
                             & `SAME(u_cdc.clear_seen_q)
                             & `SAME(u_cdc.core_irq_clear)
                             & `SAME(u_cdc.u_irq_enable_sync.meta_q)
                             & `SAME(u_cdc.u_irq_enable_sync.sync_q);

  assign same_status_crossing = `SAME(u_cdc.status_req_q)
                              & `SAME(u_cdc.u_status_req_sync.meta_q)
                              & `SAME(u_cdc.u_status_req_sync.sync_q)
                              & `SAME(u_cdc.status_ack_q)
                              & `SAME(u_cdc.u_status_ack_sync.meta_q)
                              & `SAME(u_cdc.u_status_ack_sync.sync_q)
                              & `SAME(u_cdc.snapshot_busy_q)
                              & `SAME(u_cdc.snapshot_done_pending_q)
                              & `SAME(u_cdc.snapshot_layers_done_q)
                              & `SAME(u_cdc.snapshot_word_count_q)
                              & `SAME(u_cdc.snapshot_start_ack_q)
                              & `SAME(u_cdc.status_busy)
                              & `SAME(u_cdc.status_done_pending)
                              & `SAME(u_cdc.status_layers_done)
                              & `SAME(u_cdc.status_word_count)
                              & `SAME(u_cdc.copy_start_ack_q)
`ifdef DWC_CLEAR_BUSY_PORTS
                              & `SAME(u_cdc.snapshot_clear_ack_q)
                              & `SAME(u_cdc.copy_clear_ack_q)
`endif
                              ;

  `undef SAME

  assign same_state = same_resets & same_apb & same_start_crossing & same_status_crossing;

  // POWER-UP STATE
  // Every flop of the two copies starts free, but equal in both, as in the
  // queue proof. Until the first edge of either clock only the asynchronous
  // resets can change a flop, and they act alike on both copies.
  logic clk_started = 1'b0;
  logic pclk_started = 1'b0;

  always_ff @(posedge clk) clk_started <= 1'b1;
  always_ff @(posedge pclk) pclk_started <= 1'b1;

  always_comb begin
    if (!clk_started && !pclk_started)
      assume (same_state);
  end

  // RESET WINDOW
  // The window is the rest of a pclk cycle in which rst_n falls, that is, the
  // last pclk edge sampled rst_n high and rst_n has been low since. The second
  // flop is set asynchronously, so a pulse of rst_n that ends before the next
  // edge still opens the window.
  logic rst_n_at_edge_q  = 1'b1;
  logic low_since_edge_q = 1'b0;

  always_ff @(posedge pclk)
    rst_n_at_edge_q <= rst_n;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n)
      low_since_edge_q <= 1'b1;
    else
      low_since_edge_q <= 1'b0;
  end

  // Power-up up to the second pclk edge also counts, since a free start
  // state can lie just after a fall that the trace does not show. The pclk
  // synchronizer of rst_n can start at 0 with rst_n high, as after a short
  // pulse, or with stage_q at 2'b10, which no reset reaches and which drops
  // its output at the first pclk edge.
  logic pclk_second_edge = 1'b0;

  always_ff @(posedge pclk) pclk_second_edge <= pclk_started;

  logic reset_window;

  assign reset_window = (FALL_WINDOW & rst_n_at_edge_q & low_since_edge_q) | (POWER_UP_WINDOW & ~pclk_second_edge);

  // CANCEL IN THE WINDOW
  // A write to START (0x014) with bit 1 set is in its access phase while the
  // window is open, so that access phase spans the fall of rst_n.
  localparam logic [11:2] START_WORD = 10'h005;

  logic cancel_access;
  logic cancel_in_window;

  assign cancel_access = u_design.apb.u_apb_regs.access_q
                       & u_design.apb.u_apb_regs.write_q
                       & (u_design.apb.u_apb_regs.word_q == START_WORD)
                       & u_design.apb.u_apb_regs.bit1_q;

  assign cancel_in_window = cancel_access & reset_window;

  // COMPARISON
  always_comb begin
    state_equal: assert (same_state);
    outputs_equal: assert ({design_outputs[OUTPUT_BITS-1:PSLVERR_BIT+1], design_outputs[PSLVERR_BIT-1:0]}
                           == {variant_outputs[OUTPUT_BITS-1:PSLVERR_BIT+1], variant_outputs[PSLVERR_BIT-1:0]});
    if (!cancel_in_window)
      pslverr_equal: assert (design_outputs[PSLVERR_BIT] == variant_outputs[PSLVERR_BIT]);
  end

endmodule
