// Port registers and skid slices of one lane group, placed at its pins.
module dwc_skid #(
  parameter int ACT_DELAY    = 1,
  parameter int WGT_DELAY    = 1,
  parameter int RES_PTR_BITS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] act_data,
  output logic [31:0] act_write_data,

  input  logic [7:0]  wgt_data,
  output logic [7:0]  wgt_byte,

  input  logic        res_push,
  input  logic [15:0] res_push_data,
  input  logic        res_ready,
  output logic [15:0] res_data
);

  // ACTIVATION
  // The beat is delayed as long as its accept decision takes to arrive
  // from the west end, so both reach the bank at the same edge.
  logic [31:0] act_data_q;

  always_ff @(posedge clk)
    act_data_q <= act_data;

  dwc_top_pipe #(
    .WIDTH  (32),
    .STAGES (ACT_DELAY)
  ) u_act_delay (
    .clk (clk),
    .d   (act_data_q),
    .q   (act_write_data)
  );

  // WEIGHT
  logic [7:0] wgt_data_q;

  always_ff @(posedge clk)
    wgt_data_q <= wgt_data;

  dwc_top_pipe #(
    .WIDTH  (8),
    .STAGES (WGT_DELAY)
  ) u_wgt_delay (
    .clk (clk),
    .d   (wgt_data_q),
    .q   (wgt_byte)
  );

  // RESULT
  logic res_valid_q;              // replica of res_valid
  logic res_valid_next;

  dwc_skid_res_slice #(
    .WIDTH    (16),
    .PTR_BITS (RES_PTR_BITS)
  ) u_res_slice (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (res_push),
    .push_data      (res_push_data),
    .res_ready      (res_ready),
    .out_valid      (res_valid_q),
    .out_valid_next (res_valid_next),
    .out_data       (res_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid_q <= 1'b0;
    else
      res_valid_q <= res_valid_next;
  end

endmodule
