// Top of the Varna-DWC convolution engine with eight tiles, seven SRAMs and the port logic.
module varna_dwc (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         act_valid,
  output logic         act_ready,
  input  logic [255:0] act_data,

  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [63:0]  wgt_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  output logic         irq,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // PIPELINE STAGES
  // Registers on the way from the west column to lane group g, about one for
  // every 225 um of wire. Lane group g lies under tile g, 48 + 72 (7 - g) um
  // east of the west column, and input-row bank m lies under lane groups 2m
  // and 2m + 1. GATHER_STAGES counts the registers from lane group g east to
  // the kernel buffer under lane group 0.
  localparam int LANE_STAGES [8]   = '{2, 2, 1, 1, 1, 0, 0, 0};
  localparam int GATHER_STAGES [8] = '{0, 0, 0, 0, 1, 1, 1, 2};

  // The farthest bank and the kernel buffer set the length of every
  // pipeline that must arrive everywhere in the same cycle. TILE_STAGES adds
  // the two cycles of a bank read, so the tag meets its wavefront.
  localparam int EAST_STAGES = LANE_STAGES[0];
  localparam int TILE_STAGES = EAST_STAGES + 2;
  localparam int RES_STAGES  = EAST_STAGES;

  // BUFFER SIZES
  // A result word holds its credit from the drain's read to the first cycle
  // after its acceptance, RES_STAGES + 7 cycles at one word per cycle. The
  // sequencer issues a word up to eight cycles before the collector can
  // write it into a bank that is just being returned, so the collector queue
  // holds eight words.
  localparam int RES_CREDITS      = RES_STAGES + 7;
  localparam int RES_PTR_BITS     = (RES_CREDITS > 9) ? 4 : 3;
  localparam int COLLECT_PTR_BITS = 3;
  localparam int OUT_CREDITS      = 512 + (1 << COLLECT_PTR_BITS);
  localparam int WGT_PTR_BITS     = 2;

  // The set or the taps must have reached u_tile7 before the first advance
  // that uses them. WAVE_LATENCY is the sequencer's issue to the advance,
  // CHAIN_LATENCY its kernel-buffer read to the shift of u_tile0, and seven
  // more cycles reach u_tile7. One cycle of margin covers a tap selected
  // from the tag before the advance.
  localparam int WAVE_LATENCY  = TILE_STAGES + 2;
  localparam int CHAIN_LATENCY = EAST_STAGES + 3;
  localparam int SETTLE        = CHAIN_LATENCY - WAVE_LATENCY + 9;

  // RESETS
  // Both ends of every handshake are cleared by either reset.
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

  // APB AND CLOCK CROSSINGS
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

  logic        core_start;
  logic        core_mode;
  logic [15:0] core_pixels;
  logic [7:0]  core_sets;
  logic [5:0]  core_width;
  logic [15:0] core_height;
  logic        core_irq_clear;
  logic        core_irq_enable;
  logic        core_busy;
  logic        core_done_pending;
  logic [15:0] core_layers_done;
  logic [31:0] core_word_count;

  dwc_apb_regs u_apb_regs (
    .pclk                (pclk),
    .rst_n               (apb_rst_n),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr[11:2]),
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
    .start_req           (start_req),
    .start_mode          (start_mode),
    .start_pixels        (start_pixels),
    .start_sets          (start_sets),
    .start_width         (start_width),
    .start_height        (start_height),
    .clear_req           (clear_req),
    .irq_enable          (apb_irq_enable)
  );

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

  // SEQUENCER
  logic       layer_mode;
  logic       wave_valid;
  logic [7:0] wave_tag;
  logic       wave_word;
  logic       wave_close;
  logic       act_read;
  logic [6:0] act_read_address;
  logic [6:0] act_release;
  logic       kbuf_read;
  logic [7:0] kbuf_read_address;
  logic       act_landed;
  logic       wgt_written;
  logic       bank_release;
  logic       bank_release_sel;
  logic       res_accepted;
  logic       layer_done;

  dwc_seq #(
    .OUT_CREDITS (OUT_CREDITS),
    .SETTLE      (SETTLE)
  ) u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .start             (core_start),
    .cmd_mode          (core_mode),
    .cmd_pixels        (core_pixels),
    .cmd_sets          (core_sets),
    .cmd_width         (core_width),
    .cmd_height        (core_height),
    .irq_clear         (core_irq_clear),
    .irq_enable        (core_irq_enable),
    .act_landed        (act_landed),
    .wgt_written       (wgt_written),
    .bank_release      (bank_release),
    .res_accepted      (res_accepted),
    .layer_done        (layer_done),
    .layer_mode        (layer_mode),
    .wave_valid        (wave_valid),
    .wave_tag          (wave_tag),
    .wave_word         (wave_word),
    .wave_close        (wave_close),
    .act_read          (act_read),
    .act_read_address  (act_read_address),
    .act_release       (act_release),
    .kbuf_read         (kbuf_read),
    .kbuf_read_address (kbuf_read_address),
    .busy              (core_busy),
    .done_pending      (core_done_pending),
    .layers_done       (core_layers_done),
    .word_count        (core_word_count),
    .irq               (irq)
  );

  // HANDSHAKES
  logic       act_write;
  logic [6:0] act_write_address;
  logic [6:0] act_release_east;
  logic       wgt_write;
  logic       res_push_west;
  logic       res_push_last_west;
  logic       bus_valid;
  logic       bus_last;

  // A new beat in a freed entry reaches bank m 3 + LANE_STAGES[2m] cycles
  // after the release, and the entry's last read reaches the banks
  // EAST_STAGES + 1 cycles after it. The release waits until even the
  // nearest bank takes the write after that read.
  localparam int RELEASE_STAGES = (EAST_STAGES > LANE_STAGES[6] + 1) ? EAST_STAGES - LANE_STAGES[6] - 1 : 0;

  dwc_top_pipe #(
    .WIDTH  (7),
    .STAGES (RELEASE_STAGES)
  ) u_act_release_pipe (
    .clk (clk),
    .d   (act_release),
    .q   (act_release_east)
  );

  dwc_skid_ctrl #(
    .WGT_CREDITS  (1 << WGT_PTR_BITS),
    .RES_PTR_BITS (RES_PTR_BITS)
  ) u_skid_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .act_valid         (act_valid),
    .act_ready         (act_ready),
    .act_write         (act_write),
    .act_write_address (act_write_address),
    .act_landed        (act_landed),
    .act_release       (act_release_east),
    .wgt_valid         (wgt_valid),
    .wgt_ready         (wgt_ready),
    .wgt_write         (wgt_write),
    .wgt_written       (wgt_written),
    .wgt_release       (kbuf_read),
    .res_ready         (res_ready),
    .res_valid         (res_valid),
    .res_push          (res_push_west),
    .res_push_last     (res_push_last_west),
    .res_accepted      (res_accepted),
    .layer_done        (layer_done)
  );

  dwc_top_pipe #(
    .WIDTH  (2),
    .STAGES (RES_STAGES)
  ) u_res_push_pipe (
    .clk (clk),
    .d   ({bus_valid, bus_last}),
    .q   ({res_push_west, res_push_last_west})
  );

  // LANE GROUPS
  logic [3:0][63:0]  act_bank_write_data;
  logic [63:0]       kbuf_write_word;
  logic [127:0]      bus_data;

  for (genvar g = 0; g < 8; g++) begin : g_lane
    logic [7:0]  wgt_byte;
    logic        res_push;
    logic [15:0] res_push_data;

    dwc_skid #(
      .ACT_DELAY    (LANE_STAGES[2 * (g / 2)]),
      .WGT_DELAY    (EAST_STAGES - GATHER_STAGES[g]),
      .RES_PTR_BITS (RES_PTR_BITS)
    ) u_skid (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .act_data       (act_data[32*g +: 32]),
      .act_write_data (act_bank_write_data[g / 2][32*(g % 2) +: 32]),
      .wgt_data       (wgt_data[8*g +: 8]),
      .wgt_byte       (wgt_byte),
      .res_push       (res_push),
      .res_push_data  (res_push_data),
      .res_ready      (res_ready),
      .res_data       (res_data[16*g +: 16])
    );

    dwc_top_pipe #(
      .WIDTH  (8),
      .STAGES (GATHER_STAGES[g])
    ) u_wgt_pipe (
      .clk (clk),
      .d   (wgt_byte),
      .q   (kbuf_write_word[8*g +: 8])
    );

    // Every slice takes the word in the same cycle as the farthest one.
    dwc_top_pipe #(
      .WIDTH  (17),
      .STAGES (RES_STAGES)
    ) u_res_pipe (
      .clk (clk),
      .d   ({bus_valid, bus_data[16*g +: 16]}),
      .q   ({res_push, res_push_data})
    );
  end

  // INPUT-ROW BANKS
  logic [3:0]        act_bank_read;
  logic [3:0][6:0]   act_bank_read_address;
  logic [3:0]        act_bank_write;
  logic [3:0][6:0]   act_bank_write_address;
  logic [3:0][63:0]  act_bank_data;

  for (genvar m = 0; m < 4; m++) begin : g_bank
    dwc_top_pipe #(
      .WIDTH  (8),
      .STAGES (LANE_STAGES[2 * m])
    ) u_write_pipe (
      .clk (clk),
      .d   ({act_write, act_write_address}),
      .q   ({act_bank_write[m], act_bank_write_address[m]})
    );

    dwc_top_pipe #(
      .WIDTH  (8),
      .STAGES (EAST_STAGES)
    ) u_read_pipe (
      .clk (clk),
      .d   ({act_read, act_read_address}),
      .q   ({act_bank_read[m], act_bank_read_address[m]})
    );
  end

  dwc_sram_act_bank u_act_bank0 (
    .clk           (clk),
    .read_enable   (act_bank_read[0]),
    .read_address  (act_bank_read_address[0]),
    .write_enable  (act_bank_write[0]),
    .write_address (act_bank_write_address[0]),
    .write_data    (act_bank_write_data[0]),
    .read_data     (act_bank_data[0])
  );

  dwc_sram_act_bank u_act_bank1 (
    .clk           (clk),
    .read_enable   (act_bank_read[1]),
    .read_address  (act_bank_read_address[1]),
    .write_enable  (act_bank_write[1]),
    .write_address (act_bank_write_address[1]),
    .write_data    (act_bank_write_data[1]),
    .read_data     (act_bank_data[1])
  );

  dwc_sram_act_bank u_act_bank2 (
    .clk           (clk),
    .read_enable   (act_bank_read[2]),
    .read_address  (act_bank_read_address[2]),
    .write_enable  (act_bank_write[2]),
    .write_address (act_bank_write_address[2]),
    .write_data    (act_bank_write_data[2]),
    .read_data     (act_bank_data[2])
  );

  dwc_sram_act_bank u_act_bank3 (
    .clk           (clk),
    .read_enable   (act_bank_read[3]),
    .read_address  (act_bank_read_address[3]),
    .write_enable  (act_bank_write[3]),
    .write_address (act_bank_write_address[3]),
    .write_data    (act_bank_write_data[3]),
    .read_data     (act_bank_data[3])
  );

  // KERNEL BUFFER
  logic        kbuf_read_east;
  logic [7:0]  kbuf_read_address_east;
  logic        wgt_arrived;
  logic        kbuf_write;
  logic [7:0]  kbuf_write_address;
  logic [63:0] kbuf_write_data;
  logic [63:0] kbuf_read_data;
  logic        kbuf_written;
  logic        chain_shift;

  dwc_top_pipe #(
    .WIDTH  (9),
    .STAGES (EAST_STAGES)
  ) u_kbuf_read_pipe (
    .clk (clk),
    .d   ({kbuf_read, kbuf_read_address}),
    .q   ({kbuf_read_east, kbuf_read_address_east})
  );

  dwc_top_pipe #(
    .WIDTH  (1),
    .STAGES (EAST_STAGES)
  ) u_wgt_write_pipe (
    .clk (clk),
    .d   (wgt_write),
    .q   (wgt_arrived)
  );

  dwc_skid_wgt #(
    .PTR_BITS (WGT_PTR_BITS)
  ) u_skid_wgt (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (wgt_arrived),
    .in_data       (kbuf_write_word),
    .read_enable   (kbuf_read_east),
    .write_enable  (kbuf_write),
    .write_address (kbuf_write_address),
    .write_data    (kbuf_write_data),
    .written       (kbuf_written),
    .chain_shift   (chain_shift)
  );

  dwc_sram_kbuf u_kbuf (
    .clk           (clk),
    .read_enable   (kbuf_read_east),
    .read_address  (kbuf_read_address_east),
    .write_enable  (kbuf_write),
    .write_address (kbuf_write_address),
    .write_data    (kbuf_write_data),
    .read_data     (kbuf_read_data)
  );

  dwc_top_pipe #(
    .WIDTH  (1),
    .STAGES (EAST_STAGES)
  ) u_wgt_written_pipe (
    .clk (clk),
    .d   (kbuf_written),
    .q   (wgt_written)
  );

  // TILES
  // Every tile sees its wavefront valid, tag and mode after the same number
  // of stages, so all eight advance in the same cycle.
  logic [7:0]            tile_valid;
  logic [7:0][7:0]       tile_tag;
  logic [7:0]            tile_mode;
  logic [7:0][127:0]     psum_data;
  logic [7:0][5:0]       psum_tok;
  logic [6:0][63:0]      chain_data;
  logic [6:0]            chain_valid;
  logic [7:0][3:0]       scan_chain;

  for (genvar k = 0; k < 8; k++) begin : g_tile
    dwc_top_pipe #(
      .WIDTH  (10),
      .STAGES (TILE_STAGES)
    ) u_wave_pipe (
      .clk (clk),
      .d   ({layer_mode, wave_valid, wave_tag}),
      .q   ({tile_mode[k], tile_valid[k], tile_tag[k]})
    );
  end

  dwc_tile u_tile0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .act_in_valid  (tile_valid[0]),
    .act_in_data   (act_bank_data[0][31:0]),
    .act_in_tag    (tile_tag[0]),
    .cfg_mode      (tile_mode[0]),
    .cfg_tile_id   (3'd0),
    .scan_en       (scan_en),
    .psum_in_data  (128'd0),
    .psum_in_tok   (6'd0),
    .wgt_in_data   (kbuf_read_data),
    .wgt_in_valid  (chain_shift),
    .scan_in       (scan_in[3:0]),
    .psum_out_data (psum_data[0]),
    .psum_out_tok  (psum_tok[0]),
    .wgt_out_data  (chain_data[0]),
    .wgt_out_valid (chain_valid[0]),
    .scan_out      (scan_chain[0])
  );

  dwc_tile u_tile1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .act_in_valid  (tile_valid[1]),
    .act_in_data   (act_bank_data[0][63:32]),
    .act_in_tag    (tile_tag[1]),
    .cfg_mode      (tile_mode[1]),
    .cfg_tile_id   (3'd1),
    .scan_en       (scan_en),
    .psum_in_data  (psum_data[0]),
    .psum_in_tok   (psum_tok[0]),
    .wgt_in_data   (chain_data[0]),
    .wgt_in_valid  (chain_valid[0]),
    .scan_in       (scan_chain[0]),
    .psum_out_data (psum_data[1]),
    .psum_out_tok  (psum_tok[1]),
    .wgt_out_data  (chain_data[1]),
    .wgt_out_valid (chain_valid[1]),
    .scan_out      (scan_chain[1])
  );

  dwc_tile u_tile2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .act_in_valid  (tile_valid[2]),
    .act_in_data   (act_bank_data[1][31:0]),
    .act_in_tag    (tile_tag[2]),
    .cfg_mode      (tile_mode[2]),
    .cfg_tile_id   (3'd2),
    .scan_en       (scan_en),
    .psum_in_data  (psum_data[1]),
    .psum_in_tok   (psum_tok[1]),
    .wgt_in_data   (chain_data[1]),
    .wgt_in_valid  (chain_valid[1]),
    .scan_in       (scan_chain[1]),
    .psum_out_data (psum_data[2]),
    .psum_out_tok  (psum_tok[2]),
    .wgt_out_data  (chain_data[2]),
    .wgt_out_valid (chain_valid[2]),
    .scan_out      (scan_chain[2])
  );

  dwc_tile u_tile3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .act_in_valid  (tile_valid[3]),
    .act_in_data   (act_bank_data[1][63:32]),
    .act_in_tag    (tile_tag[3]),
    .cfg_mode      (tile_mode[3]),
    .cfg_tile_id   (3'd3),
    .scan_en       (scan_en),
    .psum_in_data  (psum_data[2]),
    .psum_in_tok   (psum_tok[2]),
    .wgt_in_data   (chain_data[2]),
    .wgt_in_valid  (chain_valid[2]),
    .scan_in       (scan_chain[2]),
    .psum_out_data (psum_data[3]),
    .psum_out_tok  (psum_tok[3]),
    .wgt_out_data  (chain_data[3]),
    .wgt_out_valid (chain_valid[3]),
    .scan_out      (scan_chain[3])
  );

  dwc_tile u_tile4 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .act_in_valid  (tile_valid[4]),
    .act_in_data   (act_bank_data[2][31:0]),
    .act_in_tag    (tile_tag[4]),
    .cfg_mode      (tile_mode[4]),
    .cfg_tile_id   (3'd4),
    .scan_en       (scan_en),
    .psum_in_data  (psum_data[3]),
    .psum_in_tok   (psum_tok[3]),
    .wgt_in_data   (chain_data[3]),
    .wgt_in_valid  (chain_valid[3]),
    .scan_in       (scan_chain[3]),
    .psum_out_data (psum_data[4]),
    .psum_out_tok  (psum_tok[4]),
    .wgt_out_data  (chain_data[4]),
    .wgt_out_valid (chain_valid[4]),
    .scan_out      (scan_chain[4])
  );

  dwc_tile u_tile5 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .act_in_valid  (tile_valid[5]),
    .act_in_data   (act_bank_data[2][63:32]),
    .act_in_tag    (tile_tag[5]),
    .cfg_mode      (tile_mode[5]),
    .cfg_tile_id   (3'd5),
    .scan_en       (scan_en),
    .psum_in_data  (psum_data[4]),
    .psum_in_tok   (psum_tok[4]),
    .wgt_in_data   (chain_data[4]),
    .wgt_in_valid  (chain_valid[4]),
    .scan_in       (scan_chain[4]),
    .psum_out_data (psum_data[5]),
    .psum_out_tok  (psum_tok[5]),
    .wgt_out_data  (chain_data[5]),
    .wgt_out_valid (chain_valid[5]),
    .scan_out      (scan_chain[5])
  );

  dwc_tile u_tile6 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .act_in_valid  (tile_valid[6]),
    .act_in_data   (act_bank_data[3][31:0]),
    .act_in_tag    (tile_tag[6]),
    .cfg_mode      (tile_mode[6]),
    .cfg_tile_id   (3'd6),
    .scan_en       (scan_en),
    .psum_in_data  (psum_data[5]),
    .psum_in_tok   (psum_tok[5]),
    .wgt_in_data   (chain_data[5]),
    .wgt_in_valid  (chain_valid[5]),
    .scan_in       (scan_chain[5]),
    .psum_out_data (psum_data[6]),
    .psum_out_tok  (psum_tok[6]),
    .wgt_out_data  (chain_data[6]),
    .wgt_out_valid (chain_valid[6]),
    .scan_out      (scan_chain[6])
  );

  dwc_tile u_tile7 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .act_in_valid  (tile_valid[7]),
    .act_in_data   (act_bank_data[3][63:32]),
    .act_in_tag    (tile_tag[7]),
    .cfg_mode      (tile_mode[7]),
    .cfg_tile_id   (3'd7),
    .scan_en       (scan_en),
    .psum_in_data  (psum_data[6]),
    .psum_in_tok   (psum_tok[6]),
    .wgt_in_data   (chain_data[6]),
    .wgt_in_valid  (chain_valid[6]),
    .scan_in       (scan_chain[6]),
    .psum_out_data (psum_data[7]),
    .psum_out_tok  (psum_tok[7]),
    .wgt_out_data  (),
    .wgt_out_valid (),
    .scan_out      (scan_chain[7])
  );

  // OUTPUT BANKS
  logic        tile_word;
  logic        tile_close;
  logic [1:0]  out_write;
  logic [7:0]  out_write_address;
  logic [127:0] out_write_data;
  logic [1:0]  out_read;
  logic [7:0]  out_read_address;
  logic [1:0][127:0] out_read_data;
  logic [1:0]  bank_handed;
  logic [1:0]  bank_layer_end;
  logic [1:0][7:0] bank_last_address;
  logic        hand_now;
  logic        hand_bank;
  logic        hand_layer_end;
  logic [7:0]  hand_last_address;

  dwc_top_pipe #(
    .WIDTH  (2),
    .STAGES (TILE_STAGES)
  ) u_collect_pipe (
    .clk (clk),
    .d   ({wave_word, wave_close}),
    .q   ({tile_word, tile_close})
  );

  dwc_out_collect #(
    .PTR_BITS (COLLECT_PTR_BITS)
  ) u_out_collect (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .mode               (layer_mode),
    .tile_valid         (tile_valid[7]),
    .tile_word          (tile_word),
    .tile_close         (tile_close),
    .psum_data          (psum_data[7]),
    .psum_tok           (psum_tok[7][4:0]),
    .bank_write         (out_write),
    .bank_write_address (out_write_address),
    .bank_write_data    (out_write_data),
    .bank_handed        (bank_handed),
    .bank_layer_end     (bank_layer_end),
    .bank_last_address  (bank_last_address),
    .hand_now           (hand_now),
    .hand_bank          (hand_bank),
    .hand_layer_end     (hand_layer_end),
    .hand_last_address  (hand_last_address),
    .release_now        (bank_release),
    .release_bank       (bank_release_sel)
  );

  dwc_res_drain #(
    .CREDITS (RES_CREDITS)
  ) u_res_drain (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bank_handed       (bank_handed),
    .bank_layer_end    (bank_layer_end),
    .bank_last_address (bank_last_address),
    .hand_now          (hand_now),
    .hand_bank         (hand_bank),
    .hand_layer_end    (hand_layer_end),
    .hand_last_address (hand_last_address),
    .bank_read         (out_read),
    .bank_read_address (out_read_address),
    .bank0_read_data   (out_read_data[0]),
    .bank1_read_data   (out_read_data[1]),
    .release_now       (bank_release),
    .release_bank      (bank_release_sel),
    .res_accepted      (res_accepted),
    .bus_valid         (bus_valid),
    .bus_last          (bus_last),
    .bus_data          (bus_data)
  );

  dwc_sram_out_bank u_out_bank0 (
    .clk           (clk),
    .read_enable   (out_read[0]),
    .read_address  (out_read_address),
    .write_enable  (out_write[0]),
    .write_address (out_write_address),
    .write_data    (out_write_data),
    .read_data     (out_read_data[0])
  );

  dwc_sram_out_bank u_out_bank1 (
    .clk           (clk),
    .read_enable   (out_read[1]),
    .read_address  (out_read_address),
    .write_enable  (out_write[1]),
    .write_address (out_write_address),
    .write_data    (out_write_data),
    .read_data     (out_read_data[1])
  );

  // SCAN
  // The chains of the top's own flops are stitched in the layout.
  assign scan_out = {5'b00000, scan_chain[7]};

endmodule
