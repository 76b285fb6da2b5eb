`timescale 1ns / 1ps

module detection_mask_tb;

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
  localparam int STF_SAMPLES = 2176;
  localparam real PI = 3.14159265358979323846;

  // derotator input register of the output derotator, counted from the west capture edge
  localparam int DEROTATOR_INPUT = LATENCY - 3 - 1 - 6;
  localparam int R2_MARGIN = 200;
  localparam int COARSE_LOOP_LIMIT = 30;
  localparam int RING_FORWARD = 6;
  localparam int RING_GAP = 6;
  localparam int INITIAL_RESET = 40;
  localparam int CHECK_START = 20;
  localparam real RING_PERIOD_NS = 20.0;

  // CEF samples from the start to the middle of H1 and of H2, and their distance from sample 640
  localparam real H1_CENTRE = 383.5;
  localparam real H2_CENTRE = 895.5;

  // the shortest capture, eight blocks at full rate, before an estimate can come
  localparam int CEF_CAPTURE_CYCLES = 576;

  // A peak or end of field reaches the sequencer about 15 cycles after the capture of its pair (specification,
  // section Coarse loop), so a preamble that must start nothing is watched from the capture of its first STF
  // sample to 40 cycles after that of its last.
  localparam int QUIET_TAIL = 40;

  // outcome of a ring request
  localparam int LOST = 0;
  localparam int DONE = 1;
  localparam int RETRY = 2;
  localparam int MALFORMED = 3;

  // CONTROL at reset, the address of MASK, and the bits that a write sets in each
  localparam logic [31:0] CONTROL_RESET = 32'h00FF_4001;
  localparam logic [31:0] CONTROL_WRITABLE = 32'h00FF_FF01;
  localparam logic [11:0] MASK_ADDRESS = 12'h00B;
  localparam logic [31:0] MASK_WRITABLE = 32'h0000_0F00;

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
  int  packet_real [MAX_PACKETS];
  logic [31:0] packet_flags [MAX_PACKETS];
  bit  packet_expect_coarse [MAX_PACKETS];
  bit  packet_expect_estimate [MAX_PACKETS];
  int  packet_last_edge [MAX_PACKETS];
  int  packet_cef_edge [MAX_PACKETS];
  int  packet_cef_index [MAX_PACKETS];
  int  packet_phase_640 [MAX_PACKETS];
  int  packet_chain_phase_640 [MAX_PACKETS][4];
  int  packet_coarse_edge [MAX_PACKETS];
  int  packet_estimate_edge [MAX_PACKETS];

  // preambles that must start nothing, watched from their first STF sample's capture
  bit  packet_quiet [MAX_PACKETS];
  int  quiet_start [MAX_PACKETS];
  int  quiet_first_edge [MAX_PACKETS];
  int  quiet_last_edge [MAX_PACKETS];
  bit  quiet_failed [MAX_PACKETS];
  int  quiet_cycles [MAX_PACKETS];

  // scenario settings of the main domain
  int  feed_limit = 0;
  int  feed_wait = 0;
  int  tail_cycles = 1700;
  real reset_at_ns [MAX_RESETS];
  int  reset_length [MAX_RESETS];
  int  reset_plans = 0;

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
  int  force_valid_edge = -1;
  int  ring_edge = 0;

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

  // coarse derotator of each chain
  int  coarse_accumulator [4];
  int  coarse_step = 0;

  // measurements
  int  first_capture_edge = -1;
  int  first_output_edge = -1;
  int  coarse_loop_max = -1;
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
  logic [19:0] held_coarse_step = '0;
  logic [19:0] held_step = '0;
  logic [19:0] held_phase = '0;
  logic [15:0] held_index = '0;
  logic [15:0] held_cef_start = '0;
  logic [15:0] held_timing = '0;

  // Each phase of a run reports its own verdict and may print its own errors, so that the errors of one
  // phase can neither hide nor be hidden by those of another.
  string phase_name = "";
  int    phase_errors = 0;
  int    phase_armings = 0;

  // rotation of CEF sample 640 on every chain, against chain zero's rotation of the same sample
  bit  rotation_640_seen [MAX_PACKETS][4];
  real rotation_640_angle [MAX_PACKETS][4];
  int  rotation_640_phase [MAX_PACKETS];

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

    if (est_invalid !== 1'b0)
      fail($sformatf("packet %0d: est_invalid %b, expected 0", packet, est_invalid));
    if (margin < R2_MARGIN)
      fail($sformatf("packet %0d: armed %0d cycles before CEF sample 0 reaches the output derotators, limit %0d",
                     packet, margin, R2_MARGIN));
    if (int'(est_cef_start) != cef_index)
      fail($sformatf("packet %0d: est_cef_start %0d, expected %0d", packet, est_cef_start, cef_index));
    if (int'(est_index) != expected_index)
      fail($sformatf("packet %0d: est_index %0d, expected %0d", packet, est_index, expected_index));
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

  // Every chain stays in step with chain zero and no packet times out, so neither sticky status bit may
  // rise. A packet whose sequencer goes idle without an arming has ended.
  task automatic check_status(input int k);
    if (status_mismatch === 1'b1)
      fail("status_mismatch set while every chain is in step with chain zero");
    if (status_timeout === 1'b1)
      fail("status_timeout set without a timeout");
    if (!status_busy)
      busy_low_since_estimate = 1'b1;
    for (int p = 0; p < packet_count; p++)
      if (packet_coarse_edge[p] >= 0 && packet_estimate_edge[p] < 0 && !packet_cancelled[p]
          && k >= packet_coarse_edge[p] + 3 && !status_busy && !est_valid) begin
        packet_cancelled[p] = 1'b1;
        if (packet_expect_estimate[p])
          fail($sformatf("packet %0d: status_busy low between coarse load and arming", p));
      end
  endtask

  // a preamble that must start nothing leaves status_busy low throughout
  task automatic check_quiet(input int k);
    for (int p = 0; p < packet_count; p++) begin
      if (!packet_quiet[p] || quiet_first_edge[p] < 0 || k < quiet_first_edge[p] || k < quiet_start[p])
        continue;
      if (quiet_last_edge[p] >= 0 && k > quiet_last_edge[p] + QUIET_TAIL)
        continue;
      quiet_cycles[p]++;
      if (status_busy !== 1'b0 && !quiet_failed[p]) begin
        quiet_failed[p] = 1'b1;
        fail($sformatf("packet %0d: status_busy high during a preamble that must start no packet", p));
      end
    end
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
      position = history_position[h];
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
        if (packet_stf_last[p] < 0)
          continue;
        if (history_position[h] + 1 >= packet_stf_last[p] + 1 - STF_SAMPLES && quiet_first_edge[p] < 0)
          quiet_first_edge[p] = k;
        if (history_position[h] == packet_stf_last[p] || history_position[h] + 1 == packet_stf_last[p]) begin
          packet_last_edge[p] = k;
          quiet_last_edge[p] = k;
        end
        if (history_position[h] == packet_stf_last[p] + 1 || history_position[h] + 1 == packet_stf_last[p] + 1) begin
          packet_cef_edge[p] = k;
          packet_cef_index[p] = (history_count[h][0] + packet_stf_last[p] + 1 - history_position[h]) & INDEX_MASK;
        end
      end
  endtask

  // inputs and reset for the capture at edge k + 1
  task automatic drive_next(input int k);
    bit valid;
    bit reset_next;
    logic [23:0] earlier [4];
    logic [23:0] later [4];

    reset_next = k >= INITIAL_RESET;
    if (plan_index < reset_plans && !main_reset_active && $realtime + period_ns >= reset_at_ns[plan_index]) begin
      main_reset_active = 1'b1;
      for (int p = 0; p < packet_count; p++)
        if (packet_coarse_edge[p] >= 0 && packet_estimate_edge[p] < 0)
          packet_cancelled[p] = 1'b1;
      reset_hold = reset_length[plan_index];
      $display("main reset %0d low from capture %0d, stream position %0d", plan_index, k + 1, stream_position);
    end
    if (main_reset_active) begin
      reset_next = 1'b0;
      if (reset_hold > 0)
        reset_hold--;
      if (reset_hold == 0) begin
        main_reset_active = 1'b0;
        plan_index++;
      end
    end

    // the feed starts feed_wait cycles after the first pairs that the reset accepts
    if (reset_next && !last_reset_driven) begin
      force_valid_edge = k + 4 + feed_wait;
      $display("main reset high from capture %0d, feed from capture %0d", k + 1, force_valid_edge);
    end
    last_reset_driven = reset_next;
    rst_n <= reset_next;

    valid = 1'b0;
    if (!feeding && force_valid_edge >= 0 && k + 1 == force_valid_edge)
      feeding = 1'b1;
    if (feeding && !feed_done && stream_position >= feed_limit) begin
      feed_done = 1'b1;
      feed_done_edge = k;
    end
    if (feeding)
      valid = k + 1 == force_valid_edge ? 1'b1 : pattern_962[pattern_step % 481];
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
      stream_position += 2;
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    record_capture(edge_count);
    if (edge_count == CHECK_START)
      checking = 1'b1;
    if (checking) begin
      check_outputs(edge_count);
      check_rotation_640(edge_count);
      check_reset_outputs(edge_count);
      check_estimate_ports(edge_count);
      check_status(edge_count);
      check_quiet(edge_count);
      if (est_coarse_valid === 1'b1)
        on_coarse_load(edge_count);
      if (est_valid === 1'b1)
        on_estimate(edge_count);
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
  // It holds H1 and H2 of that packet, whose chains' responses are all captured whatever the mask. Each model bin is turned by its packet's coarse
  // derotator phase at CEF sample 640 and by the coarse step's error over the distance from sample 640
  // to the middle of its response. The tolerance adds to the model's the spread of that error's turn
  // over the four blocks, whose middles lie 128 samples from the response's middle on average.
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
    h1_packet = h2_packet;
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
        position = history_position[h];
        if (!history_valid[h][chain] || out_valid[chain] !== 1'b1 || position < 0
            || !(position == sample || position + 1 == sample))
          continue;
        offset = sample - position;
        count0 = history_count[h][chain] + offset;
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

  // MASK with a mask in bits [11:8], bit 8 + n for chain n
  function automatic logic [31:0] mask_word(input logic [3:0] mask);
    return {20'b0, mask, 8'b0};
  endfunction

  // a register written and read back as written, less the bits that it does not hold
  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] writable);
    ring_expect(1'b1, address, value, DONE, 1'b0, '0);
    ring_expect(1'b0, address, '0, DONE, 1'b1, value & writable);
  endtask

  task automatic write_mask(input logic [3:0] mask);
    write_register(MASK_ADDRESS, mask_word(mask), 32'hFFFF_FFFF);
  endtask

  // CONTROL and MASK at their reset values
  task automatic expect_reset_values();
    ring_expect(1'b0, 12'h001, '0, DONE, 1'b1, CONTROL_RESET);
    ring_expect(1'b0, MASK_ADDRESS, '0, DONE, 1'b1, 32'h0000_0000);
  endtask

  // a mask written while the sequencer is idle, done before the packet's STF reaches the ports
  task automatic mask_before(input int packet, input logic [3:0] mask);
    write_mask(mask);
    $display("mask %b written before packet %0d, at stream position %0d", mask, packet, stream_position);
    if (stream_position >= packet_stf_last[packet] + 1 - STF_SAMPLES)
      fail($sformatf("mask %b written after packet %0d began", mask, packet));
  endtask

  // A mask written after the packet's coarse load and carried out before its arming. The sequencer then
  // captures or estimates, so the mask applies from the next packet.
  task automatic mask_during_capture(input int packet, input logic [3:0] mask);
    int outcome;
    logic [31:0] data;
    wait_coarse(packet);
    ring_access(1'b1, MASK_ADDRESS, mask_word(mask), outcome, data);
    $display("mask %b written during packet %0d's capture: %s, %0d cycles after its coarse load", mask, packet,
             outcome_name(outcome), edge_count - packet_coarse_edge[packet]);
    if (outcome != DONE)
      fail($sformatf("mask write during packet %0d's capture: %s, expected done", packet, outcome_name(outcome)));
    if (packet_estimate_edge[packet] >= 0 || status_busy !== 1'b1)
      fail($sformatf("mask write not carried out before packet %0d was armed", packet));
    ring_expect(1'b0, MASK_ADDRESS, '0, DONE, 1'b1, mask_word(mask));
  endtask

  // a mask written while the sequencer waits for the end of the packet's STF, which it must not end
  task automatic mask_while_waiting(input int packet, input logic [3:0] mask);
    int outcome;
    logic [31:0] data;
    wait_position(packet_stf_last[packet] - 1100);
    if (status_busy !== 1'b1 || packet_coarse_edge[packet] >= 0)
      fail($sformatf("the sequencer is not waiting for packet %0d's end of field", packet));
    ring_access(1'b1, MASK_ADDRESS, mask_word(mask), outcome, data);
    $display("mask %b written while packet %0d waits: %s, stream position %0d, %0d samples before its last STF sample",
             mask, packet, outcome_name(outcome), stream_position, packet_stf_last[packet] - stream_position);
    if (outcome != DONE)
      fail($sformatf("mask write while packet %0d waits: %s, expected done", packet, outcome_name(outcome)));
    if (packet_coarse_edge[packet] >= 0 || status_busy !== 1'b1)
      fail($sformatf("mask write not carried out before packet %0d's end of field", packet));
    ring_expect(1'b0, MASK_ADDRESS, '0, DONE, 1'b1, mask_word(mask));
  endtask

  // STATUS in the middle of a preamble that must start nothing: idle, not busy, no payload hold
  task automatic expect_idle_during(input int packet);
    wait_position(packet_stf_last[packet] - 1000);
    ring_expect_masked(12'h002, 32'h0000_0074, 32'h0000_0000);
  endtask

  // PACKETS and IGNORED once the phase's feed has ended; a negative count is printed, not judged
  task automatic check_counters(input int packets, input int ignored);
    logic [31:0] data;
    while (!run_done)
      @(posedge clk);
    ring_read(12'h004, data);
    $display("PACKETS %0d, %0d estimates armed in the phase", data, estimates_seen - phase_armings);
    if (int'(data) != estimates_seen - phase_armings || int'(data) != packets)
      fail($sformatf("PACKETS %0d, expected %0d, armed %0d", data, packets, estimates_seen - phase_armings));
    ring_read(12'h003, data);
    $display("IGNORED %0d", data);
    if (ignored >= 0 && int'(data) != ignored)
      fail($sformatf("IGNORED %0d, expected %0d", data, ignored));
    ring_expect_masked(12'h002, 32'h0000_0074, 32'h0000_0000);
  endtask

  // Each packet of lone_chains reaches one chain alone, and that chain alone is masked, so no packet
  // starts and every output equals its input.
  task automatic scenario_masked_chain();
    store_check = 1'b0;
    for (int p = 0; p < packet_count; p++) begin
      packet_expect_coarse[p] = 1'b0;
      packet_expect_estimate[p] = 1'b0;
      packet_quiet[p] = 1'b1;
    end
    expect_reset_values();
    for (int p = 0; p < packet_count; p++) begin
      if (p > 0)
        wait_position(packet_stf_last[p - 1] + 128);
      mask_before(p, 4'(1 << p));
      expect_idle_during(p);
    end
    check_counters(0, 0);
  endtask

  // The same input with every chain masked but the packet's own, which must start each packet. The mask for
  // the next packet is written during each packet's capture.
  task automatic scenario_other_chains_masked();
    for (int p = 0; p < packet_count; p++) begin
      if (p == 0)
        mask_before(p, 4'hE);
      else
        mask_during_capture(p - 1, ~4'(1 << p));
    end
    check_counters(4, 0);
  endtask

  // Packets on all four chains of mask_traffic. Packet 0 with the mask at reset, packet 1 with chain 0
  // masked, whose field ends one sample before the others' in the same pair, packet 2 with every chain
  // masked, packet 3 with chains 1 to 3 masked, detected from chain 0 at 0.4 of their level, and packet 4
  // with chain 2 masked, whose field ends two pairs before the others'. Each mask but the one for packet 3
  // is written during the packet before it, and the one for packet 2 while packet 1 waits for its end of
  // field.
  task automatic scenario_packet_masks();
    packet_expect_coarse[2] = 1'b0;
    packet_expect_estimate[2] = 1'b0;
    packet_quiet[2] = 1'b1;
    expect_reset_values();
    mask_during_capture(0, 4'h1);
    mask_while_waiting(1, 4'hF);
    expect_idle_during(2);
    wait_position(packet_stf_last[2] + 128);
    mask_before(3, 4'hE);
    mask_during_capture(3, 4'h4);
    check_counters(4, 0);
  endtask

  // traffic with no register written
  task automatic scenario_mask_reset();
    expect_reset_values();
    check_counters(4, -1);
  endtask

  // Every bit of MASK written and read back with bits [11:8] alone, which leaves CONTROL as it was, then every
  // bit of CONTROL, which leaves MASK as it was, then CONTROL back at its reset value, every chain masked and
  // the mask cleared, and lone_chains detected on every chain.
  task automatic scenario_mask_cleared();
    write_register(MASK_ADDRESS, 32'hFFFF_FFFF, MASK_WRITABLE);
    ring_expect(1'b0, 12'h001, '0, DONE, 1'b1, CONTROL_RESET);
    write_register(12'h001, 32'hFFFF_FFFF, CONTROL_WRITABLE);
    ring_expect(1'b0, MASK_ADDRESS, '0, DONE, 1'b1, MASK_WRITABLE);
    write_register(12'h001, CONTROL_RESET, 32'hFFFF_FFFF);
    write_mask(4'hF);
    mask_before(0, 4'h0);
    expect_reset_values();
    check_counters(4, 0);
  endtask

  // Packet 0's payload holds another station's preamble on chain 1 alone, whose field ends about 1,800
  // samples after the arming, in the payload hold, which watches the preamble from the arming on. With chain
  // 1 masked during the hold IGNORED stays zero, and with the mask at reset it counts that one end of field.
  // Packet 1 follows with the same mask.
  task automatic scenario_ignored(input bit masked);
    int overlay;
    int outcome;
    logic [31:0] data;
    overlay = -1;
    for (int p = 0; p < packet_count; p++)
      if (packet_flags[p][4])
        overlay = p;
    if (overlay < 0) begin
      fail("no preamble of another station in the case");
      return;
    end
    packet_expect_coarse[overlay] = 1'b0;
    packet_expect_estimate[overlay] = 1'b0;
    wait_estimate(0);
    packet_quiet[overlay] = 1'b1;
    quiet_start[overlay] = packet_estimate_edge[0] + 8;
    if (masked) begin
      ring_access(1'b1, MASK_ADDRESS, mask_word(4'h2), outcome, data);
      $display("mask 0010 written in the payload hold: %s, %0d samples before the last STF sample on chain 1",
               outcome_name(outcome), packet_stf_last[overlay] - stream_position);
      if (outcome != DONE)
        fail($sformatf("mask write in the payload hold: %s, expected done", outcome_name(outcome)));
      if (stream_position >= packet_stf_last[overlay] - 200)
        fail("the mask was written too late for the end of field in the payload hold");
      ring_expect(1'b0, MASK_ADDRESS, '0, DONE, 1'b1, mask_word(4'h2));
    end
    ring_expect_masked(12'h002, 32'h0000_0074, 32'h0000_0004);
    wait_position(packet_stf_last[overlay] + 400);
    ring_expect_masked(12'h002, 32'h0000_0074, 32'h0000_0004);
    ring_read(12'h003, data);
    $display("IGNORED %0d after the end of field of chain 1 in the payload hold, chain 1 %s", data,
             masked ? "masked" : "not masked");
    if (int'(data) != (masked ? 0 : 1))
      fail($sformatf("IGNORED %0d after chain 1's end of field in the payload hold, expected %0d", data, masked ? 0 : 1));
    check_counters(2, masked ? 0 : 1);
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
      packet_coarse_tolerance[p] = int'(expected[base + 8]);
      packet_expected_coarse16[p] = int'(expected[base + 9]);
      packet_float_step16[p] = int'(expected[base + 10]);
      packet_float_timing[p] = int'(expected[base + 11]);
      packet_coarse_step[p] = 0;
      packet_deadline_missed[p] = 1'b0;
      packet_cancelled[p] = 1'b0;
      packet_expect_coarse[p] = packet_real[p] != 0;
      packet_expect_estimate[p] = packet_real[p] != 0;
      packet_last_edge[p] = -1;
      packet_cef_edge[p] = -1;
      packet_cef_index[p] = -1;
      packet_phase_640[p] = -1;
      for (int chain = 0; chain < 4; chain++)
        packet_chain_phase_640[p][chain] = -1;
      packet_coarse_edge[p] = -1;
      packet_estimate_edge[p] = -1;
      packet_quiet[p] = 1'b0;
      quiet_start[p] = 0;
      quiet_first_edge[p] = -1;
      quiet_last_edge[p] = -1;
      quiet_failed[p] = 1'b0;
      quiet_cycles[p] = 0;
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
      reset_at_ns[j] = -1.0;
      reset_length[j] = 0;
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
      if (packet_real[p] != 0 && packet_last_edge[p] < 0 && packet_stf_last[p] < feed_limit)
        fail($sformatf("packet %0d: never fed", p));
      if (packet_quiet[p]) begin
        $display("packet %0d: status_busy watched for %0d cycles of its preamble, %s", p, quiet_cycles[p],
                 quiet_failed[p] ? "high" : "low throughout");
        if (quiet_last_edge[p] < 0 || quiet_cycles[p] < 1000)
          fail($sformatf("packet %0d: preamble watched for %0d cycles only", p, quiet_cycles[p]));
      end
    end
    finish_rotation_640();
    $display("PHASE %s %s, %0d errors, %0d estimates armed", phase_name, errors == phase_errors ? "PASS" : "FAIL",
             errors - phase_errors, estimates_seen - phase_armings);
  endtask

  // A main reset of 40 cycles ends a phase, and the next phase feeds its case from the start, wait_cycles
  // after the first pairs that the reset accepts. The reset clears CONTROL, the payload hold and the sequencer.
  task automatic next_phase(input string name, input string next_case, input int wait_cycles);
    int plan;
    plan = reset_plans;
    reset_at_ns[plan] = 0.0;
    reset_length[plan] = 40;
    reset_plans++;
    while (!(main_reset_active && plan_index == plan))
      @(posedge clk);

    // the testbench starts again while rst_n is low
    feeding = 1'b0;
    feed_done = 1'b0;
    feed_wait = wait_cycles;
    run_done = 1'b0;
    stream_position = 0;
    driven_position = -1;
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
    int latency;
    clear_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "masked_chain";
    case (test_name)
      "masked_chain": case_name = "lone_chains";
      "packet_masks": case_name = "mask_traffic";
      "mask_reset": case_name = "traffic";
      "ignored": case_name = "mask_hold";
      default: case_name = "";
    endcase
    $display("run %s, clk period %.3f ns", test_name, period_ns);
    if (case_name == "") begin
      fail($sformatf("unknown run %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    load_case();
    feed_limit = sample_count;

    // the first phase's feed waits for the ring's first requests
    if (test_name == "masked_chain")
      feed_wait = 2000;
    begin_phase(test_name);
    case (test_name)
      "masked_chain": begin
        scenario_masked_chain();
        finish_phase();
        next_phase("other_chains_masked", "lone_chains", 800);
        scenario_other_chains_masked();
      end
      "packet_masks": scenario_packet_masks();
      "mask_reset": begin
        scenario_mask_reset();
        finish_phase();
        next_phase("mask_cleared", "lone_chains", 3400);
        scenario_mask_cleared();
      end
      "ignored": begin
        scenario_ignored(1'b1);
        finish_phase();
        next_phase("ignored_unmasked", "mask_hold", 0);
        scenario_ignored(1'b0);
      end
      default: ;
    endcase
    finish_phase();

    if (sample_checks == 0 && exact_checks == 0)
      fail("no output sample checked");
    $display("checked %0d derotated samples (%0d clamped), %0d unrotated samples, %0d ring cycles, %0d estimates",
             sample_checks, clamped_checks, exact_checks, ring_checks, estimates_seen);
    if (first_capture_edge >= 0 && first_output_edge >= 0) begin
      latency = first_output_edge - first_capture_edge;
      $display("FIGURE latency_cycles %0d", latency);
    end
    if (coarse_loop_max >= 0)
      $display("FIGURE coarse_loop_cycles %0d", coarse_loop_max);
    if (step_error16_max >= 0)
      $display("largest errors: coarse step %.2f units, output step %.2f units, fine timing %0d/64 sample",
               real'(coarse_error16_max) / 16.0, real'(step_error16_max) / 16.0, timing_error_max);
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
