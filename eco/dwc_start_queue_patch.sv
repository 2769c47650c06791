// Gates that the start queue adds to the routed release 1.0 top.
module dwc_start_queue_patch (
  input  logic       queued_n,
  input  logic       engine_busy,
  input  logic       engine_busy_n,
  input  logic       handshake_rst_n,
  input  logic       apb_rst_n,
  input  logic       start_write_n,     // accepted start, not yet queued or sent
  input  logic       access_ok,         // no error other than a held shape
  input  logic       write_n,
  input  logic       word_upper_zero,   // word offset bits [11:10] zero
  input  logic       word_middle_zero,  // word offset bits [9:6] zero
  input  logic [5:2] word_n,
  input  logic       select_id,
  input  logic       select_status,
  input  logic [2:0] read_bits,

  output logic       queued_next,
  output logic       start_req_n,
  output logic       access_ok_held,
  output logic       busy_or_queued,
  output logic [2:0] prdata_bits
);

  // QUEUE AND START REQUEST
  logic start_pending;

  assign start_pending = ~(start_write_n & queued_n);
  assign queued_next   = handshake_rst_n & engine_busy & start_pending;
  assign start_req_n   = ~(engine_busy_n & start_pending);

  // HELD SHAPE REGISTERS
  logic select_shape;

  assign select_shape   = word_upper_zero & word_middle_zero & word_n[5] & word_n[4] & ~(word_n[3] & word_n[2]);
  assign access_ok_held = access_ok & (write_n | queued_n | ~select_shape);

  // READ DATA
  assign busy_or_queued = ~(engine_busy_n & queued_n);
  assign prdata_bits[0] = read_bits[0] & ~select_id;
  assign prdata_bits[1] = read_bits[1] | (apb_rst_n & select_id);
  assign prdata_bits[2] = read_bits[2] | (apb_rst_n & select_status & ~queued_n);

endmodule
