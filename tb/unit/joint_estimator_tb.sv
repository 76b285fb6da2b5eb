`timescale 1ns / 1ps

module joint_estimator_tb;

  localparam real TURN = 1048576.0;
  localparam real PI = 3.14159265358979;

  // The fine angles come from a vector normalized to a magnitude of 8,192 or more, where twelve
  // cordic iterations are within 393 units (the cordic bench gives the bound, and the truncation of
  // the normalized sums adds one LSB). The residual is that over 512 and the timing over 128, each
  // compared after rounding. The coarse tolerance follows from the magnitude of each packet's sum.
  localparam int RESIDUAL_TOLERANCE = 1;
  localparam int TIMING_TOLERANCE = 4;
  // every cycle carries a valid pair here, so the windows are counted in cycles
  localparam int WINDOW_CYCLES = 128;
  localparam int TIMEOUT_CYCLES = 1280;
  localparam int STORE_LIMIT = 8;

  // cycles between the streams, about 190 at full rate
  int h1_to_h2_gap = 190;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #0.52 clk = ~clk;

  // estimator ports
  logic [3:0]       coarse_peak = '0;
  logic [3:0]       coarse_eof = '0;
  logic [3:0][15:0] coarse_index = '0;
  logic [3:0][23:0] coarse_product_i = '0;
  logic [3:0][23:0] coarse_product_q = '0;
  logic             cef_phase_valid = 1'b0;
  logic [19:0]      cef_phase = '0;
  logic [3:0]       resp_valid = '0;
  logic [3:0]       resp_last = '0;
  logic [3:0]       resp_second = '0;
  logic [3:0][5:0]  resp_address = '0;
  logic [3:0][63:0] resp_data = '0;
  logic             mismatch = 1'b0;
  logic [3:1][14:0] chain_offset = '0;
  logic [17:0]      energy = '0;
  logic [7:0]       control_hold = 8'd0;
  logic             control_enable = 1'b1;
  logic [7:0]       control_threshold = 8'd64;
  logic             store_request = 1'b0;
  logic [1:0]       store_chain = '0;
  logic [6:0]       store_word = '0;

  logic             coarse_load;
  logic [19:0]      coarse_step;
  logic [3:0][15:0] cef_start;
  logic             resp_ack;
  logic             derot_load;
  logic [19:0]      derot_step;
  logic [19:0]      derot_phase;
  logic [3:0][15:0] derot_index;
  logic             cfg_enable;
  logic [7:0]       cfg_threshold;
  logic             est_coarse_valid;
  logic [19:0]      est_coarse_step;
  logic             est_valid;
  logic             est_invalid;
  logic [19:0]      est_step;
  logic [19:0]      est_phase;
  logic [15:0]      est_index;
  logic [15:0]      est_cef_start;
  logic [15:0]      est_timing;
  logic             busy;
  logic [1:0]       state;
  logic             hold;
  logic             event_timeout;
  logic             event_capture_timeout;
  logic             event_ignored;
  logic             event_packet;
  logic             store_done;
  logic             store_retry;
  logic [63:0]      store_data;

  joint_estimator u_dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
    .coarse_peak       (coarse_peak),
    .coarse_eof        (coarse_eof),
    .coarse_index      (coarse_index),
    .coarse_product_i  (coarse_product_i),
    .coarse_product_q  (coarse_product_q),
    .cef_phase_valid   (cef_phase_valid),
    .cef_phase         (cef_phase),
    .resp_valid        (resp_valid),
    .resp_last         (resp_last),
    .resp_second       (resp_second),
    .resp_address      (resp_address),
    .resp_data         (resp_data),
    .mismatch          (mismatch),
    .chain_offset      (chain_offset),
    .sample_valid      (1'b1),
    .energy            (energy),
    .control_enable    (control_enable),
    .control_threshold (control_threshold),
    .control_hold      (control_hold),
    .coarse_load       (coarse_load),
    .coarse_step       (coarse_step),
    .cef_start         (cef_start),
    .resp_ack          (resp_ack),
    .derot_load        (derot_load),
    .derot_step        (derot_step),
    .derot_phase       (derot_phase),
    .derot_index       (derot_index),
    .cfg_enable        (cfg_enable),
    .cfg_threshold     (cfg_threshold),
    .est_coarse_valid  (est_coarse_valid),
    .est_coarse_step   (est_coarse_step),
    .est_valid         (est_valid),
    .est_invalid       (est_invalid),
    .est_step          (est_step),
    .est_phase         (est_phase),
    .est_index         (est_index),
    .est_cef_start     (est_cef_start),
    .est_timing        (est_timing),
    .busy              (busy),
    .state             (state),
    .hold              (hold),
    .event_timeout     (event_timeout),
    .event_capture_timeout (event_capture_timeout),
    .event_ignored     (event_ignored),
    .event_packet      (event_packet),
    .store_request     (store_request),
    .store_chain       (store_chain),
    .store_word        (store_word),
    .store_done        (store_done),
    .store_retry       (store_retry),
    .store_data        (store_data)
  );

  // checks
  int  errors = 0;
  int  checks = 0;
  int  cycle = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // edge monitor: each posedge sees the values that stood in the cycle before it
  int  coarse_load_cycle = -1;
  int  est_coarse_valid_cycle = -1;
  int  derot_load_cycle = -1;
  int  est_valid_cycle = -1;
  int  resp_ack_count = 0;
  int  ignored_count = 0;
  int  ignored_cycles [$];
  int  timeout_count = 0;
  int  timeout_cycle = -1;
  int  capture_timeout_count = 0;
  int  hold_cycles = 0;
  int  chains_apart = 0;
  int  hold_start = -1;
  int  packet_count = 0;
  int  last_h2_cycle = -1;
  int  write_during_pass = 0;
  logic [19:0] step_at_load;
  logic [15:0] start_at_load;
  logic [19:0] derot_step_seen;
  logic [19:0] derot_phase_seen;
  logic [15:0] derot_index_seen;

  always @(posedge clk) begin
    cycle++;
    if (coarse_load) begin
      coarse_load_cycle = cycle;
      step_at_load = coarse_step;
      start_at_load = cef_start[0];
      for (int chain = 1; chain < 4; chain++)
        if (cef_start[chain] != cef_start[0] + {chain_offset[chain], 1'b0}) chains_apart++;
    end
    if (est_coarse_valid) est_coarse_valid_cycle = cycle;
    if (derot_load) begin
      derot_load_cycle = cycle;
      derot_step_seen = derot_step;
      derot_phase_seen = derot_phase;
      derot_index_seen = derot_index[0];
      for (int chain = 1; chain < 4; chain++)
        if (derot_index[chain] != derot_index[0] + {chain_offset[chain], 1'b0}) chains_apart++;
    end
    if (est_valid) est_valid_cycle = cycle;
    if (resp_ack) resp_ack_count++;
    if (event_ignored) begin
      ignored_count++;
      ignored_cycles.push_back(cycle);
    end
    if (event_capture_timeout) capture_timeout_count++;
    if (hold) hold_cycles++;
    if (event_timeout) begin
      timeout_count++;
      timeout_cycle = cycle;
    end
    if (event_packet) packet_count++;
    if (|(resp_valid & resp_last & resp_second)) last_h2_cycle = cycle;
    if (|resp_valid && u_dut.pass_active) write_during_pass++;
  end

  // stimulus tasks, all at the falling edge
  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic peak(input logic [3:0] chains);
    coarse_peak = chains;
    @(negedge clk);
    coarse_peak = '0;
  endtask

  // reference model of a packet
  real         coarse_angle;
  real         product_magnitude [4];
  real         product_phase [4];
  logic [15:0] eof_index [4];
  int          eof_delay [4];
  real         delay_samples;
  real         residual_units;
  real         chain_gain [4];
  real         chain_phase [4];
  logic [63:0] h1_word [4][64];
  logic [63:0] h2_word [4][64];
  logic [19:0] reference_phase;

  function automatic int quantize(input real value);
    int result;
    result = int'($floor(value + 0.5));
    if (result > 32767) result = 32767;
    if (result < -32768) result = -32768;
    return result;
  endfunction

  function automatic real wrapped(input real difference);
    real value;
    value = difference;
    while (value >= TURN / 2.0) value = value - TURN;
    while (value < -TURN / 2.0) value = value + TURN;
    return value;
  endfunction

  // cordic bound of n iterations at a magnitude, as in the cordic bench
  function automatic real bound(input int iterations, input real magnitude);
    return $atan(2.0 ** (1 - iterations)) / (2.0 * PI) * TURN
         + real'(iterations + 3) / magnitude / (2.0 * PI) * TURN + real'(iterations) / 2.0;
  endfunction

  function automatic int signed20(input logic [19:0] value);
    return int'($signed(value));
  endfunction

  // H(k) of chain c is g e^(j p) m(k) e^(-j 2 pi f tau / 128), f the signed bin, and H2 is H1 turned by
  // the residual over 512 samples
  task automatic build_responses();
    real magnitude;
    real phase;
    int  bin;
    int  frequency;
    int  low_i;
    int  low_q;
    int  high_i;
    int  high_q;
    for (int chain = 0; chain < 4; chain++) begin
      for (int word = 0; word < 64; word++) begin
        for (int second = 0; second < 2; second++) begin
          int values [4];
          for (int lane = 0; lane < 2; lane++) begin
            bin = word + 64 * lane;
            frequency = bin < 64 ? bin : bin - 128;
            magnitude = chain_gain[chain] * (0.6 + 0.4 * real'($urandom_range(0, 1000)) / 1000.0);
            phase = chain_phase[chain] - 2.0 * PI * real'(frequency) * delay_samples / 128.0;
            if (second == 1) phase = phase + 2.0 * PI * residual_units * 512.0 / TURN;
            values[2 * lane] = quantize(magnitude * $cos(phase));
            values[2 * lane + 1] = quantize(magnitude * $sin(phase));
          end
          low_i = values[0];
          low_q = values[1];
          high_i = values[2];
          high_q = values[3];
          if (second == 0) begin
            h1_word[chain][word] = {16'(high_q), 16'(high_i), 16'(low_q), 16'(low_i)};
          end else begin
            h2_word[chain][word] = {16'(high_q), 16'(high_i), 16'(low_q), 16'(low_i)};
          end
        end
      end
    end
  endtask

  function automatic real bin_i(input logic [63:0] word, input int lane);
    return real'($signed(word[32 * lane +: 16]));
  endfunction

  function automatic real bin_q(input logic [63:0] word, input int lane);
    return real'($signed(word[32 * lane + 16 +: 16]));
  endfunction

  // sums of the stored 16-bit responses, as the specification defines them
  task automatic reference_sums(output real cross_angle, output real slope_angle);
    real cross_i;
    real cross_q;
    real slope_i;
    real slope_q;
    real ui;
    real uq;
    real vi;
    real vq;
    cross_i = 0.0;
    cross_q = 0.0;
    slope_i = 0.0;
    slope_q = 0.0;
    for (int chain = 0; chain < 4; chain++) begin
      for (int bin = 0; bin < 128; bin++) begin
        int next;
        next = (bin + 1) % 128;
        ui = bin_i(h2_word[chain][bin % 64], bin / 64);
        uq = bin_q(h2_word[chain][bin % 64], bin / 64);
        vi = bin_i(h1_word[chain][bin % 64], bin / 64);
        vq = bin_q(h1_word[chain][bin % 64], bin / 64);
        cross_i += ui * vi + uq * vq;
        cross_q += uq * vi - ui * vq;
        if (bin != 63) begin
          for (int second = 0; second < 2; second++) begin
            if (second == 0) begin
              ui = bin_i(h1_word[chain][next % 64], next / 64);
              uq = bin_q(h1_word[chain][next % 64], next / 64);
              vi = bin_i(h1_word[chain][bin % 64], bin / 64);
              vq = bin_q(h1_word[chain][bin % 64], bin / 64);
            end else begin
              ui = bin_i(h2_word[chain][next % 64], next / 64);
              uq = bin_q(h2_word[chain][next % 64], next / 64);
              vi = bin_i(h2_word[chain][bin % 64], bin / 64);
              vq = bin_q(h2_word[chain][bin % 64], bin / 64);
            end
            slope_i += ui * vi + uq * vq;
            slope_q += uq * vi - ui * vq;
          end
        end
      end
    end
    cross_angle = $atan2(cross_q, cross_i) / (2.0 * PI) * TURN;
    slope_angle = $atan2(slope_q, slope_i) / (2.0 * PI) * TURN;
  endtask

  // the same sums at the multiplier precision, exactly as the estimator forms them: the upper 10 bits
  // of each component and a one below them
  function automatic longint operand(input logic [15:0] component);
    return 2 * longint'($signed(component[15:6])) + 1;
  endfunction

  task automatic exact_sums(output longint cross_i, output longint cross_q, output longint slope_i, output longint slope_q);
    longint a;
    longint b;
    longint c;
    longint d;
    logic [63:0] later;
    logic [63:0] earlier;
    cross_i = 0;
    cross_q = 0;
    slope_i = 0;
    slope_q = 0;
    for (int chain = 0; chain < 4; chain++) begin
      for (int bin = 0; bin < 128; bin++) begin
        int next;
        next = (bin + 1) % 128;
        later = h2_word[chain][bin % 64];
        earlier = h1_word[chain][bin % 64];
        a = operand(later[32 * (bin / 64) +: 16]);
        b = operand(later[32 * (bin / 64) + 16 +: 16]);
        c = operand(earlier[32 * (bin / 64) +: 16]);
        d = operand(earlier[32 * (bin / 64) + 16 +: 16]);
        cross_i += a * c + b * d;
        cross_q += b * c - a * d;
        if (bin != 63) begin
          for (int second = 0; second < 2; second++) begin
            later = (second != 0) ? h2_word[chain][next % 64] : h1_word[chain][next % 64];
            earlier = (second != 0) ? h2_word[chain][bin % 64] : h1_word[chain][bin % 64];
            a = operand(later[32 * (next / 64) +: 16]);
            b = operand(later[32 * (next / 64) + 16 +: 16]);
            c = operand(earlier[32 * (bin / 64) +: 16]);
            d = operand(earlier[32 * (bin / 64) + 16 +: 16]);
            slope_i += a * c + b * d;
            slope_q += b * c - a * d;
          end
        end
      end
    end
  endtask

  // the accumulators as they stand when the normalization starts
  logic [31:0] sums_seen [4];
  logic        normalize_before;

  always @(posedge clk) begin
    if (u_dut.normalize_active && !normalize_before) begin
      sums_seen[0] = u_dut.cross_real;
      sums_seen[1] = u_dut.cross_imag;
      sums_seen[2] = u_dut.slope_real;
      sums_seen[3] = u_dut.slope_imag;
    end
    normalize_before = u_dut.normalize_active;
  end

  function automatic logic [5:0] reversed(input int value);
    logic [5:0] bits;
    bits = 6'(value);
    return {bits[0], bits[1], bits[2], bits[3], bits[4], bits[5]};
  endfunction

  // one response stream of every chain, in bit-reversed word order; chain c starts skew[c] cycles late
  task automatic stream(input bit second, input int skew [4]);
    for (int slot = 0; slot < 66; slot++) begin
      for (int chain = 0; chain < 4; chain++) begin
        int word;
        word = slot - skew[chain];
        if (word >= 0 && word < 64) begin
          resp_valid[chain] = 1'b1;
          resp_last[chain] = (word == 63);
          resp_second[chain] = second;
          resp_address[chain] = reversed(word);
          resp_data[chain] = second ? h2_word[chain][reversed(word)] : h1_word[chain][reversed(word)];
        end else begin
          resp_valid[chain] = 1'b0;
          resp_last[chain] = 1'b0;
          resp_second[chain] = 1'b0;
          resp_address[chain] = '0;
          resp_data[chain] = '0;
        end
      end
      @(negedge clk);
    end
    resp_valid = '0;
    resp_last = '0;
  endtask

  // the products of the chains, each with its own small phase error
  task automatic set_products();
    for (int chain = 0; chain < 4; chain++) begin
      coarse_product_i[chain] = 24'(int'($floor(product_magnitude[chain] * $cos(product_phase[chain]) + 0.5)));
      coarse_product_q[chain] = 24'(int'($floor(product_magnitude[chain] * $sin(product_phase[chain]) + 0.5)));
      coarse_index[chain] = eof_index[chain];
    end
  endtask

  // end-of-field flags: chain c flags eof_delay[c] cycles after the first, or never when negative
  task automatic end_of_field(output int flag_cycle);
    int latest;
    latest = 0;
    for (int chain = 0; chain < 4; chain++) if (eof_delay[chain] > latest) latest = eof_delay[chain];
    set_products();
    for (int offset = 0; offset <= latest; offset++) begin
      for (int chain = 0; chain < 4; chain++) coarse_eof[chain] = (eof_delay[chain] == offset);
      if (offset == 0) flag_cycle = cycle + 1;
      @(negedge clk);
    end
    coarse_eof = '0;
  endtask

  // the vector that the cordic takes for the chains that flag in the cycle of the first flag or the four
  // after it: the sum of the products without their low eight bits, without its own low two bits
  task automatic coarse_vector(output real x, output real y);
    int sum_i;
    int sum_q;
    sum_i = 0;
    sum_q = 0;
    for (int chain = 0; chain < 4; chain++) begin
      if (eof_delay[chain] >= 0 && eof_delay[chain] <= 4) begin
        sum_i += int'($signed(coarse_product_i[chain][23:8]));
        sum_q += int'($signed(coarse_product_q[chain][23:8]));
      end
    end
    x = real'(sum_i >>> 2);
    y = real'(sum_q >>> 2);
  endtask

  // a whole packet, from its peaks to the arming
  task automatic run_packet(input string name, input bit with_mismatch, input bit with_extras);
    int  flag_cycle;
    int  first_chain;
    int  skew [4];
    int  ignored_before;
    int  latest_delay;
    string ignored_expected;
    string ignored_seen;
    int  acks_before;
    int  packets_before;
    int  latency;
    real coarse_expected;
    real coarse_x;
    real coarse_y;
    int  coarse_tolerance;
    real exact_cross;
    real exact_slope;
    real cross_angle;
    real slope_angle;
    int  step_expected;
    int  residual_expected;
    int  residual_seen;
    int  timing_expected;
    logic [15:0] start_expected;
    logic [15:0] index_expected;
    logic [19:0] phase_expected;
    logic [7:0]  threshold_before;
    longint      exact_cross_i;
    longint      exact_cross_q;
    longint      exact_slope_i;
    longint      exact_slope_q;

    $display("packet %s: coarse %0.1f deg, delay %0.3f samples, residual %0.2f units", name,
             coarse_angle * 180.0 / PI, delay_samples, residual_units);
    ignored_before = ignored_count;
    acks_before = resp_ack_count;
    packets_before = packet_count;

    // peaks of the train, then the end of the field
    for (int period = 0; period < 6; period++) begin
      peak(4'b1111);
      idle_cycles(100);
    end
    check(state == 2'd1 && busy, {name, ": waiting after the peaks"});
    threshold_before = cfg_threshold;

    ignored_cycles.delete();
    end_of_field(flag_cycle);
    coarse_vector(coarse_x, coarse_y);
    coarse_expected = $atan2(coarse_y, coarse_x) / (2.0 * PI) * TURN;
    coarse_tolerance = int'($floor(bound(8, $sqrt(coarse_x * coarse_x + coarse_y * coarse_y)) / 128.0)) + 1;
    first_chain = 3;
    for (int chain = 3; chain >= 0; chain--) if (eof_delay[chain] == 0) first_chain = chain;
    start_expected = eof_index[first_chain] + 16'd1 - (first_chain == 0 ? 16'd0 : {chain_offset[first_chain], 1'b0});

    idle_cycles(14);
    check(coarse_load_cycle == flag_cycle + 11,
          $sformatf("%s: coarse load %0d cycles after the flags, expected 11", name, coarse_load_cycle - flag_cycle));
    check(est_coarse_valid_cycle == coarse_load_cycle + 2,
          $sformatf("%s: est_coarse_valid %0d cycles after the load, expected 2", name, est_coarse_valid_cycle - coarse_load_cycle));
    step_expected = int'($floor(coarse_expected / 128.0 + 0.5));
    check((signed20(step_at_load) - step_expected) <= coarse_tolerance && (step_expected - signed20(step_at_load)) <= coarse_tolerance,
          $sformatf("%s: coarse step %0d, expected %0d within %0d", name, signed20(step_at_load), step_expected, coarse_tolerance));
    check(est_coarse_step == step_at_load, {name, ": est_coarse_step holds the loaded step"});
    check(start_at_load == start_expected,
          $sformatf("%s: cef_start %0d, expected %0d", name, start_at_load, start_expected));
    check(state == 2'd2, {name, ": capturing after the coarse load"});
    // Flags in the cycle of the first and the four after it end one field, since a chain reached one
    // sample later than another can flag a pair later, and lags of one cycle either way add two. Each
    // later cycle that carries a flag strobes event_ignored, seen two edges after the flag enters.
    latest_delay = 0;
    for (int chain = 0; chain < 4; chain++) if (eof_delay[chain] > latest_delay) latest_delay = eof_delay[chain];
    if (latest_delay >= 2) begin
      ignored_expected = "";
      ignored_seen = "";
      for (int offset = 5; offset <= latest_delay; offset++) begin
        if (eof_delay[0] == offset || eof_delay[1] == offset || eof_delay[2] == offset || eof_delay[3] == offset)
          ignored_expected = $sformatf("%s %0d", ignored_expected, offset);
      end
      foreach (ignored_cycles[i]) ignored_seen = $sformatf("%s %0d", ignored_seen, ignored_cycles[i] - flag_cycle - 2);
      check(ignored_seen == ignored_expected,
            $sformatf("%s: flags counted as ignored at {%s } cycles after the first, expected {%s }", name,
                      ignored_seen, ignored_expected));
      ignored_before = ignored_count;
    end
    $display("  coarse step %0d (expected %0d within %0d), cef_start %0d", signed20(step_at_load), step_expected,
             coarse_tolerance, start_at_load);

    // the phase at cef sample 640, then the streams
    idle_cycles(200);
    reference_phase = 20'($urandom);
    cef_phase = reference_phase;
    cef_phase_valid = 1'b1;
    @(negedge clk);
    cef_phase_valid = 1'b0;
    cef_phase = '0;

    if (with_extras) begin
      // a late end of field, a store read and a configuration change while capturing
      control_threshold = ~threshold_before;
      coarse_eof = 4'b0100;
      @(negedge clk);
      coarse_eof = '0;
      idle_cycles(3);
      check(ignored_count == ignored_before + 1, {name, ": an end of field while capturing is ignored"});
      ignored_before = ignored_count;
      store_chain = 2'd1;
      store_word = 7'd5;
      store_request = 1'b1;
      @(negedge clk);
      store_request = 1'b0;
      for (int wait_cycle = 0; wait_cycle < STORE_LIMIT && !store_done; wait_cycle++) @(negedge clk);
      check(store_done && store_retry, {name, ": a store read while capturing is refused"});
      check(cfg_threshold == threshold_before, {name, ": the threshold holds during the packet"});
    end
    if (with_mismatch) begin
      idle_cycles(17);
      mismatch = 1'b1;
      @(negedge clk);
      mismatch = 1'b0;
    end

    build_responses();
    for (int chain = 0; chain < 4; chain++) skew[chain] = with_extras ? chain % 2 : 0;
    idle_cycles(100);
    stream(1'b0, skew);
    idle_cycles(h1_to_h2_gap);
    stream(1'b1, skew);

    // the arming
    for (int wait_cycle = 0; wait_cycle < 600 && est_valid_cycle <= last_h2_cycle; wait_cycle++) @(negedge clk);
    idle_cycles(2);
    latency = derot_load_cycle - last_h2_cycle;
    $display("  estimation: derot_load %0d cycles after the last H2 word", latency);
    check(resp_ack_count == acks_before + 1, {name, ": resp_ack strobed once"});
    check(est_valid_cycle == derot_load_cycle + 1, {name, ": est_valid one edge after derot_load"});
    check(packet_count == packets_before + 1, {name, ": event_packet with the arming"});
    check(state == 2'd0 && !busy, {name, ": idle after the arming"});
    check(est_invalid == 1'b0, {name, ": est_invalid is a strobe with est_valid"});

    exact_sums(exact_cross_i, exact_cross_q, exact_slope_i, exact_slope_q);
    check(sums_seen[0] == 32'(exact_cross_i) && sums_seen[1] == 32'(exact_cross_q),
          $sformatf("%s: cross sum %0d %0d, expected %0d %0d", name, $signed(sums_seen[0]), $signed(sums_seen[1]), exact_cross_i, exact_cross_q));
    check(sums_seen[2] == 32'(exact_slope_i) && sums_seen[3] == 32'(exact_slope_q),
          $sformatf("%s: slope sum %0d %0d, expected %0d %0d", name, $signed(sums_seen[2]), $signed(sums_seen[3]), exact_slope_i, exact_slope_q));
    reference_sums(cross_angle, slope_angle);
    exact_cross = $atan2(real'(exact_cross_q), real'(exact_cross_i)) / (2.0 * PI) * TURN;
    exact_slope = $atan2(real'(exact_slope_q), real'(exact_slope_i)) / (2.0 * PI) * TURN;
    residual_expected = int'($floor(exact_cross / 512.0 + 0.5));
    timing_expected = int'($floor(-exact_slope / 128.0 + 0.5));
    residual_seen = signed20(derot_step_seen) - signed20(step_at_load);
    check(residual_seen - residual_expected <= RESIDUAL_TOLERANCE && residual_expected - residual_seen <= RESIDUAL_TOLERANCE,
          $sformatf("%s: residual %0d, expected %0d", name, residual_seen, residual_expected));
    check(int'($signed(est_timing)) - timing_expected <= TIMING_TOLERANCE && timing_expected - int'($signed(est_timing)) <= TIMING_TOLERANCE,
          $sformatf("%s: timing %0d, expected %0d", name, $signed(est_timing), timing_expected));
    index_expected = (start_expected - 16'd256) & 16'hfffe;
    phase_expected = reference_phase - 20'(derot_step_seen * (20'd896 + 20'(start_expected[0])));
    check(derot_index_seen == index_expected, $sformatf("%s: T %0d, expected %0d", name, derot_index_seen, index_expected));
    check(derot_phase_seen == phase_expected,
          $sformatf("%s: start phase %0d, expected %0d", name, derot_phase_seen, phase_expected));
    check(est_step == derot_step_seen && est_phase == derot_phase_seen && est_index == derot_index_seen,
          {name, ": est_* hold the armed values"});
    check(est_cef_start == start_expected, {name, ": est_cef_start"});
    check(write_during_pass == 0, {name, ": no stream word arrives during a read pass"});
    $display("  residual %0d (expected %0d, 16-bit sums %0.2f, true %0.2f), timing %0d (expected %0d, 16-bit sums %0.1f, true %0.1f)",
             residual_seen, residual_expected, cross_angle / 512.0, residual_units, $signed(est_timing), timing_expected,
             -slope_angle / 128.0, 64.0 * delay_samples);
    $display("  T %0d, start phase %0d", derot_index_seen, derot_phase_seen);
    if (with_extras) begin
      idle_cycles(2);
      check(cfg_threshold == control_threshold, {name, ": the threshold is taken while idle"});
      control_threshold = threshold_before;
    end
  endtask

  // a packet with its mismatch strobe: est_invalid comes with est_valid
  logic invalid_seen;

  always @(posedge clk) begin
    if (est_valid) invalid_seen = est_invalid;
  end

  // store reads of the responses of the last packet
  task automatic store_reads();
    int latency;
    for (int trial = 0; trial < 16; trial++) begin
      int chain;
      int word;
      logic [63:0] expected;
      chain = $urandom_range(0, 3);
      word = $urandom_range(0, 127);
      expected = word < 64 ? h1_word[chain][word] : h2_word[chain][word - 64];
      store_chain = 2'(chain);
      store_word = 7'(word);
      store_request = 1'b1;
      @(negedge clk);
      store_request = 1'b0;
      latency = 1;
      while (!store_done && latency < STORE_LIMIT) begin
        @(negedge clk);
        latency++;
      end
      check(store_done && !store_retry, "a store read while idle is answered");
      check(store_data == expected, $sformatf("store word %0d of chain %0d", word, chain));
      @(negedge clk);
    end
    $display("store reads answered %0d cycles after the request", latency);
  endtask

  initial begin
    int first_peak;
    int seen;
    int quiet;

    if ($value$plusargs("gap=%d", h1_to_h2_gap)) $display("streams %0d cycles apart", h1_to_h2_gap);

    // reset: every estimate and status zero, the configuration copied while idle
    repeat (6) @(negedge clk);
    check(est_coarse_valid == 1'b0 && est_valid == 1'b0 && est_invalid == 1'b0, "no strobe in reset");
    check(!$isunknown({coarse_load, resp_ack, derot_load, cfg_enable, cfg_threshold, est_coarse_valid, est_valid,
                       est_invalid, busy, state, hold, event_timeout, event_capture_timeout, event_ignored, event_packet,
                       store_done, store_retry}),
          "no control output unknown in reset");
    reset_n = 1'b1;
    idle_cycles(3);
    check(est_coarse_step == '0 && est_step == '0 && est_phase == '0 && est_index == '0 &&
          est_cef_start == '0 && est_timing == '0, "estimates zero after reset");
    check(state == 2'd0 && !busy && !event_timeout && !event_ignored && !event_packet, "idle after reset");
    check(cfg_enable == 1'b1 && cfg_threshold == 8'd64, "configuration copied while idle");

    // detection disabled: a peak leaves the sequencer idle
    control_enable = 1'b0;
    idle_cycles(3);
    peak(4'b0010);
    idle_cycles(4);
    check(state == 2'd0, "a peak with detection disabled is ignored");
    control_enable = 1'b1;
    idle_cycles(3);

    // one peak: waiting for exactly the window, then idle without a timeout
    peak(4'b0001);
    first_peak = cycle;
    seen = 0;
    while (state != 2'd0 || seen == 0) begin
      if (state == 2'd1) seen++;
      @(negedge clk);
      if (seen > WINDOW_CYCLES + 10) break;
    end
    check(seen == WINDOW_CYCLES, $sformatf("waiting lasts %0d cycles after a lone peak, expected %0d", seen, WINDOW_CYCLES));
    check(timeout_count == 0, "a broken train is not a timeout");

    // a train of peaks without an end of field: timeout 1,280 cycles after the first peak
    peak(4'b1000);
    first_peak = cycle;
    seen = 0;
    while (timeout_count == 0 && seen < TIMEOUT_CYCLES + 200) begin
      if (seen % 100 == 99) begin
        peak(4'b1000);
        seen++;
      end else begin
        @(negedge clk);
      end
      seen++;
    end
    check(timeout_count == 1, "timeout strobed once");
    check(timeout_cycle - first_peak == TIMEOUT_CYCLES + 2,
          $sformatf("timeout %0d cycles after the first peak at the inputs, expected %0d", timeout_cycle - first_peak, TIMEOUT_CYCLES + 2));
    check(state == 2'd0, "idle after the timeout");
    idle_cycles(WINDOW_CYCLES + 10);

    // packet A: chains 0 and 2 flag first, chain 1 one cycle late with a product 20 degrees apart,
    // chain 3 two cycles late with a product that turns the step, so that the step shows it summed
    coarse_angle = 73.0 * PI / 180.0;
    for (int chain = 0; chain < 4; chain++) begin
      product_magnitude[chain] = 1500000.0 + 1000000.0 * chain;
      product_phase[chain] = coarse_angle + (real'($urandom_range(0, 400)) - 200.0) / 100.0 * PI / 180.0;
      eof_index[chain] = 16'd40000 + 16'(chain);
      chain_gain[chain] = 14000.0 + 3000.0 * chain;
      chain_phase[chain] = 2.0 * PI * real'($urandom_range(0, 999)) / 1000.0;
    end
    product_magnitude[1] = 4000000.0;
    product_phase[1] = coarse_angle + 20.0 * PI / 180.0;
    product_magnitude[3] = 8000000.0;
    product_phase[3] = coarse_angle + PI / 2.0;
    eof_delay = '{0, 1, 0, 2};
    delay_samples = 3.37;
    residual_units = 41.3;
    run_packet("A", 1'b0, 1'b1);
    check(invalid_seen == 1'b0, "A: est_invalid low without a mismatch");
    store_reads();

    // packet B: all chains at once, odd start, negative offsets, a mismatch within the packet
    coarse_angle = -151.0 * PI / 180.0;
    for (int chain = 0; chain < 4; chain++) begin
      product_magnitude[chain] = 3000000.0;
      product_phase[chain] = coarse_angle + (real'($urandom_range(0, 200)) - 100.0) / 100.0 * PI / 180.0;
      eof_index[chain] = 16'd100;
      chain_gain[chain] = 20000.0 - 2500.0 * chain;
      chain_phase[chain] = 2.0 * PI * real'($urandom_range(0, 999)) / 1000.0;
    end
    eof_delay = '{0, 0, 0, 0};
    delay_samples = -5.81;
    residual_units = -77.6;
    run_packet("B", 1'b1, 1'b0);
    check(invalid_seen == 1'b1, "B: est_invalid with est_valid after a mismatch");

    // packets C to F: coarse angles in every quadrant and random carrier offsets, and chain offsets of
    // one pair either way, 2,104 pairs and random ones, modulo the 15 bits of a pair index
    for (int packet = 0; packet < 4; packet++) begin
      if (packet == 0)
        chain_offset = {15'd2104, 15'h7fff, 15'd1};
      else
        chain_offset = {15'($urandom), 15'($urandom), 15'($urandom)};
      coarse_angle = (-170.0 + 95.0 * packet + real'($urandom_range(0, 20))) * PI / 180.0;
      for (int chain = 0; chain < 4; chain++) begin
        product_magnitude[chain] = 400000.0 + real'($urandom_range(0, 4000000));
        product_phase[chain] = coarse_angle + (real'($urandom_range(0, 400)) - 200.0) / 100.0 * PI / 180.0;
        eof_index[chain] = 16'($urandom);
        chain_gain[chain] = 6000.0 + real'($urandom_range(0, 20000));
        chain_phase[chain] = 2.0 * PI * real'($urandom_range(0, 999)) / 1000.0;
        eof_delay[chain] = $urandom_range(0, 1);
      end
      eof_delay[$urandom_range(0, 3)] = 0;
      delay_samples = (real'($urandom_range(0, 1600)) - 800.0) / 100.0;
      residual_units = (real'($urandom_range(0, 2000)) - 1000.0) / 10.0;
      $display("chain offsets %0d %0d %0d", chain_offset[1], chain_offset[2], chain_offset[3]);
      run_packet($sformatf("%c", 8'd67 + 8'(packet)), 1'b0, 1'b0);
      check(invalid_seen == 1'b0, "est_invalid low without a mismatch");
    end
    chain_offset = '0;

    // payload hold at a steady energy: it lasts exactly the limit in units of 8,192 valid pairs, a
    // peak during it starts no packet, and a fall of the energy ends it at once
    check(hold_cycles == 0, "no payload hold while the limit is zero");
    energy = 18'd4000;
    control_hold = 8'd1;
    idle_cycles(200);
    run_packet("H", 1'b0, 1'b0);
    hold_start = derot_load_cycle;
    check(hold == 1'b1, "H: payload hold after the arming");
    idle_cycles(100);
    peak(4'b0100);
    idle_cycles(4);
    check(state == 2'd0 && !busy, "H: a peak during the payload hold starts no packet");
    while (hold && cycle - hold_start < 20000) @(negedge clk);
    $display("  payload hold ended %0d cycles after derot_load, held for %0d valid pairs", cycle - hold_start, hold_cycles);
    check(hold_cycles == 8192, $sformatf("H: payload hold of %0d valid pairs, expected the limit of 8,192", hold_cycles));
    check(cycle - hold_start >= 8192 && cycle - hold_start <= 8196,
          $sformatf("H: payload hold ended %0d cycles after derot_load, expected the limit of 8,192", cycle - hold_start));
    control_hold = 8'd2;
    idle_cycles(200);
    hold_cycles = 0;
    run_packet("J", 1'b0, 1'b0);
    hold_start = derot_load_cycle;
    while (hold && cycle - hold_start < 40000) @(negedge clk);
    $display("  payload hold ended %0d cycles after derot_load, held for %0d valid pairs", cycle - hold_start, hold_cycles);
    check(hold_cycles == 16384, $sformatf("J: payload hold of %0d valid pairs, expected the limit of 16,384", hold_cycles));
    control_hold = 8'd255;
    idle_cycles(200);
    run_packet("I", 1'b0, 1'b0);
    check(hold == 1'b1, "I: payload hold after the arming");
    idle_cycles(300);
    energy = 18'd0;
    idle_cycles(4);
    check(hold == 1'b0, "I: a fall of the energy ends the payload hold");

    // packet K: chain 1 flags first, chain 0 one cycle late, chain 2 two cycles late with a product
    // that turns the step, and chain 3 three cycles late with a product that turns it the other way, so
    // that the step shows both summed
    control_hold = 8'd0;
    idle_cycles(200);
    coarse_angle = -38.0 * PI / 180.0;
    for (int chain = 0; chain < 4; chain++) begin
      product_magnitude[chain] = 2000000.0 + 500000.0 * chain;
      product_phase[chain] = coarse_angle + (real'($urandom_range(0, 400)) - 200.0) / 100.0 * PI / 180.0;
      eof_index[chain] = 16'd21000 + 16'(3 * chain);
      chain_gain[chain] = 9000.0 + 4000.0 * chain;
      chain_phase[chain] = 2.0 * PI * real'($urandom_range(0, 999)) / 1000.0;
    end
    product_magnitude[2] = 6000000.0;
    product_phase[2] = coarse_angle + 70.0 * PI / 180.0;
    product_magnitude[3] = 8000000.0;
    product_phase[3] = coarse_angle - 100.0 * PI / 180.0;
    eof_delay = '{1, 0, 2, 3};
    delay_samples = -2.64;
    residual_units = 63.9;
    run_packet("K", 1'b0, 1'b0);
    check(invalid_seen == 1'b0, "K: est_invalid low without a mismatch");

    // packet L: chain 2 flags first, chain 0 four cycles late with a product that turns the step, so that
    // the step shows it summed, and chain 1 five cycles late with a product that would turn it the other
    // way if it were summed; chain 1's flag counts as ignored, and chain 3 never flags
    idle_cycles(200);
    coarse_angle = 112.0 * PI / 180.0;
    for (int chain = 0; chain < 4; chain++) begin
      product_magnitude[chain] = 2500000.0 + 400000.0 * chain;
      product_phase[chain] = coarse_angle + (real'($urandom_range(0, 400)) - 200.0) / 100.0 * PI / 180.0;
      eof_index[chain] = 16'd30500 + 16'(5 * chain);
      chain_gain[chain] = 11000.0 + 2500.0 * chain;
      chain_phase[chain] = 2.0 * PI * real'($urandom_range(0, 999)) / 1000.0;
    end
    product_magnitude[0] = 7000000.0;
    product_phase[0] = coarse_angle + 60.0 * PI / 180.0;
    product_magnitude[1] = 8000000.0;
    product_phase[1] = coarse_angle - 90.0 * PI / 180.0;
    eof_delay = '{4, 5, 0, -1};
    delay_samples = 1.93;
    residual_units = -48.2;
    run_packet("L", 1'b0, 1'b0);
    check(invalid_seen == 1'b0, "L: est_invalid low without a mismatch");

    // a reset in the middle of a packet clears the estimates and the sequencer
    peak(4'b0001);
    idle_cycles(20);
    check(state == 2'd1, "waiting before the reset");
    reset_n = 1'b0;
    idle_cycles(3);
    reset_n = 1'b1;
    idle_cycles(2);
    check(state == 2'd0 && est_step == '0 && est_phase == '0 && est_index == '0 && est_timing == '0 &&
          est_coarse_step == '0 && est_cef_start == '0, "reset clears the sequencer and the estimates");

    // every chain gets chain zero's start and arming index moved by twice its offset, and every packet
    // streams H2 from all chains
    check(chains_apart == 0, $sformatf("%0d loads or armings with a chain index other than chain zero's plus its offset",
                                       chains_apart));
    check(capture_timeout_count == 0, "no capture timeout");

    quiet = 0;
    idle_cycles(10);
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #90000;
    $display("time-out at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
