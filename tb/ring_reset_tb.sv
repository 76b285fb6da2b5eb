`timescale 1ns / 1ps

module ring_reset_tb;

  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_OFFSET_NS = 7.03;
  localparam int  INITIAL_RESET = 40;
  localparam int  RING_FORWARD = 6;
  localparam int  RING_GAP = 6;
  localparam int  ATTEMPTS = 8;
  localparam logic [31:0] CONTROL_RESET = 32'h00FF_4001;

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
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "case_a";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = (test_name == "case_b" || test_name == "sweep_1ghz" || test_name == "status_1ghz"
                   || test_name == "pair_1ghz") ? 1.0 : 1.04;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ring clock, 20 ns. Its edges come 0.03 ns plus a multiple of 0.08 ns from clk edges at 1.04 ns and
  // 0.47 ns before them at 1.0 ns, so that they never meet.
  initial begin
    #(RING_OFFSET_NS);
    ring_clk = 1'b1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ports
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [19:0] scan_out;
  logic [3:0]  in_valid = '0;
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
    .scan_en          (1'b0),
    .scan_in          (20'b0),
    .scan_out         (scan_out),
    .in0_valid        (in_valid[0]),
    .in0_i            (24'b0),
    .in0_q            (24'b0),
    .in1_valid        (in_valid[1]),
    .in1_i            (24'b0),
    .in1_q            (24'b0),
    .in2_valid        (in_valid[2]),
    .in2_i            (24'b0),
    .in2_q            (24'b0),
    .in3_valid        (in_valid[3]),
    .in3_i            (24'b0),
    .in3_q            (24'b0),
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

  int errors = 0;
  int error_prints = 0;
  int edge_count = 0;
  int ring_edge = 0;

  task automatic fail(input string message);
    errors++;
    if (error_prints < 40) begin
      error_prints++;
      $display("ERROR cycle %0d: %s", edge_count, message);
    end
  endtask

  // Edge k of clk comes at (k - 0.5) periods and ring edge n at the offset plus n - 1 ring periods, so the
  // testbench places a reset against a ring edge before either comes.
  function automatic real clk_edge_ns(input int k);
    return (real'(k) - 0.5) * period_ns;
  endfunction

  function automatic real ring_edge_ns(input int n);
    return RING_OFFSET_NS + real'(n - 1) * RING_PERIOD_NS;
  endfunction

  // first clk edge at or after a time
  function automatic int clk_edge_at(input real time_ns);
    return int'($ceil(time_ns / period_ns + 0.5 - 1.0e-6));
  endfunction

  // Main reset. The port is driven after each edge for the next, so pulse_first is edge L, the first
  // edge that samples rst_n low, and pulse_first + pulse_width is the release R. The reset pair runs add
  // an earlier reset of the same width.
  int pulse_first = -1;
  int pulse_width = 0;
  int earlier_first = -1;

  // Chain valid bits, all four alike with chain zero low on one cycle in three, except that chain 1 drops
  // the pairs captured from drop_first for drop_length cycles.
  localparam int GAP_EVERY = 3;
  bit chain_drive = 1'b0;
  int drop_first = -1;
  int drop_length = 0;

  // status_mismatch as the testbench saw it at clk edges
  int mismatch_falls = 0;
  int mismatch_rises = 0;
  int mismatch_rise_edge = -1;
  logic mismatch_seen = 1'b0;

  always @(posedge clk) begin
    bit valid;
    edge_count++;
    if ($realtime < clk_edge_ns(edge_count) - 0.001 || $realtime > clk_edge_ns(edge_count) + 0.001)
      fail($sformatf("clk edge %0d at %.3f ns, expected %.3f ns", edge_count, $realtime, clk_edge_ns(edge_count)));
    if (edge_count > INITIAL_RESET + 8) begin
      if (status_mismatch !== 1'b0 && status_mismatch !== 1'b1)
        fail("status_mismatch unknown");
      if (mismatch_seen === 1'b0 && status_mismatch === 1'b1) begin
        mismatch_rises++;
        mismatch_rise_edge = edge_count;
      end
      if (mismatch_seen === 1'b1 && status_mismatch === 1'b0)
        mismatch_falls++;
    end
    mismatch_seen = status_mismatch;
    rst_n <= !(edge_count + 1 <= INITIAL_RESET
               || (pulse_first >= 0 && edge_count + 1 >= pulse_first && edge_count + 1 < pulse_first + pulse_width)
               || (earlier_first >= 0 && edge_count + 1 >= earlier_first
                   && edge_count + 1 < earlier_first + pulse_width));
    valid = chain_drive && (edge_count + 1) % GAP_EVERY != 0;
    in_valid <= {valid, valid,
                 valid && !(edge_count + 1 >= drop_first && edge_count + 1 < drop_first + drop_length), valid};
  end

  // ring side
  ring_message_t ring_history [64];
  int  ring_history_tag [64];
  bit  ring_schedule_valid [256];
  ring_message_t ring_schedule [256];
  int  ring_schedule_tag [256];
  int  ring_drive_tag = -1;
  bit  reply_ready [256];
  int  reply_outcome [256];
  logic [31:0] reply_data [256];
  int  next_tag = 0;
  int  watch_edge = -1;
  logic watch_mismatch;

  function automatic bit is_request(input ring_message_t message);
    return message.valid && message.node == 4'd1 && !message.done && !message.retry;
  endfunction

  always @(posedge ring_clk) begin
    ring_message_t entered;
    ring_message_t next_message;
    int tag;
    int outcome;
    ring_edge++;
    if ($realtime < ring_edge_ns(ring_edge) - 0.001 || $realtime > ring_edge_ns(ring_edge) + 0.001)
      fail($sformatf("ring edge %0d at %.3f ns, expected %.3f ns", ring_edge, $realtime, ring_edge_ns(ring_edge)));
    ring_history[ring_edge % 64] = ring_in;
    ring_history_tag[ring_edge % 64] = ring_drive_tag;
    if (ring_edge == watch_edge)
      watch_mismatch = status_mismatch;

    // the message that entered six cycles ago leaves, marked done or retry if it was a request for node 1
    if (ring_edge > RING_FORWARD + 4) begin
      entered = ring_history[(ring_edge - RING_FORWARD) % 64];
      tag = ring_history_tag[(ring_edge - RING_FORWARD) % 64];
      outcome = LOST;
      if (!entered.valid) begin
        if (ring_out.valid !== 1'b0)
          fail($sformatf("ring cycle %0d: message out without one in", ring_edge));
      end else if (ring_out.valid === 1'b1 && ring_out.write === entered.write && ring_out.node === entered.node
                   && ring_out.address === entered.address) begin
        if (!is_request(entered))
          outcome = ring_out === entered ? DONE : MALFORMED;
        else if (ring_out.done === 1'b1 && ring_out.retry === 1'b0)
          outcome = DONE;
        else if (ring_out.done === 1'b0 && ring_out.retry === 1'b1)
          outcome = RETRY;
        else
          outcome = MALFORMED;
      end else begin
        outcome = ring_out.valid === 1'b0 ? LOST : MALFORMED;
      end
      if (entered.valid && outcome != DONE && outcome != RETRY)
        fail($sformatf("ring cycle %0d: message %h %s, out %h", ring_edge, entered,
                       outcome == LOST ? "lost" : "not forwarded correctly", ring_out));
      if (tag >= 0) begin
        reply_outcome[tag % 256] = outcome;
        reply_data[tag % 256] = ring_out.data;
        reply_ready[tag % 256] = 1'b1;
      end
    end

    // next message and ring reset, captured at the next edge; ring_rst_n is sampled low at edges 1 to 3
    next_message = '0;
    ring_drive_tag = -1;
    if (ring_schedule_valid[(ring_edge + 1) % 256]) begin
      next_message = ring_schedule[(ring_edge + 1) % 256];
      ring_drive_tag = ring_schedule_tag[(ring_edge + 1) % 256];
      ring_schedule_valid[(ring_edge + 1) % 256] = 1'b0;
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
      @(negedge ring_clk);
    outcome = reply_outcome[tag % 256];
    data = reply_data[tag % 256];
  endtask

  function automatic string outcome_name(input int outcome);
    case (outcome)
      LOST: return "lost";
      DONE: return "done";
      RETRY: return "retry";
      default: return "malformed";
    endcase
  endfunction

  // One request captured three ring edges ahead, then a gap, since a request right behind an answered one
  // may still find the handshake in flight. The tasks move on falling ring edges, where the ring side's
  // counts are settled in every simulator.
  task automatic ring_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output int outcome, output logic [31:0] read_data, output int capture);
    int tag;
    capture = ring_edge + 3;
    tag = ring_send_at(capture, request(write, address, data));
    ring_wait_reply(tag, outcome, read_data);
    repeat (RING_GAP) @(negedge ring_clk);
  endtask

  // A request sent again while it is retried, as a host does. Retries are allowed while the release has
  // not reached the node. By the interface document it reaches the node at most three ring edges and
  // three clk cycles after edge L + 3, so that a request with nothing in flight is taken from the fifth
  // ring edge after L + 3. The testbench allows RELEASE_BOUND ring cycles, which leaves room for a later
  // release, and counts the requests that it sent after a trial's write and that were retried.
  localparam int RELEASE_BOUND = 8;
  real retry_limit_ns = 1000.0;
  int  later_retries = 0;

  task automatic ring_until_done(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output int tries);
    int outcome;
    int capture;
    string kind;
    kind = write ? "write" : "read";
    for (tries = 1; tries <= ATTEMPTS; tries++) begin
      ring_access(write, address, data, outcome, read_data, capture);
      if (outcome == DONE)
        return;
      later_retries++;
      if (ring_edge_ns(capture) > retry_limit_ns)
        fail($sformatf("ring %s of 0x%03h captured at %.2f ns retried, more than %0d ring cycles after the reset",
                       kind, address, ring_edge_ns(capture), RELEASE_BOUND));
    end
    fail($sformatf("ring %s of 0x%03h not done after %0d tries", kind, address, ATTEMPTS));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    int tries;
    ring_until_done(1'b0, address, '0, data, tries);
    if (tries <= ATTEMPTS && (data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%08h of 0x%03h, expected 0x%08h under mask 0x%08h", what, data, address,
                     expected, mask));
  endtask

  // Where a write's capture edge X falls against a main reset of width w from edge L, with R = L + w.
  // The main domain takes the reset at edge L + 3, the release reaches the node at R + 5 or later, and a
  // request is taken only when the ring edge before its capture comes after the release (interface,
  // section Where requests meet). A write whose previous ring edge X - 1 comes before R + 5 is therefore
  // never carried out after the reset. Captured after L + 3 it is refused, and captured before it the
  // node held it during the reset, so that it was carried out at most once and the reset then restored
  // the register. Later writes are done or retried, and carried out exactly when done. Edges within a
  // quarter period of L + 3 or R + 5 count either way.
  localparam int PLACES = 5;
  localparam string PLACE_NAMES [PLACES] = '{"held", "held or refused", "refused", "refused or after", "after"};
  int trials = 0;
  int place_trials [PLACES];
  int place_done [PLACES];
  int place_failed [PLACES];
  int falls_before_resend = 0;
  int trial_errors = 0;
  int trials_failed = 0;

  typedef struct {
    int  capture;
    int  first;
    int  width;
    real x_ns;
    real l3_ns;
    real r5_ns;
    bit  must_reset;
    bit  must_retry;
    int  place;
  } placement_t;

  // the reset of width w placed so that edge L + 3 is the first clk edge at or after the capture edge plus
  // offset_ns
  function automatic placement_t place_reset(input int capture, input int width, input real offset_ns);
    placement_t p;
    real band;
    band = 0.25 * period_ns;
    p.capture = capture;
    p.width = width;
    p.x_ns = ring_edge_ns(capture);
    p.first = clk_edge_at(p.x_ns + offset_ns) - 3;
    p.l3_ns = clk_edge_ns(p.first + 3);
    p.r5_ns = clk_edge_ns(p.first + width + 5);
    p.must_reset = p.x_ns - RING_PERIOD_NS < p.r5_ns - band;
    p.must_retry = p.must_reset && p.x_ns > p.l3_ns + band;
    if (p.must_retry)
      p.place = 2;
    else if (p.x_ns < p.l3_ns - band)
      p.place = 0;
    else if (p.must_reset)
      p.place = 1;
    else if (p.x_ns - RING_PERIOD_NS > p.r5_ns + band)
      p.place = 4;
    else
      p.place = 3;
    return p;
  endfunction

  // a capture edge far enough ahead that edge L is still to come
  function automatic int next_capture(input real offset_ns);
    int capture;
    capture = ring_edge + 3;
    while (clk_edge_at(ring_edge_ns(capture) + offset_ns) - 3 <= edge_count + 2)
      capture++;
    return capture;
  endfunction

  // One trial: a write of value to address captured at the placement's edge, its answer, the register read
  // back after the reset and again ten ring cycles later, then the write sent again until done and read back.
  // CONTROL is read in full, STATUS under a mask of its sticky bit 0.
  task automatic trial(input placement_t p, input logic [11:0] address, input logic [31:0] value,
                       output int answer);
    int tag;
    int tries;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    string what;
    trials++;
    trial_errors = errors;
    pulse_first = p.first;
    pulse_width = p.width;
    retry_limit_ns = p.l3_ns + real'(RELEASE_BOUND) * RING_PERIOD_NS;
    tag = ring_send_at(p.capture, request(1'b1, address, value));
    ring_wait_reply(tag, answer, data);
    what = $sformatf("trial %0d, reset %0d cycles, X - (L + 3) %.2f ns, (X - 1) - (R + 5) %.2f ns, %s",
                     trials, p.width, p.x_ns - p.l3_ns, p.x_ns - RING_PERIOD_NS - p.r5_ns, PLACE_NAMES[p.place]);
    $display("%s: write 0x%08h to 0x%03h %s", what, value, address, outcome_name(answer));
    place_trials[p.place]++;
    if (answer == DONE)
      place_done[p.place]++;
    if (answer != DONE && answer != RETRY)
      fail($sformatf("%s: write %s, expected done or retry", what, outcome_name(answer)));
    else if (p.must_retry && answer != RETRY)
      fail($sformatf("%s: write done, expected retry", what));
    if (address == 12'h001) begin
      mask = '1;
      expected = (p.must_reset || answer != DONE) ? CONTROL_RESET : value;
    end else begin
      mask = 32'h1;
      expected = 32'h1;
    end
    expect_read(address, mask, expected, what);
    repeat (10) @(negedge ring_clk);
    expect_read(address, mask, expected, {what, ", ten ring cycles later"});

    // sent again until done, and then carried out
    falls_before_resend = mismatch_falls;
    ring_until_done(1'b1, address, value, data, tries);
    $display("%s: write sent again, done at try %0d", what, tries);
    expect_read(address, mask, address == 12'h001 ? value : 32'h0, {what, ", write sent again"});
    pulse_first = -1;
  endtask

  // a trial's verdict, once its own checks and those of its caller are made
  task automatic trial_verdict(input placement_t p);
    if (errors != trial_errors) begin
      place_failed[p.place]++;
      trials_failed++;
    end
    $display("trial %0d %s", trials, errors == trial_errors ? "PASS" : "FAIL");
  endtask

  function automatic logic [31:0] control_value(input int trial_index);
    logic [7:0] hold;
    logic [7:0] threshold;
    hold = 8'(trial_index * 37 + 5);
    threshold = 8'(trial_index * 11 + 17);
    if (hold == 8'hff)
      hold = 8'h7e;
    return {8'h00, hold, threshold, 7'b0, 1'(trial_index)};
  endfunction

  // The capture edge whose next clk edge comes before_ns after it, nearest among the next 40 ring edges. At
  // 1.04 ns a ring period is 19 clk periods and 0.24 ns, so the phase steps through 13 values.
  function automatic int capture_before_edge(input real before_ns, input real offset_ns);
    int best;
    real error;
    real best_error;
    best = next_capture(offset_ns);
    best_error = 1.0e9;
    for (int n = best; n < best + 40; n++) begin
      error = clk_edge_ns(clk_edge_at(ring_edge_ns(n))) - ring_edge_ns(n) - before_ns;
      if (error < 0.0)
        error = -error;
      if (error < best_error) begin
        best_error = error;
        best = n;
      end
    end
    return best;
  endfunction

  // runs
  task automatic run_case_a();
    placement_t p;
    int answer;
    int capture;

    // The fault report's case: rst_n sampled low at four edges, the write of 0x0033E901 captured 0.24 ns
    // before edge R + 5, its previous ring edge ahead of the release.
    capture = capture_before_edge(0.24, -20.0);
    p = place_reset(capture, 4, 0.24 - 6.25 * period_ns);
    trial(p, 12'h001, 32'h0033_E901, answer);
    if (!p.must_retry)
      fail("the reported case was not placed with the capture between L + 3 and R + 5");
    trial_verdict(p);

    // every width, the capture edge at each clk cycle between L + 3 and R + 5
    for (int width = 1; width <= 6; width++)
      for (int j = 0; j <= width + 1; j++) begin
        p = place_reset(next_capture(-real'(j + 1) * period_ns), width, -real'(j + 1) * period_ns);
        trial(p, 12'h001, control_value(trials), answer);
        trial_verdict(p);
      end
  endtask

  task automatic run_case_b();
    placement_t p;
    int answer;
    int capture;

    // The fault report's case: a write of 0x002F4501 captured 8.4 ns before the only edge that samples rst_n
    // low, so that the reset meets the write inside the node between two ring edges.
    capture = next_capture(8.4 + 3.0 * period_ns);
    p = place_reset(capture, 1, 8.4 + 3.0 * period_ns);
    trial(p, 12'h001, 32'h002F_4501, answer);
    if (p.place != 0 || p.first + 1 + 5 >= clk_edge_at(ring_edge_ns(capture + 1)))
      fail("the reported case was not placed with L + 3 and R + 5 between the capture and the next ring edge");
    trial_verdict(p);

    // every width, edge L + 3 at each clk cycle from the capture to the next ring edge
    for (int width = 1; width <= 6; width++)
      for (real offset = 0.0; offset < RING_PERIOD_NS; offset += period_ns) begin
        p = place_reset(next_capture(offset), width, offset);
        trial(p, 12'h001, control_value(trials), answer);
        trial_verdict(p);
      end
  endtask

  // Every width and every clk cycle of edge L + 3 from two clk cycles before the reset's low window, from
  // L + 3 to R + 5, reaches the edge before the capture, to 22 ns after the capture, past the next ring
  // edge. At 1.04 ns each capture edge meets the clk edges at another phase.
  task automatic run_sweep();
    placement_t p;
    int answer;
    real first_offset;
    for (int width = 1; width <= 6; width++) begin
      first_offset = -RING_PERIOD_NS - real'(width + 4) * period_ns;
      for (real offset = first_offset; offset < 22.0; offset += period_ns) begin
        p = place_reset(next_capture(offset), width, offset);
        trial(p, 12'h001, control_value(trials), answer);
        trial_verdict(p);
      end
    end
  endtask

  // Two resets of one width, the earlier beginning 30 to 120 cycles before edge L of the later, which
  // puts it from before the later one's release to several ring cycles after the earlier one's release
  // has reached the node. The write is placed against the later reset as in the sweep, in steps of two
  // cycles, and judged by it.
  task automatic run_pair();
    placement_t p;
    int answer;
    real first_offset;
    int widths [3] = '{1, 3, 6};
    foreach (widths[w]) begin
      int width;
      width = widths[w];
      first_offset = -RING_PERIOD_NS - real'(width + 4) * period_ns;
      for (int ahead = 30; ahead <= 120; ahead += 6)
        for (real offset = first_offset; offset < 22.0; offset += 2.0 * period_ns) begin
          p = place_reset(next_capture(offset - real'(ahead) * period_ns), width, offset);
          earlier_first = p.first - ahead;
          $display("earlier reset from edge %0d, %0d cycles before edge L", earlier_first, ahead);
          trial(p, 12'h001, control_value(trials), answer);
          trial_verdict(p);
          earlier_first = -1;
        end
    end
  endtask

  // A write of 1 to STATUS[0], placed as in case a or case b, after the reset has cleared the bit and chain 1
  // has then lost pairs, which sets it (specification, section Samples and indices). The first pair that
  // the reset lets in is captured at R + 3, so with a gap of chain zero in every third cycle the first
  // offset is measured at a gap captured by R + 6, and the pairs lost from R + 7 on are a skew. The bit must
  // stay set until the write sent again is done. It must therefore be set at ring edge X + 1, the first
  // edge at which the node can pass the write on, or the trial cannot test the rule and fails.
  localparam int DROP_AFTER_RELEASE = 7;
  localparam int DROP_LENGTH = 3;
  int status_trials = 0;

  task automatic status_trial(input int width, input real offset_ns);
    placement_t p;
    int answer;
    int falls;
    p = place_reset(next_capture(offset_ns), width, offset_ns);
    drop_first = p.first + width + DROP_AFTER_RELEASE;
    drop_length = DROP_LENGTH;
    watch_edge = p.capture + 1;
    falls = mismatch_falls;
    status_trials++;
    fork
      trial(p, 12'h002, 32'h0000_0001, answer);
      begin
        while (ring_edge <= p.capture + 1)
          @(negedge ring_clk);
        if (watch_mismatch !== 1'b1)
          fail($sformatf("status trial %0d: STATUS[0] not set by ring edge X + 1, so the write cannot be tested",
                         status_trials));
      end
    join
    // the bit falls once, by the write sent again
    if (falls_before_resend != falls)
      fail($sformatf("status trial %0d: status_mismatch fell before the write was sent again", status_trials));
    if (mismatch_falls - falls != 1 || status_mismatch !== 1'b0)
      fail($sformatf("status trial %0d: status_mismatch fell %0d times, now %b, expected once and low",
                     status_trials, mismatch_falls - falls, status_mismatch));
    $display("status trial %0d: mismatch set %0d cycles after the release", status_trials,
             mismatch_rise_edge - (p.first + width));
    trial_verdict(p);
  endtask

  task automatic run_status();
    chain_drive = 1'b1;
    for (int width = 1; width <= 6; width++) begin
      // case a, the capture at each clk cycle between L + 3 and R + 5
      for (int j = 0; j <= width + 1; j++)
        status_trial(width, -real'(j + 1) * period_ns);
      // case b, edge L + 3 from a quarter period after the capture for as long as the bit is set by X + 1
      for (real offset = 0.3 * period_ns; offset < real'(7 - width) * period_ns; offset += period_ns)
        status_trial(width, offset);
    end
  endtask

  // watchdog
  initial begin
    #(1.0);
    wait (edge_count >= 5_000_000);
    fail("watchdog: run not finished after 5,000,000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $display("run %s, clk period %.3f ns, ring period %.3f ns", test_name, period_ns, RING_PERIOD_NS);
    while (edge_count < INITIAL_RESET + 10 || ring_edge < 4 * RING_FORWARD)
      @(negedge ring_clk);
    expect_read(12'h001, '1, CONTROL_RESET, "CONTROL after the power-up reset");
    case (test_name)
      "case_a": run_case_a();
      "case_b": run_case_b();
      "sweep_962", "sweep_1ghz": run_sweep();
      "pair_962", "pair_1ghz": run_pair();
      "status_962", "status_1ghz": run_status();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    for (int place = 0; place < PLACES; place++)
      if (place_trials[place] > 0)
        $display("%s: %0d trials, %0d done, %0d retry, %0d failed", PLACE_NAMES[place], place_trials[place],
                 place_done[place], place_trials[place] - place_done[place], place_failed[place]);
    $display("%0d requests after the trials' writes retried", later_retries);
    $display("%0d trials, %0d failed, %0d cycles", trials, trials_failed, edge_count);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
