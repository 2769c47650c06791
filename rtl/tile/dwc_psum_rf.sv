// Partial-sum register file with the four depthwise accumulators.
module dwc_psum_rf #(
  parameter int RF_DEPTH = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0][15:0]      product,       // diagonal product registers
  input  logic [RF_DEPTH/4-1:0] update_entry,  // one-hot ring entry of the next add, zero when idle
  input  logic [RF_DEPTH-1:0]   drain_entry,   // one-hot R4 read and W4 clear, zero when idle
  output logic [31:0]           drain_word
);

  localparam int ENTRIES = RF_DEPTH / 4;

  logic [3:0][ENTRIES-1:0][31:0] entry_q;
  logic [3:0][31:0]              result_q;
  logic [ENTRIES-1:0]            add_entry_q;
  logic [ENTRIES-1:0]            read_entry_q;
  logic                          bypass_q;
  logic [ENTRIES-1:0]            write_entry_q;
  logic [RF_DEPTH-1:0]           clear;
  logic [31:0]                   drain_next;

  // ADD AND WRITE-BACK SELECTS
  // The bypass is decided one stage ahead, so the add stage only sees registered selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_entry_q   <= '0;
      read_entry_q  <= '0;
      bypass_q      <= 1'b0;
      write_entry_q <= '0;
    end else begin
      add_entry_q   <= update_entry;
      read_entry_q  <= update_entry & ~add_entry_q;
      bypass_q      <= |(update_entry & add_entry_q);
      write_entry_q <= add_entry_q;
    end
  end

  // ACCUMULATORS
  for (genvar lane = 0; lane < 4; lane++) begin : g_acc
    logic [31:0] operand;

    always_comb begin
      operand = {32{bypass_q}} & result_q[lane];
      for (int e = 0; e < ENTRIES; e++) begin
        operand = operand | ({32{read_entry_q[e]}} & entry_q[lane][e]);
      end
    end

    always_ff @(posedge clk) begin
      result_q[lane] <= operand + {{16{product[lane][15]}}, product[lane]};
    end
  end

  // ENTRIES
  // W4 clears every entry while the tile is in reset, which leaves the file zero without a reset on its flops.
  assign clear = drain_entry | {RF_DEPTH{~rst_n}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_ring
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (write_entry_q[e])
          entry_q[lane][e] <= result_q[lane];
        else if (clear[lane * ENTRIES + e])
          entry_q[lane][e] <= '0;
      end
    end
  end

  // DRAIN READ
  always_comb begin
    drain_next = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        drain_next = drain_next | ({32{drain_entry[lane * ENTRIES + e]}} & entry_q[lane][e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    drain_word <= drain_next;
  end

endmodule
