// Queued send of the 1.2 GHz grade, with the APB block, the crossing and a model of the sequencer's busy flop.
module send_check (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [31:0] pwdata,
  input  logic        layer_done,
  input  logic        core_done_pending,
  input  logic [15:0] core_layers_done,
  input  logic [31:0] core_word_count
);

  // RESETS
  logic core_rst_n;
  logic core_handshake_rst_n;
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
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        start_req;
  logic        start_mode;
  logic [15:0] start_pixels;
  logic [7:0]  start_sets;
  logic [5:0]  start_width;
  logic [15:0] start_height;
  logic        clear_req;
  logic        apb_irq_enable;
  logic        start_busy;
  logic        clear_busy;
  logic        core_in_reset;
  logic        status_busy;
  logic        status_done_pending;
  logic [15:0] status_layers_done;
  logic [31:0] status_word_count;
  logic        core_idle_seen;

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
    .clear_busy          (clear_busy),
    .core_idle_seen      (core_idle_seen),
    .start_req           (start_req),
    .start_mode          (start_mode),
    .start_pixels        (start_pixels),
    .start_sets          (start_sets),
    .start_width         (start_width),
    .start_height        (start_height),
    .clear_req           (clear_req),
    .irq_enable          (apb_irq_enable)
  );

  // CLOCK CROSSING
  logic        core_start;
  logic        core_mode;
  logic [15:0] core_pixels;
  logic [7:0]  core_sets;
  logic [5:0]  core_width;
  logic [15:0] core_height;
  logic        core_irq_clear;
  logic        core_irq_enable;
  logic        core_busy;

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
    .clear_busy           (clear_busy),
    .core_in_reset        (core_in_reset),
    .status_busy          (status_busy),
    .status_done_pending  (status_done_pending),
    .status_layers_done   (status_layers_done),
    .status_word_count    (status_word_count),
    .core_idle_seen       (core_idle_seen),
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

  // SEQUENCER BUSY
  // As in the sequencer, a start raises busy only while it is low. The end
  // of a layer is a free input, so a layer may take any number of cycles.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      core_busy <= 1'b0;
    else if (core_start & ~core_busy)
      core_busy <= 1'b1;
    else if (layer_done)
      core_busy <= 1'b0;
  end

  // RESET LENGTH
  // Every flop starts free, and the proof starts with both resets low. Each
  // reset, the first included, then spans three clk edges and two pclk edges
  // after them, which the minimum reset length of the interface covers.
  // Both clocks are otherwise free.
  reset_length u_rst_n_length (
    .clk    (clk),
    .pclk   (pclk),
    .arst_n (rst_n)
  );

  reset_length u_presetn_length (
    .clk    (clk),
    .pclk   (pclk),
    .arst_n (presetn)
  );

`ifdef CLOCK_RATIO
  // CLOCK RATIO
  // For the task ratio only, which shows that a failure does not rest on
  // pclk outrunning clk.
  clock_ratio u_clock_ratio (
    .clk  (clk),
    .pclk (pclk)
  );
`endif

  // PROPERTIES
  // A queued send flips the start toggle at the next pclk edge unless the
  // handshake end is in reset. In that cycle the core must have taken the
  // start before it, and must be idle, with no start being taken.
  logic queued_send;
  logic core_was_busy = 1'b0;

  assign queued_send = u_apb_regs.start_send & apb_handshake_rst_n;

  always_ff @(posedge clk) begin
    if (core_busy && core_rst_n)
      core_was_busy <= 1'b1;
  end

  always_comb begin
    if (queued_send) begin
      send_after_take: assert (u_cdc.start_seen_q == u_cdc.start_toggle_q);
      send_to_idle_core: assert (!core_busy && !core_start);
    end
  end

  // A cancel in the cycle of a send is refused, so the send wins
  always_comb begin
    send_wins: assert (!(u_apb_regs.start_send && u_apb_regs.start_cancel));
  end

  // A queued send after a layer can happen at all
  always_comb begin
    send_after_layer: cover (queued_send && core_was_busy);
  end


  // EFFECT OF A SEND
  // No start reaches a busy core, at any time after reset
  always_comb begin
    if (core_rst_n)
      start_to_busy_core: assert (!(core_start && core_busy));
  end

  // The start synchronizer is empty at a queued send
  always_comb begin
    if (queued_send)
      send_pipe_empty: assert (u_cdc.u_start_sync.meta_q == u_cdc.start_toggle_q
                               && u_cdc.u_start_sync.sync_q == u_cdc.start_toggle_q
                               && !u_cdc.start_take);
  end

  // Every acknowledged start began exactly one layer
  logic [1:0] flips = 2'd0;
  logic [1:0] begins = 2'd0;
  logic       queued_flip_seen = 1'b0;

  always_ff @(posedge pclk) begin
    if (!apb_handshake_rst_n)
      flips <= 2'd0;
    else if (start_req)
      flips <= flips + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!core_handshake_rst_n)
      begins <= 2'd0;
    else if (core_start && !core_busy && core_rst_n)
      begins <= begins + 2'd1;
  end

  always_comb begin
    if (apb_handshake_rst_n && core_handshake_rst_n && !start_busy)
      ack_means_begun: assert (flips == begins);
    if (apb_handshake_rst_n && core_handshake_rst_n)
      at_most_one_outstanding: assert (flips == begins || flips == begins + 2'd1);
  end

endmodule
