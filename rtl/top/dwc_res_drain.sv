// Result drain that reads each handed output bank onto the bus to the result slices.
module dwc_res_drain #(
  parameter int CREDITS = 9
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      bank_handed,
  input  logic [1:0]      bank_layer_end,
  input  logic [1:0][7:0] bank_last_address,
  input  logic            hand_now,
  input  logic            hand_bank,
  input  logic            hand_layer_end,
  input  logic [7:0]      hand_last_address,

  output logic [1:0]      bank_read,
  output logic [7:0]      bank_read_address,
  input  logic [127:0]    bank0_read_data,
  input  logic [127:0]    bank1_read_data,
  output logic            release_now,
  output logic            release_bank,

  input  logic            res_accepted,
  output logic            bus_valid,
  output logic            bus_last,
  output logic [127:0]    bus_data
);

  // READ ISSUE
  // A bank can be read from the cycle after its last write, so a bank that
  // is handed in this cycle counts as handed. Each read takes a credit for a
  // place in the result slices, which returns when a word is accepted.
  logic       drain_sel_q;
  logic [7:0] address_q;
  logic [3:0] credit_q;
  logic       held;
  logic       available;
  logic       layer_end;
  logic       issue;
  logic       final_word;

  assign held         = bank_handed[drain_sel_q];
  assign available    = held | (hand_now & (hand_bank == drain_sel_q));
  assign layer_end    = held ? bank_layer_end[drain_sel_q] : hand_layer_end;
  assign issue        = available & (credit_q != 4'd0);
  assign final_word   = held ? (address_q == bank_last_address[drain_sel_q]) : (address_q == hand_last_address);

  // The credit and address are prepared for both outcomes of issue, which
  // settles late through the collector's hand-over.
  logic [3:0] credit_kept;
  logic [3:0] credit_taken;

  assign credit_kept  = credit_q + 4'(res_accepted);
  assign credit_taken = credit_kept - 4'd1;

  logic       read_q;
  logic       read_bank_q;
  logic [7:0] read_address_q;
  logic       read_final_q;
  logic       read_layer_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_sel_q <= 1'b0;
      address_q   <= 8'd0;
      credit_q    <= 4'(CREDITS);
      read_q      <= 1'b0;
    end else begin
      read_q   <= issue;
      credit_q <= issue ? credit_taken : credit_kept;
      if (issue && final_word) begin
        drain_sel_q <= ~drain_sel_q;
        address_q   <= 8'd0;
      end else if (issue) begin
        address_q <= address_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q      <= drain_sel_q;
    read_address_q   <= address_q;
    read_final_q     <= final_word;
    read_layer_end_q <= final_word & layer_end;
  end

  assign bank_read         = {read_q & read_bank_q, read_q & ~read_bank_q};
  assign bank_read_address = read_address_q;

  // The bank returns once its last read has been issued, because a write
  // in the next cycle no longer disturbs that read.
  assign release_now  = read_q & read_final_q;
  assign release_bank = read_bank_q;

  // BUS
  // Read data lands in the bank's output register two edges after the read.
  logic [1:0] data_valid_q;
  logic [1:0] data_bank_q;
  logic [1:0] data_last_q;

  always_ff @(posedge clk) begin
    data_valid_q <= {data_valid_q[0], read_q};
    data_bank_q  <= {data_bank_q[0], read_bank_q};
    data_last_q  <= {data_last_q[0], read_q & read_layer_end_q};
  end

  assign bus_valid = data_valid_q[1];
  assign bus_last  = data_last_q[1];
  assign bus_data  = data_bank_q[1] ? bank1_read_data : bank0_read_data;

endmodule
