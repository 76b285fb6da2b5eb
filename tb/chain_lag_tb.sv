`timescale 1ns / 1ps

module chain_lag_tb;

  localparam int LATENCY = 1536;
  localparam int HISTORY = 2048;
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_PACKETS = 12;
  localparam int MAX_ARMINGS = 16;
  localparam int MAX_RESETS = 4;
  localparam int RECORD_WORDS = 12;
  localparam int MAX_RESPONSE_WORDS = 16;
  localparam int RESPONSE_ENTRY_WORDS = 3;
  localparam int SUMMED_WORDS = 3;
  localparam int SPREAD_WORDS = 8;
  localparam int TURN = 1 << 20;
  localparam int INDEX_MASK = 32'h0000_FFFF;
  localparam real PI = 3.14159265358979323846;

  // derotator input register of the output derotator, counted from the west capture edge
  localparam int DEROTATOR_INPUT = LATENCY - 3 - 1 - 6;
  localparam int R2_MARGIN = 200;
  localparam int COARSE_LOOP_LIMIT = 30;
  localparam int COARSE_TOLERANCE = 15;
  localparam int MISMATCH_PIPELINE = 8;
  localparam int RING_FORWARD = 6;
  localparam int RING_GAP = 6;
  localparam int INITIAL_RESET = 40;
  localparam int CHECK_START = 20;
  localparam int WATCHDOG_CYCLES = 120000;
  localparam real RING_PERIOD_NS = 20.0;

  // CEF samples from the start to the middle of H1 and of H2
  localparam real H1_CENTRE = 383.5;
  localparam real H2_CENTRE = 895.5;

  // the shortest capture, eight blocks at full rate, before an estimate can come
  localparam int CEF_CAPTURE_CYCLES = 576;

  // outcome of a ring request
  localparam int LOST = 0;
  localparam int DONE = 1;
  localparam int RETRY = 2;
  localparam int MALFORMED = 3;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [3:0]  node;
    logic [11:0] address;
    logic [31:0] data;
    logic        done;
    logic        retry;
  } ring_message_t;

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.04;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring clock, 20 ns, with an offset that never meets a clk edge
  initial begin
    #7.31;
    forever #10.0 ring_clk = ~ring_clk;
  end

  // ports
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic [3:0]  in_valid = '0;
  logic [23:0] in_i [4];
  logic [23:0] in_q [4];
  logic [3:0]  out_valid;
  logic [23:0] out_i [4];
  logic [23:0] out_q [4];
  logic        est_coarse_valid;
  logic [19:0] est_coarse_step;
  logic        est_valid;
  logic        est_invalid;
  logic [19:0] est_step;
  logic [19:0] est_phase;
  logic [15:0] est_index;
  logic [15:0] est_cef_start;
  logic [15:0] est_timing;
  logic        status_busy;
  logic        status_mismatch;
  logic        status_timeout;
  ring_message_t ring_in = '0;
  ring_message_t ring_out;

  prutah_sync dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .in0_valid        (in_valid[0]),
    .in0_i            (in_i[0]),
    .in0_q            (in_q[0]),
    .in1_valid        (in_valid[1]),
    .in1_i            (in_i[1]),
    .in1_q            (in_q[1]),
    .in2_valid        (in_valid[2]),
    .in2_i            (in_i[2]),
    .in2_q            (in_q[2]),
    .in3_valid        (in_valid[3]),
    .in3_i            (in_i[3]),
    .in3_q            (in_q[3]),
    .out0_valid       (out_valid[0]),
    .out0_i           (out_i[0]),
    .out0_q           (out_q[0]),
    .out1_valid       (out_valid[1]),
    .out1_i           (out_i[1]),
    .out1_q           (out_q[1]),
    .out2_valid       (out_valid[2]),
    .out2_i           (out_i[2]),
    .out2_q           (out_q[2]),
    .out3_valid       (out_valid[3]),
    .out3_i           (out_i[3]),
    .out3_q           (out_q[3]),
    .est_coarse_valid (est_coarse_valid),
    .est_coarse_step  (est_coarse_step),
    .est_valid        (est_valid),
    .est_invalid      (est_invalid),
    .est_step         (est_step),
    .est_phase        (est_phase),
    .est_index        (est_index),
    .est_cef_start    (est_cef_start),
    .est_timing       (est_timing),
    .status_busy      (status_busy),
    .status_mismatch  (status_mismatch),
    .status_timeout   (status_timeout),
    .ring_in_valid    (ring_in.valid),
    .ring_in_write    (ring_in.write),
    .ring_in_node     (ring_in.node),
    .ring_in_address  (ring_in.address),
    .ring_in_data     (ring_in.data),
    .ring_in_done     (ring_in.done),
    .ring_in_retry    (ring_in.retry),
    .ring_out_valid   (ring_out.valid),
    .ring_out_write   (ring_out.write),
    .ring_out_node    (ring_out.node),
    .ring_out_address (ring_out.address),
    .ring_out_data    (ring_out.data),
    .ring_out_done    (ring_out.done),
    .ring_out_retry   (ring_out.retry)
  );

  // test selection
  string test_name;
  string case_name;
  int    errors = 0;
  int    error_prints = 0;
  int    edge_count = 0;

  task automatic fail(input string message);
    errors++;
    if (error_prints < 40) begin
      error_prints++;
      $display("ERROR cycle %0d: %s", edge_count, message);
    end
  endtask

  // test inputs
  logic [95:0] samples [MAX_SAMPLES];
  logic [31:0] expected [4 + RECORD_WORDS * MAX_PACKETS];
  logic [31:0] responses [4 + MAX_PACKETS * 4 * 2 * MAX_RESPONSE_WORDS * RESPONSE_ENTRY_WORDS];
  logic [31:0] summed [2 + SPREAD_WORDS * MAX_PACKETS];
  int          response_words;
  int          response_tolerance;
  logic        pattern_962 [481];
  int          sample_count;
  int          packet_count;
  bit          summed_loaded = 1'b0;
  bit          spread_loaded = 1'b0;

  // packet expectations and observations
  int  packet_stf_last [MAX_PACKETS];
  int  packet_true_step16 [MAX_PACKETS];
  int  packet_step_tolerance [MAX_PACKETS];
  int  packet_phase_tolerance [MAX_PACKETS];
  int  packet_timing [MAX_PACKETS];
  int  packet_timing_tolerance [MAX_PACKETS];
  int  packet_coarse_tolerance [MAX_PACKETS];
  int  packet_expected_coarse16 [MAX_PACKETS];
  int  packet_float_step16 [MAX_PACKETS];
  int  packet_float_timing [MAX_PACKETS];
  int  packet_summed_coarse [MAX_PACKETS];
  int  packet_alone_coarse [MAX_PACKETS][2];
  int  packet_summed_tolerance [MAX_PACKETS];
  int  packet_chain_end [MAX_PACKETS][4];
  int  packet_planned_spread [MAX_PACKETS];
  int  packet_decision_edge [MAX_PACKETS][4];
  bit  packet_discriminates [MAX_PACKETS];
  int  packet_coarse_step [MAX_PACKETS];
  bit  packet_deadline_missed [MAX_PACKETS];
  bit  packet_cancelled [MAX_PACKETS];
  bit  packet_expect_estimate [MAX_PACKETS];
  bit  packet_expect_invalid [MAX_PACKETS];
  int  packet_last_edge [MAX_PACKETS];
  int  packet_cef_edge [MAX_PACKETS];
  int  packet_cef_index [MAX_PACKETS];
  int  packet_phase_640 [MAX_PACKETS];
  int  packet_chain_phase_640 [MAX_PACKETS][4];
  int  packet_coarse_edge [MAX_PACKETS];
  int  packet_estimate_edge [MAX_PACKETS];

  // offsets of chains 1 to 3 by the specification's rule (model_alignment)
  localparam int NO_PLACE = -2;
  int  model_release = -1;
  int  model_difference [4];
  int  model_offset [4];
  int  model_true_offset [4];
  bit  model_measured [4];
  int  model_gap_place [4];
  int  model_measure_edge [4];
  bit  model_first [4];
  int  model_break_edge = -1;
  int  model_realigned_edge = -1;
  int  model_first_true [4];
  int  model_again_edge [4];
  int  model_again_true [4];
  bit  model_breaks_allowed = 1'b0;
  bit  offset_off_allowed = 1'b0;
  int  packets_offset_off = 0;
  int  packet_model_offset [MAX_PACKETS][4];
  bit  packet_offset_off [MAX_PACKETS];
  int  arming_packet = -1;

  // the pair that chain zero alone loses (zero_lost_pair), by stream position and the capture it was due
  // at, and each chain's first capture after it with the excess outside the rule
  bit  zero_loss_planned = 1'b0;
  int  zero_loss_position = -1;
  int  zero_loss_edge = -1;
  int  model_chain_break [4];

  // main resets after the first
  int  reset_from [MAX_RESETS];
  int  reset_length [MAX_RESETS];
  int  reset_plans = 0;
  int  plan_index = 0;
  int  reset_hold = 0;
  bit  main_reset_active = 1'b0;
  bit  phase_reset = 1'b0;
  int  armings_at_reset = 0;

  // state of the main domain
  int  feed_limit = 0;
  int  tail_cycles = 1700;
  int  stream_position = 0;
  bit  last_reset_driven = 1'b0;
  bit  feeding = 1'b0;
  bit  feed_done = 1'b0;
  int  feed_done_edge = 0;
  bit  run_done = 1'b0;
  bit  checking = 1'b0;
  int  feed_start_edge = -1;
  int  drop_edge = -1;
  int  gaps_since_drop = 0;
  int  gaps_drop_edge = -1;
  int  mismatch_deadline = -1;

  // history of captures, indexed by edge modulo HISTORY
  bit  history_accepted [HISTORY];
  bit  history_valid [HISTORY][4];
  logic [23:0] history_i [HISTORY][4];
  logic [23:0] history_q [HISTORY][4];
  int  history_count [HISTORY][4];
  int  history_epoch [HISTORY];
  bit  history_reset [HISTORY];
  int  history_reset_lows [HISTORY];
  int  reset_lows = 0;
  int  history_start = 16;

  // sample counters and armings of each chain
  int  chain_count [4];
  int  epoch = 0;
  int  arm_total [4];
  int  arm_position [4][MAX_ARMINGS];
  int  arm_phase [4][MAX_ARMINGS];
  int  arm_step [4][MAX_ARMINGS];
  int  arm_epoch [4][MAX_ARMINGS];

  // coarse derotator of every chain
  int  coarse_accumulator [4];
  int  coarse_step = 0;

  // measurements
  int  first_capture_edge = -1;
  int  first_output_edge = -1;
  int  coarse_loop_max = -1;
  int  coarse_loop_min = -1;
  int  sample_checks = 0;
  int  exact_checks = 0;
  int  estimates_seen = 0;
  int  last_estimate_edge = -1;
  int  last_estimated_packet = -1;
  int  last_coarse_packet = -1;
  int  coarse_error16_max = -1;
  int  step_error16_max = -1;
  int  timing_error_max = -1;
  bit  busy_low_since_estimate = 1'b1;
  bit  previous_coarse_valid = 1'b0;
  bit  previous_valid = 1'b0;
  bit  previous_mismatch = 1'b0;
  logic [19:0] held_coarse_step = '0;
  logic [19:0] held_step = '0;
  logic [19:0] held_phase = '0;
  logic [15:0] held_index = '0;
  logic [15:0] held_cef_start = '0;
  logic [15:0] held_timing = '0;

  function automatic int wrap_phase(input longint value);
    longint result;
    result = value % TURN;
    if (result < 0)
      result += TURN;
    return int'(result);
  endfunction

  function automatic int signed_phase(input int value);
    int result;
    result = wrap_phase(value);
    if (result >= TURN / 2)
      result -= TURN;
    return result;
  endfunction

  function automatic int sign20(input logic [19:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int sign16(input logic [15:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int sign12(input logic [11:0] value);
    return int'(signed'(value));
  endfunction

  function automatic logic [23:0] stream_word(input int position, input int chain);
    logic [23:0] word;
    if (position < 0 || position >= sample_count)
      return '0;
    word = samples[position][24 * chain +: 24];
    return word;
  endfunction

  function automatic bit reset_high_between(input int first, input int last);
    return history_reset_lows[last % HISTORY] == history_reset_lows[(first - 1) % HISTORY];
  endfunction

  function automatic bit reset_low_between(input int first, input int last);
    return history_reset_lows[last % HISTORY] - history_reset_lows[(first - 1) % HISTORY] == last - first + 1;
  endfunction

  // rotation of chain's sample n (count within the epoch); -1 before the first arming
  function automatic int rotation(input int chain, input int sample_epoch, input int n);
    for (int j = arm_total[chain] - 1; j >= 0 && j >= arm_total[chain] - MAX_ARMINGS; j--) begin
      if (arm_epoch[chain][j % MAX_ARMINGS] == sample_epoch && arm_position[chain][j % MAX_ARMINGS] <= n)
        return wrap_phase(longint'(arm_phase[chain][j % MAX_ARMINGS])
                          + longint'(n - arm_position[chain][j % MAX_ARMINGS]) * longint'(arm_step[chain][j % MAX_ARMINGS]));
    end
    return -1;
  endfunction

  function automatic real clamp12(input real value);
    if (value > 2047.0)
      return 2047.0;
    if (value < -2048.0)
      return -2048.0;
    return value;
  endfunction

  task automatic check_sample(input int chain, input int n, input int phase, input logic [11:0] xi_bits,
                              input logic [11:0] xq_bits, input logic [11:0] yi_bits, input logic [11:0] yq_bits);
    int xi;
    int xq;
    int yi;
    int yq;
    real angle;
    real ideal_i;
    real ideal_q;
    real tolerance;
    xi = sign12(xi_bits);
    xq = sign12(xq_bits);
    yi = sign12(yi_bits);
    yq = sign12(yq_bits);
    if (phase < 0) begin
      exact_checks++;
      if (xi != yi || xq != yq)
        fail($sformatf("chain %0d sample %0d before arming: in (%0d,%0d) out (%0d,%0d), expected unchanged",
                       chain, n, xi, xq, yi, yq));
      return;
    end
    sample_checks++;
    angle = 2.0 * PI * real'(phase) / real'(TURN);
    ideal_i = clamp12(real'(xi) * $cos(angle) + real'(xq) * $sin(angle));
    ideal_q = clamp12(real'(xq) * $cos(angle) - real'(xi) * $sin(angle));
    tolerance = 3.0 + $sqrt(real'(xi * xi + xq * xq)) * PI / 1024.0;
    if ((real'(yi) - ideal_i > tolerance) || (ideal_i - real'(yi) > tolerance)
        || (real'(yq) - ideal_q > tolerance) || (ideal_q - real'(yq) > tolerance))
      fail($sformatf("chain %0d sample %0d phase %0d: in (%0d,%0d) out (%0d,%0d), expected (%.1f,%.1f) within %.1f",
                     chain, n, phase, xi, xq, yi, yq, ideal_i, ideal_q, tolerance));
  endtask

  // output pairs, 1,536 cycles after capture
  task automatic check_outputs(input int k);
    int c;
    int h;
    bit deliver;
    int phase;
    c = k - LATENCY;
    h = c >= 0 ? c % HISTORY : 0;
    if (out_valid[0] === 1'b1 && first_output_edge < 0)
      first_output_edge = k;
    for (int chain = 0; chain < 4; chain++) begin
      deliver = 1'b0;
      if (c >= history_start && history_valid[h][chain])
        deliver = reset_high_between(c - 3, c + LATENCY - 5);
      if (out_valid[chain] !== deliver) begin
        fail($sformatf("chain %0d: output valid %b, expected %b for the pair captured at %0d",
                       chain, out_valid[chain], deliver, c));
        continue;
      end
      if (!deliver)
        continue;
      for (int s = 0; s < 2; s++) begin
        phase = rotation(chain, history_epoch[h], history_count[h][chain] + s);
        check_sample(chain, history_count[h][chain] + s, phase,
                     history_i[h][chain][12 * s +: 12], history_q[h][chain][12 * s +: 12],
                     out_i[chain][12 * s +: 12], out_q[chain][12 * s +: 12]);
      end
    end
  endtask

  // The edge at which est_coarse_valid or est_valid rose is one before the edge that samples it. The coarse
  // loop is counted from the capture of the last STF sample on the earliest chain.
  task automatic on_coarse_load(input int k);
    int load;
    int packet;
    int loop;
    int error16;
    int step;
    load = k - 1;
    step = sign20(est_coarse_step);
    packet = -1;
    for (int p = 0; p < packet_count; p++)
      if (packet_last_edge[p] >= 0 && packet_coarse_edge[p] < 0 && load - packet_last_edge[p] >= 0
          && load - packet_last_edge[p] <= 60)
        packet = p;
    if (packet < 0) begin
      fail($sformatf("coarse load at %0d with step %0d belongs to no expected packet", load, step));
      return;
    end
    packet_coarse_edge[packet] = load;
    packet_coarse_step[packet] = step;
    last_coarse_packet = packet;
    if (last_estimate_edge >= 0 && !busy_low_since_estimate)
      fail($sformatf("packet %0d: status_busy never low between the last arming and this coarse load", packet));
    loop = load - packet_last_edge[packet];
    if (loop > coarse_loop_max)
      coarse_loop_max = loop;
    if (coarse_loop_min < 0 || loop < coarse_loop_min)
      coarse_loop_min = loop;
    error16 = step * 16 - packet_true_step16[packet];
    $display("packet %0d: coarse load at %0d, loop %0d cycles, coarse step %0d (true %.2f, error %.2f, expected %.2f within %0d)",
             packet, load, loop, step, real'(packet_true_step16[packet]) / 16.0,
             real'(error16) / 16.0, real'(packet_expected_coarse16[packet]) / 16.0, packet_coarse_tolerance[packet]);
    if (loop > COARSE_LOOP_LIMIT)
      fail($sformatf("packet %0d: coarse loop %0d cycles, limit %0d", packet, loop, COARSE_LOOP_LIMIT));
    if (step * 16 - packet_expected_coarse16[packet] > packet_coarse_tolerance[packet] * 16
        || packet_expected_coarse16[packet] - step * 16 > packet_coarse_tolerance[packet] * 16)
      fail($sformatf("packet %0d: coarse step %0d is more than %0d units from the expected %.2f (true offset %.2f)",
                     packet, step, packet_coarse_tolerance[packet],
                     real'(packet_expected_coarse16[packet]) / 16.0, real'(packet_true_step16[packet]) / 16.0));
    if (error16 > coarse_error16_max)
      coarse_error16_max = error16;
    if (-error16 > coarse_error16_max)
      coarse_error16_max = -error16;

    // the model's coarse step on the summed products of the chains that carry the packet
    if (summed_loaded) begin
      $display("packet %0d: model's coarse step %0d on the summed products, %0d and %0d on chains 1 and 2 alone",
               packet, packet_summed_coarse[packet], packet_alone_coarse[packet][0], packet_alone_coarse[packet][1]);
      if (step - packet_summed_coarse[packet] > packet_summed_tolerance[packet]
          || packet_summed_coarse[packet] - step > packet_summed_tolerance[packet])
        fail($sformatf("packet %0d: coarse step %0d is more than %0d units from the model's %0d on the summed products (%0d on chain 1 alone)",
                       packet, step, packet_summed_tolerance[packet], packet_summed_coarse[packet],
                       packet_alone_coarse[packet][0]));
    end
    if (spread_loaded)
      $display("packet %0d: flags %0d cycles apart by the drive, coarse step held within %0d of the summed products' %0d, %s %0d",
               packet, packet_decision_edge[packet][2] - packet_decision_edge[packet][1], packet_summed_tolerance[packet],
               packet_summed_coarse[packet], packet_discriminates[packet] ? "which excludes chain 1's alone," : "chain 1's alone not told apart,",
               packet_alone_coarse[packet][0]);
  endtask

  task automatic on_estimate(input int k);
    int arm;
    int packet;
    int cef_index;
    int expected_index;
    int error16;
    int timing_error;
    int rotation_640;
    int phase_error;
    int distance;
    int margin;
    int position;
    arm = k - 1;
    arming_packet = -1;

    // the packet in flight: the earliest with a coarse load and no estimate yet that no reset ended
    packet = -1;
    for (int p = packet_count - 1; p >= 0; p--)
      if (packet_coarse_edge[p] >= 0 && packet_estimate_edge[p] < 0 && !packet_cancelled[p])
        packet = p;

    // chain zero's arming; align_arming gives the other chains theirs
    for (int chain = 0; chain < 4; chain++) begin
      distance = ((chain_count[chain] - 1) - int'(est_index)) & INDEX_MASK;
      position = (chain_count[chain] - 1) - distance;
      arm_position[chain][arm_total[chain] % MAX_ARMINGS] = position;
      arm_phase[chain][arm_total[chain] % MAX_ARMINGS] = int'(est_phase);
      arm_step[chain][arm_total[chain] % MAX_ARMINGS] = sign20(est_step);
      arm_epoch[chain][arm_total[chain] % MAX_ARMINGS] = epoch;
      arm_total[chain]++;
    end
    estimates_seen++;
    last_estimate_edge = arm;
    busy_low_since_estimate = status_busy === 1'b0;

    if (packet < 0 || !packet_expect_estimate[packet]) begin
      fail($sformatf("estimate armed at %0d belongs to no expected packet", arm));
      return;
    end
    packet_estimate_edge[packet] = arm;
    last_estimated_packet = packet;
    arming_packet = packet;
    if (packet_cef_edge[packet] < 0 || arm < packet_cef_edge[packet] + CEF_CAPTURE_CYCLES)
      fail($sformatf("packet %0d: armed at %0d, before its CEF can have been captured", packet, arm));
    cef_index = packet_cef_index[packet];
    expected_index = (cef_index - 256) & INDEX_MASK & ~1;
    margin = packet_cef_edge[packet] + DEROTATOR_INPUT - arm;
    $display("packet %0d: armed at %0d, step %0d (true %.2f, floating-point estimate %.2f), phase %0d, index %0d, CEF start %0d, timing %0d (model %0d, floating-point estimate %0d), invalid %b, R2 margin %0d cycles",
             packet, arm, sign20(est_step), real'(packet_true_step16[packet]) / 16.0,
             real'(packet_float_step16[packet]) / 16.0, est_phase, est_index, est_cef_start, sign16(est_timing),
             packet_timing[packet], packet_float_timing[packet], est_invalid, margin);

    if (est_invalid !== packet_expect_invalid[packet])
      fail($sformatf("packet %0d: est_invalid %b, expected %b", packet, est_invalid, packet_expect_invalid[packet]));
    if (margin < R2_MARGIN)
      fail($sformatf("packet %0d: armed %0d cycles before CEF sample 0 reaches the output derotators, limit %0d",
                     packet, margin, R2_MARGIN));
    if (packet_expect_invalid[packet])
      return;

    // The CEF start comes to chain zero's indices through the offset of a chain that flagged the end of
    // the STF, so it may be off by as many pairs as one of their offsets.
    if (packet_offset_off[packet])
      for (int chain = 1; chain < 4; chain++)
        if (packet_model_offset[packet][chain] != model_true_offset[chain] && int'(est_cef_start)
            == ((cef_index - 2 * (packet_model_offset[packet][chain] - model_true_offset[chain])) & INDEX_MASK)) begin
          $display("packet %0d: est_cef_start %0d, off by chain %0d's offset from the CEF start %0d", packet,
                   est_cef_start, chain, cef_index);
          cef_index = int'(est_cef_start);
          expected_index = (cef_index - 256) & INDEX_MASK & ~1;
        end
    if (int'(est_cef_start) != cef_index)
      fail($sformatf("packet %0d: est_cef_start %0d, expected %0d", packet, est_cef_start, cef_index));
    if (int'(est_index) != expected_index)
      fail($sformatf("packet %0d: est_index %0d, expected %0d", packet, est_index, expected_index));
    if (packet_offset_off[packet]) begin
      $display("packet %0d: a chain's window and arming off by its offset, so the step, timing and phase are not held to the tolerances",
               packet);
      return;
    end
    error16 = sign20(est_step) * 16 - packet_true_step16[packet];
    if (error16 > packet_step_tolerance[packet] * 16 || -error16 > packet_step_tolerance[packet] * 16)
      fail($sformatf("packet %0d: est_step %0d, true %.2f, tolerance %0d", packet, sign20(est_step),
                     real'(packet_true_step16[packet]) / 16.0, packet_step_tolerance[packet]));
    if (error16 > step_error16_max)
      step_error16_max = error16;
    if (-error16 > step_error16_max)
      step_error16_max = -error16;
    timing_error = sign16(est_timing) - packet_timing[packet];
    if (timing_error > packet_timing_tolerance[packet] || -timing_error > packet_timing_tolerance[packet])
      fail($sformatf("packet %0d: est_timing %0d, model %0d, bound %0d", packet, sign16(est_timing),
                     packet_timing[packet], packet_timing_tolerance[packet]));
    if (timing_error > timing_error_max)
      timing_error_max = timing_error;
    if (-timing_error > timing_error_max)
      timing_error_max = -timing_error;

    // rotation at CEF sample 640 against chain zero's coarse derotator phase there
    if (packet_phase_640[packet] < 0) begin
      fail($sformatf("packet %0d: CEF sample 640 has not passed the coarse derotator model", packet));
      return;
    end
    distance = (cef_index + 640 - int'(est_index)) & INDEX_MASK;
    rotation_640 = wrap_phase(longint'(est_phase) + longint'(distance) * longint'(sign20(est_step)));
    phase_error = signed_phase(rotation_640 - packet_phase_640[packet]);
    $display("packet %0d: rotation at CEF sample 640 is %0d, coarse phase there %0d, difference %.2f degrees",
             packet, rotation_640, packet_phase_640[packet], real'(phase_error) * 360.0 / real'(TURN));
    if (phase_error > packet_phase_tolerance[packet] || -phase_error > packet_phase_tolerance[packet])
      fail($sformatf("packet %0d: rotation at CEF sample 640 is %.2f degrees from the coarse phase, tolerance %.2f",
                     packet, real'(phase_error) * 360.0 / real'(TURN),
                     real'(packet_phase_tolerance[packet]) * 360.0 / real'(TURN)));
  endtask

  // outputs that a reset holds
  task automatic check_reset_outputs(input int k);
    if (k < 8 || !reset_low_between(k - 7, k - 4))
      return;
    if (out_valid !== 4'b0)
      fail($sformatf("output valid %b during reset", out_valid));
    if (est_coarse_valid !== 1'b0 || est_valid !== 1'b0 || est_invalid !== 1'b0)
      fail("estimate strobe during reset");
    if (status_busy !== 1'b0 || status_mismatch !== 1'b0 || status_timeout !== 1'b0)
      fail("status bit during reset");
    if (est_coarse_step !== '0 || est_step !== '0 || est_phase !== '0 || est_index !== '0
        || est_cef_start !== '0 || est_timing !== '0)
      fail("estimate register not zero during reset");
  endtask

  // estimate registers change only with their strobes, and strobes last one cycle
  task automatic check_estimate_ports(input int k);
    bit recent_reset;
    recent_reset = !reset_high_between(k - 8, k);
    if ((^{est_coarse_valid, est_valid, est_invalid, status_busy, status_mismatch, status_timeout}) === 1'bx)
      fail("estimate strobe or status bit unknown");
    if (est_coarse_valid && previous_coarse_valid)
      fail("est_coarse_valid high for two cycles");
    if (est_valid && previous_valid)
      fail("est_valid high for two cycles");
    if (est_invalid && !est_valid)
      fail("est_invalid without est_valid");
    if (!recent_reset && !est_coarse_valid && est_coarse_step !== held_coarse_step)
      fail("est_coarse_step changed without est_coarse_valid");
    if (!recent_reset && !est_valid && {est_step, est_phase, est_index, est_cef_start, est_timing}
        !== {held_step, held_phase, held_index, held_cef_start, held_timing})
      fail("estimate changed without est_valid");
    previous_coarse_valid = est_coarse_valid;
    previous_valid = est_valid;
    held_coarse_step = est_coarse_step;
    held_step = est_step;
    held_phase = est_phase;
    held_index = est_index;
    held_cef_start = est_cef_start;
    held_timing = est_timing;
  endtask

  // No mismatch while every chain is within one cycle of chain zero, however the lag changes. A skew beyond
  // one cycle from capture drop_edge on must be seen by the second gap of chain zero after it, with
  // MISMATCH_PIPELINE cycles for the two edges to the partition inputs, the alignment stages and STATUS.
  task automatic check_status(input int k);
    if (status_mismatch === 1'b1 && !previous_mismatch) begin
      $display("status_mismatch set at cycle %0d", k);
      if (drop_edge < 0)
        fail("status_mismatch set while every chain is within one cycle of chain zero and every excess keeps the rule");
      else if (k <= drop_edge)
        fail("status_mismatch set before the valid bits differed");
    end
    if (drop_edge != gaps_drop_edge) begin
      gaps_drop_edge = drop_edge;
      gaps_since_drop = 0;
      mismatch_deadline = -1;
    end
    if (drop_edge >= 0 && k >= drop_edge && gaps_since_drop < 2 && history_accepted[k % HISTORY]
        && !history_valid[k % HISTORY][0]) begin
      gaps_since_drop++;
      if (gaps_since_drop == 2) begin
        mismatch_deadline = k + MISMATCH_PIPELINE;
        $display("second gap of chain zero since capture %0d at capture %0d: status_mismatch due by cycle %0d",
                 drop_edge, k, mismatch_deadline);
      end
    end
    if (mismatch_deadline >= 0 && k == mismatch_deadline && !status_mismatch)
      fail($sformatf("status_mismatch not set %0d cycles after the second gap of chain zero since capture %0d",
                     MISMATCH_PIPELINE, drop_edge));
    previous_mismatch = status_mismatch === 1'b1;
    if (status_timeout)
      fail("status_timeout set");
    if (!status_busy)
      busy_low_since_estimate = 1'b1;

    // a packet whose sequencer goes idle without an arming has ended
    for (int p = 0; p < packet_count; p++)
      if (packet_coarse_edge[p] >= 0 && packet_estimate_edge[p] < 0 && !packet_cancelled[p]
          && k >= packet_coarse_edge[p] + 3 && !status_busy && !est_valid) begin
        packet_cancelled[p] = 1'b1;
        fail($sformatf("packet %0d: status_busy low between coarse load and arming", p));
      end
  endtask

  // every expected packet is armed at least 200 cycles before its CEF sample 0 reaches the output derotators
  task automatic check_schedule(input int k);
    for (int p = 0; p < packet_count; p++)
      if (packet_expect_estimate[p] && packet_cef_edge[p] >= 0 && packet_estimate_edge[p] < 0
          && !packet_deadline_missed[p] && !packet_cancelled[p] && k > packet_cef_edge[p] + DEROTATOR_INPUT - R2_MARGIN + 1) begin
        packet_deadline_missed[p] = 1'b1;
        fail($sformatf("packet %0d: no estimate %0d cycles before its CEF sample 0 reaches the output derotators",
                       p, R2_MARGIN));
      end
  endtask

  // Chains driven apart. Every valid pair of the 962 MHz reference pattern enters a queue of each chain and
  // leaves it, as that chain's pair, in the first cycle at or after its due cycle, which lies the chain's
  // delay after the reference. Chain zero's delay is one cycle, so a chain at delay 0 leads it by one cycle
  // and a chain at delay 2 lags it by one.
  //
  // Lag programs of the chains. lead: chain zero's delay, entering a lead of one cycle at every tenth gap
  // of the reference, where the chain then has no gap near chain zero's, and back after five gaps.
  // dip: one cycle behind, level for three pairs from every gap of the reference, so that the chain's own
  // gap falls four cycles after chain zero's. random: a change of one cycle now and then, each once the
  // one before it has taken effect, none of which reaches the pairs around chain zero's first gap after a
  // release (below). entry: level, one cycle ahead from chain zero's first gap after the release, and
  // level again once packet 0 is armed and the sequencer is idle. fixed: the delay set at the start.
  localparam int QUEUE_DEPTH = 8;
  localparam int NO_PAIR = -2;
  localparam int FIXED = 0;
  localparam int LEAD = 1;
  localparam int DIP = 2;
  localparam int RANDOM = 3;
  localparam int ENTRY = 4;
  localparam int LEAD_FIRST_GAP = 3;
  localparam int LEAD_GAPS = 5;
  localparam int LEAD_PERIOD_GAPS = 10;
  localparam int DIP_PAIRS = 3;
  localparam int RANDOM_WAIT = 48;

  // lags of a chain against chain zero, as bits of the masks of lags that a run must and may drive
  localparam int AHEAD = 1;
  localparam int LEVEL = 2;
  localparam int BEHIND = 4;

  // what a chain's lag must do over chain zero's last two pairs before its first gap after a release and
  // its first pair after that gap (specification, section Samples and indices)
  localparam int FIRST_GAP_ANY = 0;
  localparam int FIRST_GAP_HELD = 1;
  localparam int FIRST_GAP_CHANGED = 2;

  int  chain_program [4];
  int  lead_entry_gap = LEAD_FIRST_GAP;
  int  chain_delay [4];
  int  queue_position [4][QUEUE_DEPTH];
  int  queue_due [4][QUEUE_DEPTH];
  int  queue_reference [4][QUEUE_DEPTH];
  int  queue_head [4];
  int  queue_tail [4];
  int  reference_step = 0;
  int  reference_position = 0;
  int  reference_gaps = 0;
  int  chain_driven [4];
  int  chain_history_position [HISTORY][4];
  int  count_of_position [4][MAX_SAMPLES / 2];
  int  epoch_of_position [4][MAX_SAMPLES / 2];
  int  position_of_count [MAX_SAMPLES / 2];
  int  epoch_of_count [MAX_SAMPLES / 2];
  int  dip_left [4];
  int  random_wait [4];
  int  sent_delay [4];
  int  lag_changes [4];
  int  lag_cycles [4][3];
  int  lags_required [4];
  int  lags_allowed [4];
  int  changes_required = 0;
  int  skew_chain = -1;
  int  skew_from = -1;
  int  skew_to = -1;
  int  skew_cycles = 2;
  bit  offsets_seen [4][3];
  int  unsigned random_state = 32'h1234_5678;

  // Chain zero's first gap after the latest release and its pairs around it, as reference edges (the edge
  // of the reference pair, one before chain zero's capture of it). A lower delay reaches the pairs queued
  // from the next gap of the reference on and a higher one the next pair, so the random program makes no
  // lower delay from the gap before the window's first pair and no higher one from that pair on, to the
  // window's last pair.
  int  window_gap = -1;
  int  window_reference [3];
  int  window_hold_from = -1;
  int  window_position [3];
  int  window_release = -1;
  bit  window_checked = 1'b1;
  int  first_gap_lags [4];
  int  sent_lag_of_position [4][MAX_SAMPLES / 2];

  // coarse derotator of every chain; the pair captured at L - 3 first sees a step loaded at L
  task automatic model_coarse_derotator(input int k);
    int h;
    int position;
    int phase;
    if (est_coarse_valid)
      coarse_step = sign20(est_coarse_step);
    if (k - 4 < history_start)
      return;
    h = (k - 4) % HISTORY;
    if (!history_accepted[h]) begin
      for (int chain = 0; chain < 4; chain++)
        coarse_accumulator[chain] = 0;
      coarse_step = 0;
      return;
    end
    for (int chain = 0; chain < 4; chain++) begin
      if (!history_valid[h][chain])
        continue;
      position = chain_history_position[h][chain];
      for (int s = 0; s < 2; s++) begin
        phase = wrap_phase(longint'(coarse_accumulator[chain]) + longint'(s * coarse_step));
        for (int p = 0; p < packet_count; p++)
          if (packet_stf_last[p] >= 0 && position >= 0 && position + s == packet_stf_last[p] + 641) begin
            packet_chain_phase_640[p][chain] = phase;
            if (chain == 0)
              packet_phase_640[p] = phase;
          end
      end
      coarse_accumulator[chain] = wrap_phase(longint'(coarse_accumulator[chain]) + 2 * longint'(coarse_step));
    end
  endtask

  // captures at edge k
  task automatic record_capture(input int k);
    int h;
    bit accepted;
    h = k % HISTORY;
    history_reset[h] = rst_n;
    if (!rst_n)
      reset_lows++;
    history_reset_lows[h] = reset_lows;
    accepted = k >= 3 && history_reset[(k - 3) % HISTORY] && history_reset[(k - 2) % HISTORY];
    history_accepted[h] = accepted;
    if (!accepted) begin
      if (history_accepted[(k - 1) % HISTORY])
        epoch++;
      for (int chain = 0; chain < 4; chain++) begin
        chain_count[chain] = 0;
        history_valid[h][chain] = 1'b0;
      end
      return;
    end
    history_epoch[h] = epoch;
    for (int chain = 0; chain < 4; chain++) begin
      history_valid[h][chain] = in_valid[chain];
      history_i[h][chain] = in_i[chain];
      history_q[h][chain] = in_q[chain];
      history_count[h][chain] = chain_count[chain];
      if (in_valid[chain])
        chain_count[chain] += 2;
    end
    if (in_valid[0] && first_capture_edge < 0)
      first_capture_edge = k;
  endtask

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  task automatic set_delay(input int chain, input int delay, input int k);
    chain_delay[chain] = delay;
    lag_changes[chain]++;
    if (lag_changes[chain] <= 4)
      $display("chain %0d: delay %0d behind the reference (lag %0d against chain zero) from capture %0d on", chain,
               delay, delay - chain_delay[0], k + 1);
  endtask

  // reference pair of reference edge r, seen from the drive at edge k, before the feed starts at first_fed
  function automatic bit reference_at(input int r, input int k, input int first_fed);
    if (r < first_fed)
      return 1'b0;
    return pattern_962[((reference_step + r - (k + 1)) % 481 + 481) % 481];
  endfunction

  // The window of a release driven at edge rise, seen from the drive at edge k: chain zero's first gap at
  // a capture after the first accepted one, rise + 4, its last two pairs before the gap and its first after
  // it. A reset in the feed is planned as it begins, so that no change before the release reaches the
  // window, and one before the feed when it ends.
  task automatic plan_window(input int k, input int rise, input int first_fed);
    int r;
    window_release = rise + 4;
    r = window_release;
    while (reference_at(r, k, first_fed))
      r++;
    window_gap = r;
    for (int j = 0; j < 3; j++) begin
      window_reference[j] = -1;
      window_position[j] = NO_PAIR;
    end
    r = window_gap + 1;
    while (!reference_at(r, k, first_fed))
      r++;
    window_reference[2] = r;
    r = window_gap - 1;
    for (int j = 1; j >= 0; j--) begin
      while (r >= first_fed && !reference_at(r, k, first_fed))
        r--;
      if (reference_at(r, k, first_fed))
        window_reference[j] = r;
      r--;
    end
    r = window_reference[0] >= 0 ? window_reference[0] : window_reference[1] >= 0 ? window_reference[1] : window_gap;
    window_hold_from = r;
    while (reference_at(window_hold_from - 1, k, first_fed))
      window_hold_from--;
    window_checked = 1'b0;
  endtask

  // whether a change of delay made at the drive of reference edge r would reach the window's pairs
  function automatic bit window_holds(input bit lower, input int r);
    int first;
    if (window_gap < 0 || r > window_reference[2])
      return 1'b0;
    first = window_reference[0] >= 0 ? window_reference[0] : window_reference[1] >= 0 ? window_reference[1] : window_reference[2];
    return lower ? r >= window_hold_from : r >= first;
  endfunction

  // the lags over the window against what the run asks of each chain
  task automatic check_window();
    int lag [3];
    bit held;
    string text;
    window_checked = 1'b1;
    text = "";
    for (int chain = 1; chain < 4; chain++) begin
      for (int j = 0; j < 3; j++) begin
        lag[j] = NO_PAIR;
        if (window_position[j] >= 0) begin
          lag[j] = sent_lag_of_position[chain][window_position[j] / 2];
          if (lag[j] == NO_PAIR)
            fail($sformatf("chain %0d has not sent stream position %0d by capture %0d", chain, window_position[j],
                           window_reference[2] + 4));
        end
      end
      text = {text, $sformatf(" chain %0d %0d %0d %0d,", chain, lag[0], lag[1], lag[2])};
      if (chain == skew_chain || lag[2] == NO_PAIR)
        continue;
      held = (lag[0] == NO_PAIR || lag[0] == lag[1]) && (lag[1] == NO_PAIR || lag[1] == lag[2]);
      if (first_gap_lags[chain] == FIRST_GAP_HELD && !held)
        fail($sformatf("chain %0d: lag %0d, %0d and %0d over the pairs around chain zero's first gap after the release, expected one lag",
                       chain, lag[0], lag[1], lag[2]));
      if (first_gap_lags[chain] == FIRST_GAP_CHANGED && (lag[0] != lag[1] || lag[1] == lag[2]))
        fail($sformatf("chain %0d: lag %0d, %0d and %0d over the pairs around chain zero's first gap after the release, expected a change at the gap alone",
                       chain, lag[0], lag[1], lag[2]));
    end
    $display("release at capture %0d: chain zero's first gap at capture %0d, lags over its last two pairs before it and its first after it:%s",
             window_release, window_gap + 1, text.substr(0, text.len() - 2));
  endtask

  // reference pair for the capture at edge k + 1, then each chain's pair
  task automatic drive_chains(input int k);
    bit reference_valid;
    int reference;
    int due;
    int position;
    bit send;
    int previous_delay;
    int delay;
    logic [3:0] chain_valid;
    logic [23:0] earlier;
    logic [23:0] later;
    bit lost;

    reference_valid = feeding && pattern_962[reference_step % 481];
    reference_step++;
    reference = NO_PAIR;
    if (reference_valid) begin
      reference = reference_position < feed_limit ? reference_position : -1;
      reference_position += 2;
      for (int j = 0; j < 3; j++)
        if (k + 1 == window_reference[j])
          window_position[j] = reference;
    end
    stream_position = reference_position;

    // Chain zero loses a pair with two pairs of the reference on either side, once packet 0 is armed and
    // the sequencer is idle, between packet 0's CEF and packet 1's STF. In the traffic case that falls in
    // the noise after packet 0's payload, about 100 samples before the STF.
    if (zero_loss_planned && zero_loss_position < 0 && reference >= 0 && packet_estimate_edge[0] >= 0
        && status_busy === 1'b0 && pattern_962[(reference_step - 3) % 481] && pattern_962[(reference_step - 2) % 481]
        && pattern_962[reference_step % 481] && pattern_962[(reference_step + 1) % 481]) begin
      zero_loss_position = reference;
      zero_loss_edge = k + 1 + chain_delay[0];
      $display("chain 0 loses the pair of stream position %0d, due at capture %0d, which chains 1 to 3 take, %0d samples before packet 1's STF",
               reference, zero_loss_edge, packet_stf_last[1] - 2175 - reference);
      if (reference <= packet_stf_last[0] + 1152 || reference + 1 >= packet_stf_last[1] - 2175)
        fail($sformatf("chain 0's lost pair at stream position %0d does not lie between packet 0's CEF and packet 1's STF, from %0d to %0d",
                       reference, packet_stf_last[0] + 1153, packet_stf_last[1] - 2176));
    end

    // the programs act at a gap of the reference, or for random, in any cycle
    if (feeding && !reference_valid) begin
      reference_gaps++;
      for (int chain = 1; chain < 4; chain++) begin
        if (chain_program[chain] == LEAD && reference_gaps >= lead_entry_gap
            && (reference_gaps - lead_entry_gap) % LEAD_PERIOD_GAPS == 0)
          set_delay(chain, 0, k);
        if (chain_program[chain] == LEAD && reference_gaps >= lead_entry_gap
            && (reference_gaps - lead_entry_gap) % LEAD_PERIOD_GAPS == LEAD_GAPS)
          set_delay(chain, 1, k);
        if (chain_program[chain] == DIP) begin
          set_delay(chain, 1, k);
          dip_left[chain] = DIP_PAIRS;
        end
      end
    end
    for (int chain = 1; chain < 4; chain++)
      if (feeding && chain_program[chain] == RANDOM) begin
        if (random_wait[chain] > 0)
          random_wait[chain]--;
        else if (sent_delay[chain] == chain_delay[chain]) begin
          delay = chain_delay[chain] == 1 ? random_below(2) * 2 : 1;
          if (!window_holds(delay < chain_delay[chain], k + 1)) begin
            set_delay(chain, delay, k);
            random_wait[chain] = 1 + random_below(RANDOM_WAIT);
          end
        end
      end
    for (int chain = 1; chain < 4; chain++)
      if (feeding && chain_program[chain] == ENTRY) begin
        if (k + 1 == window_gap && chain_delay[chain] == 1)
          set_delay(chain, 0, k);
        else if (chain_delay[chain] == 0 && packet_estimate_edge[0] >= 0 && status_busy === 1'b0)
          set_delay(chain, 1, k);
      end

    for (int chain = 0; chain < 4; chain++) begin
      lost = chain == 0 && reference >= 0 && reference == zero_loss_position;
      if (reference_valid && !lost) begin
        due = k + 1 + chain_delay[chain];
        if (chain == skew_chain && reference >= skew_from && reference < skew_to) begin
          due += skew_cycles;
          if (drop_edge < 0) begin
            drop_edge = due;
            $display("chain %0d %0d cycles behind chain zero from capture %0d", chain,
                     chain_delay[chain] + skew_cycles - chain_delay[0], due);
          end
        end
        if (queue_tail[chain] - queue_head[chain] >= QUEUE_DEPTH)
          fail($sformatf("chain %0d: pair queue full", chain));
        queue_position[chain][queue_tail[chain] % QUEUE_DEPTH] = reference;
        queue_due[chain][queue_tail[chain] % QUEUE_DEPTH] = due;
        queue_reference[chain][queue_tail[chain] % QUEUE_DEPTH] = k + 1;
        queue_tail[chain]++;
        if (chain_program[chain] == DIP && dip_left[chain] > 0) begin
          dip_left[chain]--;
          if (dip_left[chain] == 0)
            chain_delay[chain] = 2;
        end
      end
      send = 1'b0;
      position = -1;
      if (queue_tail[chain] > queue_head[chain] && queue_due[chain][queue_head[chain] % QUEUE_DEPTH] <= k + 1) begin
        position = queue_position[chain][queue_head[chain] % QUEUE_DEPTH];
        previous_delay = sent_delay[chain];
        sent_delay[chain] = k + 1 - queue_reference[chain][queue_head[chain] % QUEUE_DEPTH];

        // the stimulus itself stays legal: within one cycle of chain zero, changing by one cycle at a pair
        if (chain > 0 && chain != skew_chain) begin
          if (sent_delay[chain] >= 0 && sent_delay[chain] <= 2)
            lag_cycles[chain][sent_delay[chain]]++;
          else
            fail($sformatf("chain %0d: a pair %0d cycles after the reference, more than one from chain zero", chain,
                           sent_delay[chain]));
          if (sent_delay[chain] - previous_delay > 1 || previous_delay - sent_delay[chain] > 1)
            fail($sformatf("chain %0d: the lag changed from %0d to %0d cycles at one pair", chain, previous_delay - 1,
                           sent_delay[chain] - 1));
        end
        if (position >= 0)
          sent_lag_of_position[chain][position / 2] = sent_delay[chain] - 1;
        queue_head[chain]++;
        send = 1'b1;
      end
      chain_valid[chain] = send;
      chain_driven[chain] = send ? position : -1;
      earlier = position >= 0 && send ? stream_word(position, chain) : 24'b0;
      later = position >= 0 && send ? stream_word(position + 1, chain) : 24'b0;
      in_i[chain] <= {later[11:0], earlier[11:0]};
      in_q[chain] <= {later[23:12], earlier[23:12]};
    end
    in_valid <= chain_valid;
    if (!window_checked && k + 1 >= window_reference[2] + 4)
      check_window();
  endtask

  // reset and inputs for the capture at edge k + 1
  task automatic drive_next(input int k);
    bit reset_next;
    reset_next = k >= INITIAL_RESET;
    if (!main_reset_active && (phase_reset
                               || (plan_index < reset_plans && feeding && stream_position >= reset_from[plan_index]))) begin
      main_reset_active = 1'b1;
      for (int p = 0; p < packet_count; p++)
        if (packet_coarse_edge[p] >= 0 && packet_estimate_edge[p] < 0)
          packet_cancelled[p] = 1'b1;
      reset_hold = phase_reset ? INITIAL_RESET : reset_length[plan_index];
      if (feeding && !phase_reset)
        plan_window(k, k + reset_hold, k - HISTORY);
      $display("main reset low from capture %0d for %0d cycles, stream position %0d", k + 1, reset_hold, stream_position);
    end
    if (main_reset_active) begin
      reset_next = 1'b0;
      reset_hold--;
      if (reset_hold == 0) begin
        main_reset_active = 1'b0;
        armings_at_reset = estimates_seen;
        if (phase_reset)
          phase_reset = 1'b0;
        else
          plan_index++;
      end
    end
    if (reset_next && !last_reset_driven && feed_start_edge < 0)
      feed_start_edge = k + 4;
    if (reset_next && !last_reset_driven && !feeding)
      plan_window(k, k, feed_start_edge);
    last_reset_driven = reset_next;
    rst_n <= reset_next;
    if (!feeding && feed_start_edge >= 0 && k + 1 == feed_start_edge)
      feeding = 1'b1;
    if (feeding && !feed_done && stream_position >= feed_limit) begin
      feed_done = 1'b1;
      feed_done_edge = k;
    end
    drive_chains(k);
  endtask

  // positions and counts of each chain's captures at edge k; the last STF sample and CEF sample 0 of a
  // packet are taken at the edge of the earliest chain, and the CEF start in chain zero's indices
  task automatic record_chains(input int k);
    int h;
    int position;
    h = k % HISTORY;
    for (int chain = 0; chain < 4; chain++) begin
      position = history_accepted[h] && history_valid[h][chain] ? chain_driven[chain] : -1;
      chain_history_position[h][chain] = position;
      if (position < 0)
        continue;
      count_of_position[chain][position / 2] = history_count[h][chain];
      epoch_of_position[chain][position / 2] = epoch;
      if (chain == 0) begin
        position_of_count[history_count[h][0] / 2] = position;
        epoch_of_count[history_count[h][0] / 2] = epoch;
      end
      for (int p = 0; p < packet_count; p++) begin
        if (packet_last_edge[p] < 0 && position / 2 == packet_stf_last[p] / 2) begin
          packet_last_edge[p] = k;
          snapshot_offsets(p);
        end
        if (packet_cef_edge[p] < 0 && position / 2 == (packet_stf_last[p] + 1) / 2)
          packet_cef_edge[p] = k;
        if (chain == 0 && position / 2 == (packet_stf_last[p] + 1) / 2)
          packet_cef_index[p] = (history_count[h][0] + packet_stf_last[p] + 1 - position) & INDEX_MASK;

        // a chain decides its last STF peak with the pair that holds the fourth sample after it
        if (spread_loaded && (chain == 1 || chain == 2) && packet_decision_edge[p][chain] < 0
            && position / 2 == (packet_chain_end[p][chain] + 4) / 2)
          packet_decision_edge[p][chain] = k;
      end
    end
  endtask

  // Offsets by the rule of the specification (section Samples and indices), from the valid bits of the
  // accepted captures: the first at chain zero's first gap after the release, other than at the first
  // accepted capture, as the difference of the counts less one when the chain's own gap came in the cycle
  // before; later ones at the second gap of chain zero in a row at which the excess breaks the rule and the
  // chain has a single gap within one cycle, in the same place at both. Capture c is taken at edge c + 1,
  // when the valid bits after it are known. An arming takes the offset that stood when its field ended.
  // The captures from the edge at which rst_n is sampled low on reach the alignment only as its reset
  // begins, so they set nothing.
  task automatic model_alignment(input int k);
    int c;
    int h;
    int position;
    int excess;
    int place;
    bit zero_valid;
    bit valid_before;
    bit valid_at;
    bit valid_after;
    bit keeps;
    bit shown;
    string taking;
    c = k - 1;
    if (c <= history_start)
      return;
    h = c % HISTORY;
    if (!history_accepted[h] || !history_reset[h]) begin
      model_release = -1;
      for (int chain = 1; chain < 4; chain++) begin
        model_difference[chain] = 0;
        model_offset[chain] = 0;
        model_true_offset[chain] = 0;
        model_measured[chain] = 1'b0;
        model_gap_place[chain] = NO_PLACE;
        model_measure_edge[chain] = -1;
        model_first_true[chain] = 0;
        model_again_edge[chain] = -1;
        model_again_true[chain] = 0;
        model_chain_break[chain] = -1;
      end
      return;
    end
    if (model_release < 0)
      model_release = c;
    zero_valid = history_valid[h][0];

    for (int chain = 1; chain < 4; chain++) begin
      valid_before = c > model_release && history_valid[(c - 1) % HISTORY][chain];
      valid_at = history_valid[h][chain];
      valid_after = history_accepted[k % HISTORY] && history_valid[k % HISTORY][chain];
      model_difference[chain] += int'(valid_at) - int'(zero_valid);
      excess = model_difference[chain] - model_offset[chain];
      keeps = !model_measured[chain] || excess == 0 || excess == 1 && valid_at || excess == -1 && zero_valid;
      shown = 1'b0;
      if (!keeps && zero_loss_planned && zero_loss_edge >= 0 && c >= zero_loss_edge && model_chain_break[chain] < 0) begin
        model_chain_break[chain] = c;
        taking = valid_at ? "a pair" : "none";
        $display("chain %0d: excess %0d at capture %0d after chain 0's lost pair, outside the rule, the chain taking %s",
                 chain, excess, c, taking);
        shown = 1'b1;
      end
      if (!keeps && model_break_edge < 0) begin
        model_break_edge = c;
        if (!shown)
          $display("chain %0d: excess %0d at capture %0d, outside the rule", chain, excess, c);
        if (!model_breaks_allowed || zero_loss_planned && (zero_loss_edge < 0 || c < zero_loss_edge))
          fail($sformatf("chain %0d: the stimulus takes the excess to %0d at capture %0d, outside the rule", chain,
                         excess, c));
        else if (drop_edge < 0)
          drop_edge = c;
      end
      if (zero_valid || c == model_release)
        continue;
      place = NO_PLACE;
      if (int'(!valid_before) + int'(!valid_at) + int'(!valid_after) == 1)
        place = !valid_before ? -1 : !valid_at ? 0 : 1;
      if (!model_measured[chain] || !keeps && place != NO_PLACE && place == model_gap_place[chain]) begin
        model_offset[chain] = model_difference[chain] - int'(!valid_before && valid_at);
        model_measure_edge[chain] = c;
        model_first[chain] = !model_measured[chain];
        if (model_measured[chain])
          model_realigned_edge = c;
        model_measured[chain] = 1'b1;
      end
      model_gap_place[chain] = !keeps && place != NO_PLACE ? place : NO_PLACE;
    end

    // The true offset from chain zero's first pair after the gap of a measurement, which every chain has
    // taken two captures after it.
    for (int chain = 1; chain < 4; chain++) begin
      if (model_measure_edge[chain] < 0 || c != model_measure_edge[chain] + 3)
        continue;
      position = chain_history_position[(c - 2) % HISTORY][0];
      if (position >= 0 && epoch_of_position[chain][position / 2] == history_epoch[h]
          && epoch_of_position[0][position / 2] == history_epoch[h])
        model_true_offset[chain] = (count_of_position[chain][position / 2] - count_of_position[0][position / 2]) / 2;
      else
        fail($sformatf("chain %0d: no pair of chain zero's stream position %0d after capture %0d to give the true offset",
                       chain, position, model_measure_edge[chain]));
      $display("chain %0d: offset %s at chain zero's gap at capture %0d, %0d pairs, true offset %0d", chain,
               model_first[chain] ? "first measured" : "measured again", model_measure_edge[chain], model_offset[chain],
               model_true_offset[chain]);
      if (model_first[chain])
        model_first_true[chain] = model_true_offset[chain];
      else begin
        model_again_edge[chain] = model_measure_edge[chain];
        model_again_true[chain] = model_true_offset[chain];
      end
      if (model_first[chain] && first_gap_lags[chain] == FIRST_GAP_HELD && model_offset[chain] != model_true_offset[chain])
        fail($sformatf("chain %0d: the rule gives a first offset of %0d pairs, the true offset is %0d, though the lag held over the first gap",
                       chain, model_offset[chain], model_true_offset[chain]));
      if (model_first[chain] && first_gap_lags[chain] == FIRST_GAP_CHANGED && model_offset[chain] == model_true_offset[chain])
        fail($sformatf("chain %0d: the change of lag at the first gap leaves the first offset true by the rule", chain));
      model_measure_edge[chain] = -1;
    end
  endtask

  // the offsets at the end of a packet's field
  task automatic snapshot_offsets(input int p);
    packet_offset_off[p] = 1'b0;
    for (int chain = 1; chain < 4; chain++) begin
      packet_model_offset[p][chain] = model_offset[chain];
      if (!model_measured[chain])
        fail($sformatf("packet %0d: chain %0d's offset not measured when the field ended", p, chain));
      if (model_offset[chain] != model_true_offset[chain])
        packet_offset_off[p] = 1'b1;
    end
    if (packet_offset_off[p]) begin
      packets_offset_off++;
      if (offset_off_allowed)
        $display("packet %0d: field ended with an offset off the true one", p);
      else
        fail($sformatf("packet %0d: field ended with an offset off the true one", p));
    end
  endtask

  // The latest arming holds for chain zero from its index est_index on. Every other chain takes it from
  // its own index of the same ADC sample, so that one rotation applies to one sample on all chains.
  task automatic align_arming();
    int j;
    int count;
    int position;
    int offset;
    string text;
    j = (arm_total[0] - 1) % MAX_ARMINGS;
    count = arm_position[0][j];
    if (count < 0 || epoch_of_count[count / 2] != epoch) begin
      fail($sformatf("arming index %0d lies before the first pair of chain 0 after the reset", est_index));
      return;
    end
    position = position_of_count[count / 2];
    text = "";
    for (int chain = 1; chain < 4; chain++) begin
      if (epoch_of_position[chain][position / 2] != epoch) begin
        fail($sformatf("chain %0d never took the pair of stream position %0d at which chain 0 is armed", chain, position));
        continue;
      end
      arm_position[chain][j] = count_of_position[chain][position / 2];
      offset = (arm_position[chain][j] - count) / 2;
      if (offset >= -1 && offset <= 1)
        offsets_seen[chain][offset + 1] = 1'b1;
      text = {text, $sformatf(" %0d", offset)};

      // a chain whose measured offset is off is armed off the sample by as many pairs
      if (arming_packet < 0)
        continue;
      if (model_offset[chain] != packet_model_offset[arming_packet][chain])
        fail($sformatf("packet %0d: chain %0d's offset measured again between the end of field and the arming",
                       arming_packet, chain));
      if (packet_model_offset[arming_packet][chain] != offset) begin
        arm_position[chain][j] = count + 2 * packet_model_offset[arming_packet][chain];
        $display("packet %0d: chain %0d armed %0d pairs from its index of that sample, by its measured offset %0d",
                 arming_packet, chain, packet_model_offset[arming_packet][chain] - offset,
                 packet_model_offset[arming_packet][chain]);
        if (zero_loss_planned)
          fail($sformatf("packet %0d: chain %0d armed %0d pairs from chain zero's sample", arming_packet, chain,
                         packet_model_offset[arming_packet][chain] - offset));
      end
    end
    $display("arming at stream position %0d: sample index of chains 1 to 3 less chain 0's, in pairs:%s", position, text);
  endtask

  // rotation of CEF sample 640 on every chain, against chain zero's rotation of the same sample
  bit  rotation_640_seen [MAX_PACKETS][4];
  real rotation_640_angle [MAX_PACKETS][4];
  int  rotation_640_phase [MAX_PACKETS];

  task automatic check_rotation_640(input int k);
    int c;
    int h;
    int position;
    int sample;
    int phase;
    int offset;
    int count0;
    int own_phase;
    real angle;
    real xi;
    real xq;
    real yi;
    real yq;
    string text;
    c = k - LATENCY;
    if (c < history_start)
      return;
    h = c % HISTORY;
    for (int p = 0; p < packet_count; p++) begin
      if (packet_stf_last[p] < 0 || packet_estimate_edge[p] < 0 || !history_accepted[h])
        continue;
      sample = packet_stf_last[p] + 641;
      for (int chain = 0; chain < 4; chain++) begin
        position = chain_history_position[h][chain];
        if (!history_valid[h][chain] || out_valid[chain] !== 1'b1 || position < 0
            || !(position == sample || position + 1 == sample))
          continue;
        offset = sample - position;
        if (epoch_of_position[0][sample / 2] != history_epoch[h]) begin
          fail($sformatf("packet %0d: chain 0 never took CEF sample 640", p));
          continue;
        end
        count0 = count_of_position[0][sample / 2] + offset;
        phase = rotation(0, history_epoch[h], count0);
        own_phase = rotation(chain, history_epoch[h], history_count[h][chain] + offset);
        if (!packet_offset_off[p] && own_phase != phase)
          fail($sformatf("packet %0d: the testbench's armings of chain %0d and chain 0 differ at CEF sample 640", p, chain));
        xi = real'(sign12(history_i[h][chain][12 * offset +: 12]));
        xq = real'(sign12(history_q[h][chain][12 * offset +: 12]));
        yi = real'(sign12(out_i[chain][12 * offset +: 12]));
        yq = real'(sign12(out_q[chain][12 * offset +: 12]));
        angle = ($atan2(xq, xi) - $atan2(yq, yi)) * 180.0 / PI;
        while (angle > 180.0)
          angle -= 360.0;
        while (angle <= -180.0)
          angle += 360.0;
        rotation_640_seen[p][chain] = 1'b1;
        rotation_640_angle[p][chain] = angle;
        rotation_640_phase[p] = phase;
        if (phase < 0) begin
          fail($sformatf("packet %0d: chain %0d's CEF sample 640 left before any arming", p, chain));
          continue;
        end
        check_sample(chain, history_count[h][chain] + offset, own_phase, history_i[h][chain][12 * offset +: 12],
                     history_q[h][chain][12 * offset +: 12], out_i[chain][12 * offset +: 12],
                     out_q[chain][12 * offset +: 12]);
      end
      if (rotation_640_seen[p][0] && rotation_640_seen[p][1] && rotation_640_seen[p][2] && rotation_640_seen[p][3]
          && rotation_640_phase[p] >= 0) begin
        text = "";
        for (int j = 0; j < 4; j++)
          text = {text, $sformatf(" %.2f", rotation_640_angle[p][j])};
        $display("packet %0d: CEF sample 640 rotated by %.2f degrees on every chain, measured on chains 0 to 3 at%s",
                 p, real'(rotation_640_phase[p]) * 360.0 / real'(TURN), text);
        rotation_640_phase[p] = -1;
      end
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    record_capture(edge_count);
    record_chains(edge_count);
    model_alignment(edge_count);
    if (edge_count == CHECK_START)
      checking = 1'b1;
    if (checking) begin
      check_outputs(edge_count);
      check_rotation_640(edge_count);
      check_reset_outputs(edge_count);
      check_estimate_ports(edge_count);
      check_status(edge_count);
      if (est_coarse_valid === 1'b1)
        on_coarse_load(edge_count);
      if (est_valid === 1'b1) begin
        on_estimate(edge_count);
        align_arming();
      end
      check_schedule(edge_count);
    end
    model_coarse_derotator(edge_count);
    drive_next(edge_count);
    if (feed_done && edge_count >= feed_done_edge + tail_cycles)
      run_done = 1'b1;
  end

  // ring side
  ring_message_t ring_history [64];
  int  ring_history_tag [64];
  bit  ring_reset_history [64];
  bit  ring_schedule_valid [256];
  ring_message_t ring_schedule [256];
  int  ring_schedule_tag [256];
  int  ring_drive_tag = -1;
  int  ring_edge = 0;
  bit  reply_ready [256];
  int  reply_outcome [256];
  logic [31:0] reply_data [256];
  int  next_tag = 0;
  int  ring_foreign = 0;
  int  ring_checks = 0;

  function automatic bit is_request(input ring_message_t message);
    return message.valid && message.node == 4'd1 && !message.done && !message.retry;
  endfunction

  function automatic bit ring_reset_quiet(input int first, input int last);
    for (int e = first; e <= last; e++)
      if (e >= 1 && !ring_reset_history[e % 64])
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge ring_clk) begin
    ring_message_t entered;
    ring_message_t next_message;
    int tag;
    int outcome;
    ring_edge++;
    ring_history[ring_edge % 64] = ring_in;
    ring_history_tag[ring_edge % 64] = ring_drive_tag;
    ring_reset_history[ring_edge % 64] = ring_rst_n;

    // forwarding of the message that entered six cycles ago
    if (ring_edge > RING_FORWARD + 8) begin
      entered = ring_history[(ring_edge - RING_FORWARD) % 64];
      tag = ring_history_tag[(ring_edge - RING_FORWARD) % 64];
      outcome = LOST;
      if (ring_out.valid === 1'b1 && entered.valid && ring_out.write === entered.write && ring_out.node === entered.node
          && ring_out.address === entered.address) begin
        if (is_request(entered)) begin
          if (ring_out.done === 1'b1 && ring_out.retry === 1'b0)
            outcome = DONE;
          else if (ring_out.done === 1'b0 && ring_out.retry === 1'b1)
            outcome = RETRY;
          else
            outcome = MALFORMED;
        end else if (ring_out === entered) begin
          outcome = DONE;
        end else begin
          outcome = MALFORMED;
        end
      end else if (ring_out.valid !== 1'b0) begin
        outcome = MALFORMED;
      end
      if (ring_reset_quiet(ring_edge - RING_FORWARD - 3, ring_edge)) begin
        ring_checks++;
        if (!entered.valid && ring_out.valid !== 1'b0)
          fail($sformatf("ring cycle %0d: message out without one in", ring_edge));
        else if (entered.valid && (outcome == LOST || outcome == MALFORMED))
          fail($sformatf("ring cycle %0d: message %h not forwarded correctly, out %h", ring_edge, entered, ring_out));
      end
      if (tag >= 0) begin
        reply_outcome[tag % 256] = outcome;
        reply_data[tag % 256] = ring_out.data;
        reply_ready[tag % 256] = 1'b1;
      end
    end

    // next message and ring reset, captured at the next edge
    next_message = '0;
    ring_drive_tag = -1;
    if (ring_schedule_valid[(ring_edge + 1) % 256]) begin
      next_message = ring_schedule[(ring_edge + 1) % 256];
      ring_drive_tag = ring_schedule_tag[(ring_edge + 1) % 256];
      ring_schedule_valid[(ring_edge + 1) % 256] = 1'b0;
    end else if (ring_edge > 4 && ring_edge % 5 == 0) begin
      ring_foreign++;
      next_message.valid = 1'b1;
      next_message.write = ring_foreign[0];
      next_message.node = (ring_foreign % 3 == 0) ? 4'd3 : 4'd1;
      next_message.address = 12'(ring_foreign * 37);
      next_message.data = 32'(ring_foreign * 32'h01234567);
      next_message.done = (ring_foreign % 3 != 0) && ring_foreign[1];
      next_message.retry = (ring_foreign % 3 != 0) && !ring_foreign[1];
    end
    ring_in <= next_message;
    ring_rst_n <= ring_edge >= 3;
  end

  function automatic ring_message_t request(input bit write, input logic [11:0] address, input logic [31:0] data);
    ring_message_t message;
    message = '0;
    message.valid = 1'b1;
    message.write = write;
    message.node = 4'd1;
    message.address = address;
    message.data = data;
    return message;
  endfunction

  function automatic int ring_send_at(input int at_edge, input ring_message_t message);
    int tag;
    tag = next_tag;
    next_tag++;
    reply_ready[tag % 256] = 1'b0;
    ring_schedule[at_edge % 256] = message;
    ring_schedule_tag[at_edge % 256] = tag;
    ring_schedule_valid[at_edge % 256] = 1'b1;
    return tag;
  endfunction

  task automatic ring_wait_reply(input int tag, output int outcome, output logic [31:0] data);
    while (!reply_ready[tag % 256])
      @(posedge ring_clk);
    outcome = reply_outcome[tag % 256];
    data = reply_data[tag % 256];
  endtask

  task automatic ring_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output int outcome, output logic [31:0] read_data);
    int tag;
    while (ring_edge < 4 * RING_FORWARD)
      @(posedge ring_clk);
    tag = ring_send_at(ring_edge + 3, request(write, address, data));
    ring_wait_reply(tag, outcome, read_data);
    repeat (RING_GAP) @(posedge ring_clk);
  endtask

  function automatic string outcome_name(input int outcome);
    case (outcome)
      LOST: return "lost";
      DONE: return "done";
      RETRY: return "retry";
      default: return "malformed";
    endcase
  endfunction

  task automatic ring_expect(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input int expected_outcome, input bit check_data, input logic [31:0] expected_data);
    int outcome;
    logic [31:0] read_data;
    ring_access(write, address, data, outcome, read_data);
    $display("ring %s 0x%03h: %s, data 0x%08h", write ? "write" : "read", address, outcome_name(outcome),
             write ? data : read_data);
    if (outcome != expected_outcome)
      fail($sformatf("ring %s of 0x%03h: %s, expected %s", write ? "write" : "read", address,
                     outcome_name(outcome), outcome_name(expected_outcome)));
    else if (check_data && !write && outcome == DONE && read_data !== expected_data)
      fail($sformatf("ring read of 0x%03h: 0x%08h, expected 0x%08h", address, read_data, expected_data));
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] read_data);
    int outcome;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_access(1'b0, address, '0, outcome, read_data);
      if (outcome == DONE)
        return;
    end
    fail($sformatf("ring read of 0x%03h not done after 8 attempts", address));
  endtask

  task automatic ring_expect_masked(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] read_data;
    ring_read(address, read_data);
    $display("ring read 0x%03h: data 0x%08h", address, read_data);
    if ((read_data & mask) !== value)
      fail($sformatf("ring read of 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", address, read_data, value, mask));
  endtask

  // response store word of a chain, read with the next request as soon as the reply has left the node
  task automatic store_read(input int chain, input int word, input int half, output int outcome,
                            output logic [31:0] data);
    int tag;
    tag = ring_send_at(ring_edge + 3, request(1'b0, 12'(32'h800 + chain * 512 + word * 2 + half), '0));
    ring_wait_reply(tag, outcome, data);
  endtask

  // The store is read back once the last packet is estimated and the sequencer has been idle for a while.
  // Each model bin is turned by its chain's coarse derotator phase at CEF sample 640 and by the coarse
  // step's error over the distance from sample 640 to the middle of its response, and the tolerance adds
  // the spread of that error's turn over the four blocks.
  task automatic check_store();
    int packet;
    int entry;
    int word;
    int outcome;
    int quiet;
    int compared;
    logic [31:0] data;
    logic [31:0] model_word;
    real drift;
    real angle;
    real model_i;
    real model_q;
    real expected_i;
    real expected_q;
    real magnitude;
    real tolerance;
    real error;
    real largest;
    real largest_ratio;
    packet = last_estimated_packet;
    if (response_words == 0)
      return;
    if (packet < 0) begin
      fail("response store: no packet was estimated");
      return;
    end
    if (last_coarse_packet != packet) begin
      fail($sformatf("response store: packet %0d was loaded after packet %0d", last_coarse_packet, packet));
      return;
    end
    for (int chain = 0; chain < 4; chain++)
      if (packet_chain_phase_640[packet][chain] < 0) begin
        fail($sformatf("response store: the coarse phase of chain %0d at CEF sample 640 is unknown", chain));
        return;
      end
    quiet = 0;
    while (quiet < 32) begin
      @(posedge clk);
      quiet = (status_busy === 1'b0 && !main_reset_active) ? quiet + 1 : 0;
    end
    compared = 0;
    largest = 0.0;
    largest_ratio = 0.0;
    drift = real'(packet_coarse_step[packet] * 16 - packet_true_step16[packet]) / 16.0;
    for (int chain = 0; chain < 4; chain++)
      for (int second = 0; second < 2; second++)
        for (int j = 0; j < response_words; j++) begin
          entry = 4 + RESPONSE_ENTRY_WORDS * (((packet * 4 + chain) * 2 + second) * response_words + j);
          word = int'(responses[entry]);
          if (word[6] != second[0]) begin
            fail($sformatf("response store: model entry %0d names word %0d", entry, word));
            return;
          end
          angle = 2.0 * PI * (real'(packet_chain_phase_640[packet][chain])
                              + drift * ((second != 0 ? H2_CENTRE : H1_CENTRE) - 640.0)) / real'(TURN);
          for (int half = 0; half < 2; half++) begin
            model_word = responses[entry + 1 + half];
            model_i = real'(sign16(model_word[15:0]));
            model_q = real'(sign16(model_word[31:16]));
            expected_i = model_i * $cos(angle) + model_q * $sin(angle);
            expected_q = model_q * $cos(angle) - model_i * $sin(angle);
            magnitude = $sqrt(model_i * model_i + model_q * model_q);
            tolerance = real'(response_tolerance) + magnitude * 2.0 * PI * (drift < 0.0 ? -drift : drift) * 128.0
                        / real'(TURN);
            store_read(chain, word, half, outcome, data);
            if (outcome != DONE) begin
              fail($sformatf("response store read of chain %0d word %0d half %0d: %s, expected done", chain, word,
                             half, outcome_name(outcome)));
              continue;
            end
            compared++;
            for (int part = 0; part < 2; part++) begin
              error = real'(sign16(data[16 * part +: 16])) - (part == 0 ? expected_i : expected_q);
              if (error < 0.0)
                error = -error;
              if (error > largest)
                largest = error;
              if (error / tolerance > largest_ratio)
                largest_ratio = error / tolerance;
              if (error > tolerance)
                fail($sformatf("response store chain %0d %s bin %0d %s: %0d, model %.1f within %.1f", chain,
                               second != 0 ? "H2" : "H1", word % 64 + 64 * half, part == 0 ? "I" : "Q",
                               sign16(data[16 * part +: 16]), part == 0 ? expected_i : expected_q, tolerance));
            end
          end
        end
    $display("response store: packet %0d, %0d bins of four chains read, largest error %.1f LSB, %.2f of its tolerance (%0d LSB and more)",
             packet, compared, largest, largest_ratio, response_tolerance);
    if (compared != 4 * 2 * 2 * response_words)
      fail($sformatf("response store: %0d of %0d bins compared", compared, 4 * 2 * 2 * response_words));
  endtask

  task automatic wait_estimate(input int packet);
    while (packet_estimate_edge[packet] < 0 && !run_done)
      @(posedge clk);
  endtask

  // IGNORED cleared before the first end of field of lead_lag_spread, a write retried while the main domain
  // is not yet released
  task automatic clear_ignored();
    int outcome;
    logic [31:0] data;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_access(1'b1, 12'h003, 32'h0000_0000, outcome, data);
      if (outcome == DONE)
        break;
    end
    $display("ring write 0x003: %s at cycle %0d", outcome_name(outcome), edge_count);
    if (outcome != DONE)
      fail("IGNORED write not done after 8 attempts");
    if (packet_last_edge[0] >= 0)
      fail("IGNORED cleared after packet 0's field had ended");
    ring_read(12'h003, data);
    $display("IGNORED %0d after the write", data);
    if (data !== 32'd0)
      fail($sformatf("IGNORED %0d after the write that clears it", data));
  endtask

  // IGNORED after each arming of lead_lag_spread; a rise belongs to the packet just armed
  int  spread_ignored = 0;

  task automatic watch_spread_ignored();
    logic [31:0] data;
    for (int p = 0; p < packet_count; p++) begin
      wait_estimate(p);
      if (run_done) begin
        fail($sformatf("IGNORED not read after packet %0d, which was never armed", p));
        return;
      end
      ring_read(12'h003, data);
      $display("IGNORED %0d after packet %0d", data, p);
      if (int'(data) != spread_ignored)
        fail($sformatf("IGNORED rose from %0d to %0d with packet %0d, whose flags came %0d cycles apart", spread_ignored,
                       data, p, packet_decision_edge[p][2] - packet_decision_edge[p][1]));
      spread_ignored = int'(data);
    end
  endtask

  // The spread of each packet's flags as the drive made it, against the case's plan, and the packets that
  // tell the summed products from chain 1's alone.
  int  spread_count [5];
  int  spread_discriminating = 0;

  task automatic check_spread();
    int spread;
    int discriminating [5];
    for (int j = 0; j < 5; j++) begin
      spread_count[j] = 0;
      discriminating[j] = 0;
    end
    for (int p = 0; p < packet_count; p++) begin
      spread = packet_decision_edge[p][2] - packet_decision_edge[p][1];
      if (packet_decision_edge[p][1] < 0 || packet_decision_edge[p][2] < 0) begin
        fail($sformatf("packet %0d: chain 1 or 2 never took the pair that decides its last STF peak", p));
        continue;
      end
      if (spread != packet_planned_spread[p])
        fail($sformatf("packet %0d: flags %0d cycles apart by the drive, the case plans %0d", p, spread,
                       packet_planned_spread[p]));
      if (spread < 2 || spread > 4) begin
        fail($sformatf("packet %0d: flags %0d cycles apart, outside two to four", p, spread));
        continue;
      end
      spread_count[spread]++;
      if (packet_discriminates[p]) begin
        discriminating[spread]++;
        spread_discriminating++;
      end
    end
    $display("flags 2, 3 and 4 cycles apart in %0d, %0d and %0d packets, of which %0d, %0d and %0d exclude chain 1's coarse step alone",
             spread_count[2], spread_count[3], spread_count[4], discriminating[2], discriminating[3], discriminating[4]);
    for (int j = 2; j <= 4; j++)
      if (spread_count[j] == 0)
        fail($sformatf("no packet's flags came %0d cycles apart", j));
    if (discriminating[3] == 0 || discriminating[4] == 0)
      fail("no packet whose flags came three or no packet whose flags came four cycles apart excludes chain 1's coarse step alone");
  endtask

  // IGNORED after each packet's arming, long after the ends of field of that packet
  task automatic watch_ignored();
    logic [31:0] data;
    for (int p = 0; p < packet_count; p++) begin
      wait_estimate(p);
      if (run_done)
        return;
      ring_read(12'h003, data);
      $display("IGNORED %0d after packet %0d", data, p);
      if (data !== 32'd0)
        fail($sformatf("IGNORED %0d after packet %0d, in which no end of field was ignored", data, p));
    end
  endtask

  task automatic load_case();
    string name;
    int base;
    for (int j = 0; j < MAX_SAMPLES; j++)
      samples[j] = '0;
    for (int j = 0; j < 4 + RECORD_WORDS * MAX_PACKETS; j++)
      expected[j] = 32'hFFFF_FFFF;
    for (int j = 0; j < $size(responses); j++)
      responses[j] = 32'hFFFF_FFFF;
    for (int j = 0; j < $size(summed); j++)
      summed[j] = 32'hFFFF_FFFF;
    name = {"tests/cases/", case_name};
    $readmemh({name, "_samples.hex"}, samples);
    $readmemh({name, "_expected.hex"}, expected);
    $readmemh({name, "_responses.hex"}, responses);
    $readmemh("tests/cases/valid_962.hex", pattern_962);
    sample_count = int'(expected[0]);
    packet_count = int'(expected[1]);
    response_words = int'(responses[0]);
    response_tolerance = int'(responses[3]);
    if (expected[2] !== 32'd2 || sample_count <= 0 || sample_count > MAX_SAMPLES || packet_count <= 0
        || packet_count > MAX_PACKETS) begin
      fail($sformatf("case %s: expected values unreadable", case_name));
      sample_count = 0;
      packet_count = 0;
    end
    if (responses[1] !== 32'(packet_count) || responses[2] !== 32'd1 || response_words <= 0
        || response_words > MAX_RESPONSE_WORDS || response_tolerance <= 0) begin
      fail($sformatf("case %s: expected responses unreadable", case_name));
      response_words = 0;
    end
    for (int p = 0; p < packet_count; p++) begin
      base = 4 + RECORD_WORDS * p;
      if (expected[base + 6] !== 32'd1)
        fail($sformatf("case %s: record %0d is not a packet to estimate", case_name, p));
      packet_stf_last[p] = int'(expected[base]);
      packet_true_step16[p] = int'(expected[base + 1]);
      packet_step_tolerance[p] = int'(expected[base + 2]);
      packet_phase_tolerance[p] = int'(expected[base + 3]);
      packet_timing[p] = int'(expected[base + 4]);
      packet_timing_tolerance[p] = int'(expected[base + 5]);
      packet_coarse_tolerance[p] = int'(expected[base + 8]);
      packet_expected_coarse16[p] = int'(expected[base + 9]);
      packet_float_step16[p] = int'(expected[base + 10]);
      packet_float_timing[p] = int'(expected[base + 11]);
      packet_coarse_step[p] = 0;
      packet_deadline_missed[p] = 1'b0;
      packet_cancelled[p] = 1'b0;
      packet_expect_estimate[p] = 1'b1;
      packet_expect_invalid[p] = 1'b0;
      packet_last_edge[p] = -1;
      packet_cef_edge[p] = -1;
      packet_cef_index[p] = -1;
      packet_phase_640[p] = -1;
      for (int chain = 0; chain < 4; chain++) begin
        packet_chain_phase_640[p][chain] = -1;
        rotation_640_seen[p][chain] = 1'b0;
      end
      packet_coarse_edge[p] = -1;
      packet_estimate_edge[p] = -1;
      packet_offset_off[p] = 1'b0;
    end
    $display("case %s: %0d samples, %0d records", case_name, sample_count, packet_count);
  endtask

  // The model's coarse steps on the summed products and on each of two chains alone. Format 2 adds the
  // tolerance on the summed step, each chain's last STF sample, the planned spread of the flags and
  // whether chain 1's step alone lies outside that tolerance with both angles clear of the cordic's
  // decisions, so that a small difference of arithmetic cannot bring it inside.
  task automatic load_summed();
    int words;
    int base;
    bit unreadable;
    $readmemh({"tests/cases/", case_name, "_summed.hex"}, summed);
    if (summed[0] !== 32'(packet_count) || (summed[1] !== 32'd1 && summed[1] !== 32'd2)) begin
      fail($sformatf("case %s: summed coarse steps unreadable", case_name));
      return;
    end
    words = summed[1] == 32'd2 ? SPREAD_WORDS : SUMMED_WORDS;
    for (int p = 0; p < packet_count; p++) begin
      base = 2 + words * p;
      packet_summed_coarse[p] = int'(summed[base]);
      packet_alone_coarse[p][0] = int'(summed[base + 1]);
      packet_alone_coarse[p][1] = int'(summed[base + 2]);
      packet_summed_tolerance[p] = COARSE_TOLERANCE;
      packet_discriminates[p] = 1'b0;
      for (int chain = 0; chain < 4; chain++) begin
        packet_chain_end[p][chain] = -1;
        packet_decision_edge[p][chain] = -1;
      end
      if (words == SPREAD_WORDS) begin
        unreadable = 1'b0;
        for (int j = 0; j < SPREAD_WORDS; j++)
          if ((^summed[base + j]) === 1'bx)
            unreadable = 1'b1;
        if (unreadable || int'(summed[base + 3]) < 0 || int'(summed[base + 3]) > COARSE_TOLERANCE
            || int'(summed[base + 4]) != packet_stf_last[p]) begin
          fail($sformatf("case %s: summed record %0d unreadable", case_name, p));
          return;
        end
        packet_summed_tolerance[p] = int'(summed[base + 3]);
        packet_chain_end[p][1] = int'(summed[base + 4]);
        packet_chain_end[p][2] = int'(summed[base + 5]);
        packet_planned_spread[p] = int'(summed[base + 6]);
        packet_discriminates[p] = summed[base + 7][0];
        if (packet_discriminates[p] && packet_alone_coarse[p][0] - packet_summed_coarse[p] <= packet_summed_tolerance[p]
            && packet_summed_coarse[p] - packet_alone_coarse[p][0] <= packet_summed_tolerance[p])
          fail($sformatf("case %s: packet %0d tells chain 1's coarse step alone from the summed one, which lie within the tolerance",
                         case_name, p));
      end
    end
    summed_loaded = 1'b1;
    spread_loaded = words == SPREAD_WORDS;
  endtask

  task automatic clear_state();
    for (int h = 0; h < HISTORY; h++) begin
      history_accepted[h] = 1'b0;
      history_reset[h] = 1'b0;
      history_reset_lows[h] = 0;
      history_epoch[h] = 0;
      for (int chain = 0; chain < 4; chain++) begin
        history_valid[h][chain] = 1'b0;
        history_i[h][chain] = '0;
        history_q[h][chain] = '0;
        history_count[h][chain] = 0;
        chain_history_position[h][chain] = -1;
      end
    end
    for (int chain = 0; chain < 4; chain++) begin
      chain_count[chain] = 0;
      coarse_accumulator[chain] = 0;
      arm_total[chain] = 0;
      in_i[chain] = '0;
      in_q[chain] = '0;
      chain_program[chain] = FIXED;
      chain_delay[chain] = 1;
      queue_head[chain] = 0;
      queue_tail[chain] = 0;
      chain_driven[chain] = -1;
      dip_left[chain] = 0;
      random_wait[chain] = 0;
      sent_delay[chain] = 1;
      lag_changes[chain] = 0;
      lags_required[chain] = LEVEL;
      lags_allowed[chain] = LEVEL;
      first_gap_lags[chain] = FIRST_GAP_HELD;
      model_difference[chain] = 0;
      model_offset[chain] = 0;
      model_true_offset[chain] = 0;
      model_measured[chain] = 1'b0;
      model_gap_place[chain] = NO_PLACE;
      model_measure_edge[chain] = -1;
      model_first_true[chain] = 0;
      model_again_edge[chain] = -1;
      model_again_true[chain] = 0;
      model_chain_break[chain] = -1;
      for (int j = 0; j < 3; j++) begin
        lag_cycles[chain][j] = 0;
        offsets_seen[chain][j] = 1'b0;
      end
      for (int j = 0; j < MAX_SAMPLES / 2; j++)
        sent_lag_of_position[chain][j] = NO_PAIR;
      for (int j = 0; j < MAX_ARMINGS; j++) begin
        arm_position[chain][j] = 0;
        arm_phase[chain][j] = 0;
        arm_step[chain][j] = 0;
        arm_epoch[chain][j] = -1;
      end
      for (int j = 0; j < MAX_SAMPLES / 2; j++)
        epoch_of_position[chain][j] = -1;
    end
    for (int j = 0; j < MAX_SAMPLES / 2; j++)
      epoch_of_count[j] = -1;
    for (int j = 0; j < 64; j++) begin
      ring_history[j] = '0;
      ring_history_tag[j] = -1;
      ring_reset_history[j] = 1'b0;
    end
    for (int j = 0; j < 256; j++) begin
      ring_schedule_valid[j] = 1'b0;
      ring_schedule[j] = '0;
      ring_schedule_tag[j] = -1;
      reply_ready[j] = 1'b0;
      reply_outcome[j] = LOST;
      reply_data[j] = '0;
    end
  endtask

  // chain 1 enters a lead of one cycle in a gap of chain zero at every tenth gap and keeps it for five gaps
  task automatic scenario_lead_entry();
    chain_program[1] = LEAD;
    lags_required[1] = AHEAD | LEVEL;
    lags_allowed[1] = AHEAD | LEVEL;
  endtask

  // Chain 1 one cycle behind chain zero, level for three pairs from every gap, so that its lag changes at
  // chain zero's first gap after the release as well.
  task automatic scenario_lag_dip();
    chain_program[1] = DIP;
    chain_delay[1] = 2;
    lags_required[1] = LEVEL | BEHIND;
    lags_allowed[1] = LEVEL | BEHIND;
    first_gap_lags[1] = FIRST_GAP_ANY;
  endtask

  // Random lags on chains 1 to 3, and main resets of random length 600 samples before packets 2 and 4, so
  // that the index offsets of the chains start anew.
  task automatic scenario_random_lags();
    for (int chain = 1; chain < 4; chain++) begin
      chain_program[chain] = RANDOM;
      chain_delay[chain] = random_below(3);
      sent_delay[chain] = chain_delay[chain];
      lags_required[chain] = AHEAD | LEVEL | BEHIND;
      lags_allowed[chain] = AHEAD | LEVEL | BEHIND;
    end
    changes_required = 100;
    for (int j = 0; j < 2; j++) begin
      reset_from[j] = packet_stf_last[2 + 2 * j] + 1 - 2176 - 600;
      reset_length[j] = 40 + random_below(24);
    end
    reset_plans = 2;
  endtask

  // Chain 1 level with chain zero until chain zero's first gap after the release and one cycle ahead from
  // its first pair after that gap, which gives a first offset one pair off by the rule with valid bits that
  // keep the rule. Packet 0 is armed with that offset. Once it is armed and the sequencer is idle the chain
  // is level again, the excess leaves the rule at chain zero's next gap and sets mismatch, and the offset is
  // measured again at the gap after, before packet 1, which with the rest must be estimated normally.
  task automatic scenario_first_gap_change();
    chain_program[1] = ENTRY;
    lags_required[1] = AHEAD | LEVEL;
    lags_allowed[1] = AHEAD | LEVEL;
    first_gap_lags[1] = FIRST_GAP_CHANGED;
    model_breaks_allowed = 1'b1;
    offset_off_allowed = 1'b1;
  endtask

  // Chain zero alone loses one pair in the noise after packet 0, with chains 1 and 3 level and chain 2 one
  // cycle ahead throughout. The excess of chains 1 to 3 rises by one pair: chain 2's leaves the rule at the
  // lost pair and that of the level chains at chain zero's next gap, which must set mismatch. Every offset
  // is measured again at chain zero's second gap after the lost pair, and packets 1 to 3 are estimated
  // normally.
  task automatic scenario_zero_lost_pair();
    model_breaks_allowed = 1'b1;
    zero_loss_planned = 1'b1;
    chain_delay[2] = 0;
    sent_delay[2] = 0;
    lags_required[2] = AHEAD;
    lags_allowed[2] = AHEAD;
  endtask

  // Chain 1 one cycle ahead of chain zero and chain 2 one cycle behind for the whole run, so that the two
  // chains that carry the packets flag the end of the STF two cycles apart.
  task automatic scenario_coarse_spread();
    chain_delay[1] = 0;
    chain_delay[2] = 2;
    sent_delay[1] = 0;
    sent_delay[2] = 2;
    lags_required[1] = AHEAD;
    lags_allowed[1] = AHEAD;
    lags_required[2] = BEHIND;
    lags_allowed[2] = BEHIND;
    load_summed();
  endtask

  // Chain 1 one cycle ahead of chain zero and chain 2 one cycle behind for the whole run, on packets that
  // reach chain 1 one sample before chain 2, so that their flags come two to four cycles apart.
  task automatic scenario_lead_lag_spread();
    scenario_coarse_spread();
    if (!spread_loaded)
      fail($sformatf("case %s: no spread of flags planned", case_name));
  endtask

  // A real skew: chain 2 two cycles behind chain zero for 512 samples from 1,000 samples before the end of
  // packet 1's STF, with chains 1 and 3 one cycle ahead throughout, which must set mismatch by the rule of
  // check_status and mark packet 1 alone invalid.
  task automatic scenario_two_cycle_skew();
    model_breaks_allowed = 1'b1;
    chain_delay[1] = 0;
    chain_delay[3] = 0;
    sent_delay[1] = 0;
    sent_delay[3] = 0;
    lags_required[1] = AHEAD;
    lags_allowed[1] = AHEAD;
    lags_required[3] = AHEAD;
    lags_allowed[3] = AHEAD;
    lags_required[2] = 0;
    lags_allowed[2] = 0;
    skew_chain = 2;
    skew_from = packet_stf_last[1] - 1000;
    skew_to = skew_from + 512;
    packet_expect_invalid[1] = 1'b1;
  endtask

  // Each phase reports its own verdict and may print its own errors, so that the errors of one phase can
  // neither hide nor be hidden by those of another.
  string phase_name = "";
  int    phase_errors = 0;
  int    phase_armings = 0;
  int    watchdog_limit = WATCHDOG_CYCLES;
  bit    store_check = 1'b1;
  bit    mismatch_expected = 1'b0;

  task automatic begin_phase(input string name);
    phase_name = name;
    phase_errors = errors;
    phase_armings = estimates_seen;
    error_prints = 0;
    watchdog_limit = edge_count + WATCHDOG_CYCLES;
    $display("phase %s from cycle %0d, case %s", name, edge_count, case_name);
  endtask

  // end of a phase: the feed's tail, the response store, every packet armed, the counters and STATUS
  task automatic finish_phase();
    logic [31:0] data;
    string text;
    int seen;
    while (!run_done)
      @(posedge clk);
    if (store_check)
      check_store();
    for (int p = 0; p < packet_count; p++) begin
      if (packet_last_edge[p] >= 0 && packet_coarse_edge[p] < 0)
        fail($sformatf("packet %0d: no coarse load", p));
      if (packet_expect_estimate[p] && packet_estimate_edge[p] < 0)
        fail($sformatf("packet %0d: no estimate", p));
    end
    if (packet_count == 0 || estimates_seen - phase_armings != packet_count)
      fail($sformatf("%0d estimates armed in the phase, expected %0d", estimates_seen - phase_armings, packet_count));
    for (int p = 0; p < packet_count; p++)
      if (packet_estimate_edge[p] >= 0)
        for (int chain = 0; chain < 4; chain++)
          if (!rotation_640_seen[p][chain])
            fail($sformatf("packet %0d: CEF sample 640 of chain %0d never checked at the outputs", p, chain));
    ring_read(12'h004, data);
    $display("PACKETS %0d, %0d estimates armed since the last reset", data, estimates_seen - armings_at_reset);
    if (int'(data) != estimates_seen - armings_at_reset)
      fail($sformatf("PACKETS %0d, armed %0d since the last reset", data, estimates_seen - armings_at_reset));
    ring_expect_masked(12'h002, 32'h0000_007B, {31'b0, mismatch_expected});
    if (mismatch_expected) begin
      ring_expect(1'b1, 12'h002, 32'h0000_0001, DONE, 1'b0, '0);
      ring_expect_masked(12'h002, 32'h0000_007B, 32'h0000_0000);
    end
    for (int chain = 1; chain < 4; chain++) begin
      text = "";
      seen = 0;
      for (int j = 0; j < 3; j++) begin
        if (offsets_seen[chain][j])
          text = {text, $sformatf(" %0d", j - 1)};
        if (lag_cycles[chain][j] > 0)
          seen |= 1 << j;
      end
      $display("chain %0d: pairs one cycle ahead of chain zero %0d, level %0d, one cycle behind %0d, %0d lag changes, index offsets at the armings%s",
               chain, lag_cycles[chain][0], lag_cycles[chain][1], lag_cycles[chain][2], lag_changes[chain], text);

      // the stimulus did what the phase sets out to drive
      if ((seen & ~lags_allowed[chain]) != 0 || (lags_required[chain] & ~seen) != 0)
        fail($sformatf("chain %0d: lags driven %b (ahead, level, behind from bit 0), required %b, allowed %b", chain,
                       seen[2:0], lags_required[chain][2:0], lags_allowed[chain][2:0]));
      if (lag_changes[chain] < changes_required)
        fail($sformatf("chain %0d: %0d lag changes, expected at least %0d", chain, lag_changes[chain], changes_required));
    end
    if (!window_checked)
      fail("the lags around chain zero's first gap after the last release were never checked");

    // a run that drives a first offset off the true one arms a packet with it and then breaks the rule
    if (offset_off_allowed) begin
      if (packets_offset_off == 0)
        fail("no packet's field ended with an offset off the true one");
      if (model_break_edge < 0)
        fail("the excess never left the rule");
      else if (model_realigned_edge < model_break_edge)
        fail($sformatf("no offset measured again after the excess left the rule at capture %0d", model_break_edge));
    end

    // a run that loses a pair of chain zero breaks the rule and measures every offset again before packet 1
    if (zero_loss_planned) begin
      if (zero_loss_position < 0)
        fail("chain 0 lost no pair");
      else if (epoch_of_position[0][zero_loss_position / 2] == epoch)
        fail($sformatf("chain 0 took the pair of stream position %0d that it was to lose", zero_loss_position));
      for (int chain = 1; chain < 4; chain++) begin
        if (zero_loss_position >= 0 && epoch_of_position[chain][zero_loss_position / 2] != epoch)
          fail($sformatf("chain %0d never took the pair of stream position %0d that chain 0 lost", chain,
                         zero_loss_position));
        if (model_chain_break[chain] < 0)
          fail($sformatf("chain %0d: the excess never left the rule after chain 0's lost pair", chain));
        if (model_again_edge[chain] < 0 || model_again_edge[chain] < model_chain_break[chain])
          fail($sformatf("chain %0d: no offset measured again after the excess left the rule", chain));
        else if (model_again_true[chain] != model_first_true[chain] + 1)
          fail($sformatf("chain %0d: true offset %0d when measured again, expected one pair more than the first, %0d",
                         chain, model_again_true[chain], model_first_true[chain]));
        else if (packet_last_edge[1] < 0 || model_again_edge[chain] >= packet_last_edge[1])
          fail($sformatf("chain %0d: offset measured again at capture %0d, not before packet 1's field ended", chain,
                         model_again_edge[chain]));
      end
    end
    $display("PHASE %s %s, %0d errors, %0d estimates armed", phase_name, errors == phase_errors ? "PASS" : "FAIL",
             errors - phase_errors, estimates_seen - phase_armings);
  endtask

  // A main reset of 40 cycles ends a phase, and the next phase feeds its case from the start with every
  // chain level with chain zero, as a run does after its first reset.
  task automatic next_phase(input string name);
    phase_reset = 1'b1;
    while (!main_reset_active)
      @(posedge clk);
    feeding = 1'b0;
    feed_done = 1'b0;
    run_done = 1'b0;
    feed_start_edge = -1;
    stream_position = 0;
    reference_position = 0;
    reference_step = 0;
    reference_gaps = 0;
    skew_chain = -1;
    drop_edge = -1;
    mismatch_expected = 1'b0;
    last_estimated_packet = -1;
    last_coarse_packet = -1;
    summed_loaded = 1'b0;
    changes_required = 0;
    model_break_edge = -1;
    model_realigned_edge = -1;
    model_breaks_allowed = 1'b0;
    offset_off_allowed = 1'b0;
    packets_offset_off = 0;
    zero_loss_planned = 1'b0;
    zero_loss_position = -1;
    zero_loss_edge = -1;
    for (int chain = 0; chain < 4; chain++) begin
      first_gap_lags[chain] = FIRST_GAP_HELD;
      for (int j = 0; j < MAX_SAMPLES / 2; j++)
        sent_lag_of_position[chain][j] = NO_PAIR;
      queue_head[chain] = queue_tail[chain];
      chain_program[chain] = FIXED;
      chain_delay[chain] = 1;
      sent_delay[chain] = 1;
      dip_left[chain] = 0;
      random_wait[chain] = 0;
      lag_changes[chain] = 0;
      lags_required[chain] = LEVEL;
      lags_allowed[chain] = LEVEL;
      for (int j = 0; j < 3; j++) begin
        lag_cycles[chain][j] = 0;
        offsets_seen[chain][j] = 1'b0;
      end
    end
    begin_phase(name);
    load_case();
    feed_limit = sample_count;
    while (main_reset_active)
      @(posedge clk);
  endtask

  initial begin
    #(1.0);
    forever begin
      @(posedge clk);
      if (edge_count >= watchdog_limit) begin
        fail($sformatf("watchdog: phase %s not finished after %0d cycles", phase_name, WATCHDOG_CYCLES));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Lead entries in ten phases: the entry gap moves by one gap of chain zero from each phase to the next,
  // so that each packet's end of field and its arming come within about one gap after an entry in one of
  // them. The response store is read back in the last phase alone.
  task automatic run_lead_entry();
    for (int phase = 0; phase < LEAD_PERIOD_GAPS; phase++) begin
      if (phase > 0)
        next_phase($sformatf("lead_entry_%0d", phase));
      lead_entry_gap = LEAD_FIRST_GAP + phase;
      store_check = phase == LEAD_PERIOD_GAPS - 1;
      scenario_lead_entry();
      watch_ignored();
      finish_phase();
    end
  endtask

  initial begin
    int seed;
    clear_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "lead_entry";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h1234_5678 ^ 32'(seed * 32'h9E37_79B9);
    else
      seed = 1;
    case (test_name)
      "lead_entry", "lag_dip", "two_cycle_skew", "first_gap_change", "zero_lost_pair": case_name = "traffic";
      "random_lags": case_name = "skew";
      "coarse_spread": case_name = "lag_coarse";

      // one case for each of seeds 1 to 8
      "lead_lag_spread": case_name = seed >= 1 && seed <= 8 ? $sformatf("lag_spread_%0d", seed) : "";
      default: case_name = "";
    endcase
    $display("run %s, clk period %.3f ns", test_name, period_ns);
    if (case_name == "") begin
      fail($sformatf("unknown run %s or no case for seed %0d", test_name, seed));
      $display("BENCH FAIL");
      $finish;
    end
    begin_phase(test_name == "lead_entry" ? "lead_entry_0" : test_name);
    load_case();
    feed_limit = sample_count;
    case (test_name)
      "lead_entry": run_lead_entry();
      "lag_dip": scenario_lag_dip();
      "random_lags": scenario_random_lags();
      "coarse_spread": scenario_coarse_spread();
      "lead_lag_spread": scenario_lead_lag_spread();
      "two_cycle_skew": begin
        scenario_two_cycle_skew();
        mismatch_expected = 1'b1;
      end
      "first_gap_change": begin
        scenario_first_gap_change();
        mismatch_expected = 1'b1;
      end
      "zero_lost_pair": begin
        scenario_zero_lost_pair();
        mismatch_expected = 1'b1;
      end
      default: ;
    endcase
    if (test_name == "lead_lag_spread") begin
      clear_ignored();
      watch_spread_ignored();
      check_spread();
      finish_phase();
    end else if (test_name != "lead_entry") begin
      watch_ignored();
      finish_phase();
    end

    if (sample_checks == 0)
      fail("no derotated sample checked");
    $display("checked %0d derotated samples, %0d unrotated samples, %0d ring cycles, %0d estimates",
             sample_checks, exact_checks, ring_checks, estimates_seen);
    if (first_capture_edge >= 0 && first_output_edge >= 0)
      $display("FIGURE latency_cycles %0d", first_output_edge - first_capture_edge);
    if (coarse_loop_max >= 0)
      $display("FIGURE coarse_loop_cycles %0d", coarse_loop_max);
    if (spread_loaded) begin
      $display("FIGURE packets %0d", estimates_seen);
      $display("FIGURE ignored %0d", spread_ignored);
      $display("FIGURE coarse_loop_range_cycles %0d to %0d", coarse_loop_min, coarse_loop_max);
      $display("FIGURE flags_apart_2_3_4_cycles %0d %0d %0d", spread_count[2], spread_count[3], spread_count[4]);
      $display("FIGURE discriminating_packets %0d", spread_discriminating);
    end
    if (step_error16_max >= 0)
      $display("largest errors: coarse step %.2f units, output step %.2f units, fine timing %0d/64 sample",
               real'(coarse_error16_max) / 16.0, real'(step_error16_max) / 16.0, timing_error_max);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
