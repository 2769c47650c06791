// APB3 register block of the engine in the pclk domain.
module dwc_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        core_in_reset,
  input  logic        status_busy,
  input  logic        status_done_pending,
  input  logic [15:0] status_layers_done,
  input  logic [31:0] status_word_count,
  input  logic        start_busy,
  input  logic        clear_busy,

  output logic        start_req,
  output logic        start_mode,
  output logic [15:0] start_pixels,
  output logic [7:0]  start_sets,
  output logic [5:0]  start_width,
  output logic [15:0] start_height,
  output logic        clear_req,
  output logic        irq_enable
);

  // OFFSETS AND CONSTANTS
  localparam logic [11:0] OFFSET_ID         = 12'h000;
  localparam logic [11:0] OFFSET_MODE       = 12'h004;
  localparam logic [11:0] OFFSET_PW_SHAPE   = 12'h008;
  localparam logic [11:0] OFFSET_DW_SHAPE   = 12'h00C;
  localparam logic [11:0] OFFSET_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] OFFSET_START      = 12'h014;
  localparam logic [11:0] OFFSET_STATUS     = 12'h018;
  localparam logic [11:0] OFFSET_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] OFFSET_WORD_COUNT = 12'h020;

  localparam logic [31:0] ID_VALUE       = 32'h5644_0001;
  localparam logic [31:0] PW_SHAPE_RESET = 32'h0001_0040;
  localparam logic [31:0] DW_SHAPE_RESET = 32'h0003_0003;

  // ACCESS PHASE CAPTURE
  // The access is decoded from flops, since the 5.5 ns input and output
  // budgets leave no room for a path from paddr to prdata or pslverr.
  // access_q stays set through wait states, so an access stalled by reset
  // completes in the first cycle with pready high.
  logic        access_q;
  logic [11:2] word_q;
  logic        write_q;
  logic        bit0_q;

  always_ff @(posedge pclk) begin
    access_q <= psel & (~penable | ~pready);
    word_q   <= paddr;
    write_q  <= pwrite;
    bit0_q   <= pwdata[0];
  end

  // DECODE
  logic select_id;
  logic select_mode;
  logic select_pw_shape;
  logic select_dw_shape;
  logic select_irq_enable;
  logic select_start;
  logic select_status;
  logic select_irq_status;
  logic select_word_count;
  logic mapped;

  assign select_id         = word_q == OFFSET_ID[11:2];
  assign select_mode       = word_q == OFFSET_MODE[11:2];
  assign select_pw_shape   = word_q == OFFSET_PW_SHAPE[11:2];
  assign select_dw_shape   = word_q == OFFSET_DW_SHAPE[11:2];
  assign select_irq_enable = word_q == OFFSET_IRQ_ENABLE[11:2];
  assign select_start      = word_q == OFFSET_START[11:2];
  assign select_status     = word_q == OFFSET_STATUS[11:2];
  assign select_irq_status = word_q == OFFSET_IRQ_STATUS[11:2];
  assign select_word_count = word_q == OFFSET_WORD_COUNT[11:2];
  assign mapped            = word_q <= OFFSET_WORD_COUNT[11:2];

  // CONFIGURATION REGISTERS
  logic        mode_q;
  logic [15:0] pixels_q;
  logic [7:0]  sets_q;
  logic [5:0]  width_q;
  logic [15:0] height_q;
  logic        irq_enable_q;

  // ERROR RESPONSE
  logic pointwise_invalid;
  logic depthwise_invalid;
  logic shape_invalid;
  logic read_only_write;
  logic start_refused;
  logic core_access;
  logic access_error;
  logic write_done;

  assign pointwise_invalid = (pixels_q < 16'd64) | (sets_q == 8'd0);
  assign depthwise_invalid = (width_q < 6'd3) | (width_q > 6'd62) | (height_q < 16'd3);
  assign shape_invalid     = mode_q ? depthwise_invalid : pointwise_invalid;
  assign read_only_write   = write_q & (select_id | select_status | select_word_count);
  assign start_refused     = write_q & select_start & bit0_q & (status_busy | start_busy | shape_invalid);

  assign core_access = write_q ? (select_start | select_irq_status)
                               : (select_status | select_irq_status | select_word_count);

  assign access_error = ~mapped | read_only_write | start_refused | (core_in_reset & core_access);
  assign write_done   = access_q & write_q & ~access_error;

  // REGISTER WRITES
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      mode_q       <= 1'b0;
      pixels_q     <= PW_SHAPE_RESET[15:0];
      sets_q       <= PW_SHAPE_RESET[23:16];
      width_q      <= DW_SHAPE_RESET[5:0];
      height_q     <= DW_SHAPE_RESET[31:16];
      irq_enable_q <= 1'b0;
    end else if (write_done) begin
      if (select_mode)
        mode_q <= pwdata[0];
      if (select_pw_shape) begin
        pixels_q <= pwdata[15:0];
        sets_q   <= pwdata[23:16];
      end
      if (select_dw_shape) begin
        width_q  <= pwdata[5:0];
        height_q <= pwdata[31:16];
      end
      if (select_irq_enable)
        irq_enable_q <= pwdata[0];
    end
  end

  assign irq_enable = irq_enable_q;

  // START COMMAND
  // The command stays in these flops until the next accepted start, which
  // is refused until the core has taken this one.
  assign start_req = write_done & select_start & bit0_q;

  always_ff @(posedge pclk) begin
    if (start_req) begin
      start_mode   <= mode_q;
      start_pixels <= pixels_q;
      start_sets   <= sets_q;
      start_width  <= width_q;
      start_height <= height_q;
    end
  end

  // INTERRUPT CLEAR
  // A clear written while an earlier one is in flight is merged with it.
  assign clear_req = write_done & select_irq_status & bit0_q & ~clear_busy;

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (word_q)
      OFFSET_ID[11:2]:         read_data = ID_VALUE;
      OFFSET_MODE[11:2]:       read_data[0] = mode_q;
      OFFSET_PW_SHAPE[11:2]:   read_data = {8'd0, sets_q, pixels_q};
      OFFSET_DW_SHAPE[11:2]:   read_data = {height_q, 10'd0, width_q};
      OFFSET_IRQ_ENABLE[11:2]: read_data[0] = irq_enable_q;
      OFFSET_STATUS[11:2]:     read_data = {status_layers_done, 14'd0, status_done_pending, status_busy | start_busy};
      OFFSET_IRQ_STATUS[11:2]: read_data[0] = status_done_pending;
      OFFSET_WORD_COUNT[11:2]: read_data = status_word_count;
      default:                 read_data = '0;
    endcase
  end

  // APB RESPONSE
  assign pready  = rst_n;
  assign pslverr = rst_n & access_q & access_error;
  assign prdata  = {32{rst_n}} & read_data;

endmodule
