module register_ring_tb;
  import prutah_pkg::*;

  // outcomes expected at ring_out
  localparam int PASS = 0;
  localparam int DONE = 1;
  localparam int RETRY = 2;
  localparam int EITHER = 3;

  localparam int DEPTH = 65536;

  logic        ring_clk = 1'b0;
  logic        clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        reset_n = 1'b0;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic [3:0]  ring_in_node = '0;
  logic [11:0] ring_in_address = '0;
  logic [31:0] ring_in_data = '0;
  logic        ring_in_done = 1'b0;
  logic        ring_in_retry = 1'b0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic [3:0]  ring_out_node;
  logic [11:0] ring_out_address;
  logic [31:0] ring_out_data;
  logic        ring_out_done;
  logic        ring_out_retry;

  logic        control_enable;
  logic [7:0]  control_threshold;
  logic [7:0]  control_hold;
  logic        busy = 1'b0;
  logic [1:0]  state = 2'd0;
  logic        hold = 1'b0;
  logic        event_mismatch;
  logic        event_timeout = 1'b0;
  logic        event_capture_timeout = 1'b0;
  logic        event_ignored = 1'b0;
  logic        event_packet = 1'b0;
  logic [19:0] coarse_step = '0;
  logic [19:0] step = '0;
  logic [19:0] phase = '0;
  logic [15:0] timing = '0;
  logic [15:0] index = '0;
  logic [15:0] cef_start = '0;
  logic        status_mismatch;
  logic        status_timeout;

  logic        store_request;
  logic [1:0]  store_chain;
  logic [6:0]  store_word;
  logic        store_done = 1'b0;
  logic        store_retry = 1'b0;
  logic [63:0] store_data = '0;

  register_ring u_dut (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .clk                   (clk),
    .reset_n               (reset_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_write         (ring_in_write),
    .ring_in_node          (ring_in_node),
    .ring_in_address       (ring_in_address),
    .ring_in_data          (ring_in_data),
    .ring_in_done          (ring_in_done),
    .ring_in_retry         (ring_in_retry),
    .ring_out_valid        (ring_out_valid),
    .ring_out_write        (ring_out_write),
    .ring_out_node         (ring_out_node),
    .ring_out_address      (ring_out_address),
    .ring_out_data         (ring_out_data),
    .ring_out_done         (ring_out_done),
    .ring_out_retry        (ring_out_retry),
    .control_enable        (control_enable),
    .control_threshold     (control_threshold),
    .control_hold          (control_hold),
    .busy                  (busy),
    .state                 (state),
    .hold                  (hold),
    .event_mismatch        (event_mismatch),
    .event_timeout         (event_timeout),
    .event_capture_timeout (event_capture_timeout),
    .event_ignored         (event_ignored),
    .event_packet          (event_packet),
    .coarse_step           (coarse_step),
    .step                  (step),
    .phase                 (phase),
    .timing                (timing),
    .index                 (index),
    .cef_start             (cef_start),
    .status_mismatch       (status_mismatch),
    .status_timeout        (status_timeout),
    .store_request         (store_request),
    .store_chain           (store_chain),
    .store_word            (store_word),
    .store_done            (store_done),
    .store_retry           (store_retry),
    .store_data            (store_data)
  );

  // asynchronous clocks, 20 ns and 1.04 ns, with a phase taken from the seed
  initial begin
    repeat ($urandom_range(1, 19999)) #0.001;
    forever #10 ring_clk = !ring_clk;
  end

  // One low phase of clk can be stretched by clk_shift picoseconds, so that the reset runs
  // put a clk edge at a chosen time against ring_clk.
  int clk_shift = 0;

  initial begin
    forever begin
      #0.52 clk = 1'b1;
      #0.52 clk = 1'b0;
      if (clk_shift > 0) begin
        repeat (clk_shift) #0.001;
        clk_shift = 0;
      end
    end
  end

  int errors = 0;

  // a node that never answers stops the bench as a failure
  initial begin
    #1000000;
    $display("bench time limit of 1 ms reached");
    $display("BENCH FAIL");
    $finish;
  end
  realtime release_sampled;
  realtime release_time;
  realtime withdraw_release;

  // STATUS write in the very cycle of a mismatch event
  logic mismatch_drive = 1'b0;
  logic mismatch_with_write = 1'b0;

  assign event_mismatch = mismatch_drive || (mismatch_with_write && u_dut.write_strobe && u_dut.select_status);

  // ring monitor: what ring_in carried at each edge, checked at ring_out six edges later
  int          ring_edge = 0;
  logic [51:0] sent [DEPTH];
  int          sent_kind [DEPTH];
  logic [31:0] sent_expected [DEPTH];
  logic        sent_lost [DEPTH];
  int          next_kind = PASS;
  logic [31:0] next_expected = '0;
  int          messages_checked = 0;
  int          requests_done = 0;
  int          requests_retried = 0;
  int          messages_lost = 0;
  int          lose_next = 0;
  logic        last_done;
  logic        last_retry;
  logic [31:0] last_data;
  logic        reply_done [DEPTH];
  logic        reply_retry [DEPTH];
  realtime     edge_time [DEPTH];

  always @(posedge ring_clk) begin
    int source;
    logic [51:0] message;
    logic        kind_ok;

    source = ring_edge - 6;
    if (source >= 0 && sent[source][51]) begin
      message = sent[source];
      messages_checked++;
      if (sent_lost[source]) begin
        messages_lost++;
        if (ring_out_valid !== 1'b0) begin
          errors++;
          $display("ring edge %0d: message from edge %0d should be lost in the ring reset", ring_edge, source);
        end
      end else if ({ring_out_valid, ring_out_write, ring_out_node, ring_out_address} !== message[51:34]) begin
        errors++;
        $display("ring edge %0d: header %b %b %h %h, sent %h at edge %0d", ring_edge, ring_out_valid,
                 ring_out_write, ring_out_node, ring_out_address, message[51:34], source);
      end else begin
        last_done = ring_out_done;
        last_retry = ring_out_retry;
        last_data = ring_out_data;
        reply_done[source] = ring_out_done;
        reply_retry[source] = ring_out_retry;
        case (sent_kind[source])
          PASS: begin
            kind_ok = {ring_out_data, ring_out_done, ring_out_retry} === message[33:0];
          end
          DONE: begin
            kind_ok = ring_out_done === 1'b1 && ring_out_retry === 1'b0
                   && ring_out_data === (message[50] ? message[33:2] : sent_expected[source]);
          end
          RETRY: begin
            kind_ok = ring_out_done === 1'b0 && ring_out_retry === 1'b1 && ring_out_data === message[33:2];
          end
          default: begin
            kind_ok = (ring_out_done === 1'b1 && ring_out_retry === 1'b0
                       && ring_out_data === (message[50] ? message[33:2] : sent_expected[source]))
                   || (ring_out_done === 1'b0 && ring_out_retry === 1'b1 && ring_out_data === message[33:2]);
          end
        endcase
        if (ring_out_done === 1'b1 && sent_kind[source] != PASS) requests_done++;
        if (ring_out_retry === 1'b1 && sent_kind[source] != PASS) requests_retried++;
        if (!kind_ok) begin
          errors++;
          $display("ring edge %0d: address %h write %b kind %0d: done %b retry %b data %h, expected data %h",
                   ring_edge, ring_out_address, ring_out_write, sent_kind[source], ring_out_done, ring_out_retry,
                   ring_out_data, message[50] ? message[33:2] : sent_expected[source]);
        end
      end
    end else if (source >= 0 && ring_out_valid !== 1'b0) begin
      errors++;
      $display("ring edge %0d: valid output without a message six edges before", ring_edge);
    end

    sent[ring_edge] = {ring_in_valid, ring_in_write, ring_in_node, ring_in_address, ring_in_data, ring_in_done, ring_in_retry};
    sent_kind[ring_edge] = next_kind;
    sent_expected[ring_edge] = next_expected;
    sent_lost[ring_edge] = 1'b0;
    reply_done[ring_edge] = 1'b0;
    reply_retry[ring_edge] = 1'b0;
    edge_time[ring_edge] = $realtime;

    // ring_rst_n passes two entry registers, so a low port at edge P loses
    // the messages sampled at edges P - 3 to P + 2
    if (lose_next > 0) begin
      sent_lost[ring_edge] = 1'b1;
      lose_next--;
    end
    if (!ring_rst_n) begin
      for (int e = ring_edge - 3; e <= ring_edge; e++) begin
        if (e >= 0) sent_lost[e] = 1'b1;
      end
      lose_next = 2;
    end
    ring_edge++;
  end

  // store model
  int  store_latency = 4;
  logic store_busy = 1'b0;
  int  store_requests = 0;

  function automatic logic [63:0] store_pattern(input logic [1:0] chain, input logic [6:0] word);
    return {4'hc, 2'b0, chain, 1'b0, word, 16'h5a00 ^ {9'b0, word}, 4'h3, 2'b0, chain, ~{1'b0, word}, 16'h1234 ^ {word, 7'b0, chain}};
  endfunction

  function automatic logic [31:0] store_low(input logic [1:0] chain, input logic [6:0] word);
    logic [63:0] pattern;
    pattern = store_pattern(chain, word);
    return pattern[31:0];
  endfunction

  always @(posedge clk) begin
    if (store_request === 1'b1) begin
      store_requests++;
      fork
        begin
          automatic logic [1:0] chain = store_chain;
          automatic logic [6:0] word = store_word;
          automatic logic       refuse = store_busy;
          automatic int         latency = store_latency;
          repeat (latency - 1) @(posedge clk);
          @(negedge clk);
          store_done = !refuse;
          store_retry = refuse;
          store_data = store_pattern(chain, word);
          @(negedge clk);
          store_done = 1'b0;
          store_retry = 1'b0;
          store_data = '0;
        end
      join_none
    end
  end

  // writes carried out on the main side
  int writes_executed = 0;
  int acknowledges = 0;
  logic acknowledge_last = 1'b0;

  always @(posedge clk) begin
    if (u_dut.write_strobe === 1'b1) writes_executed++;
    if (u_dut.acknowledge === 1'b1 && !acknowledge_last) acknowledges++;
    acknowledge_last <= u_dut.acknowledge;
  end

  // register model
  localparam logic [31:0] CONTROL_RESET = 32'h00ff4001;

  logic [31:0] model_control = CONTROL_RESET;
  logic        model_mismatch = 1'b0;
  logic        model_timeout = 1'b0;
  logic [15:0] model_ignored = '0;
  logic [15:0] model_packets = '0;

  function automatic logic [31:0] model_status();
    return {25'b0, state, busy, 2'b0, model_timeout, model_mismatch};
  endfunction

  // ring driver, one message a ring cycle
  task automatic drive(input logic valid, input logic write, input logic [3:0] node, input logic [11:0] address,
                       input logic [31:0] data, input logic done, input logic retry, input int kind,
                       input logic [31:0] expected);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_write = write;
    ring_in_node = node;
    ring_in_address = address;
    ring_in_data = data;
    ring_in_done = done;
    ring_in_retry = retry;
    next_kind = kind;
    next_expected = expected;
  endtask

  // idle cycles with other nodes' traffic
  task automatic background(input int cycles);
    repeat (cycles) begin
      automatic int choice = $urandom_range(3);
      automatic logic [3:0] node = 4'($urandom);
      if (choice == 0) begin
        drive(1'b0, 1'($urandom), 4'($urandom), 12'($urandom), $urandom, 1'($urandom), 1'($urandom), PASS, '0);
      end else if (choice == 1) begin
        // replies for this node pass unchanged
        drive(1'b1, 1'($urandom), RING_NODE, 12'($urandom), $urandom, 1'b1, 1'($urandom), PASS, '0);
      end else begin
        if (node == RING_NODE) node = 4'd7;
        drive(1'b1, 1'($urandom), node, 12'($urandom), $urandom, 1'b0, 1'b0, PASS, '0);
      end
    end
  endtask

  task automatic read(input logic [11:0] address, input int kind, input logic [31:0] expected);
    drive(1'b1, 1'b0, RING_NODE, address, $urandom, 1'b0, 1'b0, kind, expected);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input int kind);
    drive(1'b1, 1'b1, RING_NODE, address, data, 1'b0, 1'b0, kind, '0);
  endtask

  // a request alone, with its reply seen before the task returns
  task automatic read_check(input logic [11:0] address, input logic [31:0] expected);
    read(address, DONE, expected);
    background(7);
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data);
    write(address, data, DONE);
    background(7);
  endtask

  // ring_rst_n low for the given number of ring edges, then the two edges lost
  // in its entry registers, so that the next message is the first the node sees
  task automatic ring_reset(input int cycles);
    background(1);
    ring_rst_n = 1'b0;
    background(cycles);
    ring_rst_n = 1'b1;
    background(1);
  endtask

  task automatic events(ref logic signal, input int count);
    repeat (count) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  task automatic check(input logic condition, input string text);
    if (!condition) begin
      errors++;
      $display("%t: %s", $realtime, text);
    end
  endtask

  // Reset runs. The bench drives the node's reset_n, which is the port rst_n
  // three clk cycles later, so the first edge that samples reset_n low is
  // edge L + 3 of the interface document and the first that samples it high
  // is edge R + 3.
  localparam int ANCHOR_NONE = 0;
  localparam int ANCHOR_REQUEST = 1;
  localparam int ANCHOR_ACKNOWLEDGE = 2;

  // a synchronizer's resolution time in picoseconds, as in the release sweep above
  localparam longint RESOLUTION = 1;

  realtime low_sampled;
  realtime high_sampled;
  realtime release_sampled_edge;
  realtime anchor_edge;
  realtime request_rise = 0.0;
  realtime acknowledge_rise = -1.0;
  logic    reset_run_done = 1'b0;
  logic    request_held = 1'b0;
  logic    control_watch = 1'b0;
  int      old_strobes_at_low;
  logic [23:0] old_value;
  int      strobe_count [logic [23:0]];

  function automatic longint to_ps(input realtime t);
    return longint'(t * 1000.0);
  endfunction

  // first ring_clk edge strictly after t
  function automatic realtime next_ring_edge(input realtime t);
    longint first;
    longint k;
    first = to_ps(edge_time[0]);
    k = (to_ps(t) - first) / 20000 + 1;
    return (first + k * 20000) / 1000.0;
  endfunction

  // third clk edge strictly after t, with clk edges at reference + k 1.04 ns
  function automatic realtime third_clk_after(input realtime reference, input realtime t);
    longint k;
    k = (to_ps(t) - to_ps(reference)) / 1040;
    return (to_ps(reference) + (k + 3) * 1040) / 1000.0;
  endfunction

  // stretch one low phase of clk so that a rising edge falls at target
  task automatic align_clk(input realtime target);
    longint next_ps;
    longint target_ps;
    @(posedge clk);
    next_ps = to_ps($realtime) + 1040;
    #0.1;
    target_ps = to_ps(target);
    check(target_ps >= next_ps, $sformatf("clk edge at %0.3f ns placed too late", target));
    clk_shift = int'((target_ps - next_ps) % 1040);
  endtask

  task automatic wait_until(input realtime target);
    repeat (int'(to_ps(target) - to_ps($realtime))) #0.001;
  endtask

  // first rise of the acknowledge in a run
  always @(posedge u_dut.acknowledge) begin
    if (acknowledge_rise < 0.0) acknowledge_rise = $realtime;
  end

  // The release after rst_n, earliest and latest, at the later of edge R + 5
  // and the third clk edge after the third ring edge after edge L + 3,
  // whether or not the node holds a request. A ring edge within the
  // resolution time of edge L + 3 counts either way, and so does a clk edge
  // within it of that third ring edge. The clk edges must keep their spacing
  // from edge L + 3 until then.
  function automatic void release_bounds(output realtime earliest, output realtime latest);
    longint low_ps;
    longint first_ps;
    longint third_early;
    longint third_late;

    low_ps = to_ps(low_sampled);
    first_ps = to_ps(next_ring_edge((low_ps - RESOLUTION - 1) / 1000.0));
    third_early = first_ps + 40000;
    third_late = (first_ps <= low_ps + RESOLUTION) ? first_ps + 60000 : third_early;
    earliest = third_clk_after(low_sampled, (third_early - RESOLUTION - 1) / 1000.0);
    latest = third_clk_after(low_sampled, (third_late + RESOLUTION) / 1000.0);
    if (release_sampled_edge > earliest) earliest = release_sampled_edge;
    if (release_sampled_edge > latest) latest = release_sampled_edge;
  endfunction

  // writes carried out by value, and whether a request is held while reset_n is low
  always @(posedge clk) begin
    if (u_dut.write_strobe === 1'b1 && reset_n === 1'b1) strobe_count[u_dut.take_data]++;
    if (reset_n === 1'b0 && u_dut.request === 1'b1) request_held = 1'b1;

    // CONTROL keeps its reset value from the reset until the next write is carried out
    if (control_watch) begin
      if ({8'b0, control_hold, control_threshold, 7'b0, control_enable} !== CONTROL_RESET) begin
        errors++;
        $display("%t: CONTROL is %b %h %h after rst_n before any new write", $realtime, control_enable,
                 control_threshold, control_hold);
        control_watch = 1'b0;
      end else if (u_dut.write_strobe === 1'b1 && reset_n === 1'b1) begin
        if (u_dut.take_data === old_value) begin
          errors++;
          $display("%t: the write from before rst_n is carried out after it", $realtime);
        end
        control_watch = 1'b0;
      end
    end
  end

  // The reset of one run. low_offset places the first edge that samples
  // reset_n low against the anchor: the ring edge at which the request rose,
  // the first ring edge after the acknowledge rose, or a ring edge with
  // nothing in flight. A short reset lasts short_cycles clk cycles. A long one
  // lasts long_cycles ring cycles and ends so that the release (two clk edges
  // after reset_n is first sampled high) falls release_offset after a ring edge.
  task automatic reset_run_thread(input int anchor, input realtime low_offset, input int short_cycles,
                                  input int long_cycles, input realtime release_offset);
    realtime target;

    if (anchor == ANCHOR_ACKNOWLEDGE) begin
      wait (u_dut.acknowledge === 1'b1);
      anchor_edge = next_ring_edge($realtime);
    end else if (anchor == ANCHOR_REQUEST) begin
      wait (request_rise > 0.0);
      anchor_edge = request_rise;
    end else begin
      anchor_edge = next_ring_edge($realtime + 20.0);
    end
    target = anchor_edge + low_offset;
    align_clk(target);
    wait_until(target - 0.3);
    reset_n = 1'b0;
    @(posedge clk);
    low_sampled = $realtime;
    check(to_ps(low_sampled) == to_ps(target), $sformatf("reset_n sampled low at %0.3f ns, placed at %0.3f ns", low_sampled, target));
    old_strobes_at_low = strobe_count[old_value];
    @(negedge clk);
    control_watch = 1'b1;

    if (long_cycles == 0) begin
      wait_until(low_sampled + 1.04 * short_cycles - 0.3);
    end else begin
      repeat (long_cycles) @(posedge ring_clk);
      target = next_ring_edge($realtime + 5.0) + release_offset - 2.08;
      align_clk(target);
      wait_until(target - 0.3);
    end
    reset_n = 1'b1;
    @(posedge clk);
    high_sampled = $realtime;
    repeat (2) @(posedge clk);
    release_sampled_edge = $realtime;
    if (long_cycles != 0) begin
      check(to_ps(release_sampled_edge) == to_ps(target + 2.08), "release placed against ring_clk");
    end
    reset_run_done = 1'b1;
  endtask


  function automatic int strobes(input logic [23:0] value);
    return strobe_count.exists(value) ? strobe_count[value] : 0;
  endfunction

  int reset_runs = 0;
  int reset_run_requests = 0;
  int reset_run_in_reset = 0;

  // One reset run: an old CONTROL write (unless the anchor is none), then a
  // CONTROL write with its own value on every ring cycle across the reset and
  // past the release, then ordinary requests.
  task automatic reset_run(input string name, input int anchor, input realtime low_offset, input int short_cycles,
                           input int long_cycles, input realtime release_offset);
    int count;
    int old_capture;
    int captures [64];
    logic [23:0] values [64];
    realtime release_early;
    realtime release_late;
    int early;
    int late;
    int first_done;
    int in_reset;
    longint low_ps;
    longint rise_ps;
    longint seen_edge;
    logic old_done_required;
    logic old_retry_required;
    logic [31:0] expected_control;

    strobe_count.delete();
    request_held = 1'b0;
    reset_run_done = 1'b0;
    request_rise = 0.0;
    acknowledge_rise = -1.0;
    old_value = 24'h5a66fe;
    count = long_cycles == 0 ? 20 : long_cycles + 24;
    fork
      reset_run_thread(anchor, low_offset, short_cycles, long_cycles, release_offset);
    join_none

    // the old write, then one write a ring cycle
    old_capture = -1;
    if (anchor == ANCHOR_NONE) begin
      background(4);
    end else begin
      write(12'h001, {8'h5a, old_value}, EITHER);
      old_capture = ring_edge;
      request_rise = $realtime + 30.0;
    end
    for (int j = 0; j < count; j++) begin
      values[j] = 24'h5a1000 + 24'(2 * j) + 24'(j % 2);
      write(12'h001, {8'h5a, values[j]}, EITHER);
      captures[j] = ring_edge;
    end
    wait (reset_run_done);
    background(8);
    control_watch = 1'b0;
    if (anchor == ANCHOR_REQUEST) begin
      check(to_ps(edge_time[old_capture]) + 20000 == to_ps(anchor_edge), "the request rises at the anchor edge");
    end

    // The release of the interface document. A withdrawal of the old request
    // on its acknowledge brings it no earlier.
    release_bounds(release_early, release_late);
    if (anchor == ANCHOR_NONE) begin
      check(!request_held, $sformatf("%s: a request is held in a run with nothing in flight", name));
    end

    // A request is taken when the ring edge before its capture comes after
    // the release, and retried before.
    early = count;
    late = count;
    first_done = count;
    in_reset = 0;
    for (int j = count - 1; j >= 0; j--) begin
      if (to_ps(edge_time[captures[j] - 1]) >= to_ps(release_early) - RESOLUTION) early = j;
      if (to_ps(edge_time[captures[j] - 1]) > to_ps(release_late) + RESOLUTION) late = j;
      if (reply_done[captures[j]]) first_done = j;
      if (edge_time[captures[j]] > low_sampled - 3.12 && edge_time[captures[j]] < high_sampled - 3.12) in_reset++;
    end
    for (int j = 0; j < early; j++) begin
      check(reply_retry[captures[j]] === 1'b1,
            $sformatf("%s: write captured %0.3f ns before the release of the interface document is not retried", name,
                      release_early - edge_time[captures[j] - 1]));
    end
    check(late < count, $sformatf("%s: the bench sent no write after the bound", name));
    check(first_done <= late,
          $sformatf("%s: no write taken by the bound of the interface document after the reset", name));

    // every write carried out exactly when it is done, and nothing from before the reset after it
    for (int j = 0; j < count; j++) begin
      check(strobes(values[j]) == (reply_done[captures[j]] ? 1 : 0),
            $sformatf("%s: write %0d answered done %b is carried out %0d times", name, j, reply_done[captures[j]],
                      strobes(values[j])));
    end
    check(strobes(old_value) <= 1, $sformatf("%s: the old write is carried out %0d times", name, strobes(old_value)));
    check(strobes(old_value) == old_strobes_at_low,
          $sformatf("%s: the old write is carried out again after the reset", name));

    // The old write's answer. It is done when the node saw the acknowledge
    // while the write was at its fifth stage, and retry otherwise. The node
    // acts two ring edges after it samples, as in the withdrawal above, so
    // that is the acknowledge sampled at the third ring edge after the
    // capture. Edge L + 3 clears the acknowledge, and an edge within the
    // resolution time of the rise or of edge L + 3 counts either way.
    if (anchor != ANCHOR_NONE) begin
      low_ps = to_ps(low_sampled);
      rise_ps = to_ps(acknowledge_rise);
      seen_edge = to_ps(edge_time[old_capture + 3]);
      old_done_required = acknowledge_rise >= 0.0 && rise_ps < seen_edge - RESOLUTION && low_ps > seen_edge + RESOLUTION;
      old_retry_required = acknowledge_rise < 0.0 || rise_ps >= low_ps || rise_ps > seen_edge + RESOLUTION
                        || low_ps < seen_edge - RESOLUTION;
      if (old_done_required) begin
        check(reply_done[old_capture] === 1'b1, $sformatf("%s: the old write is not done", name));
      end
      if (old_retry_required) begin
        check(reply_retry[old_capture] === 1'b1, $sformatf("%s: the old write is not retried", name));
      end
      if (anchor == ANCHOR_REQUEST) begin
        check(strobes(old_value) == 0, $sformatf("%s: a write whose answer is lost in rst_n is carried out", name));
      end
      if (reply_done[old_capture]) begin
        check(strobes(old_value) == 1, $sformatf("%s: the old write is done but not carried out exactly once", name));
      end
    end

    $display("reset run %s: reset_n low %0.3f ns after the anchor for %0d clk or %0d ring cycles, request held %b, old write done %b retry %b carried out %0d, %0d writes captured in the reset, first write taken at ring edge %0.3f ns after the release, required %0.3f to %0.3f",
             name, low_sampled - anchor_edge, short_cycles, long_cycles, request_held,
             old_capture >= 0 ? reply_done[old_capture] : 1'b0, old_capture >= 0 ? reply_retry[old_capture] : 1'b0,
             strobes(old_value), in_reset,
             first_done < count ? edge_time[captures[first_done] - 1] - release_sampled_edge : -1.0,
             early < count ? edge_time[captures[early] - 1] - release_sampled_edge : -1.0,
             late < count ? edge_time[captures[late] - 1] - release_sampled_edge : -1.0);

    // ordinary requests afterwards
    expected_control = CONTROL_RESET;
    for (int j = 0; j < count; j++) begin
      if (reply_done[captures[j]]) expected_control = {8'b0, values[j][23:8], 7'b0, values[j][0]};
    end
    read_check(12'h001, expected_control);
    write_check(12'h001, 32'h5a5a7b00);
    read_check(12'h001, 32'h005a7b00);
    read_check(12'h000, 32'h50530001);
    write_check(12'h001, 32'h00004001);
    read_check(12'h001, 32'h00004001);
    check(strobes(24'h5a7b00) == 1, $sformatf("%s: an ordinary write after the reset run is not carried out once", name));

    reset_runs++;
    reset_run_requests += count;
    reset_run_in_reset += in_reset;
  endtask

  initial begin
    int writes_before;
    int requests_before;
    int acknowledges_before;
    int accepted_spacing;
    int latency_done;
    int latency_retried;
    int capture;
    int captures [16];
    int first_done;
    int early_done;
    int late_done;
    int first_edge;
    int release_edges_min;
    int release_edges_max;
    int ring_reset_firsts;
    int held_trials;
    realtime release_early;
    realtime release_late;

    // both resets, then the ring alone: requests are refused while the main domain is in reset
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    background(4);
    read(12'h000, RETRY, '0);
    background(3);
    write(12'h001, 32'h0000_2201, RETRY);
    background(8);
    check(control_enable === 1'b1 && control_threshold === 8'h40 && control_hold === 8'hff, "CONTROL outputs after reset");
    check(status_mismatch === 1'b0 && status_timeout === 1'b0, "status outputs after reset");
    @(negedge clk);
    reset_n = 1'b1;
    background(6);

    // every register at its reset value
    busy = 1'b1;
    state = 2'd2;
    read_check(12'h000, 32'h50530001);
    read_check(12'h001, CONTROL_RESET);
    read_check(12'h002, model_status());
    read_check(12'h003, 32'h0);
    read_check(12'h004, 32'h0);
    read_check(12'h005, 32'h0);
    read_check(12'h006, 32'h0);
    read_check(12'h007, 32'h0);
    read_check(12'h008, 32'h0);
    read_check(12'h009, 32'h0);

    // estimate registers, sign-extended where signed
    coarse_step = 20'hf1234;
    step = 20'h01357;
    phase = 20'hfedcb;
    timing = 16'h8421;
    index = 16'h1246;
    cef_start = 16'h1400;
    read_check(12'h005, 32'hffff1234);
    read_check(12'h006, 32'h00001357);
    read_check(12'h007, 32'h000fedcb);
    read_check(12'h008, 32'hffff8421);
    read_check(12'h009, 32'h14001246);
    coarse_step = 20'h71234;
    timing = 16'h7421;
    read_check(12'h005, 32'h00071234);
    read_check(12'h008, 32'h00007421);

    // unused addresses read zero, writes to read-only registers have no effect
    read_check(12'h00a, 32'h0);
    read_check(12'h00f, 32'h0);
    read_check(12'h010, 32'h0);
    read_check(12'h7ff, 32'h0);
    write_check(12'h000, 32'hffffffff);
    write_check(12'h005, 32'hffffffff);
    write_check(12'h7ff, 32'hffffffff);
    read_check(12'h000, 32'h50530001);
    read_check(12'h005, 32'h00071234);

    // CONTROL
    write_check(12'h001, 32'hffff7f00);
    model_control = 32'h00ff7f00;
    read_check(12'h001, model_control);
    check(control_enable === 1'b0 && control_threshold === 8'h7f && control_hold === 8'hff, "CONTROL outputs after a write");
    write_check(12'h001, 32'hff36c601);
    model_control = 32'h0036c601;
    read_check(12'h001, model_control);
    check(control_enable === 1'b1 && control_threshold === 8'hc6 && control_hold === 8'h36,
          "CONTROL outputs after the second write");
    write_check(12'h001, 32'h00004001);
    model_control = 32'h00004001;
    read_check(12'h001, model_control);
    check(control_enable === 1'b1 && control_threshold === 8'h40 && control_hold === 8'h00,
          "CONTROL outputs after the third write");

    // STATUS: sticky bits, write 1 to clear, read-only fields
    busy = 1'b0;
    state = 2'd1;
    events(mismatch_drive, 1);
    model_mismatch = 1'b1;
    read_check(12'h002, model_status());
    check(status_mismatch === 1'b1, "status_mismatch output");
    events(event_timeout, 2);
    model_timeout = 1'b1;
    read_check(12'h002, model_status());
    write_check(12'h002, 32'hfffffffc);
    read_check(12'h002, model_status());
    write_check(12'h002, 32'h00000001);
    model_mismatch = 1'b0;
    read_check(12'h002, model_status());
    check(status_mismatch === 1'b0 && status_timeout === 1'b1, "status outputs after clearing bit 0");
    events(mismatch_drive, 1);
    model_mismatch = 1'b1;
    write_check(12'h002, 32'h00000002);
    model_timeout = 1'b0;
    read_check(12'h002, model_status());

    // STATUS write in the cycle in which the mismatch bit is set again
    mismatch_with_write = 1'b1;
    write_check(12'h002, 32'h00000003);
    mismatch_with_write = 1'b0;
    read_check(12'h002, model_status());
    check(status_mismatch === 1'b1, "a set in the cycle of a write to clear wins");
    write_check(12'h002, 32'h00000003);
    model_mismatch = 1'b0;
    read_check(12'h002, model_status());
    state = 2'd3;
    busy = 1'b1;
    read_check(12'h002, model_status());
    state = 2'd0;
    busy = 1'b0;

    // IGNORED saturates, PACKETS wraps, any write clears either
    events(event_ignored, 5);
    events(event_packet, 7);
    read_check(12'h003, 32'd5);
    read_check(12'h004, 32'd7);
    write_check(12'h003, 32'h0);
    read_check(12'h003, 32'd0);
    read_check(12'h004, 32'd7);
    @(negedge clk);
    event_ignored = 1'b1;
    event_packet = 1'b1;
    repeat (65537) @(negedge clk);
    event_ignored = 1'b0;
    event_packet = 1'b0;
    read_check(12'h003, 32'h0000ffff);
    read_check(12'h004, 32'd8);
    write_check(12'h004, 32'h12345678);
    read_check(12'h004, 32'd0);
    write_check(12'h003, 32'h0);
    read_check(12'h003, 32'd0);

    // the response store, both halves of words on every chain
    requests_before = store_requests;
    for (int chain = 0; chain < 4; chain++) begin
      for (int k = 0; k < 3; k++) begin
        automatic logic [6:0] word = 7'($urandom);
        automatic logic [63:0] pattern = store_pattern(2'(chain), word);
        store_latency = $urandom_range(1, 20);
        read_check({1'b1, 2'(chain), 1'b0, word, 1'b0}, pattern[31:0]);
        read_check({1'b1, 2'(chain), 1'b0, word, 1'b1}, pattern[63:32]);
      end
    end
    check(store_requests == requests_before + 24, "one store request for each store read");

    // reads with address bit 8 set return zero without a store access, writes to the store do nothing
    requests_before = store_requests;
    read_check(12'h9ff, 32'h0);
    read_check(12'h100 | 12'h800, 32'h0);
    write_check(12'h802, 32'hdeadbeef);
    check(store_requests == requests_before, "no store access for address bit 8, or for a write");

    // the store refuses while a packet is in progress
    store_busy = 1'b1;
    store_latency = 3;
    read(12'h806, RETRY, '0);
    background(7);
    store_busy = 1'b0;
    read_check(12'h806, store_low(2'd0, 7'd3));

    // A second request while the first is in flight is refused. The sweep
    // finds the shortest spacing at which a request follows another.
    accepted_spacing = 0;
    for (int spacing = 1; spacing <= 8; spacing++) begin
      writes_before = writes_executed;
      write(12'h001, 32'h00000101 * spacing, DONE);
      if (spacing > 1) background(spacing - 1);
      write(12'h001, 32'h00004001, EITHER);
      background(7);
      if (last_done && accepted_spacing == 0) accepted_spacing = spacing;
      check(writes_executed == writes_before + (last_done ? 2 : 1), "each write done once, a refused write never");
      check(last_done == (spacing >= 6), "a second request within five ring cycles is refused");
      write_check(12'h001, 32'h00004001);
    end
    read_check(12'h001, 32'h00004001);

    // Store answers later than the deadline leave as retry. The request stays
    // in flight until the late acknowledge, so a request right behind it is
    // refused, and one after the handshake has ended is done.
    latency_done = 0;
    latency_retried = 0;
    for (int latency = 20; latency <= 44; latency += 2) begin
      store_latency = latency;
      read(12'h804, EITHER, store_low(2'd0, 7'd2));
      background(7);
      if (last_done) latency_done = latency;
      if (last_retry && latency_retried == 0) latency_retried = latency;
      background(4);
    end
    check(latency_done >= 24, "a store answer within 24 clk cycles is in time");
    check(latency_retried != 0, "a late store answer is refused");
    store_latency = 120;
    read(12'h808, RETRY, '0);
    background(2);
    read(12'h001, RETRY, '0);
    background(3);
    write(12'h001, 32'h00000000, RETRY);
    background(8);
    store_latency = 5;
    read_check(12'h001, 32'h00004001);
    read_check(12'h808, store_low(2'd0, 7'd4));

    // ring_rst_n alone while the main side waits for the store: the message is
    // lost, the main side drops the request and never acknowledges it
    store_latency = 200;
    acknowledges_before = acknowledges;
    read(12'ha10, PASS, '0);
    background(2);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    background(1);
    ring_rst_n = 1'b1;
    background(14);
    store_latency = 6;
    wait (u_dut.main_state == 3'd0);
    background(1);
    check(acknowledges == acknowledges_before, "a dropped request is never acknowledged");
    read_check(12'ha12, store_low(2'd1, 7'd9));
    read_check(12'h001, 32'h00004001);
    read_check(12'h002, model_status());

    // ring_rst_n alone right behind a register write: the message is lost, the write is carried out at most once
    writes_before = writes_executed;
    write(12'h001, 32'h00003301, PASS);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    background(2);
    ring_rst_n = 1'b1;
    background(10);
    check(writes_executed <= writes_before + 1, "a write lost in the ring reset is carried out at most once");
    if (writes_executed == writes_before + 1) model_control = 32'h00003301;
    read_check(12'h001, model_control);
    write_check(12'h001, 32'h00004001);
    model_control = 32'h00004001;

    // ring_rst_n alone with nothing in flight: the request captured at the
    // third edge after the last low one is the first the node sees, and it is done
    ring_reset_firsts = 0;
    for (int cycles = 1; cycles <= 3; cycles++) begin
      writes_before = writes_executed;
      ring_reset(cycles);
      write(12'h001, 32'h00002001 + 32'h00000100 * cycles, DONE);
      capture = ring_edge;
      background(7);
      check(sent_lost[capture - 1] && !sent_lost[capture], "the write follows the last edge lost in the ring reset");
      check(writes_executed == writes_before + 1, "a write in the first cycle after a ring reset is carried out once");
      if (reply_done[capture]) ring_reset_firsts++;
      model_control = 32'h00002001 + 32'h00000100 * cycles;
      ring_reset(cycles);
      read(12'h001, DONE, model_control);
      capture = ring_edge;
      background(7);
      check(sent_lost[capture - 1] && !sent_lost[capture], "the read follows the last edge lost in the ring reset");
      if (reply_done[capture]) ring_reset_firsts++;
    end
    write_check(12'h001, 32'h00004001);
    model_control = 32'h00004001;

    // ring_rst_n while the main side waits for a slow store read: the main
    // side finishes the withdrawn read first, and a write taken meanwhile is
    // carried out exactly when it is done
    for (int cycles = 1; cycles <= 3; cycles += 2) begin
      store_latency = 200;
      writes_before = writes_executed;
      acknowledges_before = acknowledges;
      read(12'ha14, PASS, '0);
      background(2);
      ring_reset(cycles);
      write(12'h001, 32'h00003701, EITHER);
      capture = ring_edge;
      background(7);
      wait (u_dut.main_state == 3'd0);
      store_latency = 4;
      background(8);
      $display("write after a ring reset of %0d cycles during a slow store read: done %b retry %b", cycles,
               reply_done[capture], reply_retry[capture]);
      check(reply_done[capture] || reply_retry[capture], "a write after a ring reset during a store read is answered");
      check(writes_executed == writes_before + (reply_done[capture] ? 1 : 0),
            "a write taken while the main side finishes a withdrawn store read is carried out exactly when it is done");
      check(acknowledges == acknowledges_before + (reply_done[capture] ? 1 : 0),
            "the withdrawn store read is never acknowledged");
      if (reply_done[capture]) model_control = 32'h00003701;
      read_check(12'h001, model_control);
    end
    write_check(12'h001, 32'h00004001);
    model_control = 32'h00004001;

    // rst_n after the request has crossed: the answer is lost, the request
    // leaves as retry and the write is not carried out
    writes_before = writes_executed;
    write(12'h001, 32'h00001100, RETRY);
    wait (u_dut.main_state == 3'd1);
    @(negedge clk);
    reset_n = 1'b0;
    background(3);
    @(negedge clk);
    reset_n = 1'b1;
    background(8);
    check(writes_executed == writes_before, "a write whose answer is lost in rst_n is not carried out");
    model_control = CONTROL_RESET;
    read_check(12'h001, model_control);

    // a short rst_n pulse just after the acknowledge: done or retry, and the node recovers
    write_check(12'h001, 32'h00005501);
    write(12'h001, 32'h00006601, EITHER);
    wait (u_dut.acknowledge == 1'b1);
    @(negedge clk);
    reset_n = 1'b0;
    repeat (2) @(negedge clk);
    reset_n = 1'b1;
    background(8);
    model_control = CONTROL_RESET;
    read_check(12'h001, model_control);

    // A short rst_n pulse right after a store read is captured, before the
    // node takes it. The node takes it on a ready value from before the reset,
    // but the ring edge before its capture comes before the release, so it is
    // withdrawn and answered retry and the store is never read for it.
    store_latency = 100;
    requests_before = store_requests;
    read(12'h820, RETRY, '0);
    capture = ring_edge;
    background(1);
    @(negedge clk);
    reset_n = 1'b0;
    @(posedge clk);
    low_sampled = $realtime;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    fork
      begin
        @(posedge clk);
        high_sampled = $realtime;
        repeat (2) @(posedge clk);
        release_sampled_edge = $realtime;
      end
    join_none
    background(10);
    store_latency = 3;
    release_bounds(release_early, release_late);
    check(to_ps(edge_time[capture - 1]) < to_ps(release_early) - RESOLUTION,
          $sformatf("the ring edge before the store read's capture is %0.3f ns after the release",
                    edge_time[capture - 1] - release_early));
    check(store_requests == requests_before,
          $sformatf("a store read held across a main reset is carried out %0d times",
                    store_requests - requests_before));
    read_check(12'h820, store_low(2'd0, 7'd16));
    read_check(12'h000, 32'h50530001);

    // Requests on every ring cycle around the end of rst_n. The main side
    // releases at the second clk edge after reset_n is first sampled high,
    // and a request is done once the ring edge before its capture comes after
    // the release. An edge within 1 ps of the release may count either way.
    // The sweep puts the release from 4 ns before to 4 ns after a ring edge.
    release_edges_min = 99;
    release_edges_max = 0;
    for (int trial = 0; trial < 32; trial++) begin
      background(2);
      @(negedge clk);
      reset_n = 1'b0;
      fork
        begin
          automatic realtime offset = -4.0 + 0.25 * trial;
          automatic realtime ring_time;
          repeat (100) @(negedge clk);
          @(posedge ring_clk);
          ring_time = $realtime;
          @(negedge clk);
          while ($realtime < ring_time + 16.88 + offset) @(negedge clk);
          reset_n = 1'b1;
          @(posedge clk);
          release_sampled = $realtime;
          repeat (2) @(posedge clk);
          release_time = $realtime;
        end
      join_none
      background(3);
      for (int j = 0; j < 16; j++) begin
        read(12'h000, EITHER, 32'h50530001);
        captures[j] = ring_edge;
      end
      background(8);
      first_done = -1;
      early_done = -1;
      late_done = -1;
      for (int j = 15; j >= 0; j--) begin
        if (reply_done[captures[j]]) first_done = j;
        if (edge_time[captures[j] - 1] > release_time - 0.001) early_done = j;
        if (edge_time[captures[j] - 1] > release_time + 0.001) late_done = j;
      end
      check(first_done >= 0 && first_done >= early_done && first_done <= late_done,
            $sformatf("first request done after rst_n at capture %0d, expected %0d to %0d", first_done, early_done, late_done));
      for (int j = 0; j < first_done; j++) begin
        check(reply_retry[captures[j]] === 1'b1, "a request before the main side's release has crossed is refused");
      end
      first_edge = captures[0];
      while (edge_time[first_edge] <= release_sampled) first_edge++;
      if (first_done >= 0) begin
        release_edges_min = (captures[first_done] - first_edge + 1 < release_edges_min) ? captures[first_done] - first_edge + 1 : release_edges_min;
        release_edges_max = (captures[first_done] - first_edge + 1 > release_edges_max) ? captures[first_done] - first_edge + 1 : release_edges_max;
      end
    end
    model_control = CONTROL_RESET;
    read_check(12'h001, model_control);

    // The same with a slow store read held across a short rst_n pulse. The
    // node withdraws it at the third ring edge after the reset is first
    // sampled, and the release then waits until the third clk edge after
    // that withdrawal.
    held_trials = 0;
    for (int trial = 0; trial < 16; trial++) begin
      store_latency = 100;
      read(12'h824, RETRY, '0);
      background(2);
      fork
        begin
          @(negedge clk);
          reset_n = 1'b0;
          @(posedge clk);
          fork
            begin
              repeat (3) @(posedge ring_clk);
              repeat (3) @(posedge clk);
              withdraw_release = $realtime;
            end
          join_none
          repeat ($urandom_range(1, 80)) @(negedge clk);
          reset_n = 1'b1;
          repeat (3) @(posedge clk);
          release_time = $realtime;
        end
      join_none
      for (int j = 0; j < 16; j++) begin
        read(12'h000, EITHER, 32'h50530001);
        captures[j] = ring_edge;
      end
      background(8);
      store_latency = 3;
      if (withdraw_release > release_time) begin
        release_time = withdraw_release;
        held_trials++;
      end
      first_done = -1;
      early_done = -1;
      late_done = -1;
      for (int j = 15; j >= 0; j--) begin
        if (reply_done[captures[j]]) first_done = j;
        if (edge_time[captures[j] - 1] > release_time - 0.001) early_done = j;
        if (edge_time[captures[j] - 1] > release_time + 0.001) late_done = j;
      end
      check(first_done >= 0 && first_done >= early_done && first_done <= late_done,
            $sformatf("first request done after rst_n with a held request at capture %0d, expected %0d to %0d",
                      first_done, early_done, late_done));
      for (int j = 0; j < first_done; j++) begin
        check(reply_retry[captures[j]] === 1'b1, "a request before the release has crossed is refused");
      end
    end
    read_check(12'h824, store_low(2'd0, 7'd18));

    // Reset runs. Short rst_n pulses after the acknowledge of a CONTROL
    // write rose, placed against the first ring edge that can sample it
    reset_run("a1", ANCHOR_ACKNOWLEDGE, -12.0, 3, 0, 0.0);
    reset_run("a2", ANCHOR_ACKNOWLEDGE, -12.0, 10, 0, 0.0);
    reset_run("a3", ANCHOR_ACKNOWLEDGE, -6.0, 3, 0, 0.0);
    reset_run("a4", ANCHOR_ACKNOWLEDGE, -3.121, 3, 0, 0.0);
    reset_run("a5", ANCHOR_ACKNOWLEDGE, -3.0, 6, 0, 0.0);
    reset_run("a6", ANCHOR_ACKNOWLEDGE, -0.001, 3, 0, 0.0);
    reset_run("a7", ANCHOR_ACKNOWLEDGE, 0.001, 3, 0, 0.0);
    reset_run("a8", ANCHOR_ACKNOWLEDGE, 7.0, 3, 0, 0.0);
    reset_run("a9", ANCHOR_ACKNOWLEDGE, 20.001, 3, 0, 0.0);
    reset_run("a10", ANCHOR_ACKNOWLEDGE, 25.0, 3, 0, 0.0);

    // long rst_n of 30 ring cycles that starts while the request is high,
    // before the write is carried out and after its acknowledge rose
    reset_run("b1", ANCHOR_REQUEST, 0.001, 0, 30, 5.0);
    reset_run("b2", ANCHOR_REQUEST, 2.5, 0, 30, -0.001);
    reset_run("b3", ANCHOR_ACKNOWLEDGE, -12.0, 0, 30, 0.001);
    reset_run("b4", ANCHOR_ACKNOWLEDGE, -0.001, 0, 30, 13.0);
    reset_run("b5", ANCHOR_ACKNOWLEDGE, 0.001, 0, 30, -0.001);
    reset_run("b6", ANCHOR_ACKNOWLEDGE, 7.0, 0, 30, 5.0);
    reset_run("b7", ANCHOR_ACKNOWLEDGE, 25.0, 0, 30, 9.0);

    // long rst_n with nothing in flight, requests arriving during it
    reset_run("c1", ANCHOR_NONE, 3.0, 0, 30, 5.0);
    reset_run("c2", ANCHOR_NONE, -0.001, 0, 30, 0.001);
    reset_run("c3", ANCHOR_NONE, 0.001, 0, 30, 19.0);

    background(10);
    $display("register_ring_tb: %0d messages checked, %0d requests done, %0d retried, %0d lost, %0d writes carried out, %0d store reads, next request accepted %0d ring cycles after the previous, store answers in time up to %0d clk cycles and late from %0d, %0d of 6 first requests after a ring reset done, first request done after rst_n at ring edge %0d to %0d after reset_n is sampled high, release set by a held request in %0d of 16 trials, %0d reset runs with %0d writes of which %0d were captured while reset_n was low, %0d errors",
             messages_checked, requests_done, requests_retried, messages_lost, writes_executed, store_requests,
             accepted_spacing, latency_done, latency_retried, ring_reset_firsts, release_edges_min, release_edges_max, held_trials,
             reset_runs, reset_run_requests, reset_run_in_reset, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
