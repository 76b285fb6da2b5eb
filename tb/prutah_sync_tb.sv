`timescale 1ns / 1ps

module prutah_sync_tb;

  localparam int LATENCY = 1536;
  localparam int HISTORY = 2048;
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_PACKETS = 12;
  localparam int MAX_ARMINGS = 16;
  localparam int MAX_RESETS = 8;
  localparam int RECORD_WORDS = 12;
  localparam int MAX_RESPONSE_WORDS = 16;
  localparam int RESPONSE_ENTRY_WORDS = 3;
  localparam int TURN = 1 << 20;
  localparam int INDEX_MASK = 32'h0000_FFFF;
  localparam real PI = 3.14159265358979323846;

  // derotator input register of the output derotator, counted from the west capture edge
  localparam int DEROTATOR_INPUT = LATENCY - 3 - 1 - 6;
  localparam int R2_MARGIN = 200;
  localparam int COARSE_LOOP_LIMIT = 30;
  localparam int MISMATCH_PIPELINE = 8;
  localparam int RING_FORWARD = 6;
  localparam int RING_GAP = 6;
  localparam int INITIAL_RESET = 40;
  localparam int CHECK_START = 20;
  localparam real RING_PERIOD_NS = 20.0;

  // CEF samples from the start to the middle of H1 and of H2, and their distance from sample 640
  localparam real H1_CENTRE = 383.5;
  localparam real H2_CENTRE = 895.5;

  // A peak is decided once the two valid pairs after its own have been compared. The decision of the
  // pair captured at c with every cycle valid reaches the estimator's input register at c + 15 by the
  // coarse loop's stage table, 13 cycles after the second of those pairs, the sequencer leaves idle at
  // the next edge and the testbench sees status_busy high one edge later.
  localparam int LONE_PEAK_BUSY = 15;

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
  int          response_words;
  int          response_tolerance;
  logic        pattern_962 [481];
  logic        pattern_1000 [25];
  int          sample_count;
  int          packet_count;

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
  int  packet_coarse_step [MAX_PACKETS];
  bit  packet_deadline_missed [MAX_PACKETS];
  bit  packet_cancelled [MAX_PACKETS];
  bit  packet_weak [MAX_PACKETS];
  int  packet_real [MAX_PACKETS];
  logic [31:0] packet_flags [MAX_PACKETS];
  int  packet_auxiliary [MAX_PACKETS];
  bit  packet_expect_coarse [MAX_PACKETS];
  bit  packet_expect_estimate [MAX_PACKETS];
  bit  packet_expect_invalid [MAX_PACKETS];
  int  packet_last_edge [MAX_PACKETS];
  int  packet_cef_edge [MAX_PACKETS];
  int  packet_cef_index [MAX_PACKETS];
  int  packet_phase_640 [MAX_PACKETS];
  int  packet_chain_phase_640 [MAX_PACKETS][4];
  int  packet_coarse_edge [MAX_PACKETS];
  int  packet_estimate_edge [MAX_PACKETS];
  int  lone_peak_edge [MAX_PACKETS];
  int  lone_pairs_after [MAX_PACKETS];
  int  lone_decision_edge [MAX_PACKETS];
  bit  lone_window_checked [MAX_PACKETS];

  // scenario settings of the main domain
  int  pattern_mode = 962;
  int  full_rate_from = -1;
  int  full_rate_to = -1;
  int  reset_from [MAX_RESETS];
  real reset_at_ns [MAX_RESETS];
  int  reset_length [MAX_RESETS];
  real reset_release_low [MAX_RESETS];
  real reset_release_high [MAX_RESETS];
  int  reset_plans = 0;
  int  timeout_low_until = -1;
  int  feed_limit = 0;
  int  tail_cycles = 1700;
  int  gap_at [8];
  int  gap_count = 0;
  int  gap_length = 0;

  // state of the main domain
  int  stream_position = 0;
  int  driven_position = -1;
  bit  last_reset_driven = 1'b0;
  int  pattern_step = 0;
  bit  feeding = 1'b0;
  bit  feed_done = 1'b0;
  int  feed_done_edge = 0;
  bit  run_done = 1'b0;
  bit  checking = 1'b0;
  int  plan_index = 0;
  int  reset_hold = 0;
  bit  main_reset_active = 1'b0;
  int  main_reset_cycles = 0;
  int  release_edge = -1;
  int  release_ring_edge [MAX_RESETS];
  real reset_low_ns [MAX_RESETS];
  real reset_release_ns [MAX_RESETS];
  real last_ring_ns = 0.0;
  int  ring_edge = 0;
  ring_message_t release_messages [MAX_RESETS][6];
  int  release_requests [MAX_RESETS];
  int  release_tags [MAX_RESETS][6];
  int  force_valid_edge = -1;
  int  gap_next = 0;
  int  gap_hold = 0;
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
  int  history_position [HISTORY];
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

  // coarse derotator of chain zero
  int  coarse_accumulator [4];
  int  coarse_step = 0;

  // measurements
  int  first_capture_edge = -1;
  int  first_output_edge = -1;
  int  coarse_loop_max = -1;
  int  full_rate_first_edge = -1;
  int  full_rate_last_edge = -1;
  int  full_rate_outputs [4];
  int  sample_checks = 0;
  int  exact_checks = 0;
  int  clamped_checks = 0;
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
  bit  previous_timeout = 1'b0;
  bit  previous_mismatch = 1'b0;
  bit  previous_busy = 1'b0;
  int  busy_rise_edge = -1;
  int  window_record = -1;
  int  window_checks = 0;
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
    int lows_before;
    int lows_to;
    lows_before = history_reset_lows[(first - 1) % HISTORY];
    lows_to = history_reset_lows[last % HISTORY];
    return lows_to == lows_before;
  endfunction

  function automatic bit reset_low_between(input int first, input int last);
    int lows_before;
    int lows_to;
    lows_before = history_reset_lows[(first - 1) % HISTORY];
    lows_to = history_reset_lows[last % HISTORY];
    return lows_to - lows_before == last - first + 1;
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
    ideal_i = real'(xi) * $cos(angle) + real'(xq) * $sin(angle);
    ideal_q = real'(xq) * $cos(angle) - real'(xi) * $sin(angle);
    if (clamp12(ideal_i) != ideal_i || clamp12(ideal_q) != ideal_q)
      clamped_checks++;
    ideal_i = clamp12(ideal_i);
    ideal_q = clamp12(ideal_q);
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
      if (c >= full_rate_first_edge && c <= full_rate_last_edge)
        full_rate_outputs[chain]++;
      for (int s = 0; s < 2; s++) begin
        phase = rotation(chain, history_epoch[h], history_count[h][chain] + s);
        check_sample(chain, history_count[h][chain] + s, phase,
                     history_i[h][chain][12 * s +: 12], history_q[h][chain][12 * s +: 12],
                     out_i[chain][12 * s +: 12], out_q[chain][12 * s +: 12]);
      end
    end
  endtask

  // the edge at which est_coarse_valid or est_valid rose is one before the edge that samples it
  task automatic on_coarse_load(input int k);
    int load;
    int packet;
    int loop;
    int error16;
    load = k - 1;
    packet = -1;
    for (int p = 0; p < packet_count; p++)
      if (packet_last_edge[p] >= 0 && packet_coarse_edge[p] < 0 && load - packet_last_edge[p] >= 0
          && load - packet_last_edge[p] <= 60)
        packet = p;
    if (packet < 0 || !packet_expect_coarse[packet]) begin
      fail($sformatf("coarse load at %0d with step %0d belongs to no expected packet", load, sign20(est_coarse_step)));
      return;
    end
    packet_coarse_edge[packet] = load;
    packet_coarse_step[packet] = sign20(est_coarse_step);
    last_coarse_packet = packet;
    if (last_estimate_edge >= 0 && !busy_low_since_estimate)
      fail($sformatf("packet %0d: status_busy never low between the last arming and this coarse load", packet));
    loop = load - packet_last_edge[packet];
    if (loop > coarse_loop_max)
      coarse_loop_max = loop;
    error16 = sign20(est_coarse_step) * 16 - packet_true_step16[packet];
    $display("packet %0d: coarse load at %0d, loop %0d cycles, coarse step %0d (true %.2f, error %.2f, expected %.2f within %0d)",
             packet, load, loop, sign20(est_coarse_step), real'(packet_true_step16[packet]) / 16.0,
             real'(error16) / 16.0, real'(packet_expected_coarse16[packet]) / 16.0, packet_coarse_tolerance[packet]);
    if (loop > COARSE_LOOP_LIMIT)
      fail($sformatf("packet %0d: coarse loop %0d cycles, limit %0d", packet, loop, COARSE_LOOP_LIMIT));
    if (packet_weak[packet])
      return;
    if (sign20(est_coarse_step) * 16 - packet_expected_coarse16[packet] > packet_coarse_tolerance[packet] * 16
        || packet_expected_coarse16[packet] - sign20(est_coarse_step) * 16 > packet_coarse_tolerance[packet] * 16)
      fail($sformatf("packet %0d: coarse step %0d is more than %0d units from the expected %.2f (true offset %.2f)",
                     packet, sign20(est_coarse_step), packet_coarse_tolerance[packet],
                     real'(packet_expected_coarse16[packet]) / 16.0, real'(packet_true_step16[packet]) / 16.0));
    if (error16 > coarse_error16_max)
      coarse_error16_max = error16;
    if (-error16 > coarse_error16_max)
      coarse_error16_max = -error16;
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

    // the packet in flight: the earliest with a coarse load and no estimate yet that no reset ended
    packet = -1;
    for (int p = packet_count - 1; p >= 0; p--)
      if (packet_coarse_edge[p] >= 0 && packet_estimate_edge[p] < 0 && !packet_cancelled[p])
        packet = p;

    // arm all chains whatever the packet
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

    if (int'(est_cef_start) != cef_index)
      fail($sformatf("packet %0d: est_cef_start %0d, expected %0d", packet, est_cef_start, cef_index));
    if (int'(est_index) != expected_index)
      fail($sformatf("packet %0d: est_index %0d, expected %0d", packet, est_index, expected_index));
    if (packet_weak[packet])
      $display("packet %0d: weak, its coarse step and timing are not held to the tolerances", packet);
    error16 = sign20(est_step) * 16 - packet_true_step16[packet];
    if (error16 > packet_step_tolerance[packet] * 16 || -error16 > packet_step_tolerance[packet] * 16)
      fail($sformatf("packet %0d: est_step %0d, true %.2f, tolerance %0d", packet, sign20(est_step),
                     real'(packet_true_step16[packet]) / 16.0, packet_step_tolerance[packet]));
    if (error16 > step_error16_max)
      step_error16_max = error16;
    if (-error16 > step_error16_max)
      step_error16_max = -error16;
    timing_error = packet_weak[packet] ? 0 : sign16(est_timing) - packet_timing[packet];
    if (timing_error > packet_timing_tolerance[packet] || -timing_error > packet_timing_tolerance[packet])
      fail($sformatf("packet %0d: est_timing %0d, model %0d, bound %0d", packet, sign16(est_timing),
                     packet_timing[packet], packet_timing_tolerance[packet]));
    if (timing_error > timing_error_max)
      timing_error_max = timing_error;
    if (-timing_error > timing_error_max)
      timing_error_max = -timing_error;

    // rotation at CEF sample 640 against the coarse derotator's phase there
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

  task automatic check_status(input int k);
    if (status_mismatch && drop_edge < 0)
      fail("status_mismatch set while every chain is within one cycle of chain zero");
    if (drop_edge >= 0 && k <= drop_edge && status_mismatch)
      fail("status_mismatch set before the valid bits differed");

    // A skew beyond one cycle is decided at gaps of chain zero, and the second after it began must see it.
    // The partition inputs take a gap two edges after its capture, and MISMATCH_PIPELINE allows for that,
    // the alignment stages and the STATUS register.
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
    if (drop_edge >= 0 && status_mismatch === 1'b1 && !previous_mismatch)
      $display("status_mismatch set at cycle %0d, %0d cycles after the valid bits differed at capture %0d",
               k, k - drop_edge, drop_edge);
    if (mismatch_deadline >= 0 && k == mismatch_deadline && !status_mismatch)
      fail($sformatf("status_mismatch not set %0d cycles after the second gap of chain zero since capture %0d",
                     MISMATCH_PIPELINE, drop_edge));
    previous_mismatch = status_mismatch === 1'b1;
    if (status_timeout && timeout_low_until < 0)
      fail("status_timeout set without a timeout");
    if (timeout_low_until >= 0 && stream_position < timeout_low_until && status_timeout)
      fail("status_timeout set before 19 periods since the first peak");
    if (status_timeout === 1'b1 && !previous_timeout)
      $display("status_timeout set at cycle %0d, stream position %0d", k, stream_position);
    previous_timeout = status_timeout === 1'b1;
    if (!status_busy)
      busy_low_since_estimate = 1'b1;

    // A packet whose sequencer goes idle without an arming has ended, as a capture timeout ends it
    // (specification, section Packet sequencer), and the next arming belongs to a later packet.
    for (int p = 0; p < packet_count; p++)
      if (packet_coarse_edge[p] >= 0 && packet_estimate_edge[p] < 0 && !packet_cancelled[p]
          && k >= packet_coarse_edge[p] + 3 && !status_busy && !est_valid) begin
        packet_cancelled[p] = 1'b1;
        if (packet_expect_estimate[p])
          fail($sformatf("packet %0d: status_busy low between coarse load and arming", p));
        else
          $display("packet %0d: ended without an arming at cycle %0d, %0d cycles after its coarse load", p, k,
                   k - packet_coarse_edge[p]);
      end
  endtask

  // A lone block gives one peak, after which the sequencer waits for exactly 128 valid pairs on chain zero's
  // valid bit at the partition inputs. That bit samples the west ports two edges earlier, and status_busy
  // rises and falls through the same path, so the pairs captured from two edges before the rise seen here to
  // three edges before the fall seen here are those counted, and the last of them is the 128th.
  task automatic check_window(input int k);
    int count;
    if (status_busy === 1'b1 && !previous_busy) begin
      busy_rise_edge = k;
      window_record = -1;
      for (int p = 0; p < packet_count; p++)
        if (packet_flags[p][2] && lone_peak_edge[p] >= 0 && k - lone_peak_edge[p] >= 0 && k - lone_peak_edge[p] <= 40)
          window_record = p;
      if (window_record >= 0 && (lone_decision_edge[window_record] < 0
                                 || k - lone_decision_edge[window_record] != LONE_PEAK_BUSY))
        fail($sformatf("record %0d: status_busy seen high at %0d, expected %0d cycles after the capture of the second valid pair after the peak at %0d (captured at %0d)",
                       window_record, k, LONE_PEAK_BUSY, packet_auxiliary[window_record],
                       lone_peak_edge[window_record]));
    end
    if (status_busy === 1'b0 && previous_busy && window_record >= 0) begin
      if (reset_high_between(busy_rise_edge - 8, k)) begin
        count = 0;
        for (int c = busy_rise_edge - 2; c <= k - 3; c++)
          if (history_valid[c % HISTORY][0])
            count++;
        window_checks++;
        lone_window_checked[window_record] = 1'b1;
        $display("record %0d: status_busy high from cycle %0d to %0d after the lone block's peak, %0d valid pairs",
                 window_record, busy_rise_edge, k - 1, count);
        if (count != 128 || !history_valid[(k - 3) % HISTORY][0])
          fail($sformatf("record %0d: the sequencer waited %0d valid pairs after the lone block's peak, expected 128",
                         window_record, count));
      end
      window_record = -1;
    end
    previous_busy = status_busy === 1'b1;
  endtask

  // every expected packet is armed at least 200 cycles before its CEF sample 0 reaches the output derotators
  task automatic check_schedule(input int k);
    for (int p = 0; p < packet_count; p++)
      if (packet_expect_estimate[p] && packet_cef_edge[p] >= 0 && packet_estimate_edge[p] < 0
          && !packet_deadline_missed[p] && k > packet_cef_edge[p] + DEROTATOR_INPUT - R2_MARGIN + 1) begin
        packet_deadline_missed[p] = 1'b1;
        fail($sformatf("packet %0d: no estimate %0d cycles before its CEF sample 0 reaches the output derotators",
                       p, R2_MARGIN));
      end
  endtask

  // Chains driven apart. Every valid pair of a reference pattern enters a queue of each chain and leaves
  // it, as that chain's pair, in the first cycle at or after its due cycle, which lies the chain's delay
  // after the reference. With the own pattern the reference follows the 962 MHz pattern from its own
  // counter and chain zero is one cycle behind it, so that a chain can also lead; otherwise it is the
  // pattern of drive_next. A held chain drops its pairs.
  localparam int QUEUE_DEPTH = 8;
  localparam int NO_PAIR = -2;

  bit  chain_drive = 1'b0;
  bit  chain_own_pattern = 1'b0;
  int  chain_delay [4];
  int  chain_next_delay [4];
  bit  chain_held [4];
  int  queue_position [4][QUEUE_DEPTH];
  int  queue_due [4][QUEUE_DEPTH];
  int  queue_head [4];
  int  queue_tail [4];
  int  reference_step = 0;
  int  reference_position = 0;
  int  chain_driven [4];
  int  chain_history_position [HISTORY][4];
  int  count_of_position [4][MAX_SAMPLES / 2];
  int  epoch_of_position [4][MAX_SAMPLES / 2];
  int  position_of_count [MAX_SAMPLES / 2];
  int  epoch_of_count [MAX_SAMPLES / 2];
  int  skew_chain = -1;
  int  skew_from = -1;
  int  skew_to = -1;
  int  skew_cycles = 1;
  int  release_phase [MAX_RESETS];
  bit  offsets_seen [4][3];

  // rotation of CEF sample 640 on every chain, against chain zero's rotation of the same sample
  bit  rotation_640_check = 1'b0;
  bit  rotation_640_seen [MAX_PACKETS][4];
  real rotation_640_angle [MAX_PACKETS][4];
  int  rotation_640_phase [MAX_PACKETS];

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
      position = chain_drive ? chain_history_position[h][chain] : history_position[h];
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
    history_position[h] = -1;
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
    history_position[h] = driven_position;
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
    if (history_valid[h][0] && history_position[h] >= 0)
      for (int p = 0; p < packet_count; p++) begin
        if (packet_flags[p][2] && lone_peak_edge[p] >= 0 && lone_decision_edge[p] < 0) begin
          lone_pairs_after[p]++;
          if (lone_pairs_after[p] == 2)
            lone_decision_edge[p] = k;
        end
        if (packet_flags[p][2] && (history_position[h] == packet_auxiliary[p]
                                   || history_position[h] + 1 == packet_auxiliary[p]))
          lone_peak_edge[p] = k;
        if (packet_stf_last[p] >= 0 && (history_position[h] == packet_stf_last[p]
                                        || history_position[h] + 1 == packet_stf_last[p]))
          packet_last_edge[p] = k;
        if (packet_stf_last[p] >= 0 && (history_position[h] == packet_stf_last[p] + 1
                                        || history_position[h] + 1 == packet_stf_last[p] + 1)) begin
          packet_cef_edge[p] = k;
          packet_cef_index[p] = (history_count[h][0] + packet_stf_last[p] + 1 - history_position[h]) & INDEX_MASK;
        end
      end
  endtask

  function automatic bit pattern_valid();
    if (full_rate_from >= 0 && stream_position >= full_rate_from && stream_position < full_rate_to)
      return 1'b1;
    if (pattern_mode == 962)
      return pattern_962[pattern_step % 481];
    if (pattern_mode == 1000)
      return pattern_1000[pattern_step % 25];
    if (pattern_mode == 65)
      return pattern_step % 65 != 64;
    return 1'b1;
  endfunction

  // time of a ring edge by its index
  function automatic real ring_edge_ns(input int index);
    return last_ring_ns + real'(index - ring_edge) * RING_PERIOD_NS;
  endfunction

  // Release edge R, the first at which rst_n is sampled high, chosen so that the first ring edge after it
  // lies between low and high periods after R, and at least two ring edges ahead, so that the requests of
  // the plan can be sent from that edge on. The reset ends after the capture at release_edge, so R is the
  // edge after it.
  task automatic choose_release(input int k, input real low, input real high);
    real release_ns;
    real distance;
    int  ring_steps;
    for (int j = 1; j < 4000; j++) begin
      release_ns = $realtime + real'(j + 1) * period_ns;
      ring_steps = int'($ceil((release_ns - last_ring_ns) / RING_PERIOD_NS));
      distance = (ring_edge_ns(ring_edge + ring_steps) - release_ns) / period_ns;
      if (ring_steps >= 3 && distance > low && distance < high) begin
        release_edge = k + j;
        reset_release_ns[plan_index] = release_ns;
        release_ring_edge[plan_index] = ring_edge + ring_steps;
        for (int m = 0; m < release_requests[plan_index]; m++)
          release_tags[plan_index][m] = ring_send_at(release_ring_edge[plan_index] + m,
                                                     release_messages[plan_index][m]);
        $display("main reset %0d: sampled high from capture %0d, first ring edge %.2f periods later (ring cycle %0d)",
                 plan_index, release_edge + 1, distance, release_ring_edge[plan_index]);
        return;
      end
    end
    fail("no release edge found for the main reset");
    release_edge = k + 1;
  endtask

  // inputs and reset for the capture at edge k + 1
  task automatic drive_next(input int k);
    bit valid;
    bit reset_next;
    logic [23:0] earlier [4];
    logic [23:0] later [4];

    reset_next = k >= INITIAL_RESET;
    if (plan_index < reset_plans && !main_reset_active
        && (reset_from[plan_index] >= 0 ? stream_position >= reset_from[plan_index]
                                        : $realtime + period_ns >= reset_at_ns[plan_index])) begin
      main_reset_active = 1'b1;
      main_reset_cycles = 0;
      for (int p = 0; p < packet_count; p++)
        if (packet_coarse_edge[p] >= 0 && packet_estimate_edge[p] < 0)
          packet_cancelled[p] = 1'b1;
      reset_hold = reset_length[plan_index];
      release_edge = -1;
      reset_low_ns[plan_index] = $realtime + period_ns;
      $display("main reset %0d low from capture %0d, stream position %0d", plan_index, k + 1, stream_position);
    end
    if (main_reset_active) begin
      reset_next = 1'b0;
      main_reset_cycles++;
      if (reset_hold > 0)
        reset_hold--;
      if (reset_hold == 0 && reset_release_high[plan_index] > 0.0 && release_edge < 0)
        choose_release(k, reset_release_low[plan_index], reset_release_high[plan_index]);
      if (reset_hold == 0 && (reset_release_high[plan_index] <= 0.0 || k + 1 == release_edge)) begin
        main_reset_active = 1'b0;
        plan_index++;
      end
    end
    if (reset_next && !last_reset_driven) begin
      force_valid_edge = k + 4;
      $display("main reset high from capture %0d", k + 1);
    end
    last_reset_driven = reset_next;
    rst_n <= reset_next;

    // the pair before the first accepted one is lost, the first accepted one is forced valid
    valid = 1'b0;
    if (!feeding && force_valid_edge >= 0 && k + 1 == force_valid_edge)
      feeding = 1'b1;
    if (feeding && !feed_done && stream_position >= feed_limit) begin
      feed_done = 1'b1;
      feed_done_edge = k;
    end
    if (feeding) begin
      valid = pattern_valid();
      if (gap_hold == 0 && gap_next < gap_count && stream_position >= gap_at[gap_next]) begin
        gap_hold = gap_length;
        gap_next++;
        $display("valid low for %0d cycles from capture %0d, stream position %0d", gap_length, k + 1, stream_position);
      end
      if (gap_hold > 0) begin
        valid = 1'b0;
        gap_hold--;
      end
      if (k + 1 == force_valid_edge || k + 1 == force_valid_edge - 1)
        valid = 1'b1;
    end
    pattern_step++;

    for (int chain = 0; chain < 4; chain++) begin
      earlier[chain] = feed_done ? 24'b0 : stream_word(stream_position, chain);
      later[chain] = feed_done ? 24'b0 : stream_word(stream_position + 1, chain);
      in_i[chain] <= {later[chain][11:0], earlier[chain][11:0]};
      in_q[chain] <= {later[chain][23:12], earlier[chain][23:12]};
    end
    in_valid <= {4{valid}};
    driven_position = -1;
    if (valid && !feed_done) begin
      driven_position = stream_position;
      if (full_rate_from >= 0 && stream_position >= full_rate_from && stream_position < full_rate_to) begin
        if (full_rate_first_edge < 0)
          full_rate_first_edge = k + 1;
        full_rate_last_edge = k + 1;
      end
      stream_position += 2;
    end
    if (chain_drive)
      drive_chains(k, valid);
  endtask

  always @(posedge clk) begin
    edge_count++;
    record_capture(edge_count);
    if (chain_drive)
      record_chains(edge_count);
    if (edge_count == CHECK_START)
      checking = 1'b1;
    if (checking) begin
      check_outputs(edge_count);
      if (rotation_640_check)
        check_rotation_640(edge_count);
      check_reset_outputs(edge_count);
      check_estimate_ports(edge_count);
      check_status(edge_count);
      check_window(edge_count);
      if (est_coarse_valid === 1'b1)
        on_coarse_load(edge_count);
      if (est_valid === 1'b1)
        on_estimate(edge_count);
      if (chain_drive && est_valid === 1'b1)
        align_arming();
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
  bit  ring_schedule_reset [256];
  int  ring_drive_tag = -1;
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
    last_ring_ns = $realtime;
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
      if (!ring_reset_history[(ring_edge - 5) % 64] && !ring_reset_history[(ring_edge - 4) % 64]
          && !ring_reset_history[(ring_edge - 3) % 64] && ring_out.valid !== 1'b0)
        fail($sformatf("ring cycle %0d: message out while the node is in reset", ring_edge));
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
    ring_rst_n <= !(ring_edge < 3 || ring_schedule_reset[(ring_edge + 1) % 256]);
    ring_schedule_reset[(ring_edge + 1) % 256] = 1'b0;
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

  // access that must be carried out on the first try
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

  // response store word of a chain, read with the next request as soon as the reply has left the node
  task automatic store_read(input int chain, input int word, input int half, output int outcome,
                            output logic [31:0] data);
    int tag;
    tag = ring_send_at(ring_edge + 3, request(1'b0, 12'(32'h800 + chain * 512 + word * 2 + half), '0));
    ring_wait_reply(tag, outcome, data);
  endtask

  // The store is read back once the last packet is estimated and the sequencer has been idle for a while.
  // It holds H1 and H2 of that packet, unless a reset cut the next packet between its streams, which
  // leaves that packet's H1 beside the H2 before it. Each model bin is turned by its packet's coarse
  // derotator phase at CEF sample 640 and by the coarse step's error over the distance from sample 640
  // to the middle of its response. The tolerance adds to the model's the spread of that error's turn
  // over the four blocks, whose middles lie 128 samples from the response's middle on average.
  int  store_h1_packet = -1;
  bit  store_check = 1'b1;

  task automatic check_store();
    int packet;
    int h1_packet;
    int h2_packet;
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
    h2_packet = last_estimated_packet;
    h1_packet = store_h1_packet >= 0 ? store_h1_packet : h2_packet;
    if (response_words == 0 || !store_check)
      return;
    if (h2_packet < 0) begin
      fail("response store: no packet was estimated");
      return;
    end
    if (last_coarse_packet != h1_packet) begin
      fail($sformatf("response store: packet %0d was loaded after packet %0d, whose H1 it should hold",
                     last_coarse_packet, h1_packet));
      return;
    end
    for (int chain = 0; chain < 4; chain++)
      if (packet_chain_phase_640[h1_packet][chain] < 0 || packet_chain_phase_640[h2_packet][chain] < 0) begin
        fail($sformatf("response store: the coarse phase of chain %0d at CEF sample 640 is unknown", chain));
        return;
      end
    $display("response store: coarse phase at H2's CEF sample 640 of chains 1 to 3 less chain 0's: %.2f %.2f %.2f degrees",
             real'(signed_phase(packet_chain_phase_640[h2_packet][1] - packet_chain_phase_640[h2_packet][0])) * 360.0 / real'(TURN),
             real'(signed_phase(packet_chain_phase_640[h2_packet][2] - packet_chain_phase_640[h2_packet][0])) * 360.0 / real'(TURN),
             real'(signed_phase(packet_chain_phase_640[h2_packet][3] - packet_chain_phase_640[h2_packet][0])) * 360.0 / real'(TURN));
    quiet = 0;
    while (quiet < 32) begin
      @(posedge clk);
      quiet = (status_busy === 1'b0 && !main_reset_active) ? quiet + 1 : 0;
    end
    while (ring_edge < 4 * RING_FORWARD)
      @(posedge ring_clk);

    compared = 0;
    largest = 0.0;
    largest_ratio = 0.0;
    for (int chain = 0; chain < 4; chain++)
      for (int second = 0; second < 2; second++)
        for (int j = 0; j < response_words; j++) begin
          packet = second != 0 ? h2_packet : h1_packet;
          drift = real'(packet_coarse_step[packet] * 16 - packet_true_step16[packet]) / 16.0;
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
    $display("response store: H1 of packet %0d and H2 of packet %0d, %0d bins of four chains read, largest error %.1f LSB, %.2f of its tolerance (%0d LSB and more)",
             h1_packet, h2_packet, compared, largest, largest_ratio, response_tolerance);
    if (compared != 4 * 2 * 2 * response_words)
      fail($sformatf("response store: %0d of %0d bins compared", compared, 4 * 2 * 2 * response_words));
  endtask

  task automatic wait_main(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_position(input int position);
    while (stream_position < position)
      @(posedge clk);
  endtask

  task automatic wait_coarse(input int packet);
    while (packet_coarse_edge[packet] < 0 && !run_done)
      @(posedge clk);
  endtask

  task automatic wait_estimate(input int packet);
    while (packet_estimate_edge[packet] < 0 && !run_done)
      @(posedge clk);
  endtask

  // run scenarios
  task automatic scenario_workload();
    feed_limit = sample_count;
    full_rate_from = packet_stf_last[2] + 1 - 2176;
    full_rate_to = packet_stf_last[2] + 1 + 1152;
  endtask

  // Requests sent at the first ring edges after a main reset's release R. The release reaches the node at
  // R + 5, or, when the node held a request during the reset, at the later of that and the third clk edge
  // after the node withdraws the request at the third ring edge after clk edge L + 3, L being the first
  // edge at which rst_n is sampled low. A request is taken when the ring edge before the one that captures
  // it comes after the release, and retried while an earlier one is in flight. Ring edges within a quarter
  // period of the release count either way. A read that is done returns CONTROL's reset value.
  localparam int EITHER = 4;

  task automatic check_release_requests(input int plan, input bit held);
    real release_ns;
    real withdrawal_ns;
    real previous_ns;
    real band;
    int  expected_outcome;
    int  outcome;
    bit  taken;
    logic [31:0] data;
    while (release_ring_edge[plan] < 0)
      @(posedge clk);
    band = 0.25 * period_ns;
    release_ns = reset_release_ns[plan] + 5.0 * period_ns;
    if (held) begin
      withdrawal_ns = ring_edge_ns(ring_edge + int'($ceil((reset_low_ns[plan] + 3.0 * period_ns - last_ring_ns)
                                                           / RING_PERIOD_NS)) + 2);
      withdrawal_ns = reset_low_ns[plan] + ($ceil((withdrawal_ns - reset_low_ns[plan]) / period_ns) + 2.0) * period_ns;
      if (withdrawal_ns > release_ns)
        release_ns = withdrawal_ns;
    end
    taken = 1'b0;
    for (int m = 0; m < release_requests[plan]; m++) begin
      ring_wait_reply(release_tags[plan][m], outcome, data);
      previous_ns = ring_edge_ns(release_ring_edge[plan] + m - 1);
      if (previous_ns < release_ns - band)
        expected_outcome = RETRY;
      else if (previous_ns > release_ns + band)
        expected_outcome = taken ? RETRY : DONE;
      else
        expected_outcome = taken ? RETRY : EITHER;
      $display("main reset %0d: %s of 0x%03h at ring edge %0d after release, previous edge %.2f periods after the release reached the node: %s",
               plan, release_messages[plan][m].write ? "write" : "read", release_messages[plan][m].address, m + 1,
               (previous_ns - release_ns) / period_ns, outcome_name(outcome));
      if (outcome == DONE)
        taken = 1'b1;
      if (outcome != expected_outcome && !(expected_outcome == EITHER && (outcome == DONE || outcome == RETRY)))
        fail($sformatf("main reset %0d: request at ring edge %0d after the release was %s, expected %s", plan, m + 1,
                       outcome_name(outcome), expected_outcome == EITHER ? "done or retry" : outcome_name(expected_outcome)));
      if (outcome == DONE && release_messages[plan][m].write)
        fail($sformatf("main reset %0d: a write at ring edge %0d after the release was done, where it must be retried",
                       plan, m + 1));
      if (outcome == DONE && !release_messages[plan][m].write && data !== 32'h00FF_4001)
        fail($sformatf("main reset %0d: CONTROL read 0x%08h after the release, expected its reset value 0x00FF4001",
                       plan, data));
    end
    repeat (RING_GAP) @(posedge ring_clk);
  endtask

  task automatic scenario_reset_main();
    int tag;
    int outcome;
    real capture_ns;
    logic [31:0] data;
    feed_limit = sample_count;
    packet_expect_estimate[0] = 1'b0;

    // 300 cycles in packet 0's CEF, released so that the first ring edge comes 10.25 to 10.75 periods later
    reset_from[0] = packet_stf_last[0] + 1 + 700;
    reset_length[0] = 300;
    reset_release_low[0] = 10.25;
    reset_release_high[0] = 10.75;
    release_messages[0][0] = request(1'b1, 12'h001, 32'h0000_4201);
    release_messages[0][1] = request(1'b0, 12'h001, '0);
    release_requests[0] = 2;

    // between packets 1 and 2, released so that the first ring edge comes 4.25 to 4.75 periods later
    reset_from[1] = packet_stf_last[1] + 1 + 2400;
    reset_length[1] = 5;
    reset_release_low[1] = 4.25;
    reset_release_high[1] = 4.75;
    release_messages[1][0] = request(1'b1, 12'h001, 32'h0000_4201);
    release_messages[1][1] = request(1'b1, 12'h001, 32'h0000_4301);
    release_messages[1][2] = request(1'b0, 12'h001, '0);
    release_requests[1] = 3;
    reset_plans = 2;

    // request while the main domain is in reset
    while (!(main_reset_active && main_reset_cycles >= 40))
      @(posedge ring_clk);
    ring_expect(1'b1, 12'h001, 32'h0000_4301, RETRY, 1'b0, '0);
    check_release_requests(0, 1'b0);
    ring_expect(1'b0, 12'h001, '0, DONE, 1'b1, 32'h00FF_4001);
    ring_expect(1'b1, 12'h001, 32'h0000_4101, DONE, 1'b0, '0);
    ring_expect(1'b0, 12'h001, '0, DONE, 1'b1, 32'h0000_4101);

    // the reset value again after the second reset
    check_release_requests(1, 1'b0);
    ring_expect(1'b0, 12'h001, '0, DONE, 1'b1, 32'h00FF_4001);

    // Once packet 2 has left, a write that has crossed loses its answer to a reset of 8 cycles that begins four
    // cycles after the node raised its request. It is retried and not carried out, and the store keeps
    // packet 2's responses.
    wait_estimate(2);
    while (!run_done)
      @(posedge clk);
    ring_expect(1'b1, 12'h001, 32'h0000_4101, DONE, 1'b0, '0);
    tag = ring_send_at(ring_edge + 3, request(1'b1, 12'h001, 32'h0000_4501));
    capture_ns = ring_edge_ns(ring_edge + 3);
    reset_from[2] = -1;
    reset_at_ns[2] = capture_ns + RING_PERIOD_NS + 4.0 * period_ns;
    reset_length[2] = 8;
    reset_release_low[2] = 0.25;
    reset_release_high[2] = 1000.0;
    release_messages[2][0] = request(1'b1, 12'h001, 32'h0000_4601);
    for (int m = 1; m < 6; m++)
      release_messages[2][m] = request(1'b0, 12'h001, '0);
    release_requests[2] = 6;
    reset_plans = 3;
    ring_wait_reply(tag, outcome, data);
    $display("ring write that crossed before the main reset: %s", outcome_name(outcome));
    if (outcome != RETRY)
      fail($sformatf("ring write that lost its answer to a main reset was %s, expected retry", outcome_name(outcome)));
    check_release_requests(2, 1'b1);
    ring_expect(1'b0, 12'h001, '0, DONE, 1'b1, 32'h00FF_4001);
  endtask

  // ring reset for three cycles, optionally with a write inside the node, then reads of IDENT one, two and three
  // ring cycles after it; the third is never lost, and once one is answered the later ones are retried
  task automatic ring_reset_and_reads(input bit with_request, input logic [31:0] write_data);
    int base;
    int tag_inside;
    int tags [3];
    int outcomes [3];
    logic [31:0] data [3];
    int outcome;
    logic [31:0] read_data;
    int done_count;
    bit answered;
    base = ring_edge + 4;
    tag_inside = -1;
    if (with_request)
      tag_inside = ring_send_at(base, request(1'b1, 12'h001, write_data));
    for (int e = base + 2; e <= base + 4; e++)
      ring_schedule_reset[e % 256] = 1'b1;
    $display("ring_rst_n low at ring cycles %0d to %0d", base + 2, base + 4);
    for (int j = 0; j < 3; j++)
      tags[j] = ring_send_at(base + 5 + j, request(1'b0, 12'h000, '0));
    if (with_request) begin
      ring_wait_reply(tag_inside, outcome, read_data);
      $display("ring write inside the node at the ring reset: %s", outcome_name(outcome));
      if (outcome != LOST)
        fail($sformatf("ring request inside the node at the ring reset was %s, expected lost", outcome_name(outcome)));
    end
    done_count = 0;
    answered = 1'b0;
    for (int j = 0; j < 3; j++) begin
      ring_wait_reply(tags[j], outcomes[j], data[j]);
      $display("ring read %0d cycles after the ring reset: %s, data 0x%08h", j + 1, outcome_name(outcomes[j]), data[j]);
      if (outcomes[j] == MALFORMED)
        fail("ring request after the ring reset malformed");
      if (outcomes[j] == DONE) begin
        done_count++;
        if (data[j] !== 32'h5053_0001)
          fail($sformatf("IDENT read after the ring reset gave 0x%08h", data[j]));
        if (answered)
          fail("ring request while another was in flight was done, expected retry");
      end
      if (outcomes[j] == RETRY && !answered && !with_request)
        fail($sformatf("first ring request after a ring reset with nothing in flight, captured at ring cycle %0d, was refused",
                       base + 5 + j));
      if (outcomes[j] != LOST)
        answered = 1'b1;
    end
    if (outcomes[2] == LOST)
      fail("ring request three cycles after the ring reset began to end was lost");
    repeat (RING_GAP) @(posedge ring_clk);
  endtask

  task automatic scenario_reset_ring();
    logic [31:0] read_data;
    feed_limit = packet_stf_last[1] + 1152 + 400;
    wait_coarse(0);
    ring_expect(1'b1, 12'h001, 32'h0000_4101, DONE, 1'b0, '0);
    ring_expect(1'b0, 12'h001, '0, DONE, 1'b1, 32'h0000_4101);

    // the write inside the node is lost, but the main side may have carried it out
    ring_reset_and_reads(1'b1, 32'h0000_4201);
    ring_read(12'h001, read_data);
    $display("CONTROL after the ring reset: 0x%08h", read_data);
    if (read_data !== 32'h0000_4101 && read_data !== 32'h0000_4201)
      fail($sformatf("CONTROL after the ring reset 0x%08h, expected 0x00004101 or 0x00004201", read_data));

    // nothing in flight: the first request that the node takes is done
    ring_reset_and_reads(1'b0, '0);
    ring_expect(1'b0, 12'h001, '0, DONE, 1'b1, read_data);
    wait_estimate(1);
    ring_expect(1'b0, 12'h004, '0, DONE, 1'b1, 32'd2);
  endtask

  // A CONTROL write captured at ring edge Q raises the node's request at Q + 1, and the main side carries it
  // out and raises the acknowledge about five clk cycles later. The ring side first samples the acknowledge
  // at Q + 2. Edge L + 3, at which the node takes rst_n, is placed before_ns to before_ns plus a period
  // before Q + 2, while the acknowledge is high and before any ring edge has seen it, which the ports cannot
  // show (the register ring's unit bench does). The write is then answered retry and the node withdraws its
  // request at the third ring edge after L + 3. The requests from the first ring edge after the release R
  // follow the rule for a node that held a request, and every read that is done returns CONTROL's reset
  // value, so the write was carried out at most once and not again after the reset.
  task automatic reset_acknowledge(input real before_ns, input int length, input real release_low,
                                   input real release_high, input int requests, input logic [31:0] old_data);
    int  plan;
    int  tag;
    int  outcome;
    real capture_ns;
    real placed_ns;
    logic [31:0] data;
    plan = reset_plans;
    tag = ring_send_at(ring_edge + 3, request(1'b1, 12'h001, old_data));
    capture_ns = ring_edge_ns(ring_edge + 3);
    reset_from[plan] = -1;
    reset_at_ns[plan] = capture_ns + 2.0 * RING_PERIOD_NS - before_ns - 4.0 * period_ns;
    reset_length[plan] = length;
    reset_release_low[plan] = release_low;
    reset_release_high[plan] = release_high;
    release_messages[plan][0] = request(1'b1, 12'h001, 32'h0000_4201);
    for (int m = 1; m < requests; m++)
      release_messages[plan][m] = request(1'b0, 12'h001, '0);
    release_requests[plan] = requests;
    reset_plans++;

    ring_wait_reply(tag, outcome, data);
    placed_ns = capture_ns + 2.0 * RING_PERIOD_NS - (reset_low_ns[plan] + 3.0 * period_ns);
    $display("main reset %0d: edge L + 3 %.2f ns before the second ring edge after the write's capture, write %s",
             plan, placed_ns, outcome_name(outcome));
    if (placed_ns < before_ns - 0.01 || placed_ns > before_ns + period_ns + 0.01)
      fail($sformatf("main reset %0d: edge L + 3 %.2f ns before the second ring edge after the capture, placed at %.2f",
                     plan, placed_ns, before_ns));
    if (outcome != RETRY)
      fail($sformatf("ring write whose acknowledge met rst_n was %s, expected retry", outcome_name(outcome)));
    check_release_requests(plan, 1'b1);
    ring_expect(1'b0, 12'h001, '0, DONE, 1'b1, 32'h00FF_4001);
  endtask

  // The phase feeds no packet, so the response store is not read back.
  task automatic scenario_reset_acknowledge();
    feed_limit = 0;
    store_check = 1'b0;

    // a short reset, whose release follows the withdrawal, then a write and a read that must be done
    reset_acknowledge(6.0, 8, 0.25, 1000.0, 6, 32'h0020_4701);
    ring_expect(1'b1, 12'h001, 32'h0000_4101, DONE, 1'b0, '0);
    ring_expect(1'b0, 12'h001, '0, DONE, 1'b1, 32'h0000_4101);

    // a reset of 40 cycles, whose first ring edge comes just after R + 5, so that the second request is taken
    reset_acknowledge(2.5, 40, 5.25, 5.75, 3, 32'h0030_4801);
  endtask

  // read with a mask, for STATUS while the sequencer may be busy
  task automatic ring_expect_masked(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    int outcome;
    logic [31:0] read_data;
    ring_access(1'b0, address, '0, outcome, read_data);
    $display("ring read 0x%03h: %s, data 0x%08h", address, outcome_name(outcome), read_data);
    if (outcome != DONE)
      fail($sformatf("ring read of 0x%03h: %s, expected done", address, outcome_name(outcome)));
    else if ((read_data & mask) !== value)
      fail($sformatf("ring read of 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", address, read_data, value, mask));
  endtask

  // A response store read at every ring edge from the packet's coarse load to its arming, while the
  // estimator writes the store and reads it in its two passes. The node retries a read while it holds
  // another, and the sequencer retries the others without reading the store. A read that the node
  // captures less than two ring cycles before the arming may reach the sequencer after it and be done.
  task automatic store_reads_while_busy(input int packet);
    int tags [$];
    real capture_ns [$];
    int count;
    int judged;
    int retried;
    int outcome;
    logic [31:0] data;
    real arm_ns;
    wait_coarse(packet);
    count = 0;
    while (packet_estimate_edge[packet] < 0 && !run_done) begin
      @(posedge ring_clk);
      tags.push_back(ring_send_at(ring_edge + 3, request(1'b0, 12'(32'h800 + (count / 2 % 4) * 512
                                                                 + (count * 37 % 128) * 2 + count % 2), '0)));
      capture_ns.push_back(ring_edge_ns(ring_edge + 3));
      count++;
    end
    arm_ns = $realtime;

    judged = 0;
    retried = 0;
    foreach (tags[n]) begin
      ring_wait_reply(tags[n], outcome, data);
      if (capture_ns[n] > arm_ns - 2.0 * RING_PERIOD_NS)
        continue;
      judged++;
      if (outcome == RETRY)
        retried++;
      else
        fail($sformatf("response store read %0d of %0d while packet %0d was estimated: %s, expected retry", n,
                       tags.size(), packet, outcome_name(outcome)));
    end
    $display("response store reads while packet %0d was estimated: %0d sent, %0d of the %0d before the arming retried",
             packet, tags.size(), retried, judged);
    if (judged < 40)
      fail($sformatf("only %0d response store reads while packet %0d was estimated", judged, packet));
    repeat (RING_GAP) @(posedge ring_clk);
  endtask

  task automatic scenario_ring();
    int tag_first;
    int tag_second;
    int outcome_first;
    int outcome_second;
    logic [31:0] data_first;
    logic [31:0] data_second;
    feed_limit = packet_stf_last[2] + 1152 + 455;
    packet_expect_coarse[1] = 1'b0;
    packet_expect_estimate[1] = 1'b0;

    // reset values
    ring_expect(1'b0, 12'h000, '0, DONE, 1'b1, 32'h5053_0001);
    ring_expect(1'b0, 12'h001, '0, DONE, 1'b1, 32'h00FF_4001);
    ring_expect_masked(12'h002, 32'h0000_0003, 32'h0000_0000);

    // second request while the first is in flight
    tag_first = ring_send_at(ring_edge + 3, request(1'b0, 12'h000, '0));
    tag_second = ring_send_at(ring_edge + 4, request(1'b0, 12'h001, '0));
    ring_wait_reply(tag_first, outcome_first, data_first);
    ring_wait_reply(tag_second, outcome_second, data_second);
    $display("back-to-back requests: %s, %s", outcome_name(outcome_first), outcome_name(outcome_second));
    if (outcome_first != DONE || data_first !== 32'h5053_0001)
      fail("first of two back-to-back requests not done");
    if (outcome_second != RETRY)
      fail($sformatf("second of two back-to-back requests was %s, expected retry", outcome_name(outcome_second)));
    repeat (RING_GAP) @(posedge ring_clk);

    // response store read and configuration write during a packet
    wait_coarse(0);
    ring_expect(1'b0, 12'h800, '0, RETRY, 1'b0, '0);
    ring_expect(1'b1, 12'h001, 32'h0000_4000, DONE, 1'b0, '0);
    ring_expect_masked(12'h002, 32'h0000_0053, 32'h0000_0050);
    wait_estimate(0);
    ring_expect(1'b0, 12'h001, '0, DONE, 1'b1, 32'h0000_4000);

    // packet 1 passes undetected, then detection is enabled again before packet 2
    wait_position(packet_stf_last[1] + 1152 + 64);
    if (packet_coarse_edge[1] >= 0 || status_busy)
      fail("packet 1 detected with detection disabled");
    ring_expect(1'b1, 12'h001, 32'h0000_4001, DONE, 1'b0, '0);
    store_reads_while_busy(2);
    repeat (4) @(posedge ring_clk);

    // registers after the packets
    ring_expect(1'b0, 12'h001, '0, DONE, 1'b1, 32'h0000_4001);
    ring_expect(1'b0, 12'h004, '0, DONE, 1'b1, 32'd2);
    ring_expect(1'b0, 12'h005, '0, DONE, 1'b1, 32'(sign20(est_coarse_step)));
    ring_expect(1'b0, 12'h006, '0, DONE, 1'b1, 32'(sign20(est_step)));
    ring_expect(1'b0, 12'h007, '0, DONE, 1'b1, {12'b0, est_phase});
    ring_expect(1'b0, 12'h008, '0, DONE, 1'b1, 32'(sign16(est_timing)));
    ring_expect(1'b0, 12'h009, '0, DONE, 1'b1, {est_cef_start, est_index});
    ring_expect(1'b0, 12'h002, '0, DONE, 1'b1, 32'h0000_0000);
    ring_expect(1'b0, 12'h00A, '0, DONE, 1'b1, 32'h0000_0000);
    ring_expect(1'b0, 12'h7FF, '0, DONE, 1'b1, 32'h0000_0000);
    ring_expect(1'b1, 12'h000, 32'hFFFF_FFFF, DONE, 1'b0, '0);
    ring_expect(1'b0, 12'h000, '0, DONE, 1'b1, 32'h5053_0001);
    ring_expect(1'b0, 12'h802, '0, DONE, 1'b0, '0);
    ring_expect(1'b0, 12'h902, '0, DONE, 1'b1, 32'h0000_0000);
    ring_expect(1'b1, 12'h004, 32'h0000_1234, DONE, 1'b0, '0);
    ring_expect(1'b0, 12'h004, '0, DONE, 1'b1, 32'h0000_0000);
    ring_expect(1'b1, 12'h003, 32'h0000_0000, DONE, 1'b0, '0);
    ring_expect(1'b0, 12'h003, '0, DONE, 1'b1, 32'h0000_0000);
    ring_expect(1'b1, 12'h002, 32'hFFFF_FFFF, DONE, 1'b0, '0);
    ring_expect(1'b0, 12'h002, '0, DONE, 1'b1, 32'h0000_0000);
  endtask

  // Packet 3 is cut by rst_n at its CEF sample 1,000, about 570 cycles after its CEF began, between the
  // end of its H1 stream (about 420) and the start of its H2 stream (about 740), so the store keeps its
  // H1 beside packet 2's H2.
  task automatic scenario_rate_1ghz();
    pattern_mode = 1000;
    feed_limit = packet_stf_last[3] + 1152 + 200;
    packet_expect_estimate[3] = 1'b0;
    reset_from[0] = packet_stf_last[3] + 1 + 1000;
    reset_length[0] = 20;
    reset_plans = 1;
    store_h1_packet = 3;
  endtask

  // every train without an end must time out 20 periods after its first peak, the last one at full rate
  task automatic scenario_timeout();
    int first_peak;
    int last_train;
    feed_limit = sample_count;
    last_train = -1;
    for (int p = 0; p < packet_count; p++)
      if (packet_flags[p][1])
        last_train = p;
    if (last_train >= 0) begin
      full_rate_from = packet_auxiliary[last_train] - 24 * 128 + 1 - 256;
      full_rate_to = packet_auxiliary[last_train] + 256;
    end
    for (int p = 0; p < packet_count; p++) begin
      if (!packet_flags[p][1])
        continue;
      first_peak = packet_auxiliary[p] - 23 * 128;
      timeout_low_until = first_peak + 19 * 128;
      wait_position(first_peak + 21 * 128);
      wait_main(60);
      if (status_timeout !== 1'b1)
        fail($sformatf("record %0d: status_timeout not set 21 periods after the first peak of a train without an end", p));
      $display("record %0d: first peak at stream position %0d, status_timeout %b at position %0d",
               p, first_peak, status_timeout, stream_position);
      while (status_timeout !== 1'b1 && stream_position < packet_auxiliary[p] + 640)
        @(posedge clk);
      ring_expect_masked(12'h002, 32'h0000_0003, 32'h0000_0002);
      ring_expect(1'b1, 12'h002, 32'h0000_0002, DONE, 1'b0, '0);
      repeat (2) @(posedge ring_clk);
      if (status_timeout !== 1'b0)
        fail("status_timeout still set after a STATUS write of 2");
      timeout_low_until = -1;
    end
  endtask

  // Runs of eight invalid cycles fall in blocks three to five and seven to nine of the last packet's CEF,
  // whose partial responses wait in the combiner's register file across each run. The valid patterns of
  // the specification have no such runs, but the interface allows them.
  task automatic scenario_previous_step();
    int offsets [8] = '{300, 390, 470, 560, 820, 910, 1000, 1090};
    feed_limit = sample_count;
    gap_length = 8;
    gap_count = 8;
    for (int j = 0; j < gap_count; j++)
      gap_at[j] = packet_stf_last[packet_count - 1] + 1 + offsets[j];
  endtask

  // Every cycle is valid but two. One falls after 30 valid pairs of the first block, which fills the
  // first whole window after the reset and must be detected whatever the valid bit does within it. The
  // other falls in the last block of the second packet's STF, so that the two packets' turned blocks
  // meet the direction of their train an even and an odd number of cycles after it was formed.
  task automatic scenario_boundaries();
    int packets_seen;
    feed_limit = sample_count;
    pattern_mode = 0;
    gap_length = 1;
    gap_count = 2;
    gap_at[0] = 60;
    packets_seen = 0;
    for (int p = 0; p < packet_count; p++)
      if (packet_real[p] != 0) begin
        packets_seen++;
        if (packets_seen == 2)
          gap_at[1] = packet_stf_last[p] - 63;
      end
  endtask

  // One invalid cycle in every 65, so that each peak of a train comes one cycle later than at full
  // rate, 65 cycles after the one before it.
  task automatic scenario_coarse_margin();
    pattern_mode = 65;
  endtask

  task automatic load_case();
    string samples_file;
    string expected_file;
    string responses_file;
    int base;
    for (int j = 0; j < MAX_SAMPLES; j++)
      samples[j] = '0;
    for (int j = 0; j < 4 + RECORD_WORDS * MAX_PACKETS; j++)
      expected[j] = 32'hFFFF_FFFF;
    for (int j = 0; j < $size(responses); j++)
      responses[j] = 32'hFFFF_FFFF;
    samples_file = {"tests/cases/", case_name, "_samples.hex"};
    expected_file = {"tests/cases/", case_name, "_expected.hex"};
    responses_file = {"tests/cases/", case_name, "_responses.hex"};
    $readmemh(samples_file, samples);
    $readmemh(expected_file, expected);
    $readmemh(responses_file, responses);
    $readmemh("tests/cases/valid_962.hex", pattern_962);
    $readmemh("tests/cases/valid_1000.hex", pattern_1000);
    sample_count = int'(expected[0]);
    packet_count = int'(expected[1]);
    response_words = int'(responses[0]);
    response_tolerance = int'(responses[3]);
    if (expected[2] !== 32'd2 || sample_count <= 0 || sample_count > MAX_SAMPLES || packet_count > MAX_PACKETS) begin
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
      packet_flags[p] = expected[base + 6];
      packet_real[p] = int'(packet_flags[p][0]);
      packet_stf_last[p] = packet_real[p] != 0 ? int'(expected[base]) : -1;
      packet_true_step16[p] = int'(expected[base + 1]);
      packet_step_tolerance[p] = int'(expected[base + 2]);
      packet_phase_tolerance[p] = int'(expected[base + 3]);
      packet_timing[p] = int'(expected[base + 4]);
      packet_timing_tolerance[p] = int'(expected[base + 5]);
      packet_auxiliary[p] = int'(expected[base + 7]);
      packet_coarse_tolerance[p] = int'(expected[base + 8]);
      packet_expected_coarse16[p] = int'(expected[base + 9]);
      packet_float_step16[p] = int'(expected[base + 10]);
      packet_float_timing[p] = int'(expected[base + 11]);
      packet_coarse_step[p] = 0;
      packet_deadline_missed[p] = 1'b0;
      packet_cancelled[p] = 1'b0;
      packet_weak[p] = packet_flags[p][3];
      packet_expect_coarse[p] = packet_real[p] != 0;
      packet_expect_estimate[p] = packet_real[p] != 0;
      packet_expect_invalid[p] = 1'b0;
      packet_last_edge[p] = -1;
      packet_cef_edge[p] = -1;
      packet_cef_index[p] = -1;
      packet_phase_640[p] = -1;
      for (int chain = 0; chain < 4; chain++)
        packet_chain_phase_640[p][chain] = -1;
      packet_coarse_edge[p] = -1;
      packet_estimate_edge[p] = -1;
      lone_peak_edge[p] = -1;
      lone_pairs_after[p] = 0;
      lone_decision_edge[p] = -1;
      lone_window_checked[p] = 1'b0;
    end
    $display("case %s: %0d samples, %0d records", case_name, sample_count, packet_count);
  endtask

  task automatic clear_state();
    for (int h = 0; h < HISTORY; h++) begin
      history_accepted[h] = 1'b0;
      history_reset[h] = 1'b0;
      history_reset_lows[h] = 0;
      history_epoch[h] = 0;
      history_position[h] = -1;
      for (int chain = 0; chain < 4; chain++) begin
        history_valid[h][chain] = 1'b0;
        history_i[h][chain] = '0;
        history_q[h][chain] = '0;
        history_count[h][chain] = 0;
      end
    end
    for (int chain = 0; chain < 4; chain++) begin
      chain_count[chain] = 0;
      coarse_accumulator[chain] = 0;
      arm_total[chain] = 0;
      full_rate_outputs[chain] = 0;
      in_i[chain] = '0;
      in_q[chain] = '0;
      for (int j = 0; j < MAX_ARMINGS; j++) begin
        arm_position[chain][j] = 0;
        arm_phase[chain][j] = 0;
        arm_step[chain][j] = 0;
        arm_epoch[chain][j] = -1;
      end
    end
    for (int j = 0; j < MAX_RESETS; j++) begin
      release_phase[j] = -1;
      reset_from[j] = 0;
      reset_length[j] = 0;
      reset_at_ns[j] = -1.0;
      reset_release_low[j] = 0.0;
      reset_release_high[j] = 0.0;
      release_ring_edge[j] = -1;
      reset_low_ns[j] = -1.0;
      reset_release_ns[j] = -1.0;
      release_requests[j] = 0;
    end
    for (int j = 0; j < 64; j++) begin
      ring_history[j] = '0;
      ring_history_tag[j] = -1;
      ring_reset_history[j] = 1'b0;
    end
    for (int j = 0; j < 256; j++) begin
      ring_schedule_valid[j] = 1'b0;
      ring_schedule[j] = '0;
      ring_schedule_tag[j] = -1;
      ring_schedule_reset[j] = 1'b0;
      reply_ready[j] = 1'b0;
      reply_outcome[j] = LOST;
      reply_data[j] = '0;
    end
  endtask

  // reference pair for the capture at edge k + 1, then each chain's pair
  task automatic drive_chains(input int k, input bit drive_valid);
    bit reference_valid;
    int reference;
    int due;
    int position;
    bit send;
    logic [3:0] chain_valid;
    logic [23:0] earlier;
    logic [23:0] later;

    if (chain_own_pattern) begin
      reference_valid = feeding && pattern_962[reference_step % 481];
      reference_step++;
      reference = NO_PAIR;
      if (reference_valid) begin
        reference = reference_position < feed_limit ? reference_position : -1;
        reference_position += 2;
      end
      stream_position = reference_position;
    end else begin
      reference_valid = drive_valid;
      reference = drive_valid ? driven_position : NO_PAIR;
    end

    // Release of a main reset at a chosen phase of chain zero's pattern. With the hold at one here, the
    // first capture that the reset accepts is k + 6, in which chain zero carries the reference pair of
    // k + 5, and the reference pair of capture k + 2 + j has the pattern entry reference_step + j.
    if (chain_own_pattern && main_reset_active && main_reset_cycles >= 40 && reset_hold > 1
        && release_phase[plan_index] >= 0 && release_matches(release_phase[plan_index])) begin
      reset_hold = 1;
      $display("main reset %0d released for the phase %0d of chain zero's pattern, first accepted capture %0d",
               plan_index, release_phase[plan_index], k + 6);
    end

    // a new delay takes effect after a gap of the reference
    for (int chain = 0; chain < 4; chain++)
      if (!reference_valid && chain_next_delay[chain] >= 0) begin
        $display("chain %0d: delay %0d cycles behind the reference from capture %0d on", chain,
                 chain_next_delay[chain], k + 1);
        chain_delay[chain] = chain_next_delay[chain];
        chain_next_delay[chain] = -1;
      end

    for (int chain = 0; chain < 4; chain++) begin
      if (reference_valid) begin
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
        queue_tail[chain]++;
      end
      send = 1'b0;
      position = -1;
      while (queue_tail[chain] > queue_head[chain] && queue_due[chain][queue_head[chain] % QUEUE_DEPTH] <= k + 1
             && !send) begin
        position = queue_position[chain][queue_head[chain] % QUEUE_DEPTH];
        queue_head[chain]++;
        send = !chain_held[chain];
      end
      chain_valid[chain] = send;
      chain_driven[chain] = send ? position : -1;
      earlier = position >= 0 && send ? stream_word(position, chain) : 24'b0;
      later = position >= 0 && send ? stream_word(position + 1, chain) : 24'b0;
      in_i[chain] <= {later[11:0], earlier[11:0]};
      in_q[chain] <= {later[23:12], earlier[23:12]};
    end
    in_valid <= chain_valid;
    driven_position = chain_driven[0];
  endtask

  // Phase 0: chain zero valid from two captures before the first accepted one to one after it, so that a
  // lagging chain's first accepted pair is one that chain zero lost and a leading chain has lost one that
  // chain zero takes. Phase 1: chain zero's gap just before the first accepted capture, where a lagging
  // chain starts with chain zero. Phase 2: chain zero's gap on the first accepted capture, where a
  // leading chain starts with chain zero.
  function automatic bit release_matches(input int phase);
    bit all_valid;
    all_valid = pattern_962[(reference_step + 1) % 481] && pattern_962[(reference_step + 2) % 481]
                && pattern_962[(reference_step + 3) % 481] && pattern_962[(reference_step + 4) % 481];
    if (phase == 0)
      return all_valid;
    if (phase == 1)
      return !pattern_962[(reference_step + 2) % 481];
    return !pattern_962[(reference_step + 3) % 481];
  endfunction

  // positions and counts of each chain's captures at edge k
  task automatic record_chains(input int k);
    int h;
    int position;
    h = k % HISTORY;
    for (int chain = 0; chain < 4; chain++) begin
      position = history_accepted[h] && history_valid[h][chain] ? chain_driven[chain] : -1;
      chain_history_position[h][chain] = position;
      if (position >= 0) begin
        count_of_position[chain][position / 2] = history_count[h][chain];
        epoch_of_position[chain][position / 2] = epoch;
        if (chain == 0) begin
          position_of_count[history_count[h][0] / 2] = position;
          epoch_of_count[history_count[h][0] / 2] = epoch;
        end
      end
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
    end
    $display("arming at stream position %0d: sample index of chains 1 to 3 less chain 0's, in pairs:%s", position, text);
  endtask

  // CEF sample 640 of every armed packet leaves each chain rotated by chain zero's rotation of that sample
  task automatic check_rotation_640(input int k);
    int c;
    int h;
    int position;
    int sample;
    int phase;
    int offset;
    int count0;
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
        position = chain_drive ? chain_history_position[h][chain] : history_position[h];
        if (!history_valid[h][chain] || out_valid[chain] !== 1'b1 || position < 0
            || !(position == sample || position + 1 == sample))
          continue;
        offset = sample - position;
        count0 = history_count[h][chain] + offset;
        if (chain_drive) begin
          if (epoch_of_position[0][sample / 2] != history_epoch[h]) begin
            fail($sformatf("packet %0d: chain 0 never took CEF sample 640", p));
            continue;
          end
          count0 = count_of_position[0][sample / 2] + offset;
        end
        phase = rotation(0, history_epoch[h], count0);
        if (rotation(chain, history_epoch[h], history_count[h][chain] + offset) != phase)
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
        check_sample(chain, history_count[h][chain] + offset, phase, history_i[h][chain][12 * offset +: 12],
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

  // every armed packet's CEF sample 640 seen on all four chains
  task automatic finish_rotation_640();
    for (int p = 0; p < packet_count; p++)
      if (packet_expect_estimate[p] && packet_estimate_edge[p] >= 0)
        for (int chain = 0; chain < 4; chain++)
          if (!rotation_640_seen[p][chain])
            fail($sformatf("packet %0d: CEF sample 640 of chain %0d never checked at the outputs", p, chain));
  endtask

  task automatic start_chain_drive(input bit own_pattern);
    chain_drive = 1'b1;
    chain_own_pattern = own_pattern;
    for (int chain = 0; chain < 4; chain++) begin
      chain_delay[chain] = own_pattern ? 1 : 0;
      chain_next_delay[chain] = -1;
      chain_held[chain] = 1'b0;
      queue_head[chain] = 0;
      queue_tail[chain] = 0;
      chain_driven[chain] = -1;
      for (int j = 0; j < 3; j++)
        offsets_seen[chain][j] = 1'b0;
      for (int j = 0; j < MAX_SAMPLES / 2; j++)
        epoch_of_position[chain][j] = -1;
    end
    for (int j = 0; j < MAX_SAMPLES / 2; j++)
      epoch_of_count[j] = -1;
  endtask

  // fade: chain 3 sees packet 1 as noise alone, and the noise after it is as loud as a packet. The run stops
  // before packet 2, so that the store holds packet 1's responses of all four chains.
  task automatic scenario_fade();
    rotation_640_check = 1'b1;
    feed_limit = packet_stf_last[2] + 1 - 2176 - 600;
  endtask

  // Chain 1's valid bit is low from packet 2's CEF on for 2,300 cycles. The capture began about nine cycles
  // before the coarse load (section Coarse loop) and must end 2,048 cycles after it began.
  localparam int HELD_CYCLES = 2300;

  task automatic scenario_capture_timeout();
    int load;
    int start;
    rotation_640_check = 1'b1;
    start_chain_drive(1'b0);
    packet_expect_estimate[2] = 1'b0;
    timeout_low_until = 0;

    wait_position(packet_stf_last[2] + 1);
    chain_held[1] = 1'b1;
    start = edge_count;
    drop_edge = edge_count + 1;
    $display("chain 1 valid low from capture %0d", edge_count + 1);
    wait_coarse(2);
    load = packet_coarse_edge[2];
    while (edge_count < load + 2020)
      @(posedge clk);
    if (status_busy !== 1'b1 || status_timeout !== 1'b0)
      fail($sformatf("packet 2: busy %b, timeout %b 2,020 cycles after the coarse load, expected still capturing",
                     status_busy, status_timeout));
    while (edge_count < load + 2048)
      @(posedge clk);
    if (status_busy !== 1'b0)
      fail("packet 2: the sequencer is not idle 2,048 cycles after the capture began");
    while (edge_count < load + 2052)
      @(posedge clk);
    if (status_timeout !== 1'b1)
      fail("packet 2: status_timeout not set 2,048 cycles after the capture began");
    $display("packet 2: capture timed out, busy %b and timeout %b at %0d cycles after the coarse load",
             status_busy, status_timeout, edge_count - load);
    while (edge_count < start + HELD_CYCLES)
      @(posedge clk);
    chain_held[1] = 1'b0;
    $display("chain 1 valid again from capture %0d", edge_count + 1);

    // timeout and capture timeout set, cleared by writing 1, and no status set again before packet 3
    ring_expect_masked(12'h002, 32'h0000_000A, 32'h0000_000A);
    ring_expect(1'b1, 12'h002, 32'h0000_000B, DONE, 1'b0, '0);
    repeat (30) @(posedge ring_clk);
    ring_expect_masked(12'h002, 32'h0000_000F, 32'h0000_0000);
    if (packet_estimate_edge[2] >= 0)
      fail("packet 2 was armed");

    // chain 1 is aligned again, so status_mismatch stays low and packet 3 is estimated normally
    drop_edge = -1;
  endtask

  // Chain 2 two cycles behind chain zero for 512 samples of packet 1's STF, then back in step at the next
  // two gaps of chain zero. No pair is lost.
  task automatic scenario_mismatch();
    feed_limit = packet_stf_last[2] + 1152 + 455;
    start_chain_drive(1'b0);
    skew_chain = 2;
    skew_cycles = 2;
    skew_from = packet_stf_last[1] - 1000;
    skew_to = skew_from + 512;
    packet_expect_invalid[1] = 1'b1;
    wait_estimate(1);
    ring_expect_masked(12'h002, 32'h0000_0003, 32'h0000_0001);
    ring_expect(1'b1, 12'h002, 32'h0000_0001, DONE, 1'b0, '0);
    repeat (2) @(posedge ring_clk);
    if (status_mismatch !== 1'b0)
      fail("status_mismatch still set after a STATUS write of 1");
    ring_expect_masked(12'h002, 32'h0000_0003, 32'h0000_0000);
    drop_edge = -1;
  endtask

  // Valid patterns one cycle apart: chain 1 lags chain zero by one cycle, chain 2 leads it by one, and
  // chain 3 leads at first, is level with chain zero after packet 1 and lags after packet 2. The lag of
  // a chain grows at a gap of chain zero, where the chain's gap lasts two cycles, and falls at a gap of
  // chain zero, where the chain has no gap. Main resets before packets 1, 2 and 4 end at three phases of
  // the pattern. Chain 1 lags by two cycles in part of packet 3's STF. In packet 4 the lag of chain 3
  // falls to none in the STF and that of chain 1 in the CEF.
  task automatic scenario_valid_skew();
    rotation_640_check = 1'b1;
    start_chain_drive(1'b1);
    chain_delay[1] = 2;
    chain_delay[2] = 0;
    chain_delay[3] = 0;
    for (int j = 0; j < 3; j++) begin
      reset_from[j] = packet_stf_last[j == 2 ? 4 : j + 1] + 1 - 2176 - 600;
      reset_length[j] = 2000;
      release_phase[j] = j;
    end
    reset_plans = 3;
    skew_chain = 1;
    skew_from = packet_stf_last[3] + 1 - 2176 + 256;
    skew_to = skew_from + 768;
    packet_expect_invalid[3] = 1'b1;

    wait_estimate(1);
    chain_next_delay[3] = 1;
    wait_estimate(2);
    chain_next_delay[3] = 2;
    wait_estimate(3);
    while (!(main_reset_active && plan_index == 2 && main_reset_cycles >= 8))
      @(posedge clk);
    drop_edge = -1;

    // falling lags, which are no skew
    wait_position(packet_stf_last[4] + 1 - 1000);
    chain_next_delay[3] = 1;
    wait_position(packet_stf_last[4] + 1 + 300);
    chain_next_delay[1] = 1;
  endtask

  // Packet 0's payload of 27,000 samples holds the preambles of packets 1 and 2 of other stations, and
  // packet 3 follows after a gap. With the hold limit at its reset value packets 1 and 2 start nothing,
  // with a limit of 1 (8,192 valid pairs) packet 2 comes after the limit and is taken, and with 0 both are
  // taken. Packets 1 and 2 arrive at about 0 dB below packet 0's payload, outside the conditions for which
  // the interface states the accuracy of the estimates, so only their start, arming index and start
  // phase are held to it.
  int  hold_busy_errors = 0;
  int  hold_limit_edge = -1;

  task automatic monitor_hold(input int arm, input int until_position, input bit count_limit);
    int pairs;
    pairs = 0;
    while (stream_position < until_position && !run_done) begin
      @(posedge clk);
      if (edge_count >= arm + 8 && status_busy !== 1'b0 && hold_busy_errors == 0) begin
        hold_busy_errors++;
        fail($sformatf("the sequencer left idle during the payload hold, at stream position %0d", stream_position));
      end
      if (count_limit && edge_count > arm + 1 && history_valid[(edge_count - 2) % HISTORY][0]) begin
        pairs++;
        if (pairs == 8192)
          hold_limit_edge = edge_count;
      end
    end
  endtask

  task automatic scenario_payload_hold(input int limit);
    int payload_end;
    int arm;
    int arm_position;
    int preambles;
    int sent;
    int replied;
    int outcome;
    int reads_before;
    int reads_after;
    int ignored;
    int expected_armings;
    int poll_first [64];
    int poll_last [64];
    bit poll_hold [64];
    int polls;
    logic [31:0] data;
    rotation_640_check = 1'b1;
    hold_busy_errors = 0;
    hold_limit_edge = -1;
    payload_end = packet_stf_last[3] + 1 - 2176 - 300;
    for (int p = 1; p <= 2; p++) begin
      packet_expect_coarse[p] = limit == 0 || (limit == 1 && p == 2);
      packet_expect_estimate[p] = packet_expect_coarse[p];
      packet_coarse_tolerance[p] = TURN / 2;
      packet_step_tolerance[p] = TURN / 2;
      packet_timing_tolerance[p] = 1 << 15;
    end
    expected_armings = limit == 0 ? 4 : (limit == 1 ? 3 : 2);

    if (limit != 255) begin
      ring_expect(1'b1, 12'h001, {8'h00, 8'(limit), 16'h4001}, DONE, 1'b0, '0);
      if (packet_last_edge[0] >= 0 || status_busy !== 1'b0)
        fail("CONTROL written after packet 0 began");
    end
    wait_estimate(0);
    arm = packet_estimate_edge[0];
    arm_position = stream_position;
    if (limit == 0) begin
      ring_expect_masked(12'h002, 32'h0000_0004, 32'h0000_0000);
    end else begin
      fork
        monitor_hold(arm, limit == 1 ? packet_stf_last[2] + 1 - 2176 : payload_end, limit == 1);
      join_none
      ring_expect(1'b1, 12'h003, 32'h0000_0000, DONE, 1'b0, '0);

      // Packet 1's end of field has passed: payload hold, idle, and the ignored count. Each chain flags the
      // end of a preamble's field once, so the preambles of other stations that the model ends in the hold
      // give IGNORED one to four counts each.
      wait_position(packet_stf_last[1] + 1200);
      ring_expect_masked(12'h002, 32'h0000_0074, 32'h0000_0004);
      ring_read(12'h003, data);
      ignored = int'(data);
      preambles = 0;
      for (int p = 0; p < packet_count; p++)
        if (packet_flags[p][4] && packet_stf_last[p] > arm_position && packet_stf_last[p] < stream_position)
          preambles++;
      $display("IGNORED %0d after %0d preambles of other stations ended their field during the payload hold", ignored,
               preambles);
      if (preambles == 0)
        fail("no preamble of another station ended its field during the payload hold");
      if (ignored < preambles || ignored > 4 * preambles)
        fail($sformatf("IGNORED %0d after %0d preambles of other stations ended their field during the payload hold, expected %0d to %0d",
                       ignored, preambles, preambles, 4 * preambles));
    end

    // STATUS[2] polled around the end of the limit
    if (limit == 1) begin
      polls = 0;
      while (edge_count < arm + 8192 * 481 / 440 - 1500)
        @(posedge clk);
      while (edge_count < arm + 8192 * 481 / 440 + 1500 && polls < 64) begin
        sent = edge_count;
        ring_access(1'b0, 12'h002, '0, outcome, data);
        replied = edge_count;
        if (outcome != DONE) begin
          fail($sformatf("STATUS read: %s", outcome_name(outcome)));
          continue;
        end
        poll_first[polls] = sent;
        poll_last[polls] = replied;
        poll_hold[polls] = data[2];
        polls++;
      end
      while (hold_limit_edge < 0 && !run_done)
        @(posedge clk);
      reads_before = 0;
      reads_after = 0;
      for (int j = 0; j < polls; j++) begin
        if (poll_last[j] < hold_limit_edge - 16) begin
          reads_before++;
          if (!poll_hold[j])
            fail($sformatf("STATUS[2] low at cycles %0d to %0d, before the limit passed at %0d", poll_first[j],
                           poll_last[j], hold_limit_edge));
        end
        if (poll_first[j] > hold_limit_edge + 16) begin
          reads_after++;
          if (poll_hold[j])
            fail($sformatf("STATUS[2] high at cycles %0d to %0d, after the limit passed at %0d", poll_first[j],
                           poll_last[j], hold_limit_edge));
        end
      end
      $display("8,192 valid pairs after the arming at cycle %0d; %0d STATUS reads before and %0d after", hold_limit_edge,
               reads_before, reads_after);
      if (reads_before == 0 || reads_after == 0)
        fail("STATUS not read on both sides of the limit");
    end

    // packet 3 after the payload, and no hold after it, since it ends before its arming
    wait_estimate(3);
    wait_position(packet_stf_last[3] + 1 + 1152 + 700);
    ring_expect_masked(12'h002, 32'h0000_0004, 32'h0000_0000);
    $display("%0d estimates armed, expected %0d", estimates_seen - phase_armings, expected_armings);
    if (estimates_seen - phase_armings != expected_armings)
      fail($sformatf("%0d estimates armed, expected %0d", estimates_seen - phase_armings, expected_armings));
  endtask

  // Each phase of a run reports its own verdict and may print its own errors, so that the errors of one
  // phase can neither hide nor be hidden by those of another.
  string phase_name = "";
  int    phase_errors = 0;
  int    phase_armings = 0;

  // watchdog, moved on by each phase
  int    watchdog_cycles = 90000;

  task automatic begin_phase(input string name);
    phase_name = name;
    phase_errors = errors;
    phase_armings = estimates_seen;
    error_prints = 0;
    $display("phase %s from cycle %0d, case %s", name, edge_count, case_name);
  endtask

  // end of a phase: the feed's tail, the response store and every expected packet
  task automatic finish_phase();
    while (!run_done)
      @(posedge clk);
    check_store();
    for (int p = 0; p < packet_count; p++) begin
      if (packet_expect_coarse[p] && packet_last_edge[p] >= 0 && packet_coarse_edge[p] < 0)
        fail($sformatf("packet %0d: no coarse load", p));
      if (packet_expect_estimate[p] && packet_last_edge[p] >= 0 && packet_estimate_edge[p] < 0)
        fail($sformatf("packet %0d: no estimate", p));
      if (packet_expect_estimate[p] && packet_last_edge[p] < 0 && packet_stf_last[p] < feed_limit)
        fail($sformatf("packet %0d: never fed", p));
      if (packet_flags[p][2] && lone_peak_edge[p] >= 0 && !lone_window_checked[p])
        fail($sformatf("record %0d: no wait of the sequencer after the lone block was measured", p));
    end
    if (rotation_640_check)
      finish_rotation_640();
    if (phase_name == "valid_skew") begin
      $display("sample index offsets seen at the armings: chain 1 %b%b%b, chain 2 %b%b%b, chain 3 %b%b%b (-1, 0, +1)",
               offsets_seen[1][0], offsets_seen[1][1], offsets_seen[1][2], offsets_seen[2][0], offsets_seen[2][1],
               offsets_seen[2][2], offsets_seen[3][0], offsets_seen[3][1], offsets_seen[3][2]);
      if (!offsets_seen[1][1] || !offsets_seen[1][2] || !offsets_seen[2][0] || !offsets_seen[2][1])
        fail("the resets did not give chain 1 both offsets 0 and +1 and chain 2 both -1 and 0");
    end
    $display("PHASE %s %s, %0d errors, %0d estimates armed", phase_name, errors == phase_errors ? "PASS" : "FAIL",
             errors - phase_errors, estimates_seen - phase_armings);
  endtask

  // A main reset of 40 cycles ends a phase, and the next phase feeds its case from the start, as a run does
  // after its first reset. The reset clears CONTROL, the payload hold and the sequencer.
  task automatic next_phase(input string name, input string next_case);
    int plan;
    plan = reset_plans;
    reset_from[plan] = -1;
    reset_at_ns[plan] = 0.0;
    reset_length[plan] = 40;
    reset_release_low[plan] = 0.0;
    reset_release_high[plan] = 0.0;
    release_phase[plan] = -1;
    reset_plans++;
    while (!(main_reset_active && plan_index == plan))
      @(posedge clk);

    // the testbench starts again while rst_n is low
    feeding = 1'b0;
    feed_done = 1'b0;
    run_done = 1'b0;
    stream_position = 0;
    driven_position = -1;
    reference_position = 0;
    reference_step = 0;
    pattern_mode = 962;
    full_rate_from = -1;
    full_rate_to = -1;
    gap_count = 0;
    gap_next = 0;
    gap_hold = 0;
    timeout_low_until = -1;
    chain_drive = 1'b0;
    chain_own_pattern = 1'b0;
    skew_chain = -1;
    skew_cycles = 1;
    drop_edge = -1;
    rotation_640_check = 1'b0;
    store_h1_packet = -1;
    store_check = 1'b1;
    last_estimated_packet = -1;
    last_coarse_packet = -1;
    for (int p = 0; p < MAX_PACKETS; p++)
      for (int chain = 0; chain < 4; chain++)
        rotation_640_seen[p][chain] = 1'b0;
    case_name = next_case;
    load_case();
    feed_limit = sample_count;
    watchdog_cycles = edge_count + 90000;
    while (main_reset_active)
      @(posedge clk);
    begin_phase(name);
  endtask

  initial begin
    #(1.0);
    wait (edge_count >= watchdog_cycles);
    fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $error("run %s stopped by the watchdog", test_name);
    $finish;
  end

  initial begin
    real samples_per_cycle;
    int full_rate_cycles;
    int latency;
    clear_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload", "ring": case_name = "traffic";
      "reset_main": case_name = "spaced";
      "offset_max", "false_detect", "timeout", "previous_step", "boundaries", "fade", "payload_hold": case_name = test_name;
      "valid_skew": case_name = "skew";
      "rate_1ghz": case_name = "traffic";
      default: case_name = "";
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("run %s, clk period %.3f ns", test_name, period_ns);
    if (case_name == "") begin
      fail($sformatf("unknown run %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    load_case();
    feed_limit = sample_count;

    begin_phase(test_name);
    case (test_name)
      "workload": scenario_workload();
      "reset_main": scenario_reset_main();
      "timeout": scenario_timeout();
      "rate_1ghz": scenario_rate_1ghz();
      "previous_step": scenario_previous_step();
      "boundaries": scenario_boundaries();
      "false_detect": begin
        finish_phase();
        next_phase("coarse_margin", "coarse_margin");
        scenario_coarse_margin();
      end
      "ring": begin
        scenario_ring();
        finish_phase();
        next_phase("reset_ring", "traffic");
        scenario_reset_ring();
        finish_phase();
        next_phase("reset_acknowledge", "traffic");
        scenario_reset_acknowledge();
      end
      "fade": begin
        scenario_fade();
        finish_phase();
        next_phase("capture_timeout", "fade");
        scenario_capture_timeout();
      end
      "valid_skew": begin
        scenario_valid_skew();
        finish_phase();
        next_phase("mismatch", "traffic");
        scenario_mismatch();
      end
      "payload_hold": begin
        scenario_payload_hold(255);
        finish_phase();
        next_phase("payload_hold_limit", "payload_hold");
        scenario_payload_hold(1);
        finish_phase();
        next_phase("payload_hold_off", "payload_hold");
        scenario_payload_hold(0);
      end
      default: ;
    endcase
    finish_phase();

    if (sample_checks == 0)
      fail("no derotated sample checked");
    $display("checked %0d derotated samples (%0d clamped), %0d unrotated samples, %0d ring cycles, %0d estimates",
             sample_checks, clamped_checks, exact_checks, ring_checks, estimates_seen);
    if (test_name == "offset_max" && clamped_checks == 0)
      fail("no corner sample reached the output clamp");
    if (first_capture_edge >= 0 && first_output_edge >= 0) begin
      latency = first_output_edge - first_capture_edge;
      $display("FIGURE latency_cycles %0d", latency);
    end
    if (coarse_loop_max >= 0)
      $display("FIGURE coarse_loop_cycles %0d", coarse_loop_max);
    if (step_error16_max >= 0)
      $display("largest errors: coarse step %.2f units, output step %.2f units, fine timing %0d/64 sample",
               real'(coarse_error16_max) / 16.0, real'(step_error16_max) / 16.0, timing_error_max);
    if (full_rate_first_edge >= 0) begin
      full_rate_cycles = full_rate_last_edge - full_rate_first_edge + 1;
      samples_per_cycle = 2.0;
      for (int chain = 0; chain < 4; chain++)
        if (2.0 * real'(full_rate_outputs[chain]) / real'(full_rate_cycles) < samples_per_cycle)
          samples_per_cycle = 2.0 * real'(full_rate_outputs[chain]) / real'(full_rate_cycles);
      $display("full-rate stretch of %0d cycles", full_rate_cycles);
      $display("FIGURE samples_per_cycle %.3f", samples_per_cycle);
      if (samples_per_cycle < 2.0)
        fail("fewer than two output samples a cycle over the full-rate stretch");
    end
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("run %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
