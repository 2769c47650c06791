// Tile control with the edge registers, weight chain, tokens and depthwise schedule.
module dwc_tile_ctrl #(
  parameter int RF_DEPTH = 24
) (
  input  logic                  clk,
  input  logic                  array_clk,       // advance
  input  logic                  depthwise_clk,   // advance in depthwise layers
  input  logic                  chain_clk,       // weight chain shift
  input  logic                  tap_clk,         // weight chain shift in depthwise layers
  input  logic                  rst_n,

  input  logic                  act_in_valid,
  input  logic [31:0]           act_in_data,
  input  logic [7:0]            act_in_tag,
  input  logic                  cfg_mode,
  input  logic [2:0]            cfg_tile_id,
  input  logic [5:0]            psum_in_tok,
  input  logic [63:0]           wgt_in_data,
  input  logic                  wgt_in_valid,
  output logic [5:0]            psum_out_tok,
  output logic [63:0]           wgt_out_data,
  output logic                  wgt_out_valid,

  output logic                  array_enable,
  output logic                  depthwise_enable,
  output logic                  tap_enable,

  output logic                  mode,
  output logic [3:0][7:0]       act,             // [row]
  output logic [3:0]            swap,            // [row]
  output logic [3:0][3:0][7:0]  shadow,          // [row][column]
  output logic [3:0][7:0]       tap,             // [diagonal PE]
  output logic [3:0]            drain_take,      // [lane] row 3 takes the drain register
  output logic [RF_DEPTH/4-1:0] update_entry,
  output logic [RF_DEPTH-1:0]   drain_entry
);

  localparam int ENTRIES = RF_DEPTH / 4;

  // SOUTH EDGE REGISTERS
  logic       advance_q;
  logic [7:0] tag_q;
  logic [2:0] tile_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      advance_q <= 1'b0;
    else
      advance_q <= act_in_valid;
  end

  always_ff @(posedge clk) begin
    act       <= act_in_data;
    tag_q     <= act_in_tag;
    mode      <= cfg_mode;
    tile_id_q <= cfg_tile_id;
  end

  // CLOCK GATE ENABLES
  // Gates stay open in reset so that every flop behind them sees it.
  assign array_enable     = advance_q | ~rst_n;
  assign depthwise_enable = (advance_q & mode) | ~rst_n;

  // The chain takes cfg_mode unregistered, so that a word shifted in the first cycle of a new mode already takes its path.
  assign tap_enable = wgt_in_valid & cfg_mode;

  // WEIGHT CHAIN
  logic [63:0] stage0_q;
  logic [63:0] stage1_q;
  logic [63:0] stage2_q;
  logic [63:0] stage3_q;
  logic [63:0] stage4_q;

  always_ff @(posedge chain_clk) begin
    stage0_q     <= wgt_in_data;
    stage1_q     <= stage0_q;
    wgt_out_data <= cfg_mode ? stage4_q : stage1_q;
  end

  always_ff @(posedge tap_clk) begin
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
    stage4_q <= stage3_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wgt_out_valid <= 1'b0;
    else
      wgt_out_valid <= wgt_in_valid;
  end

  assign shadow = {stage1_q, stage0_q};

  // TAP SELECT
  logic [3:0]            cycle;
  logic [8:0][3:0][7:0]  taps;         // [tap][diagonal PE]
  logic [8:0]            tap_select;

  assign cycle = tag_q[7:4];
  assign taps  = {stage4_q[31:0], stage3_q, stage2_q, stage1_q, stage0_q};

  // Tap 3 ki + kj is used in cycle 3 (2 - kj) + ki.
  for (genvar t = 0; t < 9; t++) begin : g_tap
    assign tap_select[t] = cycle == 4'(3 * (2 - t % 3) + t / 3);
  end

  always_comb begin
    tap = '0;
    for (int t = 0; t < 9; t++) begin
      tap = tap | ({32{tap_select[t]}} & taps[t]);
    end
  end

  // TOKENS AND SWAP CHAIN
  logic            first_tile;
  logic            first_swap;
  logic [1:0][1:0] tag_delay_q;      // [advances behind the wavefront] {last, pixel}
  logic [3:0][3:0] lane_valid_q;     // [row][lane]
  logic [3:0]      last_q;
  logic [3:0]      swap_q;

  assign first_tile = tile_id_q == 3'd0;
  assign first_swap = first_tile ? tag_q[0] : psum_in_tok[5];
  assign swap       = {swap_q[2:0], first_swap};

  always_ff @(posedge array_clk) begin
    if (!rst_n) begin
      tag_delay_q  <= '0;
      lane_valid_q <= '0;
      last_q       <= '0;
      swap_q       <= '0;
    end else begin
      tag_delay_q     <= {tag_delay_q[0], tag_q[2:1] & {2{~mode}}};
      lane_valid_q[0] <= first_tile ? {4{tag_delay_q[1][0]}} : psum_in_tok[3:0];
      lane_valid_q[1] <= lane_valid_q[0];
      lane_valid_q[2] <= lane_valid_q[1];
      lane_valid_q[3] <= lane_valid_q[2] | drain_take;
      last_q          <= {last_q[2:0], first_tile ? tag_delay_q[1][1] : psum_in_tok[4]};
      swap_q          <= swap;
    end
  end

  assign psum_out_tok = {swap_q[3], last_q[3], lane_valid_q[3]};

  // DEPTHWISE ENTRY RING
  logic               update;
  logic               start;
  logic               middle_update_q;   // cycle 3 of this period updated an output
  logic [ENTRIES-1:0] ring_q;            // entry of the output first updated in this period
  logic [ENTRIES-1:0] ring_next;
  logic [ENTRIES-1:0] ring_back1;
  logic [ENTRIES-1:0] ring_back2;
  logic [ENTRIES-1:0] ring_back3;
  logic [ENTRIES-1:0] entry_now;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_ring
    assign ring_next[e]  = ring_q[(e + ENTRIES - 1) % ENTRIES];
    assign ring_back1[e] = ring_q[(e + 1) % ENTRIES];
    assign ring_back2[e] = ring_q[(e + 2) % ENTRIES];
    assign ring_back3[e] = ring_q[(e + 3) % ENTRIES];
  end

  // Output 0 is the only one whose first update has no update at cycle 3 before it, so it realigns the ring to entry 0.
  assign update = tag_q[3];
  assign start  = update & (cycle == 4'd6) & ~middle_update_q;

  always_comb begin
    if (cycle < 4'd3)
      entry_now = ring_back2;
    else if (cycle < 4'd6)
      entry_now = ring_back1;
    else if (start)
      entry_now = ENTRIES'(1);
    else
      entry_now = ring_q;
  end

  always_ff @(posedge depthwise_clk) begin
    if (!rst_n) begin
      middle_update_q <= 1'b0;
      ring_q          <= ENTRIES'(1);
      update_entry    <= '0;
    end else begin
      if (cycle == 4'd3)
        middle_update_q <= update;
      if (start)
        ring_q <= ENTRIES'(1);
      else if (cycle == 4'd8)
        ring_q <= ring_next;
      update_entry <= update ? entry_now : '0;
    end
  end

  // DRAIN SCHEDULE
  // Bit j of last_read_q marks an output whose last update was read j advances ago.
  logic [11:0] last_read_q;
  logic [3:0]  drain_select;

  always_ff @(posedge depthwise_clk) begin
    if (!rst_n) begin
      last_read_q <= '0;
      drain_take  <= '0;
    end else begin
      last_read_q <= {last_read_q[10:0], update & (cycle == 4'd2)};
      drain_take  <= drain_select;
    end
  end

  // One-hot slot offset delta(k, d), which puts the exit phase of PE d of tile k at (k - 2d) mod 8.
  function automatic logic [8:0] slot_offset(int tile, int lane);
    int phase;
    phase = (tile - 2 * lane + 8) % 8;
    return 9'(1) << ((phase + 4 * tile + 1) % 9);
  endfunction

  function automatic logic [7:0][3:0][8:0] slot_offset_table();
    for (int k = 0; k < 8; k++) begin
      for (int d = 0; d < 4; d++) begin
        slot_offset_table[k][d] = slot_offset(k, d);
      end
    end
  endfunction

  localparam logic [7:0][3:0][8:0] SLOT_OFFSET = slot_offset_table();

  // Output s is read at advance 9s + 24 + delta, four plus delta advances after its last update.
  // A delta of 3 or more falls into the next period, where the ring has moved on by one more entry.
  logic [3:0][8:0]         offset;
  logic [3:0][ENTRIES-1:0] drain_ring;

  for (genvar lane = 0; lane < 4; lane++) begin : g_drain
    assign offset[lane]       = SLOT_OFFSET[tile_id_q][lane];
    assign drain_select[lane] = |(last_read_q[11:3] & offset[lane]);
    assign drain_ring[lane]   = |offset[lane][8:3] ? ring_back3 : ring_back2;
    assign drain_entry[lane * ENTRIES +: ENTRIES] = drain_ring[lane] & {ENTRIES{drain_select[lane]}};
  end

endmodule
