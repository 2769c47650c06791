module apb_cdc_tb;

  // TIMING IN PICOSECONDS
  localparam int PCLK_PERIOD  = 10000;
  localparam int CLK_HIGH     = 470;
  localparam int CLK_LOW      = 471;
  localparam int RESET_LENGTH = 40000;
  localparam int LAYER_CYCLES = 300;
  localparam int SWEEP_STEP   = 347;
  localparam int SWEEP_SPAN   = 120000;
  localparam int COPY_LAG_MAX = 8 * PCLK_PERIOD;

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] MODE        = 12'h004;
  localparam logic [11:0] PW_SHAPE    = 12'h008;
  localparam logic [11:0] DW_SHAPE    = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] START       = 12'h014;
  localparam logic [11:0] STATUS      = 12'h018;
  localparam logic [11:0] IRQ_STATUS  = 12'h01C;
  localparam logic [11:0] WORD_COUNT  = 12'h020;

  // CLOCKS
  logic pclk = 1'b0;
  logic clk  = 1'b0;

  initial begin
    #($urandom_range(PCLK_PERIOD - 1));
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    #($urandom_range(CLK_HIGH + CLK_LOW - 1));
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  // RESETS
  logic presetn = 1'b1;
  logic rst_n   = 1'b1;
  logic pclk_rst_n;
  logic pclk_handshake_rst_n;
  logic clk_rst_n;
  logic clk_handshake_rst_n;

  dwc_reset_ctrl u_reset_ctrl (
    .clk                  (clk),
    .pclk                 (pclk),
    .rst_n                (rst_n),
    .presetn              (presetn),
    .core_rst_n           (clk_rst_n),
    .core_handshake_rst_n (clk_handshake_rst_n),
    .apb_rst_n            (pclk_rst_n),
    .apb_handshake_rst_n  (pclk_handshake_rst_n)
  );

  // DEVICE UNDER TEST
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = '0;
  logic [31:0] pwdata  = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        core_in_reset;
  logic        status_busy;
  logic        status_done_pending;
  logic [15:0] status_layers_done;
  logic [31:0] status_word_count;
  logic        start_busy;
  logic        clear_busy;
  logic        start_req;
  logic        start_mode;
  logic [15:0] start_pixels;
  logic [7:0]  start_sets;
  logic [5:0]  start_width;
  logic [15:0] start_height;
  logic        clear_req;
  logic        irq_enable;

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

  dwc_apb_regs u_regs (
    .pclk                (pclk),
    .rst_n               (pclk_rst_n),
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
    .irq_enable          (irq_enable)
  );

  dwc_cdc u_cdc (
    .pclk                 (pclk),
    .pclk_handshake_rst_n (pclk_handshake_rst_n),
    .clk                  (clk),
    .clk_rst_n            (clk_rst_n),
    .clk_handshake_rst_n  (clk_handshake_rst_n),
    .start_req            (start_req),
    .start_mode           (start_mode),
    .start_pixels         (start_pixels),
    .start_sets           (start_sets),
    .start_width          (start_width),
    .start_height         (start_height),
    .clear_req            (clear_req),
    .irq_enable           (irq_enable),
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

  // SYNCHRONIZER DRAWS
  // In the simulation model each release of a reset synchronizer, and each
  // change that meets the first stage of a dwc_sync2, draws 0 or 1 extra
  // cycle. The outcome shows in held_q one edge later. Every draw is counted,
  // and each synchronizer must show both.
  localparam int SYNCS          = 9;
  localparam int PRESETN_PCLK   = 2;   // the synchronizer that holds pready low
  localparam int RST_PCLK       = 3;   // the synchronizer that holds core accesses off
  localparam int RELEASE_ROUNDS = 24;  // releases of each reset alone with an access close behind

  logic [SYNCS-1:0] sync_clock;
  logic [SYNCS-1:0] sync_drawing;
  logic [SYNCS-1:0] sync_held;
  bit               sync_drawn[SYNCS];
  bit               sync_last_late[SYNCS];
  int               sync_counts[SYNCS][2];
  string            sync_names[SYNCS] = '{"rst_n into clk", "presetn into clk", "presetn into pclk", "rst_n into pclk",
                                          "start toggle", "clear toggle", "status request", "status acknowledge",
                                          "interrupt enable"};

`define DWC_RELEASE_DRAW(index, clock, arst, path) \
  assign sync_clock[index]   = clock; \
  assign sync_drawing[index] = (arst) & ~path.stage_q[0] & ~path.held_q; \
  assign sync_held[index]    = path.held_q;

`define DWC_CHANGE_DRAW(index, clock, path) \
  assign sync_clock[index]   = clock; \
  assign sync_drawing[index] = path.rst_n & (path.d != path.meta_q) & ~path.held_q; \
  assign sync_held[index]    = path.held_q;

  `DWC_RELEASE_DRAW(0, clk, rst_n, u_reset_ctrl.u_rst_clk_sync)
  `DWC_RELEASE_DRAW(1, clk, presetn, u_reset_ctrl.u_presetn_clk_sync)
  `DWC_RELEASE_DRAW(2, pclk, presetn, u_reset_ctrl.u_presetn_pclk_sync)
  `DWC_RELEASE_DRAW(3, pclk, rst_n, u_reset_ctrl.u_rst_pclk_sync)
  `DWC_CHANGE_DRAW(4, clk, u_cdc.u_start_sync)
  `DWC_CHANGE_DRAW(5, clk, u_cdc.u_clear_sync)
  `DWC_CHANGE_DRAW(6, clk, u_cdc.u_status_req_sync)
  `DWC_CHANGE_DRAW(7, pclk, u_cdc.u_status_ack_sync)
  `DWC_CHANGE_DRAW(8, clk, u_cdc.u_irq_enable_sync)

`undef DWC_RELEASE_DRAW
`undef DWC_CHANGE_DRAW

  for (genvar index = 0; index < SYNCS; index++) begin : g_draw
    always @(posedge sync_clock[index]) begin
      if (sync_drawn[index]) begin
        sync_counts[index][sync_held[index]]++;
        sync_last_late[index] = sync_held[index];
      end
      sync_drawn[index] = sync_drawing[index];
    end
  end

  // RESULT COUNTING
  int    checks = 0;
  int    errors = 0;
  string step   = "power-up";

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL at %0t ps in %s: %s", $time, step, what);
    end
  endfunction

  // CORE MODEL
  // It raises busy and drops done pending one edge after the pulse, as the
  // sequencer must. A layer counts one result word per cycle.
  int remaining;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      core_busy         <= 1'b0;
      core_done_pending <= 1'b0;
      core_layers_done  <= '0;
      core_word_count   <= '0;
      remaining         <= 0;
    end else begin
      if (core_start) begin
        core_busy       <= 1'b1;
        core_word_count <= '0;
        remaining       <= LAYER_CYCLES;
      end else if (core_busy) begin
        core_word_count <= core_word_count + 1;
        remaining       <= remaining - 1;
        if (remaining == 1) begin
          core_busy        <= 1'b0;
          core_layers_done <= core_layers_done + 1;
        end
      end
      if (core_busy && !core_start && remaining == 1)
        core_done_pending <= 1'b1;
      else if (core_irq_clear)
        core_done_pending <= 1'b0;
    end
  end

  // START AND CLEAR BOOKKEEPING
  int          starts_allowed = 0;
  int          start_count    = 0;
  bit          clear_allowed  = 1'b0;
  int          clear_count    = 0;
  logic        expect_mode;
  logic [15:0] expect_pixels;
  logic [7:0]  expect_sets;
  logic [5:0]  expect_width;
  logic [15:0] expect_height;

  logic [46:0] layer_command;

  // A core in reset ignores both pulses.
  always @(posedge clk) begin
    if (core_busy && clk_rst_n)
      check({core_mode, core_pixels, core_sets, core_width, core_height} == layer_command,
            "core command changed during a layer");
    if (core_start && clk_rst_n) begin
      layer_command = {expect_mode, expect_pixels, expect_sets, expect_width, expect_height};
      start_count++;
      check(starts_allowed > 0, "core start without an accepted START");
      check(!core_busy, "core start while the core is busy");
      check(core_mode == expect_mode && core_pixels == expect_pixels && core_sets == expect_sets &&
            core_width == expect_width && core_height == expect_height,
            "core command differs from the snapshot taken at START");
      if (starts_allowed > 0)
        starts_allowed--;
    end
    if (core_irq_clear && clk_rst_n) begin
      clear_count++;
      check(clear_allowed, "core interrupt clear without an accepted IRQ_STATUS write");
      clear_allowed = 1'b0;
    end
  end

  // STATUS COPY LAG
  time done_rise_time = 0;
  time copy_lag_worst = 0;
  bit  done_seen      = 1'b0;

  always @(posedge clk) begin
    if (core_busy && !core_start && remaining == 1 && clk_handshake_rst_n) begin
      done_rise_time = $time;
      done_seen      = 1'b1;
    end
  end

  always @(posedge status_done_pending) begin
    if (done_seen && pclk_handshake_rst_n) begin
      if ($time - done_rise_time > copy_lag_worst)
        copy_lag_worst = $time - done_rise_time;
      check($time - done_rise_time <= time'(COPY_LAG_MAX), "status copy lags the core by more than eight pclk cycles");
      done_seen = 1'b0;
    end
  end

  // HANDSHAKE ENDS AGAINST THE COPY
  // A handshake ends only with a copy that shows its effect. Layers here
  // last far longer than a handshake, so busy must still be seen.
  bit powered_up = 1'b0;

  always @(negedge start_busy) begin
    if (powered_up && pclk_handshake_rst_n)
      check(status_busy, "start handshake ended with a copy that shows the core idle");
  end

  always @(negedge clear_busy) begin
    if (powered_up && pclk_handshake_rst_n)
      check(!status_done_pending, "clear handshake ended with a copy that shows done pending");
  end

  // APB RESPONSE DURING RESET
  int pclk_edges_since_release = 0;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn)
      pclk_edges_since_release <= 0;
    else if (pclk_edges_since_release < 100)
      pclk_edges_since_release <= pclk_edges_since_release + 1;
  end

  always @(negedge pclk) begin
    if (!presetn)
      check(!pready && !pslverr && prdata == '0, "pready, pslverr or prdata not 0 during presetn");
    else if (pclk_edges_since_release < 2)
      check(!pready, "pready high before the second pclk edge after the release");
    else if (pclk_edges_since_release >= 3)
      check(pready, "pready low from the third pclk edge after the release");
  end

  always @(negedge presetn) begin
    #1;
    check(!pready && !pslverr && prdata == '0, "APB outputs not cleared when presetn asserts");
    check(!core_irq_enable, "core interrupt enable not cleared when presetn asserts");
  end

  // APB MASTER
  task automatic before_edge();
    @(negedge pclk);
    #(PCLK_PERIOD / 2 - 1);
  endtask

  task automatic after_edge();
    @(posedge pclk);
    #1;
  endtask

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, output int waits);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    after_edge();
    penable = 1'b1;
    waits   = 0;
    forever begin
      before_edge();
      if (pready)
        break;
      waits++;
      #1;
    end
    read_data = prdata;
    error     = pslverr;
    after_edge();
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // Shadow of the configuration registers
  logic [31:0] shadow_mode     = 32'h0;
  logic [31:0] shadow_pw_shape = 32'h0001_0040;
  logic [31:0] shadow_dw_shape = 32'h0003_0003;

  task automatic shadow_reset();
    shadow_mode     = 32'h0;
    shadow_pw_shape = 32'h0001_0040;
    shadow_dw_shape = 32'h0003_0003;
  endtask

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data);
    if (address[11:2] == MODE[11:2])
      shadow_mode = data & 32'h0000_0001;
    if (address[11:2] == PW_SHAPE[11:2])
      shadow_pw_shape = data & 32'h00FF_FFFF;
    if (address[11:2] == DW_SHAPE[11:2])
      shadow_dw_shape = data & 32'hFFFF_003F;
  endtask

  // The snapshot is the shadow at the edge that accepts START.
  task automatic accept_start();
    expect_mode   = shadow_mode[0];
    expect_pixels = shadow_pw_shape[15:0];
    expect_sets   = shadow_pw_shape[23:16];
    expect_width  = shadow_dw_shape[5:0];
    expect_height = shadow_dw_shape[31:16];
    starts_allowed++;
  endtask

  // Bookkeeping of a write that the block accepted
  task automatic note_write(input logic [11:0] address, input logic [31:0] data);
    shadow_write(address, data);
    if (address[11:2] == START[11:2] && data[0])
      accept_start();
    if (address[11:2] == IRQ_STATUS[11:2] && data[0])
      clear_allowed = 1'b1;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data,
                           input logic expect_error, input string what);
    logic [31:0] unused;
    logic        error;
    int          waits;
    apb(1'b1, address, data, unused, error, waits);
    if (!error)
      note_write(address, data);
    check(error == expect_error, $sformatf("%s: pslverr %0d, expected %0d", what, error, expect_error));
    check(waits == 0, $sformatf("%s: %0d wait states", what, waits));
  endtask

  task automatic read_reg(input logic [11:0] address, input logic [31:0] expected,
                          input logic expect_error, input string what);
    logic [31:0] data;
    logic        error;
    int          waits;
    apb(1'b0, address, 32'h0, data, error, waits);
    check(error == expect_error, $sformatf("%s: pslverr %0d, expected %0d", what, error, expect_error));
    if (!expect_error)
      check(data == expected, $sformatf("%s: read 0x%08x, expected 0x%08x", what, data, expected));
    check(waits == 0, $sformatf("%s: %0d wait states", what, waits));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data, output logic error);
    int unused_waits;
    apb(1'b0, address, 32'h0, data, error, unused_waits);
  endtask

  // Polls a status register until bit 0 reads as wanted and the handshake is
  // no longer busy.
  task automatic poll(input logic [11:0] address, input logic bit0, input bit clear_handshake,
                      input int limit, input string failure);
    logic [31:0] data;
    logic        error;
    for (int polls = 0; polls <= limit; polls++) begin
      read_value(address, data, error);
      if (!error && data[0] == bit0 && !(clear_handshake ? clear_busy : start_busy))
        return;
    end
    check(1'b0, $sformatf("%s after %0d polls", failure, limit));
  endtask

  task automatic wait_idle(input string what);
    poll(STATUS, 1'b0, 1'b0, 2 * LAYER_CYCLES, {what, ": core not idle"});
  endtask

  task automatic wait_done(input string what);
    poll(IRQ_STATUS, 1'b1, 1'b0, 2 * LAYER_CYCLES, {what, ": no done pending"});
  endtask

  task automatic clear_done(input string what);
    write_reg(IRQ_STATUS, 32'h1, 1'b0, {what, ": clear"});
    poll(IRQ_STATUS, 1'b0, 1'b1, 50, {what, ": done pending not cleared"});
  endtask

  // A full layer with its start, status and clear checked
  task automatic run_layer(input string what);
    logic [31:0] data;
    logic        error;
    logic [15:0] layers_before;
    int          count_before;
    wait_idle({what, ": idle before start"});
    read_value(STATUS, data, error);
    if (data[1]) begin
      clear_done({what, ": earlier layer"});
      read_value(STATUS, data, error);
    end
    layers_before = data[31:16];
    count_before  = start_count;
    write_reg(START, 32'h1, 1'b0, {what, ": START"});
    wait_done(what);
    check(start_count == count_before + 1, $sformatf("%s: %0d core starts", what, start_count - count_before));
    read_reg(STATUS, {layers_before + 16'd1, 14'd0, 2'b10}, 1'b0, {what, ": STATUS after the layer"});
    read_reg(WORD_COUNT, LAYER_CYCLES, 1'b0, {what, ": WORD_COUNT after the layer"});
    clear_done(what);
  endtask

  // Nothing in flight survives a reset, except a pulse already on its way
  // to the core, which the next core edge still takes. Every edge of the
  // clocks lies on a whole picosecond, so a reset half a picosecond off
  // never meets one in the same time step.
  task automatic pulse_reset(input int which, input int length);
    #0.5;
    if (which != 1)
      rst_n = 1'b0;
    if (which != 0) begin
      presetn = 1'b0;
      shadow_reset();
    end
    starts_allowed = (starts_allowed > 0 && core_start) ? 1 : 0;
    clear_allowed  = clear_allowed && core_irq_clear;
    done_seen      = 1'b0;
    #length;
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  function automatic string reset_name(input int which);
    case (which)
      0: return "rst_n";
      1: return "presetn";
      default: return "both resets";
    endcase
  endfunction

  // TESTS
  task automatic test_reset_values();
    read_reg(ID, 32'h5644_0001, 1'b0, "ID");
    read_reg(MODE, 32'h0, 1'b0, "MODE reset");
    read_reg(PW_SHAPE, 32'h0001_0040, 1'b0, "PW_SHAPE reset");
    read_reg(DW_SHAPE, 32'h0003_0003, 1'b0, "DW_SHAPE reset");
    read_reg(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE reset");
    read_reg(START, 32'h0, 1'b0, "START reads 0");
    read_reg(STATUS, 32'h0, 1'b0, "STATUS reset");
    read_reg(IRQ_STATUS, 32'h0, 1'b0, "IRQ_STATUS reset");
    read_reg(WORD_COUNT, 32'h0, 1'b0, "WORD_COUNT reset");
  endtask

  task automatic test_access_types();
    write_reg(MODE, 32'hFFFF_FFFF, 1'b0, "MODE all ones");
    read_reg(MODE, 32'h1, 1'b0, "MODE reserved bits");
    write_reg(PW_SHAPE, 32'hFFFF_FFFF, 1'b0, "PW_SHAPE all ones");
    read_reg(PW_SHAPE, 32'h00FF_FFFF, 1'b0, "PW_SHAPE reserved bits");
    write_reg(DW_SHAPE, 32'hFFFF_FFFF, 1'b0, "DW_SHAPE all ones");
    read_reg(DW_SHAPE, 32'hFFFF_003F, 1'b0, "DW_SHAPE reserved bits");
    write_reg(IRQ_ENABLE, 32'hFFFF_FFFE, 1'b0, "IRQ_ENABLE bit 0 clear");
    read_reg(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE reserved bits");

    write_reg(ID, 32'h0, 1'b1, "write to ID");
    read_reg(ID, 32'h5644_0001, 1'b0, "ID after refused write");
    write_reg(STATUS, 32'hFFFF_FFFF, 1'b1, "write to STATUS");
    write_reg(WORD_COUNT, 32'hFFFF_FFFF, 1'b1, "write to WORD_COUNT");
    read_reg(STATUS, 32'h0, 1'b0, "STATUS after refused write");
    read_reg(WORD_COUNT, 32'h0, 1'b0, "WORD_COUNT after refused write");

    write_reg(12'h024, 32'hFFFF_FFFF, 1'b1, "write above 0x020");
    read_reg(12'h024, 32'h0, 1'b1, "read above 0x020");
    read_reg(12'h100, 32'h0, 1'b1, "read 0x100");
    write_reg(12'hFFC, 32'h1, 1'b1, "write 0xFFC");
    read_reg(12'hFFF, 32'h0, 1'b1, "read 0xFFF");

    write_reg(12'h007, 32'h0, 1'b0, "MODE through byte offset 3");
    read_reg(12'h005, 32'h0, 1'b0, "MODE through byte offset 1");
    read_reg(12'h023, 32'h0, 1'b0, "WORD_COUNT through byte offset 3");
    write_reg(12'h00B, 32'h0001_0040, 1'b0, "PW_SHAPE through byte offset 3");
    write_reg(DW_SHAPE, 32'h0003_0003, 1'b0, "DW_SHAPE back to reset value");
    read_reg(PW_SHAPE, 32'h0001_0040, 1'b0, "PW_SHAPE back to reset value");

    write_reg(START, 32'h0, 1'b0, "START write of 0");
    write_reg(IRQ_STATUS, 32'h0, 1'b0, "IRQ_STATUS write of 0");
    repeat (20) after_edge();
    check(start_count == 0 && clear_count == 0, "START or IRQ_STATUS write of 0 had an effect");
  endtask

  task automatic test_irq_enable();
    time written;
    write_reg(IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE set");
    written = $time;
    wait (core_irq_enable);
    check($time - written < 5000, "interrupt enable took more than 5 ns to reach the core");
    write_reg(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE clear");
    written = $time;
    wait (!core_irq_enable);
    check($time - written < 5000, "interrupt enable clear took more than 5 ns to reach the core");
  endtask

  task automatic test_start_checks();
    // Pointwise shapes
    write_reg(PW_SHAPE, 32'h0001_003F, 1'b0, "PW_SHAPE 63 pixels");
    write_reg(START, 32'h1, 1'b1, "START with 63 pixels");
    write_reg(PW_SHAPE, 32'h0000_0040, 1'b0, "PW_SHAPE 0 sets");
    write_reg(START, 32'h1, 1'b1, "START with 0 sets");
    write_reg(PW_SHAPE, 32'h0001_0040, 1'b0, "PW_SHAPE minimum");

    // Depthwise shapes
    write_reg(MODE, 32'h1, 1'b0, "MODE depthwise");
    write_reg(DW_SHAPE, 32'h0003_0002, 1'b0, "DW_SHAPE W 2");
    write_reg(START, 32'h1, 1'b1, "START with W 2");
    write_reg(DW_SHAPE, 32'h0003_003F, 1'b0, "DW_SHAPE W 63");
    write_reg(START, 32'h1, 1'b1, "START with W 63");
    write_reg(DW_SHAPE, 32'h0002_0010, 1'b0, "DW_SHAPE H 2");
    write_reg(START, 32'h1, 1'b1, "START with H 2");
    repeat (20) after_edge();
    check(start_count == 0, "refused START reached the core");

    // Only the shape of the selected mode is checked
    write_reg(DW_SHAPE, 32'hFFFF_003E, 1'b0, "DW_SHAPE W 62 H 65535");
    write_reg(PW_SHAPE, 32'h0000_0000, 1'b0, "PW_SHAPE invalid");
    run_layer("depthwise start beside an invalid pointwise shape");
    write_reg(MODE, 32'h0, 1'b0, "MODE pointwise");
    write_reg(PW_SHAPE, 32'h00FF_FFFF, 1'b0, "PW_SHAPE maximum");
    write_reg(DW_SHAPE, 32'h0000_0000, 1'b0, "DW_SHAPE invalid");
    run_layer("pointwise start beside an invalid depthwise shape");

    // In flight, then busy, then a snapshot that later writes leave alone
    write_reg(PW_SHAPE, 32'h0012_3456, 1'b0, "PW_SHAPE for the snapshot");
    write_reg(DW_SHAPE, 32'h0003_0003, 1'b0, "DW_SHAPE back to reset value");
    write_reg(START, 32'h1, 1'b0, "START");
    check(start_busy, "start not in flight after START");
    write_reg(PW_SHAPE, 32'h0001_0040, 1'b0, "PW_SHAPE written at once after START");
    write_reg(START, 32'h1, 1'b1, "START while a start is in flight");
    wait (!start_busy);
    after_edge();
    write_reg(START, 32'h1, 1'b1, "START while the layer is busy");
    wait_done("snapshot layer");
    check(start_count == 3, $sformatf("%0d core starts, expected 3", start_count));
    clear_done("snapshot layer");
  endtask

  // START again the moment the first start handshake ends, in many phases
  // of the two clocks.
  task automatic test_start_end(input int repeats);
    logic [31:0] data;
    logic        error;
    int          waits;
    repeat (repeats) begin
      wait_idle("START at the handshake end");
      if (status_done_pending)
        clear_done("START at the handshake end");
      write_reg(START, 32'h1, 1'b0, "first START");
      wait (!start_busy);
      apb(1'b1, START, 32'h1, data, error, waits);
      if (!error)
        accept_start();
      check(error, "START accepted as the previous start handshake ended");
      wait_done("START at the handshake end");
    end
  endtask

  task automatic test_status_copy();
    logic [31:0] data;
    logic [31:0] last;
    logic        error;
    bit          monotonic;
    wait_idle("status copy");
    write_reg(START, 32'h1, 1'b0, "START for the status copy");
    wait (!start_busy);
    repeat (10) after_edge();
    last      = 0;
    monotonic = 1'b1;
    repeat (LAYER_CYCLES / 20) begin
      read_value(WORD_COUNT, data, error);
      check(!error, "WORD_COUNT read during a layer");
      if (data < last || data > core_word_count)
        monotonic = 1'b0;
      last = data;
    end
    check(monotonic, "WORD_COUNT copy went backwards or ahead of the core");
    wait_done("status copy");
    read_reg(WORD_COUNT, LAYER_CYCLES, 1'b0, "WORD_COUNT at the end of a layer");
    clear_done("status copy");
  endtask

  task automatic test_clear_merge();
    int clears_before;
    wait_idle("clear merge");
    write_reg(START, 32'h1, 1'b0, "START for the clear merge");
    wait_done("clear merge");
    clears_before = clear_count;
    write_reg(IRQ_STATUS, 32'h1, 1'b0, "first clear");
    check(clear_busy, "clear not in flight after the first write");
    write_reg(IRQ_STATUS, 32'h1, 1'b0, "second clear while the first is in flight");
    wait (!clear_busy);
    repeat (10) after_edge();
    check(clear_count == clears_before + 1, $sformatf("%0d core clears for two merged writes", clear_count - clears_before));
    read_reg(IRQ_STATUS, 32'h0, 1'b0, "IRQ_STATUS after the merged clear");
  endtask

  task automatic test_core_reset_alone();
    logic [31:0] data;
    logic        error;
    int          polls;
    write_reg(MODE, 32'h1, 1'b0, "MODE before core reset");
    write_reg(PW_SHAPE, 32'h0002_0080, 1'b0, "PW_SHAPE before core reset");
    write_reg(DW_SHAPE, 32'h0020_0010, 1'b0, "DW_SHAPE before core reset");
    write_reg(IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE before core reset");
    wait_idle("core reset alone");
    write_reg(START, 32'h1, 1'b0, "START before core reset");
    wait_done("core reset alone");
    wait (core_irq_enable);

    fork
      pulse_reset(0, 8 * RESET_LENGTH);
      begin
        #1;
        check(!core_irq_enable, "interrupt enable not cleared by rst_n");
        after_edge();
        write_reg(START, 32'h1, 1'b1, "START during core reset");
        write_reg(IRQ_STATUS, 32'h1, 1'b1, "IRQ_STATUS write during core reset");
        write_reg(IRQ_STATUS, 32'h0, 1'b1, "IRQ_STATUS write of 0 during core reset");
        read_reg(STATUS, 32'h0, 1'b1, "STATUS read during core reset");
        read_reg(IRQ_STATUS, 32'h0, 1'b1, "IRQ_STATUS read during core reset");
        read_reg(WORD_COUNT, 32'h0, 1'b1, "WORD_COUNT read during core reset");
        read_reg(ID, 32'h5644_0001, 1'b0, "ID read during core reset");
        read_reg(MODE, 32'h1, 1'b0, "MODE kept in core reset");
        read_reg(START, 32'h0, 1'b0, "START read during core reset");
      end
    join

    // First core access after the release
    after_edge();
    polls = 0;
    forever begin
      read_value(STATUS, data, error);
      if (!error)
        break;
      polls++;
      if (polls > 10)
        break;
    end
    check(polls <= 1, $sformatf("core accesses refused for %0d polls after rst_n release", polls));
    check(data == 32'h0, $sformatf("STATUS 0x%08x in the first access after rst_n", data));
    read_reg(PW_SHAPE, 32'h0002_0080, 1'b0, "PW_SHAPE kept in core reset");
    read_reg(DW_SHAPE, 32'h0020_0010, 1'b0, "DW_SHAPE kept in core reset");
    read_reg(IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE kept in core reset");
    read_reg(IRQ_STATUS, 32'h0, 1'b0, "done pending cleared by core reset");
    read_reg(WORD_COUNT, 32'h0, 1'b0, "WORD_COUNT cleared by core reset");
    check(core_irq_enable, "interrupt enable not back after rst_n release");
    run_layer("layer after core reset");
    write_reg(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE off");
  endtask

  // An access set up in the middle of a presetn of the minimum length, which
  // waits for pready and so ends in the first ready cycle.
  task automatic access_through_presetn(input logic write, input logic [11:0] address,
                                        output logic [31:0] data, output logic error, output int waits);
    fork
      pulse_reset(1, RESET_LENGTH);
      begin
        #(RESET_LENGTH / 2);
        after_edge();
        apb(write, address, 32'h1, data, error, waits);
        if (write && !error)
          note_write(address, 32'h1);
      end
    join
  endtask

  // After presetn alone the first access sees the core running: a START
  // waiting through the reset is taken, and a STATUS read waiting through it
  // shows the layer that runs on.
  task automatic test_presetn_release(input int repeats);
    logic [31:0] data;
    logic        error;
    int          waits;
    int          starts_before;
    for (int round = 0; round < repeats; round++) begin
      step = $sformatf("presetn release %0d", round);
      wait_idle(step);
      if (status_done_pending)
        clear_done(step);
      write_reg(MODE, 32'h1, 1'b0, "MODE before presetn");
      write_reg(IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE before presetn");
      wait (core_irq_enable);

      starts_before = start_count;
      access_through_presetn(1'b1, START, data, error, waits);
      check(!error && waits >= 1, $sformatf("START waiting through presetn: pslverr %0d after %0d wait states", error, waits));
      read_value(STATUS, data, error);
      check(!error && data[0], $sformatf("STATUS after the first START: pslverr %0d, 0x%08x", error, data));
      for (int cycles = 0; cycles < 100 && !core_busy; cycles++)
        @(posedge clk);
      check(start_count == starts_before + 1, "START waiting through presetn did not start the core");

      access_through_presetn(1'b0, STATUS, data, error, waits);
      check(!error && data[0] && waits >= 1,
            $sformatf("STATUS waiting through presetn: pslverr %0d, 0x%08x after %0d wait states", error, data, waits));
      read_reg(MODE, 32'h0, 1'b0, "MODE reset by presetn");
      read_reg(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE reset by presetn");
      check(!core_irq_enable, "interrupt enable still set after presetn");
      write_reg(START, 32'h1, 1'b1, "START while the surviving layer runs");
      wait_done(step);
      check(core_layers_done != 0, "layer lost across presetn");
      clear_done(step);
    end
  endtask

  // After rst_n alone a core access that ends at the second pclk edge is
  // refused, at the third it follows the synchronizer's draw, and from the
  // fourth it is served.
  task automatic test_core_release(input int repeats);
    logic [31:0] data;
    logic        error;
    int          waits;
    int          edge_index;
    logic        write;
    logic [11:0] address;
    logic        refused;
    for (int round = 0; round < repeats; round++) begin
      edge_index = (round % 6 == 1) ? 2 : (round % 6 == 4) ? 4 : 3;
      write      = round % 4 == 3;
      case (round % 4)
        0:       address = STATUS;
        1:       address = IRQ_STATUS;
        2:       address = WORD_COUNT;
        default: address = START;
      endcase
      step = $sformatf("rst_n release %0d, access to 0x%03x at pclk edge %0d", round, address, edge_index);
      wait_idle(step);
      if (status_done_pending)
        clear_done(step);

      // The release falls early in a pclk cycle.
      after_edge();
      pulse_reset(0, RESET_LENGTH + $urandom_range(500, 4000));
      repeat (edge_index - 2)
        after_edge();
      apb(write, address, 32'h1, data, error, waits);
      if (write && !error)
        note_write(address, 32'h1);
      refused = edge_index <= 2 || (edge_index == 3 && sync_last_late[RST_PCLK]);
      check(error == refused, $sformatf("pslverr %0d, expected %0d", error, refused));
      if (!write && !error)
        check(data == 32'h0, $sformatf("read 0x%08x after rst_n, expected 0", data));
      if (write && !error) begin
        wait_done(step);
        clear_done(step);
      end
    end
  endtask

  task automatic test_apb_reset_alone();
    logic [31:0] data;
    logic        error;
    int          waits;

    // A layer that ends inside the reset is seen by the first access
    wait_idle("layer ending in presetn");
    write_reg(START, 32'h1, 1'b0, "START before a long presetn");
    wait (core_busy);
    pulse_reset(1, LAYER_CYCLES * (CLK_HIGH + CLK_LOW) + RESET_LENGTH);
    apb(1'b0, STATUS, 32'h0, data, error, waits);
    check(!error && data[1:0] == 2'b10,
          $sformatf("first STATUS after a layer ended in presetn: pslverr %0d, 0x%08x", error, data));
    write_reg(START, 32'h1, 1'b0, "START in the second ready cycle after presetn");
    wait_done("START after a layer ended in presetn");
    clear_done("START after a layer ended in presetn");
  endtask

  // A write of 1 that a reset of the given kind meets offset ps after it
  // starts, followed by the settling of both handshakes.
  task automatic write_under_reset(input int which, input int offset, input logic [11:0] address,
                                   input string what, output logic error);
    logic [31:0] data;
    int          waits;
    fork
      begin
        apb(1'b1, address, 32'h1, data, error, waits);
        if (!error)
          note_write(address, 32'h1);
      end
      begin
        #offset;
        pulse_reset(which, RESET_LENGTH);
      end
    join
    repeat (8) after_edge();
    wait_idle({what, ": settle"});
    check(!start_busy && !clear_busy, {what, ": handshake left busy"});
  endtask

  // Each reset in every phase of a start handshake
  int refused_count[3];
  int taken_count[3];
  int lost_count[3];

  task automatic sweep_start(input int which);
    logic        error;
    int          offset;
    int          starts_before;
    string       what;
    for (offset = 0; offset < SWEEP_SPAN; offset += SWEEP_STEP) begin
      what = $sformatf("%s at %0d ps into a START", reset_name(which), offset);
      step = what;
      wait_idle(what);
      if (status_done_pending)
        clear_done(what);
      starts_before = start_count;
      write_under_reset(which, offset, START, what, error);
      check(start_count - starts_before <= 1, {what, ": more than one core start"});
      if (error)
        refused_count[which]++;
      else if (start_count != starts_before)
        taken_count[which]++;
      else
        lost_count[which]++;
      run_layer(what);
    end
  endtask

  // Each reset in every phase of an interrupt clear handshake
  task automatic sweep_clear(input int which);
    logic [31:0] data;
    logic        error;
    int          offset;
    string       what;
    for (offset = 0; offset < SWEEP_SPAN; offset += 4 * SWEEP_STEP) begin
      what = $sformatf("%s at %0d ps into a clear", reset_name(which), offset);
      step = what;
      wait_idle(what);
      if (!status_done_pending) begin
        write_reg(START, 32'h1, 1'b0, {what, ": START"});
        wait_done(what);
      end
      write_under_reset(which, offset, IRQ_STATUS, what, error);
      if (which == 1) begin
        read_value(IRQ_STATUS, data, error);
        if (data[0])
          clear_done(what);
      end
      read_reg(IRQ_STATUS, 32'h0, 1'b0, {what, ": done pending"});
      run_layer(what);
    end
  endtask

  // SEQUENCE
  initial begin
    int          which;
    logic [31:0] data;
    logic        error;
    int          waits;
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH + $urandom_range(RESET_LENGTH));
    rst_n      = 1'b1;
    presetn    = 1'b1;
    powered_up = 1'b1;

    // The first access, stalled by the release, reads the core status. Both
    // resets rise together, so it is refused when pready comes on the second
    // pclk edge and the core release on the third.
    apb(1'b0, STATUS, 32'h0, data, error, waits);
    check(waits >= 1 && (error ? sync_last_late[RST_PCLK] && !sync_last_late[PRESETN_PCLK] : data == 32'h0),
          $sformatf("first STATUS after power-up: pslverr %0d, 0x%08x, %0d wait states", error, data, waits));

    test_reset_values();
    test_access_types();
    test_irq_enable();
    test_start_checks();
    test_start_end(64);
    test_status_copy();
    test_clear_merge();
    test_core_reset_alone();
    test_core_release(RELEASE_ROUNDS);
    test_presetn_release(RELEASE_ROUNDS);
    test_apb_reset_alone();
    for (which = 0; which < 3; which++) begin
      sweep_start(which);
      sweep_clear(which);
    end

    for (which = 0; which < 3; which++)
      $display("START under %s: %0d refused, %0d taken by the core, %0d lost",
               reset_name(which), refused_count[which], taken_count[which], lost_count[which]);
    $display("status copy lag, worst seen: %0d ps", copy_lag_worst);
    step = "synchronizer draws";
    for (which = 0; which < SYNCS; which++) begin
      $display("%s: %0d draws without the extra cycle, %0d with it",
               sync_names[which], sync_counts[which][0], sync_counts[which][1]);
      check(sync_counts[which][0] != 0 && sync_counts[which][1] != 0,
            $sformatf("%s did not draw both outcomes", sync_names[which]));
    end
    $display("core starts: %0d, core clears: %0d", start_count, clear_count);
    $display("apb_cdc: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "apb_cdc failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "apb_cdc timed out");
  end

endmodule
