// Toggle handshakes and synchronizers between the pclk and clk domains.
module dwc_cdc (
  input  logic        pclk,
  input  logic        pclk_handshake_rst_n,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        clk_handshake_rst_n,

  input  logic        start_req,
  input  logic        start_mode,
  input  logic [15:0] start_pixels,
  input  logic [7:0]  start_sets,
  input  logic [5:0]  start_width,
  input  logic [15:0] start_height,
  input  logic        clear_req,
  input  logic        irq_enable,
  output logic        start_busy,
  output logic        clear_busy,
  output logic        core_in_reset,
  output logic        status_busy,
  output logic        status_done_pending,
  output logic [15:0] status_layers_done,
  output logic [31:0] status_word_count,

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

  // START COMMAND
  logic start_toggle_q;
  logic start_toggle_sync;
  logic start_seen_q;
  logic start_take;

  always_ff @(posedge pclk) begin
    if (!pclk_handshake_rst_n)
      start_toggle_q <= 1'b0;
    else if (start_req)
      start_toggle_q <= ~start_toggle_q;
  end

  dwc_sync2 u_start_sync (
    .clk   (clk),
    .rst_n (clk_handshake_rst_n),
    .d     (start_toggle_q),
    .q     (start_toggle_sync)
  );

  assign start_take = start_toggle_sync ^ start_seen_q;

  always_ff @(posedge clk) begin
    if (!clk_handshake_rst_n) begin
      start_seen_q <= 1'b0;
      core_start   <= 1'b0;
    end else begin
      start_seen_q <= start_toggle_sync;
      core_start   <= start_take;
    end
  end

  // The command is held in the pclk domain until acknowledged, so it is
  // captured here only on the synchronized toggle. A reset of presetn alone
  // must not disturb the layer that runs with it.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      core_mode   <= 1'b0;
      core_pixels <= '0;
      core_sets   <= '0;
      core_width  <= '0;
      core_height <= '0;
    end else if (start_take) begin
      core_mode   <= start_mode;
      core_pixels <= start_pixels;
      core_sets   <= start_sets;
      core_width  <= start_width;
      core_height <= start_height;
    end
  end

  // INTERRUPT CLEAR
  logic clear_toggle_q;
  logic clear_toggle_sync;
  logic clear_seen_q;

  always_ff @(posedge pclk) begin
    if (!pclk_handshake_rst_n)
      clear_toggle_q <= 1'b0;
    else if (clear_req)
      clear_toggle_q <= ~clear_toggle_q;
  end

  dwc_sync2 u_clear_sync (
    .clk   (clk),
    .rst_n (clk_handshake_rst_n),
    .d     (clear_toggle_q),
    .q     (clear_toggle_sync)
  );

  always_ff @(posedge clk) begin
    if (!clk_handshake_rst_n) begin
      clear_seen_q   <= 1'b0;
      core_irq_clear <= 1'b0;
    end else begin
      clear_seen_q   <= clear_toggle_sync;
      core_irq_clear <= clear_toggle_sync ^ clear_seen_q;
    end
  end

  // STATUS COPY
  logic        status_req_q;
  logic        status_req_sync;
  logic        status_ack_q;
  logic        status_ack_sync;
  logic        status_take;
  logic        status_complete;
  logic        snapshot_busy_q;
  logic        snapshot_done_pending_q;
  logic [15:0] snapshot_layers_done_q;
  logic [31:0] snapshot_word_count_q;
  logic        snapshot_start_ack_q;
  logic        snapshot_clear_ack_q;
  logic        copy_start_ack_q;
  logic        copy_clear_ack_q;

  dwc_sync2 u_status_req_sync (
    .clk   (clk),
    .rst_n (clk_handshake_rst_n),
    .d     (status_req_q),
    .q     (status_req_sync)
  );

  assign status_take = status_req_sync ^ status_ack_q;

  always_ff @(posedge clk) begin
    if (!clk_handshake_rst_n)
      status_ack_q <= 1'b0;
    else
      status_ack_q <= status_req_sync;
  end

  // The start and clear acknowledgements travel in the snapshot, so the
  // pclk side sees a handshake end only together with its effect. Two
  // synchronizers can resolve one edge apart, and a snapshot taken at the
  // edge after a pulse then counts the pulse itself. The sequencer must
  // raise busy and drop done pending at that edge.
  // While the handshake is in reset the snapshot follows the core, so that
  // the first access after a reset of presetn alone sees the running layer.
  always_ff @(posedge clk) begin
    if (!clk_handshake_rst_n || status_take) begin
      snapshot_busy_q         <= core_busy | core_start;
      snapshot_done_pending_q <= core_done_pending & ~core_irq_clear;
      snapshot_layers_done_q  <= core_layers_done;
      snapshot_word_count_q   <= core_word_count;
      snapshot_start_ack_q    <= start_seen_q;
      snapshot_clear_ack_q    <= clear_seen_q;
    end
  end

  dwc_sync2 u_status_ack_sync (
    .clk   (pclk),
    .rst_n (pclk_handshake_rst_n),
    .d     (status_ack_q),
    .q     (status_ack_sync)
  );

  assign status_complete = status_ack_sync ~^ status_req_q;

  always_ff @(posedge pclk) begin
    if (!pclk_handshake_rst_n)
      status_req_q <= 1'b0;
    else if (status_complete)
      status_req_q <= ~status_req_q;
  end

  // Request and acknowledge are both 0 in reset, so the copy is loaded at
  // every reset edge. The snapshot stops following the core when the clk
  // end releases, well before the last of those edges, so the copy taken
  // there is stable.
  always_ff @(posedge pclk) begin
    if (status_complete) begin
      status_busy         <= snapshot_busy_q;
      status_done_pending <= snapshot_done_pending_q;
      status_layers_done  <= snapshot_layers_done_q;
      status_word_count   <= snapshot_word_count_q;
      copy_start_ack_q    <= snapshot_start_ack_q;
      copy_clear_ack_q    <= snapshot_clear_ack_q;
    end
  end

  assign start_busy = start_toggle_q ^ copy_start_ack_q;
  assign clear_busy = clear_toggle_q ^ copy_clear_ack_q;

  // LEVELS
  dwc_sync2 u_irq_enable_sync (
    .clk   (clk),
    .rst_n (clk_handshake_rst_n),
    .d     (irq_enable),
    .q     (core_irq_enable)
  );

  // The APB side sees the core in reset while its own handshake end is held.
  // The clk end releases at most four core cycles after a reset rises and
  // this end at least one pclk period after, so the core and the clk end
  // already run when the first start can be accepted.
  assign core_in_reset = ~pclk_handshake_rst_n;

endmodule
