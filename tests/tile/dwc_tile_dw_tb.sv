module dwc_tile_dw_tb #(
  parameter int RF_DEPTH = 16
);
  timeunit 1ns;
  timeprecision 1ps;

  import varna_dwc_ref_pkg::*;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         act_in_valid;
  logic [31:0]  act_in_data;
  logic [7:0]   act_in_tag;
  logic         cfg_mode;
  logic [2:0]   cfg_tile_id;
  logic         scan_en;
  logic [127:0] psum_in_data;
  logic [5:0]   psum_in_tok;
  logic [63:0]  wgt_in_data;
  logic         wgt_in_valid;
  logic [3:0]   scan_in;
  logic [127:0] psum_out_data;
  logic [5:0]   psum_out_tok;
  logic [63:0]  wgt_out_data;
  logic         wgt_out_valid;
  logic [3:0]   scan_out;

  dwc_tile #(
    .RF_DEPTH (RF_DEPTH)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .act_in_valid  (act_in_valid),
    .act_in_data   (act_in_data),
    .act_in_tag    (act_in_tag),
    .cfg_mode      (cfg_mode),
    .cfg_tile_id   (cfg_tile_id),
    .scan_en       (scan_en),
    .psum_in_data  (psum_in_data),
    .psum_in_tok   (psum_in_tok),
    .wgt_in_data   (wgt_in_data),
    .wgt_in_valid  (wgt_in_valid),
    .scan_in       (scan_in),
    .psum_out_data (psum_out_data),
    .psum_out_tok  (psum_out_tok),
    .wgt_out_data  (wgt_out_data),
    .wgt_out_valid (wgt_out_valid),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.470;
      clk = 1'b1;
      #0.471;
      clk = 1'b0;
    end
  end

  // ERRORS
  int    error_count;
  string run_name;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 20) $display("ERROR RF_DEPTH=%0d %s: %s", RF_DEPTH, run_name, message);
  endfunction

  // LAYER PLAN
  // Wavefront n feeds advance n. The east neighbour's row 3 holds neighbour_*[m] after advance m,
  // and the tile's own row 3 must hold want_*[m].
  logic [31:0]  wave_data[$];
  logic [7:0]   wave_tag[$];
  logic [127:0] neighbour_data[$];
  logic [5:0]   neighbour_tok[$];
  logic [127:0] want_data[$];
  logic [5:0]   want_tok[$];
  logic [3:0]   want_lanes[$];
  int           release_advance[$];
  logic [63:0]  chain_words[$];

  // WEIGHT CHAIN MODEL
  // The bench samples and drives at the falling edge, so a value driven there is taken at the next rising edge.
  logic [63:0] shifted[$];
  int          chain_stages;

  task automatic reset_tile(input bit mode, input int tile);
    @(negedge clk);
    rst_n = 1'b0;
    act_in_valid = 1'b0;
    wgt_in_valid = 1'b0;
    psum_in_data = '0;
    psum_in_tok = '0;
    cfg_mode = mode;
    cfg_tile_id = 3'(tile);
    repeat (45) @(negedge clk);
    rst_n = 1'b1;
    shifted.delete();
    chain_stages = mode ? 5 : 2;
    repeat (2) @(negedge clk);
  endtask

  // Called at every falling edge before new inputs are driven.
  function automatic void check_chain();
    int index;
    if (wgt_in_valid) shifted.push_back(wgt_in_data);
    if (wgt_out_valid !== wgt_in_valid) report_error($sformatf("wgt_out_valid %b, wgt_in_valid one cycle earlier was %b", wgt_out_valid, wgt_in_valid));
    if (wgt_out_valid) begin
      index = shifted.size() - chain_stages - 1;
      if (index >= 0 && wgt_out_data !== shifted[index]) report_error($sformatf("wgt_out_data %h after %0d shifts, expected %h", wgt_out_data, shifted.size(), shifted[index]));
    end
  endfunction

  // Shifts words into the chain with the array idle.
  task automatic load_chain(input logic [63:0] words[$]);
    foreach (words[i]) begin
      @(negedge clk);
      check_chain();
      wgt_in_valid = 1'b1;
      wgt_in_data = words[i];
    end
    @(negedge clk);
    check_chain();
    wgt_in_valid = 1'b0;
    wgt_in_data = rand_word();
    repeat (3) begin
      @(negedge clk);
      check_chain();
    end
  endtask

  // Tile 0 sees zero on psum_in, as in the top.
  function automatic void push_neighbour(input int k, input logic [127:0] data, input logic [5:0] tokens);
    neighbour_data.push_back((k == 0) ? 128'd0 : data);
    neighbour_tok.push_back(tokens);
  endfunction

  function automatic void push_want(input logic [127:0] data, input logic [5:0] tokens, input logic [3:0] lanes);
    want_data.push_back(data);
    want_tok.push_back(tokens);
    want_lanes.push_back(lanes);
  endfunction

  function automatic void clear_plan();
    wave_data.delete();
    wave_tag.delete();
    neighbour_data.delete();
    neighbour_tok.delete();
    want_data.delete();
    want_tok.delete();
    want_lanes.delete();
    release_advance.delete();
    chain_words.delete();
  endfunction

  // RUN ONE LAYER
  // Returns early at abort_advance (if not negative) for a reset in mid-layer.
  task automatic run_plan(input int gap_percent, input int abort_advance);
    int advances;
    int next_wave;
    bit valid_one_ago;
    bit valid_two_ago;
    int total;
    int gap;
    int checked_words;
    int empty_slots;
    total = wave_data.size();
    advances = 0;
    next_wave = 0;
    valid_one_ago = 0;
    valid_two_ago = 0;
    gap = 0;
    checked_words = 0;
    empty_slots = 0;
    forever begin
      @(negedge clk);
      check_chain();

      // The rising edge just passed was an advance when the valid driven two falling edges ago was 1
      if (valid_two_ago) begin
        advances++;
        psum_in_data = neighbour_data[advances - 1];
        psum_in_tok = neighbour_tok[advances - 1];
      end
      valid_two_ago = valid_one_ago;

      // State after advance (advances - 1)
      if (advances > 0) begin
        int m;
        m = advances - 1;
        if (psum_out_tok !== want_tok[m]) report_error($sformatf("psum_out_tok %b after advance %0d, expected %b", psum_out_tok, m, want_tok[m]));
        for (int l = 0; l < 4; l++) begin
          if (want_lanes[m][l] && psum_out_data[32 * l +: 32] !== want_data[m][32 * l +: 32]) begin
            report_error($sformatf("lane %0d after advance %0d: %0d, expected %0d", l, m, $signed(psum_out_data[32 * l +: 32]), $signed(want_data[m][32 * l +: 32])));
          end
          if (want_lanes[m][l] && psum_out_tok[l]) checked_words++;
          if (want_lanes[m][l] && !want_tok[m][l]) empty_slots++;
        end
      end
      if (advances == total || advances == abort_advance) break;

      // Next wavefront or a gap
      if (gap > 0) begin
        gap--;
      end
      else if (gap_percent > 0 && rand_chance(gap_percent)) begin
        gap = rand_range(0, 4);
      end
      if (gap == 0 && next_wave < total && !(gap_percent > 0 && rand_chance(gap_percent))) begin
        act_in_valid = 1'b1;
        act_in_data = wave_data[next_wave];
        act_in_tag = wave_tag[next_wave];
        next_wave++;
      end
      else begin
        act_in_valid = 1'b0;
        act_in_data = rand32();
        act_in_tag = 8'(rand32());
      end
      valid_one_ago = act_in_valid;

      // Weight words released by the advance count
      if (release_advance.size() > 0 && advances >= release_advance[0]) begin
        wgt_in_valid = 1'b1;
        wgt_in_data = chain_words[0];
        void'(release_advance.pop_front());
        void'(chain_words.pop_front());
      end
      else begin
        wgt_in_valid = 1'b0;
        wgt_in_data = rand_word();
      end
    end
    act_in_valid = 1'b0;
    wgt_in_valid = 1'b0;
    if (abort_advance < 0 && checked_words == 0) report_error("no word was checked");
    if (abort_advance < 0) $display("  %s: %0d advances, %0d lane checks, %0d empty slots", run_name, total, checked_words, empty_slots);
  endtask

  // DEPTHWISE PLAN
  // Builds an H x W layer as tile k sees it, and its five tap words.
  task automatic plan_depthwise(input int k, input int height, input int width, input bit east_traffic, output logic [63:0] taps_words[$]);
    byte image[];
    byte taps[];
    int outputs;
    int total;
    int output_value[];
    outputs = (height - 2) * (width - 2);
    total = 9 * (outputs + 5) + 8;
    image = new[height * width * 4];
    taps = new[4 * 9];
    foreach (image[i]) image[i] = rand_int8();
    foreach (taps[i]) taps[i] = rand_int8();
    output_value = new[outputs * 4];
    for (int s = 0; s < outputs; s++) begin
      for (int d = 0; d < 4; d++) begin
        int sum;
        sum = 0;
        for (int ki = 0; ki < 3; ki++) begin
          for (int kj = 0; kj < 3; kj++) begin
            sum += int'(image[((s / (width - 2) + ki) * width + s % (width - 2) + kj) * 4 + d]) * int'(taps[d * 9 + 3 * ki + kj]);
          end
        end
        output_value[s * 4 + d] = sum;
      end
    end

    // Tap words: word i ends in stage 4 - i
    taps_words.delete();
    for (int i = 0; i < 5; i++) begin
      logic [63:0] value;
      int q;
      q = 4 - i;
      value = rand_word();
      for (int d = 0; d < 4; d++) begin
        value[8 * d +: 8] = taps[d * 9 + 2 * q];
        if (q < 4) value[32 + 8 * d +: 8] = taps[d * 9 + 2 * q + 1];
      end
      taps_words.push_back(value);
    end

    // Wavefronts of the schedule
    for (int n = 0; n < total; n++) begin
      int period;
      int c;
      int s;
      logic [31:0] data;
      bit update;
      period = n / 9;
      c = n % 9;
      s = period - 2 + c / 3;
      update = (s >= 0 && s < outputs);
      data = rand32();
      if (update) begin
        int row;
        int column;
        row = s / (width - 2) + c % 3;
        column = s % (width - 2) + 2 - c / 3;
        for (int d = 0; d < 4; d++) data[8 * d +: 8] = image[(row * width + column) * 4 + d];
      end
      wave_data.push_back(data);
      wave_tag.push_back({4'(c), update, 3'b000});
    end

    // East neighbour: words of the tiles east of k in their own exit slots
    for (int m = 0; m < total; m++) begin
      logic [127:0] data;
      logic [5:0] tokens;
      data = {rand32(), rand32(), rand32(), rand32()};
      tokens = '0;
      if (k > 0 && east_traffic && m < total - 4) begin
        for (int l = 0; l < 4; l++) begin
          int phase;
          phase = (m + 4 * (8 - k)) % 9;
          if (phase < 8 && (phase + 2 * l) % 8 < k) tokens[l] = 1'b1;
        end
      end
      push_neighbour(k, data, tokens);
    end

    // Own row 3 after each advance
    // A slot of PE d with no output passes the neighbour's word and valid bit on like any other.
    for (int m = 0; m < total; m++) begin
      logic [127:0] data;
      logic [5:0] tokens;
      logic [3:0] lanes;
      data = '0;
      tokens = '0;
      lanes = '0;
      for (int d = 0; d < 4; d++) begin
        int slot;
        int s;
        bit own;
        slot = m - 25 - drain_offset(k, d);
        s = (slot >= 0) ? slot / 9 : -((-slot) / 9);
        own = ((slot % 9) + 9) % 9 == 0;
        if (own && s >= 0 && s < outputs) begin
          data[32 * d +: 32] = 32'(output_value[s * 4 + d]);
          tokens[d] = 1'b1;
          lanes[d] = 1'b1;
        end
        else if (m >= 4) begin
          data[32 * d +: 32] = neighbour_data[m - 4][32 * d +: 32];
          tokens[d] = neighbour_tok[m - 4][d];
          lanes[d] = neighbour_tok[m - 4][d] | own;
        end
      end
      push_want(data, tokens, lanes);
    end
  endtask

  task automatic depthwise_run(input int k, input int height, input int width, input int gap_percent, input bit fresh, input int abort_advance);
    logic [63:0] taps_words[$];
    logic [63:0] load[$];
    clear_plan();
    run_name = $sformatf("depthwise tile %0d, %0dx%0d", k, height, width);
    if (!fresh) run_name = {run_name, ", back to back"};
    if (fresh) reset_tile(1'b1, k);
    plan_depthwise(k, height, width, 1, taps_words);
    if (fresh) begin
      repeat (rand_range(0, 2)) load.push_back(rand_word());
    end
    foreach (taps_words[i]) load.push_back(taps_words[i]);
    load_chain(load);
    run_plan(gap_percent, abort_advance);
  endtask

  // POINTWISE PLAN
  // Tokens beside the partial sums of pixel p. The swap of a set leaves row 3 two advances ahead of
  // the set's first pixel.
  function automatic logic [5:0] pointwise_tokens(input int p, input int sets, input int pixels);
    logic [5:0] tokens;
    tokens = '0;
    if (p >= 0 && p < sets * pixels) tokens[4:0] = {p == sets * pixels - 1, 4'hF};
    if (p + 2 >= 0 && (p + 2) % pixels == 0 && (p + 2) / pixels < sets) tokens[5] = 1'b1;
    return tokens;
  endfunction

  task automatic pointwise_run(input int k, input int sets, input int pixels, input int gap_percent);
    byte act[];
    byte weight[];
    int partial[];
    int total_pixels;
    int total;
    logic [63:0] load[$];
    clear_plan();
    run_name = $sformatf("pointwise tile %0d, %0d sets of %0d", k, sets, pixels);
    reset_tile(1'b0, k);
    total_pixels = sets * pixels;
    total = total_pixels + 33;
    act = new[total_pixels * 4];
    weight = new[sets * 4 * 4];
    partial = new[total_pixels * 4];
    foreach (act[i]) act[i] = rand_int8();
    foreach (weight[i]) weight[i] = rand_int8();
    foreach (partial[i]) partial[i] = (k == 0) ? 0 : int'(rand32());

    // Two chain words per set: rows 2 and 3 first, rows 0 and 1 last
    for (int j = 0; j < sets; j++) begin
      for (int half = 0; half < 2; half++) begin
        logic [63:0] value;
        for (int c = 0; c < 4; c++) begin
          value[8 * c +: 8] = weight[(j * 4 + 2 - 2 * half) * 4 + c];
          value[32 + 8 * c +: 8] = weight[(j * 4 + 3 - 2 * half) * 4 + c];
        end
        if (j == 0) begin
          load.push_back(value);
        end
        else begin
          chain_words.push_back(value);
          release_advance.push_back((j - 1) * pixels + 4 * k + 4);
        end
      end
    end

    for (int e = 0; e < total; e++) begin
      logic [31:0] data;
      data = rand32();
      for (int i = 0; i < 4; i++) begin
        int p;
        p = e - 4 * k - i;
        if (p >= 0 && p < total_pixels) data[8 * i +: 8] = act[p * 4 + i];
      end
      wave_data.push_back(data);
      wave_tag.push_back({5'b00000, e == total_pixels - 1, e < total_pixels, e % pixels == 0 && e / pixels < sets});
    end

    // Pixel p reaches row 3 of the east neighbour at advance 4 k + p + 1 and the tile's own four
    // advances later
    for (int m = 0; m < total; m++) begin
      logic [127:0] data;
      int p;
      p = m - 4 * k - 1;
      data = {rand32(), rand32(), rand32(), rand32()};
      if (p >= 0 && p < total_pixels) begin
        for (int c = 0; c < 4; c++) data[32 * c +: 32] = 32'(partial[p * 4 + c]);
      end
      push_neighbour(k, data, (k > 0) ? pointwise_tokens(p, sets, pixels) : 6'd0);
    end

    for (int m = 0; m < total; m++) begin
      logic [127:0] data;
      logic [5:0] tokens;
      int p;
      p = m - 4 * k - 5;
      data = '0;
      if (p >= 0 && p < total_pixels) begin
        for (int c = 0; c < 4; c++) begin
          int sum;
          sum = partial[p * 4 + c];
          for (int i = 0; i < 4; i++) sum += int'(act[p * 4 + i]) * int'(weight[((p / pixels) * 4 + i) * 4 + c]);
          data[32 * c +: 32] = 32'(sum);
        end
      end
      tokens = pointwise_tokens(p, sets, pixels);
      push_want(data, tokens, tokens[3:0]);
    end

    repeat (rand_range(0, 2)) load.push_front(rand_word());
    load_chain(load);
    run_plan(gap_percent, -1);
  endtask

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_seed(longint'(seed * 1000 + RF_DEPTH));
    rst_n = 1'b0;
    act_in_valid = 1'b0;
    act_in_data = '0;
    act_in_tag = '0;
    cfg_mode = 1'b1;
    cfg_tile_id = '0;
    scan_en = 1'b0;
    scan_in = '0;
    psum_in_data = '0;
    psum_in_tok = '0;
    wgt_in_data = '0;
    wgt_in_valid = 1'b0;
    error_count = 0;

    // Depthwise at every place in the chain, each followed by a second layer
    for (int k = 0; k < 8; k++) begin
      int width;
      width = (k % 3 == 0) ? rand_range(3, 5) : rand_range(6, 14);
      depthwise_run(k, rand_range(3, 6), width, (k % 2 == 0) ? 0 : 30, 1, -1);
      depthwise_run(k, rand_range(3, 5), rand_range(3, 10), 15, 0, -1);
    end

    // A reset in mid-layer leaves zero entries for the next layer
    depthwise_run(2, 6, 9, 20, 1, rand_range(60, 200));
    depthwise_run(2, 5, 8, 20, 1, -1);
    depthwise_run(6, 4, 62, 10, 1, -1);

    // Pointwise through the tag (tile 0) and through psum_in_tok
    pointwise_run(0, 2, 64, 0);
    pointwise_run(0, 3, 64, 25);
    pointwise_run(5, 2, 70, 25);
    pointwise_run(7, 1, 64, 10);

    if (error_count == 0) $display("PASS RF_DEPTH=%0d", RF_DEPTH);
    else $display("FAIL RF_DEPTH=%0d (%0d errors)", RF_DEPTH, error_count);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL RF_DEPTH=%0d (watchdog)", RF_DEPTH);
    $finish;
  end

endmodule
