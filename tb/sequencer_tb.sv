`timescale 1ns / 1ps

module sequencer_tb;

  localparam int MAX_SAMPLES = 262144;
  localparam int MAX_RECORDS = 40;
  localparam int RECORD_WORDS = 12;
  localparam int HISTORY = 64;
  localparam int INITIAL_RESET = 40;
  localparam int INDEX_MASK = 32'h0000_FFFF;
  localparam int STF_SAMPLES = 2176;
  localparam int BLOCK_SAMPLES = 128;
  localparam int TAIL_CYCLES = 1500;
  localparam int RING_FORWARD = 6;
  localparam int RING_GAP = 6;
  localparam int ENERGY_HISTORY = 8192;
  localparam int LEADING_HISTORY = 8192;
  localparam int MAX_BLOCKS = 64;

  // The first pair is fed after the reset's release has passed and the first ring requests have been
  // answered, about 1.4 us later.
  localparam int FEED_DELAY = 1400;

  // the sequencer's window and limit in valid pairs (specification, section Packet sequencer)
  localparam int WINDOW_PAIRS = 128;
  localparam int LIMIT_PAIRS = 1280;

  // A peak reaches the sequencer about 15 cycles after the capture of its pair (specification, section
  // Coarse loop), so a wait that a group of blocks starts is looked for from the capture of its first
  // sample to 40 cycles after that of its last.
  localparam int QUIET_TAIL = 40;

  // A peak is decided once the two valid pairs after its own pair have been captured on its chain, and
  // status_busy is first seen high 15 edges after the capture of the second of them, as the top-level bench
  // checks for a lone block.
  localparam int PEAK_BUSY = 15;

  // the trains of the case sequencer_lead_lag, in blocks, as model/sequencer_cases.py writes them
  localparam int LEAD_LAG_BLOCKS [8] = '{60, 3, 19, 12, 3, 60, 12, 19};

  // Leads and lags from stream sample 512 on, long after chain zero's first gap, around which the lags must
  // hold (interface document, section Where requests meet).
  localparam int LEAD_LAG_FROM = 512;

  // the timeout bit is judged this many cycles after status_busy is first seen low
  localparam int TIMEOUT_SETTLE = 8;

  // outcome of a ring request
  localparam int LOST = 0;
  localparam int DONE = 1;
  localparam int RETRY = 2;
  localparam int MALFORMED = 3;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h001;
  localparam logic [11:0] STATUS_ADDRESS = 12'h002;
  localparam logic [11:0] IGNORED_ADDRESS = 12'h003;
  localparam logic [11:0] PACKETS_ADDRESS = 12'h004;
  localparam logic [11:0] MASK_ADDRESS = 12'h00B;
  localparam logic [31:0] CONTROL_RESET = 32'h00FF_4001;
  localparam logic [31:0] CONTROL_DISABLED = 32'h00FF_4000;
  localparam logic [31:0] CONTROL_HOLD_ONE = 32'h0001_4001;

  // STATUS: busy [4] and sequencer state [6:5]
  localparam logic [31:0] STATUS_SEQUENCER = 32'h0000_0070;
  localparam int STATUS_HOLD = 2;
  localparam logic [31:0] STATUS_TIMEOUT = 32'h0000_0002;

  // Target lags of chains 0 to 3 behind chain zero, in cycles, a step at a time. Each step raises one
  // chain's target and lowers another's, and in every entry one chain leads and another lags.
  localparam int LAG_TABLE [6][4] = '{'{0, -1, 0, 1}, '{0, -1, 1, 0}, '{0, 0, 1, -1}, '{0, 1, 0, -1},
                                      '{0, 1, -1, 0}, '{0, 0, -1, 1}};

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

  // run selection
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
  logic [31:0] expected [4 + RECORD_WORDS * MAX_RECORDS];
  logic        pattern_962 [481];
  int          sample_count;
  int          record_count;

  // records: a packet (flags bit 0), a train (bit 1) or another station's preamble (bit 4)
  logic [31:0] record_flags [MAX_RECORDS];
  int  record_first [MAX_RECORDS];
  int  record_last [MAX_RECORDS];
  int  record_cef [MAX_RECORDS];
  int  record_first_edge [MAX_RECORDS];
  int  record_last_edge [MAX_RECORDS];
  int  record_cef_edge [MAX_RECORDS];
  int  record_cef_index [MAX_RECORDS];
  int  record_armings [MAX_RECORDS];
  bit  record_quiet [MAX_RECORDS];
  bit  record_quiet_failed [MAX_RECORDS];

  // main domain
  bit  silent_chain_zero = 1'b0;
  bit  full_rate = 1'b0;
  bit  waits_only = 1'b1;
  int  counted_chain = 0;
  int  stream_position = 0;
  int  driven_position = -1;
  int  pattern_step = 0;
  bit  feed_done = 1'b0;
  int  feed_done_edge = 0;
  bit  run_done = 1'b0;
  int  ring_edge = 0;

  // the lag of one chain behind chain zero
  bit  lag_trains = 1'b0;
  bit  lag_wanted = 1'b0;
  bit  lagged = 1'b0;
  int  lag_chain = -1;
  int  lag_shown = -1;
  bit  previous_valid = 1'b0;
  int  previous_position = -1;

  // Chains 1 to 3 lead or lag chain zero by one cycle at most, each after a target lag. A target that rises
  // takes effect at the chain's next pair, which it holds back a cycle, and one that falls at the next gap
  // of chain zero, the only place where a chain can gain a cycle on it. The steps of LAG_TABLE come at gaps
  // of chain zero, three in four drawn, each with its rise 1 to 10 pairs of chain zero before the gap. The
  // draws start from 33, which gives a wait whose window and limit end on one cycle and two whose window
  // ends one pair before the limit.
  bit  lead_and_lag = 1'b0;
  int  target_lag [4];
  int  chain_next [4];
  int  driven_chain [4];
  int  lag_entry = 0;
  bit  lag_planned = 1'b0;
  bit  lag_risen = 1'b0;
  int  changed_at [4];
  int  lag_rise_at = 0;
  int  pairs_since_gap = 0;
  logic [31:0] lag_random = 32'd33;

  // the pairs that each chain captured recently and the lag of each chain behind chain zero, in cycles
  int  captured_last [4];
  int  pair_edge [64][4];
  int  pair_position [64][4];
  int  zero_previous = -1;
  int  chain_lag [4];
  int  lag_changes [4];
  int  lag_least = 0;
  int  lag_most = 0;
  int  judged_pairs = 0;
  int  lead_lag_pairs = 0;

  // valid pairs captured on each chain, in all and up to each recent edge, and of the leading chain
  int  valid_pairs [4];
  int  history_pairs [HISTORY][4];
  bit  count_leading = 1'b0;
  int  leading_history [LEADING_HISTORY];

  // the edge at which each peak of a train or of a packet's STF is decided
  int  peak_decision [MAX_RECORDS][MAX_BLOCKS];

  // status_busy and the waits that it shows
  bit  busy_previous = 1'b0;
  int  busy_rises = 0;
  int  busy_falls = 0;
  int  busy_rise_edge = -1;
  int  busy_base_pairs = 0;
  bit  busy_limit_failed = 1'b0;
  int  wait_pairs_min = -1;
  int  wait_pairs_max = -1;

  // where a group of blocks must end its wait by the window, the valid pairs that the wait must hold
  int  window_wait_pairs = -1;

  // each wait: the train or packet and the peak that start it, the pairs and lag changes at its start, its
  // end and whether the limit ends it
  int  wait_record = -1;
  int  wait_first_peak = -1;
  int  wait_loads_base = 0;
  int  wait_zero_base = 0;
  int  wait_changes_base [4];
  int  wait_judged_base = 0;
  int  wait_together_base = 0;
  int  wait_rise [256];
  int  wait_fall [256];
  bit  wait_by_limit [256];
  int  wait_measured [256];
  int  waits_by_window = 0;
  int  waits_by_limit = 0;
  int  waits_off = 0;
  int  record_waits [MAX_RECORDS];
  bit  timeout_previous = 1'b0;
  int  timeout_rise_edge = -1;
  bit  mismatch_failed = 1'b0;

  // new waits are failed from the edge at which a write was answered to the edge at which the next write is sent
  int  no_wait_from = -1;
  int  no_wait_to = -1;
  int  no_wait_trial = -1;
  int  new_waits = 0;

  // armings
  int  armings = 0;
  int  coarse_loads = 0;
  int  arming_record [256];
  int  arming_edge [256];
  logic arming_invalid [256];
  logic [19:0] arming_step [256];

  // the specification's energy of the pairs captured at each edge
  int  energy = 0;
  int  energy_history [ENERGY_HISTORY];

  function automatic logic [23:0] stream_word(input int position, input int chain);
    if (position < 0 || position >= sample_count)
      return '0;
    return samples[position][24 * chain +: 24];
  endfunction

  function automatic bit in_pair(input int sample, input int position);
    return sample >= 0 && (sample == position || sample == position + 1);
  endfunction

  // captures at edge k
  task automatic record_capture(input int k);
    for (int chain = 0; chain < 4; chain++) begin
      if (in_valid[chain] && chain == 0 && driven_position >= 0)
        for (int p = 0; p < record_count; p++)
          if (in_pair(record_cef[p], driven_position)) begin
            record_cef_edge[p] = k;
            record_cef_index[p] = (2 * valid_pairs[0] + record_cef[p] - driven_position) & INDEX_MASK;
          end
      if (in_valid[chain])
        valid_pairs[chain]++;
      history_pairs[k % HISTORY][chain] = valid_pairs[chain];
    end
    leading_history[k % LEADING_HISTORY] = valid_pairs[0];
    for (int chain = 1; chain < 4; chain++)
      if (valid_pairs[chain] > leading_history[k % LEADING_HISTORY])
        leading_history[k % LEADING_HISTORY] = valid_pairs[chain];
    if (lead_and_lag) begin
      check_lags(k);
      record_decisions(k);
    end
    if (driven_position >= 0)
      for (int p = 0; p < record_count; p++) begin
        if (in_pair(record_first[p], driven_position))
          record_first_edge[p] = k;
        if (in_pair(record_last[p], driven_position))
          record_last_edge[p] = k;
      end
  endtask

  // A train's chain lags chain zero by one cycle from the train's eleventh block to its end, where it is
  // not chain zero. The lag grows at a gap of chain zero, where that chain's gap then lasts two cycles, and
  // falls in the cycle after a gap of chain zero, where that chain then has no gap.
  task automatic plan_lag();
    lag_wanted = 1'b0;
    for (int p = 0; p < record_count; p++)
      if (record_first[p] >= 0 && p % 4 != 0 && stream_position >= record_first[p] + 10 * BLOCK_SAMPLES
          && stream_position <= record_last[p]) begin
        lag_wanted = 1'b1;
        if (!lagged)
          lag_chain = p % 4;
      end
  endtask

  // The target lags for the capture at edge k + 1, where chain zero takes a pair when valid is high. A
  // target rises only after the chain has taken a pair at its last target, so that no lag changes by two
  // cycles at one pair, and a step waits for its rise.
  task automatic steer_lags(input bit valid);
    int next_entry;
    if (stream_position < LEAD_LAG_FROM)
      return;
    next_entry = (lag_entry + 1) % 6;
    if (!valid) begin
      if (lag_planned && lag_risen) begin
        lag_entry = next_entry;
        for (int chain = 0; chain < 4; chain++)
          if (LAG_TABLE[lag_entry][chain] != target_lag[chain]) begin
            target_lag[chain] = LAG_TABLE[lag_entry][chain];
            changed_at[chain] = chain_next[chain];
          end
      end
      if (!lag_planned || lag_risen) begin
        lag_random = lag_random * 32'd1103515245 + 32'd12345;
        lag_planned = lag_random[31:30] != 2'b00;
        lag_rise_at = 1 + int'(lag_random[29:26]) % 10;
        lag_risen = 1'b0;
      end
      pairs_since_gap = 0;
    end else begin
      pairs_since_gap++;
      if (lag_planned && !lag_risen && pairs_since_gap >= lag_rise_at)
        for (int chain = 0; chain < 4; chain++)
          if (LAG_TABLE[next_entry][chain] > target_lag[chain] && chain_next[chain] != changed_at[chain]) begin
            target_lag[chain] = LAG_TABLE[next_entry][chain];
            changed_at[chain] = chain_next[chain];
            lag_risen = 1'b1;
          end
    end
  endtask

  // The pair that chain zero captured at the edge before must have been captured by every chain from one
  // edge before that to this edge, and each chain takes its pairs in order. A chain's lag is the edge at
  // which it captured that pair less chain zero's edge.
  task automatic check_lags(input int k);
    int slot;
    int lag;
    bit leads;
    bit lags;
    for (int chain = 0; chain < 4; chain++)
      if (in_valid[chain]) begin
        if (driven_chain[chain] != captured_last[chain] + 2)
          fail($sformatf("chain %0d captured the pair at sample %0d after the one at %0d", chain,
                         driven_chain[chain], captured_last[chain]));
        captured_last[chain] = driven_chain[chain];
        slot = (driven_chain[chain] / 2) % 64;
        pair_edge[slot][chain] = k;
        pair_position[slot][chain] = driven_chain[chain];
      end
    if (zero_previous >= 0) begin
      slot = (zero_previous / 2) % 64;
      leads = 1'b0;
      lags = 1'b0;
      for (int chain = 1; chain < 4; chain++) begin
        if (pair_position[slot][chain] != zero_previous) begin
          fail($sformatf("chain %0d had not captured by cycle %0d the pair at sample %0d that chain zero captured at cycle %0d",
                         chain, k, zero_previous, k - 1));
          continue;
        end
        lag = pair_edge[slot][chain] - (k - 1);
        if (lag < -1)
          fail($sformatf("chain %0d captured the pair at sample %0d %0d cycles before chain zero", chain,
                         zero_previous, -lag));
        if (lag > chain_lag[chain] + 1 || lag < chain_lag[chain] - 1)
          fail($sformatf("chain %0d: lag of %0d cycles at the pair at sample %0d after %0d at the one before",
                         chain, lag, zero_previous, chain_lag[chain]));
        if (lag != chain_lag[chain])
          lag_changes[chain]++;
        chain_lag[chain] = lag;
        lag_least = lag < lag_least ? lag : lag_least;
        lag_most = lag > lag_most ? lag : lag_most;
        leads |= lag < 0;
        lags |= lag > 0;
      end
      judged_pairs++;
      if (leads && lags)
        lead_lag_pairs++;
    end
    zero_previous = in_valid[0] ? driven_chain[0] : -1;
  endtask

  // the last Ga128 peak of a train, or of a packet's STF, and the number of its peaks
  function automatic int last_peak(input int p);
    return record_flags[p][0] ? record_last[p] - BLOCK_SAMPLES : record_last[p];
  endfunction

  function automatic int peak_count(input int p);
    return (last_peak(p) + 1 - record_first[p]) / BLOCK_SAMPLES;
  endfunction

  // the edges at which the peaks of each train, on its chain, and of the packets, on the first chain to
  // take the pair, are decided
  task automatic record_decisions(input int k);
    int distance;
    int peak;
    for (int p = 0; p < record_count; p++) begin
      if (record_first[p] < 0 || !(record_flags[p][0] || record_flags[p][1]))
        continue;
      for (int chain = 0; chain < 4; chain++) begin
        if (!in_valid[chain] || (record_flags[p][1] && chain != p % 4))
          continue;
        distance = (last_peak(p) & ~1) + 4 - driven_chain[chain];
        if (distance >= 0 && distance % BLOCK_SAMPLES == 0 && distance / BLOCK_SAMPLES < peak_count(p)) begin
          peak = peak_count(p) - 1 - distance / BLOCK_SAMPLES;
          if (peak_decision[p][peak] < 0)
            peak_decision[p][peak] = k;
        end
      end
    end
  endtask

  // inputs and reset for the capture at edge k + 1; chain zero may be held low
  task automatic drive_next(input int k);
    bit valid;
    bit upcoming;
    int upcoming_position;
    bit chain_valid [4];
    int position [4];
    logic [23:0] earlier;
    logic [23:0] later;
    rst_n <= k >= INITIAL_RESET;
    valid = 1'b0;
    if (k + 1 >= INITIAL_RESET + FEED_DELAY && !feed_done) begin
      valid = full_rate || pattern_962[pattern_step % 481];
      pattern_step++;
    end
    for (int chain = 0; chain < 4; chain++) begin
      chain_valid[chain] = valid;
      position[chain] = stream_position;
    end
    chain_valid[0] = valid && !silent_chain_zero;
    if (lag_trains) begin
      plan_lag();
      if (!lagged && lag_wanted && !valid)
        lagged = 1'b1;
      else if (lagged && !lag_wanted && !previous_valid)
        lagged = 1'b0;
      if (lagged) begin
        chain_valid[lag_chain] = previous_valid && previous_position > lag_shown;
        position[lag_chain] = previous_position;
      end
      if (lag_chain >= 0 && chain_valid[lag_chain])
        lag_shown = position[lag_chain];
    end

    // Chain zero's pairs at edges k, k + 1 and k + 2 place each chain's next pair. A chain takes the pair of
    // edge k in any case, that of edge k + 1 unless it lags and that of edge k + 2 where it leads.
    if (lead_and_lag) begin
      upcoming_position = stream_position + (valid ? 2 : 0);
      upcoming = 1'b0;
      if (k + 2 >= INITIAL_RESET + FEED_DELAY && !feed_done && upcoming_position < sample_count)
        upcoming = full_rate || pattern_962[pattern_step % 481];
      steer_lags(valid);
      for (int chain = 1; chain < 4; chain++) begin
        if (previous_valid && chain_next[chain] == previous_position)
          chain_valid[chain] = 1'b1;
        else if (valid && chain_next[chain] == stream_position)
          chain_valid[chain] = target_lag[chain] <= 0;
        else if (upcoming && chain_next[chain] == upcoming_position)
          chain_valid[chain] = target_lag[chain] < 0;
        else
          chain_valid[chain] = 1'b0;
        position[chain] = chain_next[chain];
        if (chain_valid[chain])
          chain_next[chain] += 2;
      end
    end
    for (int chain = 0; chain < 4; chain++) begin
      earlier = stream_word(position[chain], chain);
      later = stream_word(position[chain] + 1, chain);
      in_i[chain] <= {later[11:0], earlier[11:0]};
      in_q[chain] <= {later[23:12], earlier[23:12]};
      in_valid[chain] <= chain_valid[chain];
      driven_chain[chain] = position[chain];
    end
    previous_valid = valid;
    previous_position = stream_position;
    driven_position = -1;
    if (valid) begin
      driven_position = stream_position;
      stream_position += 2;
      if (stream_position >= sample_count) begin
        feed_done = 1'b1;
        feed_done_edge = k + 1;
      end
    end
  endtask

  // A wait must start 15 edges after the decision of a peak of a train or packet. Its lags are counted from
  // here.
  task automatic lead_lag_started(input int k);
    wait_record = -1;
    wait_first_peak = -1;
    for (int p = 0; p < record_count; p++)
      for (int peak = 0; peak < MAX_BLOCKS; peak++)
        if (peak_decision[p][peak] >= 0 && peak_decision[p][peak] + PEAK_BUSY == k && wait_record < 0) begin
          wait_record = p;
          wait_first_peak = peak;
        end
    if (wait_record < 0)
      fail($sformatf("status_busy first seen high at cycle %0d, %0d cycles after the decision of no peak", k,
                     PEAK_BUSY));
    else
      record_waits[wait_record]++;
    wait_zero_base = history_pairs[(k - 3) % HISTORY][0];
    for (int chain = 0; chain < 4; chain++)
      wait_changes_base[chain] = lag_changes[chain];
    wait_judged_base = judged_pairs;
    wait_together_base = lead_lag_pairs;
    wait_loads_base = coarse_loads;
    lag_least = 0;
    lag_most = 0;
  endtask

  // The window counts from each peak of the wait as the wait is counted from its first, so a wait that
  // the window ends holds the leading chain's pairs captured from 13 edges after its first peak's decision
  // to 12 edges after its last peak's decision, and 128 more. The limit ends a wait of more, or of exactly 1,280,
  // where both end on one cycle. The last pair counted must be captured three edges before the edge that
  // first sees status_busy low. A packet's field ends its wait instead, and status_busy then falls at its
  // arming.
  task automatic lead_lag_ended(input int k, input int pairs);
    int last;
    int window;
    int expected;
    int changes;
    string ending;
    if (busy_falls > 256) begin
      fail("more than 256 waits");
      return;
    end
    wait_rise[busy_falls - 1] = busy_rise_edge;
    wait_fall[busy_falls - 1] = k;
    wait_measured[busy_falls - 1] = pairs;
    wait_by_limit[busy_falls - 1] = 1'b0;
    changes = 0;
    for (int chain = 1; chain < 4; chain++)
      changes += lag_changes[chain] - wait_changes_base[chain];
    if (wait_record < 0)
      return;

    if (record_flags[wait_record][0]) begin
      $display("wait %0d, packet %0d from peak %0d: %0d valid pairs of the leading chain, ended by its field, %0d coarse loads",
               busy_falls - 1, wait_record, wait_first_peak, pairs, coarse_loads - wait_loads_base);
      if (coarse_loads != wait_loads_base + 1)
        fail($sformatf("wait %0d: %0d coarse loads in a packet's wait, expected one", busy_falls - 1,
                       coarse_loads - wait_loads_base));
    end else begin
      last = wait_first_peak;
      for (int peak = wait_first_peak; peak < peak_count(wait_record); peak++)
        if (peak_decision[wait_record][peak] >= 0 && peak_decision[wait_record][peak] + PEAK_BUSY < k)
          last = peak;
      window = leading_history[(peak_decision[wait_record][last] + PEAK_BUSY - 3) % LEADING_HISTORY]
               - busy_base_pairs + WINDOW_PAIRS;
      expected = window < LIMIT_PAIRS ? window : LIMIT_PAIRS;
      wait_by_limit[busy_falls - 1] = window >= LIMIT_PAIRS;
      if (window >= LIMIT_PAIRS) begin
        waits_by_limit++;
        ending = "limit";
      end else begin
        waits_by_window++;
        ending = "window";
      end
      $display("wait %0d, train %0d on chain %0d, peaks %0d to %0d of %0d: %0d valid pairs of the leading chain, %0d of chain zero, expected %0d by the %s (window %0d)",
               busy_falls - 1, wait_record, wait_record % 4, wait_first_peak, last, peak_count(wait_record), pairs,
               history_pairs[(k - 3) % HISTORY][0] - wait_zero_base, expected, ending, window);
      if (pairs != expected) begin
        waits_off++;
        fail($sformatf("wait %0d: %0d valid pairs of the leading chain, expected %0d by the %s", busy_falls - 1,
                       pairs, expected, ending));
      end
      if (leading_history[(k - 3) % LEADING_HISTORY] == leading_history[(k - 4) % LEADING_HISTORY])
        fail($sformatf("wait %0d: no pair of the leading chain captured three edges before status_busy fell",
                       busy_falls - 1));
    end

    // the lags in the wait
    $display("wait %0d: %0d lag changes, %0d, %0d and %0d on chains 1 to 3, lags from %0d to %0d cycles, lead and lag at once on %0d of %0d pairs",
             busy_falls - 1, changes, lag_changes[1] - wait_changes_base[1], lag_changes[2] - wait_changes_base[2],
             lag_changes[3] - wait_changes_base[3], lag_least, lag_most, lead_lag_pairs - wait_together_base,
             judged_pairs - wait_judged_base);
    if (changes == 0 || lead_lag_pairs == wait_together_base)
      fail($sformatf("wait %0d: %0d lag changes, lead and lag at once on %0d pairs", busy_falls - 1, changes,
                     lead_lag_pairs - wait_together_base));
  endtask

  // the valid pairs captured up to edge k on the counted chain, or on the leading chain
  function automatic int counted_pairs(input int k);
    if (count_leading)
      return leading_history[k % LEADING_HISTORY];
    return history_pairs[k % HISTORY][counted_chain];
  endfunction

  // A wait is counted as the main bench counts the lone block's window: the pairs captured from two edges
  // before the edge that first sees status_busy high to three edges before the edge that first sees it low.
  // Where status_busy shows waits alone, no wait may hold more than the limit of valid pairs, nor fewer
  // than the window. Chain zero's pairs are counted, or chain 1's where chain zero is silent, or where
  // chains lead and lag, those of the leading chain, the most that any chain has captured.
  task automatic check_busy(input int k);
    int pairs;
    if (k < INITIAL_RESET + 8)
      return;
    if (status_busy !== 1'b0 && status_busy !== 1'b1) begin
      fail($sformatf("status_busy is %b", status_busy));
      return;
    end
    pairs = counted_pairs(k - 3) - busy_base_pairs;
    if (status_busy && !busy_previous) begin
      busy_rises++;
      busy_rise_edge = k;
      busy_base_pairs = counted_pairs(k - 3);
      busy_limit_failed = 1'b0;
      if (lead_and_lag)
        lead_lag_started(k);
      if (no_wait_from >= 0 && k > no_wait_from && (no_wait_to < 0 || k <= no_wait_to)) begin
        new_waits++;
        fail($sformatf("trial %0d: a new wait started %0d cycles after the write was answered", no_wait_trial,
                       k - no_wait_from));
      end
    end else if (status_busy && waits_only && pairs > LIMIT_PAIRS && !busy_limit_failed) begin
      busy_limit_failed = 1'b1;
      fail($sformatf("status_busy still high %0d valid pairs after it rose at cycle %0d, the limit is %0d",
                     pairs, busy_rise_edge, LIMIT_PAIRS));
    end else if (!status_busy && busy_previous) begin
      busy_falls++;
      if (count_leading)
        $display("status_busy high from cycle %0d to %0d, %0d valid pairs of the leading chain", busy_rise_edge,
                 k - 1, pairs);
      else
        $display("status_busy high from cycle %0d to %0d, %0d valid pairs of chain %0d", busy_rise_edge, k - 1,
                 pairs, counted_chain);
      if (lead_and_lag)
        lead_lag_ended(k, pairs);
      if (waits_only) begin
        if (wait_pairs_min < 0 || pairs < wait_pairs_min)
          wait_pairs_min = pairs;
        if (pairs > wait_pairs_max)
          wait_pairs_max = pairs;
        if (pairs < WINDOW_PAIRS)
          fail($sformatf("a wait of %0d valid pairs, shorter than the window of %0d", pairs, WINDOW_PAIRS));
        if (window_wait_pairs >= 0 && pairs != window_wait_pairs)
          fail($sformatf("a wait of %0d valid pairs, expected %0d", pairs, window_wait_pairs));
      end
    end
    busy_previous = status_busy;

    // the timeout's rises, and no mismatch where the chains keep within one cycle of chain zero
    if (status_timeout === 1'b1 && !timeout_previous)
      timeout_rise_edge = k;
    timeout_previous = status_timeout === 1'b1;
    if (lead_and_lag && status_mismatch !== 1'b0 && !mismatch_failed) begin
      mismatch_failed = 1'b1;
      fail($sformatf("status_mismatch %b with every chain within one cycle of chain zero", status_mismatch));
    end

    // groups of blocks that must start nothing
    for (int p = 0; p < record_count; p++)
      if (record_quiet[p] && record_first_edge[p] >= 0 && !record_quiet_failed[p] && status_busy
          && (record_last_edge[p] < 0 || k <= record_last_edge[p] + QUIET_TAIL)) begin
        record_quiet_failed[p] = 1'b1;
        fail($sformatf("record %0d: status_busy high %0d cycles after the capture of its first sample, where it must start nothing",
                       p, k - record_first_edge[p]));
      end
  endtask

  task automatic check_estimates(input int k);
    int match;
    if (est_coarse_valid === 1'b1) begin
      coarse_loads++;
      if (waits_only)
        fail("a coarse load where no field ends");
    end
    if (est_valid !== 1'b1)
      return;
    match = -1;
    for (int p = 0; p < record_count; p++)
      if (record_cef_edge[p] >= 0 && record_cef_edge[p] < k && int'(est_cef_start) == record_cef_index[p]
          && (match < 0 || record_cef_edge[p] > record_cef_edge[match]))
        match = p;
    arming_record[armings % 256] = match;
    arming_edge[armings % 256] = k;
    arming_invalid[armings % 256] = est_invalid;
    arming_step[armings % 256] = est_step;
    armings++;
    $display("arming %0d at cycle %0d: CEF start %0d, record %0d, est_invalid %b", armings - 1, k, est_cef_start,
             match, est_invalid);
    if (waits_only)
      fail("an arming where no field ends");
    else if (match < 0)
      fail($sformatf("arming at cycle %0d with CEF start %0d, which is no packet's", k, est_cef_start));
    else begin
      record_armings[match]++;
      if (record_armings[match] > 1)
        fail($sformatf("record %0d armed again", match));
    end
  endtask

  // The energy of the specification (section Payload hold), e <- e - e/16 + x with the quotient rounded
  // down, where x sums |I| + |Q| on the upper eight bits over the chains that capture a pair. A negative
  // component counts one less than its magnitude on those bits, as ones' complement gives it. The energy is
  // taken at the top's input registers, a few cycles ahead of the partition inputs, so it is only read
  // where it stays constant for longer than that.
  function automatic int upper_magnitude(input logic [11:0] value);
    int upper;
    upper = int'($signed(value[11:4]));
    return upper < 0 ? -upper - 1 : upper;
  endfunction

  task automatic track_energy(input int k);
    int x;
    x = 0;
    for (int chain = 0; chain < 4; chain++)
      if (in_valid[chain] === 1'b1)
        x += upper_magnitude(in_i[chain][11:0]) + upper_magnitude(in_i[chain][23:12])
             + upper_magnitude(in_q[chain][11:0]) + upper_magnitude(in_q[chain][23:12]);
    energy = energy - energy / 16 + x;
    energy_history[k % ENERGY_HISTORY] = energy;
  endtask

  // the least and largest energy from edge first to edge last, both within the history
  task automatic energy_range(input int first, input int last, output int least, output int largest);
    least = -1;
    largest = -1;
    if (first < 1 || last > edge_count || edge_count - first >= ENERGY_HISTORY) begin
      fail($sformatf("energy wanted from cycle %0d to %0d, outside the history", first, last));
      return;
    end
    for (int k = first; k <= last; k++) begin
      if (least < 0 || energy_history[k % ENERGY_HISTORY] < least)
        least = energy_history[k % ENERGY_HISTORY];
      if (energy_history[k % ENERGY_HISTORY] > largest)
        largest = energy_history[k % ENERGY_HISTORY];
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    record_capture(edge_count);
    track_energy(edge_count);
    check_busy(edge_count);
    if (edge_count > INITIAL_RESET + 8)
      check_estimates(edge_count);
    drive_next(edge_count);
    if (feed_done && edge_count >= feed_done_edge + TAIL_CYCLES)
      run_done = 1'b1;
  end

  // ring side: every message leaves the node six ring cycles after it entered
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
  int  answer_edge = -1;

  function automatic bit is_request(input ring_message_t message);
    return message.valid && message.node == 4'd1 && !message.done && !message.retry;
  endfunction

  always @(posedge ring_clk) begin
    ring_message_t entered;
    ring_message_t next_message;
    int tag;
    int outcome;
    ring_edge++;
    ring_history[ring_edge % 64] = ring_in;
    ring_history_tag[ring_edge % 64] = ring_drive_tag;
    if (ring_edge > RING_FORWARD + 8) begin
      entered = ring_history[(ring_edge - RING_FORWARD) % 64];
      tag = ring_history_tag[(ring_edge - RING_FORWARD) % 64];
      outcome = LOST;
      if (ring_out.valid === 1'b1 && entered.valid && ring_out.write === entered.write
          && ring_out.node === entered.node && ring_out.address === entered.address && is_request(entered)) begin
        if (ring_out.done === 1'b1 && ring_out.retry === 1'b0)
          outcome = DONE;
        else if (ring_out.done === 1'b0 && ring_out.retry === 1'b1)
          outcome = RETRY;
        else
          outcome = MALFORMED;
      end else if (ring_out.valid !== 1'b0 || entered.valid) begin
        outcome = MALFORMED;
      end
      if (outcome == MALFORMED)
        fail($sformatf("ring cycle %0d: message %h in, %h out", ring_edge, entered, ring_out));
      if (tag >= 0) begin
        reply_outcome[tag % 256] = outcome;
        reply_data[tag % 256] = ring_out.data;
        reply_ready[tag % 256] = 1'b1;
      end
    end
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

  function automatic string outcome_name(input int outcome);
    case (outcome)
      LOST: return "lost";
      DONE: return "done";
      RETRY: return "retry";
      default: return "malformed";
    endcase
  endfunction

  // one request, captured two ring edges after the call, and its answer
  task automatic ring_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output int outcome, output logic [31:0] read_data);
    int tag;
    int at_edge;
    while (ring_edge < 4 * RING_FORWARD)
      @(posedge ring_clk);
    tag = next_tag;
    next_tag++;
    at_edge = ring_edge + 2;
    reply_ready[tag % 256] = 1'b0;
    ring_schedule[at_edge % 256] = '0;
    ring_schedule[at_edge % 256].valid = 1'b1;
    ring_schedule[at_edge % 256].write = write;
    ring_schedule[at_edge % 256].node = 4'd1;
    ring_schedule[at_edge % 256].address = address;
    ring_schedule[at_edge % 256].data = data;
    ring_schedule_tag[at_edge % 256] = tag;
    ring_schedule_valid[at_edge % 256] = 1'b1;
    while (!reply_ready[tag % 256])
      @(posedge ring_clk);
    outcome = reply_outcome[tag % 256];
    read_data = reply_data[tag % 256];
    answer_edge = edge_count;
  endtask

  task automatic ring_pause();
    repeat (RING_GAP) @(posedge ring_clk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    int outcome;
    logic [31:0] data;
    ring_access(1'b1, address, value, outcome, data);
    $display("cycle %0d: ring write 0x%03h 0x%08h: %s", edge_count, address, value, outcome_name(outcome));
    if (outcome != DONE)
      fail($sformatf("ring write of 0x%03h: %s, expected done", address, outcome_name(outcome)));
    ring_pause();
  endtask

  // a read that must be done and hold value under mask
  task automatic read_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               output logic [31:0] data);
    int outcome;
    ring_access(1'b0, address, '0, outcome, data);
    $display("cycle %0d: ring read 0x%03h: %s, 0x%08h", edge_count, address, outcome_name(outcome), data);
    if (outcome != DONE)
      fail($sformatf("ring read of 0x%03h: %s, expected done", address, outcome_name(outcome)));
    else if ((data & mask) !== value)
      fail($sformatf("ring read of 0x%03h: 0x%08h, expected 0x%08h under 0x%08h", address, data, value, mask));
    ring_pause();
  endtask

  task automatic wait_edge(input int at_edge);
    while (edge_count < at_edge && !run_done)
      @(posedge clk);
  endtask

  task automatic wait_past(input int record);
    while ((record_last_edge[record] < 0 || edge_count < record_last_edge[record] + QUIET_TAIL) && !run_done)
      @(posedge clk);
  endtask

  // A group of blocks must start a wait: status_busy rises from the capture of its first sample to 40 cycles
  // after that of its last. Returns 0 when it did not.
  task automatic expect_wait(input int record, output bit started);
    started = 1'b0;
    while (!run_done) begin
      if (record_first_edge[record] >= 0 && busy_rise_edge >= record_first_edge[record]) begin
        started = 1'b1;
        $display("record %0d: wait from cycle %0d, %0d cycles after the capture of its first sample", record,
                 busy_rise_edge, busy_rise_edge - record_first_edge[record]);
        return;
      end
      if (record_last_edge[record] >= 0 && edge_count > record_last_edge[record] + QUIET_TAIL)
        break;
      @(posedge clk);
    end
    fail($sformatf("record %0d started no wait (status_busy %b)", record, status_busy));
  endtask

  // Chain zero's valid bit low from the reset on, and three groups of three Ga128 blocks on chains 1 to 3.
  // CONTROL is written with detection disabled once the first group has started a wait; that wait must end
  // within the limit, the second group must start nothing, and the third, after detection is enabled
  // again, must start a wait that ends within the limit as well. The blocks' peaks lie 64 pairs apart, so
  // a wait that the window ends holds 128 valid pairs after the third peak, 256 in all.
  task automatic scenario_chain_zero_silent();
    bit started;
    logic [31:0] data;
    window_wait_pairs = (record_last[0] - (record_first[0] + BLOCK_SAMPLES - 1)) / 2 + WINDOW_PAIRS;
    read_register(CONTROL_ADDRESS, 32'hFFFF_FFFF, CONTROL_RESET, data);
    record_quiet[1] = 1'b1;
    expect_wait(0, started);
    write_register(CONTROL_ADDRESS, CONTROL_DISABLED);
    $display("CONTROL written with detection disabled, status_busy %b", status_busy);
    read_register(CONTROL_ADDRESS, 32'hFFFF_FFFF, CONTROL_DISABLED, data);
    while (status_busy && record_first_edge[1] < 0 && !run_done)
      @(posedge clk);
    if (!status_busy)
      read_register(STATUS_ADDRESS, STATUS_SEQUENCER, 32'h0, data);
    wait_past(1);
    write_register(CONTROL_ADDRESS, CONTROL_RESET);
    read_register(CONTROL_ADDRESS, 32'hFFFF_FFFF, CONTROL_RESET, data);
    expect_wait(2, started);
    while (!run_done)
      @(posedge clk);
    if (status_busy)
      fail("status_busy still high at the end of the run");
    if (busy_falls < 2)
      fail($sformatf("%0d waits ended, expected 2", busy_falls));
    $display("FIGURE waits %0d", busy_falls);
    if (wait_pairs_max >= 0)
      $display("FIGURE wait_pairs %0d to %0d", wait_pairs_min, wait_pairs_max);
  endtask

  // Ten trials of a packet A at level 3,400, 100 samples of silence and a packet B at level 800 whose
  // payload holds another station's preamble. STATUS is read as soon as each packet is armed and must show
  // the payload hold, and the preamble in B's payload must never be armed.
  task automatic scenario_hold_after_stronger();
    logic [31:0] data;
    int handled;
    int record;
    int held;
    int unheld;
    held = 0;
    unheld = 0;
    read_register(CONTROL_ADDRESS, 32'hFFFF_FFFF, CONTROL_RESET, data);
    handled = 0;
    while (!run_done) begin
      if (armings == handled) begin
        @(posedge clk);
        continue;
      end
      record = arming_record[handled % 256];
      handled++;
      if (record < 0)
        continue;
      if (record_flags[record][4]) begin
        fail($sformatf("trial %0d: the preamble in packet B's payload (record %0d) armed", record / 3, record));
        continue;
      end
      read_register(STATUS_ADDRESS, 32'h0, 32'h0, data);
      $display("trial %0d, packet %s: STATUS 0x%08h answered %0d cycles after the arming, payload hold %b", record / 3,
               record % 3 == 0 ? "A" : "B", data, answer_edge - arming_edge[(handled - 1) % 256], data[2]);
      if (data[2] !== 1'b1)
        fail($sformatf("trial %0d, packet %s: no payload hold right after the arming", record / 3,
                       record % 3 == 0 ? "A" : "B"));
      if (record % 3 == 1) begin
        if (data[2] === 1'b1)
          held++;
        else
          unheld++;
      end
    end
    for (int p = 0; p < record_count; p++)
      if (record_flags[p][0] && !record_flags[p][4] && record_armings[p] != 1)
        fail($sformatf("record %0d: armed %0d times, expected once", p, record_armings[p]));
    read_register(PACKETS_ADDRESS, 32'h0000_FFFF, 32'(2 * record_count / 3), data);
    read_register(IGNORED_ADDRESS, 32'h0, 32'h0, data);
    $display("IGNORED %0d", data);
    $display("FIGURE packets_b_held %0d of %0d", held, held + unheld);
    $display("FIGURE armings %0d", armings);
  endtask

  // Trains of 60 Ga128 blocks, each on one chain. Once a train has started a wait, CONTROL is written with
  // detection disabled, or MASK with the train's chain, at a different point of the wait in each trial.
  // From the edge at which the write is answered to the end of the train no new wait may start, and the
  // wait must end within the limit. Detection is enabled again, or the mask cleared, after each train.
  task automatic scenario_write_while_waiting(input bit mask);
    bit started;
    int chain;
    int delay;
    int falls;
    int outcome;
    int failed_trials;
    int waits_before;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    failed_trials = 0;
    address = mask ? MASK_ADDRESS : CONTROL_ADDRESS;
    read_register(CONTROL_ADDRESS, 32'hFFFF_FFFF, CONTROL_RESET, data);
    if (mask)
      read_register(MASK_ADDRESS, 32'hFFFF_FFFF, 32'h0, data);
    for (int trial = 0; trial < record_count && !run_done; trial++) begin
      chain = trial % 4;
      value = mask ? 32'(1) << (8 + chain) : CONTROL_DISABLED;
      expect_wait(trial, started);
      if (!started)
        continue;
      delay = 150 + (trial * 181) % 800;
      wait_edge(busy_rise_edge + delay);
      falls = busy_falls;
      if (!status_busy)
        fail($sformatf("trial %0d: the wait ended before the write", trial));
      ring_access(1'b1, address, value, outcome, data);
      if (outcome != DONE)
        fail($sformatf("trial %0d: write of 0x%03h %s, expected done", trial, address, outcome_name(outcome)));
      if (busy_falls != falls || !status_busy)
        fail($sformatf("trial %0d: the write was not made while the sequencer waited", trial));
      $display("trial %0d, chain %0d: 0x%08h written to 0x%03h %0d cycles after the wait began, answered at cycle %0d",
               trial, chain, value, address, delay, edge_count);
      waits_before = new_waits;
      no_wait_trial = trial;
      no_wait_from = edge_count;
      no_wait_to = -1;
      ring_pause();
      read_register(address, 32'hFFFF_FFFF, value, data);
      wait_past(trial);
      while (status_busy && edge_count < record_last_edge[trial] + 3000)
        @(posedge clk);
      if (status_busy)
        fail($sformatf("trial %0d: status_busy still high 3,000 cycles after the train", trial));
      no_wait_to = edge_count;
      if (new_waits > waits_before)
        failed_trials++;
      $display("trial %0d: %0d new waits from the write to the end of the train", trial, new_waits - waits_before);
      write_register(address, mask ? 32'h0 : CONTROL_RESET);
    end
    $display("FIGURE trials_with_new_wait %0d of %0d", failed_trials, record_count);
    if (wait_pairs_max >= 0)
      $display("FIGURE wait_pairs %0d to %0d", wait_pairs_min, wait_pairs_max);
  endtask

  // Noiseless packets at full rate, each after silence, whose payload energy settles a few units above or
  // below the end level of the payload hold (specification, section Payload hold). For each arming the
  // bench takes from its own energy the background 112 to 272 cycles before status_busy rose (the
  // specification's 128 to 256 cycles and 16 either side for the pipelines), the level around the capture
  // of the last STF sample and the payload's energy from just before the arming to the second read, each
  // of which must be constant there. The end level is the background plus a quarter of the rise, rounded
  // down. A payload at or above the end level must hold, and one below it must have ended before the
  // arming. STATUS is read at once after the arming and again 2,000 cycles later, while the payload goes on,
  // and its payload hold bit must be as expected both times with the sequencer idle. Each packet must be
  // armed once with est_invalid low, and no payload may start a wait.
  task automatic scenario_hold_threshold();
    logic [31:0] data;
    int handled;
    int record;
    int arm;
    int rise;
    int least;
    int largest;
    int background;
    int level;
    int payload;
    int end_level;
    bit hold;
    int answer;
    int held;
    int ended;
    int matched;
    int background_min;
    int background_max;
    int level_min;
    int level_max;
    int answer_min;
    int answer_max;
    int margin;
    int margin_min;
    int margin_max;
    held = 0;
    ended = 0;
    matched = 0;
    background_min = -1;
    background_max = -1;
    level_min = -1;
    level_max = -1;
    answer_min = -1;
    answer_max = -1;
    margin_min = 0;
    margin_max = 0;
    read_register(CONTROL_ADDRESS, 32'hFFFF_FFFF, CONTROL_RESET, data);
    handled = 0;
    while (!run_done) begin
      if (armings == handled) begin
        @(posedge clk);
        continue;
      end
      record = arming_record[handled % 256];
      arm = arming_edge[handled % 256];
      rise = busy_rise_edge;
      if (arming_invalid[handled % 256] !== 1'b0)
        fail($sformatf("arming %0d: est_invalid %b", handled, arming_invalid[handled % 256]));
      handled++;
      if (record < 0)
        continue;
      if (rise < record_first_edge[record]) begin
        fail($sformatf("record %0d: armed without a wait of its own", record));
        continue;
      end

      // background, level and payload energy
      energy_range(rise - 2 * BLOCK_SAMPLES - 16, rise - BLOCK_SAMPLES + 16, least, largest);
      if (least != largest)
        fail($sformatf("record %0d: energy %0d to %0d where the background is sampled", record, least, largest));
      background = largest;
      energy_range(record_last_edge[record] - 64, record_last_edge[record] + 64, least, largest);
      if (least != largest)
        fail($sformatf("record %0d: energy %0d to %0d around the end of the STF", record, least, largest));
      level = largest;
      energy_range(arm - 100, edge_count, least, largest);
      if (least != largest)
        fail($sformatf("record %0d: payload energy %0d to %0d around the arming", record, least, largest));
      payload = least;
      end_level = level > background ? background + (level - background) / 4 : background;
      hold = payload >= end_level;
      margin = payload - end_level;
      if (hold)
        held++;
      else
        ended++;
      if (background_min < 0 || background < background_min)
        background_min = background;
      background_max = background > background_max ? background : background_max;
      if (level_min < 0 || level < level_min)
        level_min = level;
      level_max = level > level_max ? level : level_max;
      if (held + ended == 1 || margin < margin_min)
        margin_min = margin;
      if (held + ended == 1 || margin > margin_max)
        margin_max = margin;
      $display("record %0d: background %0d, level %0d, end level %0d, payload %0d, hold expected %b, est_step %0d",
               record, background, level, end_level, payload, hold, $signed(arming_step[(handled - 1) % 256]));

      // payload hold at once and 2,000 cycles on
      read_register(STATUS_ADDRESS, STATUS_SEQUENCER, 32'h0, data);
      answer = answer_edge - arm;
      if (answer_min < 0 || answer < answer_min)
        answer_min = answer;
      answer_max = answer > answer_max ? answer : answer_max;
      $display("record %0d: STATUS 0x%08h answered %0d cycles after the arming, payload hold %b", record, data, answer,
               data[STATUS_HOLD]);
      if (data[STATUS_HOLD] !== hold)
        fail($sformatf("record %0d: payload hold %b right after the arming, expected %b", record, data[STATUS_HOLD],
                       hold));
      else
        matched++;
      wait_edge(arm + 2000);
      read_register(STATUS_ADDRESS, STATUS_SEQUENCER, 32'h0, data);
      $display("record %0d: STATUS 0x%08h answered %0d cycles after the arming, payload hold %b", record, data,
               answer_edge - arm, data[STATUS_HOLD]);
      energy_range(arm - 100, answer_edge, least, largest);
      if (least != payload || largest != payload)
        fail($sformatf("record %0d: payload energy %0d to %0d up to the second read", record, least, largest));
      if (data[STATUS_HOLD] !== hold)
        fail($sformatf("record %0d: payload hold %b 2,000 cycles after the arming, expected %b", record,
                       data[STATUS_HOLD], hold));
    end
    for (int p = 0; p < record_count; p++)
      if (record_armings[p] != 1)
        fail($sformatf("record %0d: armed %0d times, expected once", p, record_armings[p]));
    if (busy_rises != record_count)
      fail($sformatf("%0d waits for %0d packets", busy_rises, record_count));
    if (held < 3 || ended < 3)
      fail($sformatf("%0d payloads expected to hold and %0d to have ended, at least three of each wanted", held,
                     ended));
    read_register(PACKETS_ADDRESS, 32'h0000_FFFF, 32'(record_count), data);
    $display("FIGURE holds_as_expected %0d of %0d, %0d held and %0d ended", matched, held + ended, held, ended);
    $display("FIGURE energy background %0d to %0d, level %0d to %0d, payload less end level %0d to %0d",
             background_min, background_max, level_min, level_max, margin_min, margin_max);
    $display("FIGURE status_answer %0d to %0d cycles after the arming", answer_min, answer_max);
  endtask

  // The timeout status of a wait, judged a few cycles after status_busy falls, and cleared where set
  task automatic judge_timeout(input int wait_index, inout int cleared);
    logic [31:0] data;
    wait_edge(wait_fall[wait_index] + TIMEOUT_SETTLE);
    if (cleared >= wait_fall[wait_index])
      fail($sformatf("wait %0d: the timeout was cleared at cycle %0d, after the wait ended", wait_index, cleared));
    if (wait_by_limit[wait_index]) begin
      if (status_timeout !== 1'b1 || timeout_rise_edge < wait_rise[wait_index] || timeout_rise_edge <= cleared)
        fail($sformatf("wait %0d: status_timeout %b %0d cycles after status_busy fell, last set at cycle %0d, expected set by the limit",
                       wait_index, status_timeout, TIMEOUT_SETTLE, timeout_rise_edge));
      else
        $display("wait %0d: status_timeout set at cycle %0d, %0d cycles after status_busy was first seen low",
                 wait_index, timeout_rise_edge, timeout_rise_edge - wait_fall[wait_index]);
    end else if (status_timeout !== 1'b0)
      fail($sformatf("wait %0d: status_timeout %b %0d cycles after a wait that no limit ended", wait_index,
                     status_timeout, TIMEOUT_SETTLE));
    if (status_timeout === 1'b1) begin
      write_register(STATUS_ADDRESS, STATUS_TIMEOUT);
      cleared = answer_edge;
      read_register(STATUS_ADDRESS, STATUS_TIMEOUT, 32'h0, data);
    end
  endtask

  // Trains of Ga128 blocks on chains 0 to 3 in turn, with chains 1 to 3 leading and lagging chain zero by
  // a cycle as LAG_TABLE steps. Each wait must hold the pairs of the leading chain that the window or the
  // limit gives it, to the pair, and the timeout status must be set where the limit ends a wait and not
  // where the window does. Every train must start a wait, and at least one wait must end by the window and
  // one by the limit. After the trains CONTROL is written with a hold limit of 1, and the packet that
  // follows must be armed once, with est_invalid low. STATUS is then read back to back within 1,500 cycles
  // of the 8,192nd valid pair of the leading chain at the partition inputs after the arming, as the
  // top-level bench does with chain zero's, and must show the payload hold in every read that ended more
  // than 16 cycles before that pair and none in every read that began more than 16 cycles after it.
  task automatic scenario_lead_and_lag();
    logic [31:0] data;
    int handled;
    int cleared;
    int trains;
    int packet;
    int arm;
    int hold_base;
    int hold_edge;
    int sent;
    int outcome;
    int polls;
    int reads_before;
    int reads_after;
    int reads_wrong;
    int poll_first [64];
    int poll_last [64];
    bit poll_hold [64];
    string counts;
    handled = 0;
    cleared = -1;
    counts = "";
    trains = $size(LEAD_LAG_BLOCKS);
    packet = trains;
    read_register(CONTROL_ADDRESS, 32'hFFFF_FFFF, CONTROL_RESET, data);
    read_register(STATUS_ADDRESS, STATUS_TIMEOUT, 32'h0, data);

    // the trains' waits
    while (!run_done && !(record_waits[trains - 1] > 0 && busy_falls == handled && busy_rises == busy_falls)) begin
      if (busy_falls == handled || handled >= 256) begin
        @(posedge clk);
        continue;
      end
      judge_timeout(handled, cleared);
      counts = $sformatf("%s %0d", counts, wait_measured[handled]);
      handled++;
    end
    for (int p = 0; p < trains; p++)
      if (record_waits[p] == 0)
        fail($sformatf("train %0d started no wait", p));
    if (waits_by_window == 0 || waits_by_limit == 0)
      fail($sformatf("%0d waits ended by the window and %0d by the limit, at least one of each wanted",
                     waits_by_window, waits_by_limit));
    $display("FIGURE waits %0d, %0d by the window and %0d by the limit, %0d off the expected count", handled,
             waits_by_window, waits_by_limit, waits_off);
    $display("FIGURE wait_pairs%s", counts);

    // the packet, with a hold limit of 8,192 valid pairs
    waits_only = 1'b0;
    write_register(CONTROL_ADDRESS, CONTROL_HOLD_ONE);
    read_register(CONTROL_ADDRESS, 32'hFFFF_FFFF, CONTROL_HOLD_ONE, data);
    if (record_first_edge[packet] >= 0)
      fail("CONTROL written after the packet began");
    while (busy_falls == handled && !run_done)
      @(posedge clk);
    if (run_done) begin
      fail("the packet's wait never ended");
      return;
    end
    judge_timeout(handled, cleared);
    handled++;
    if (armings != 1 || record_armings[packet] != 1 || arming_invalid[0] !== 1'b0)
      fail($sformatf("%0d armings, the packet armed %0d times, est_invalid %b, expected one valid arming", armings,
                     record_armings[packet], arming_invalid[0]));
    arm = arming_edge[0];
    hold_base = leading_history[(arm - 1) % LEADING_HISTORY];

    // STATUS[2] around the 8,192nd pair
    polls = 0;
    wait_edge(arm + 8192 * 481 / 440 - 1500);
    while (edge_count < arm + 8192 * 481 / 440 + 1500 && polls < 64 && !run_done) begin
      sent = edge_count;
      ring_access(1'b0, STATUS_ADDRESS, '0, outcome, data);
      if (outcome != DONE) begin
        fail($sformatf("STATUS read: %s", outcome_name(outcome)));
        continue;
      end
      poll_first[polls] = sent;
      poll_last[polls] = edge_count;
      poll_hold[polls] = data[STATUS_HOLD];
      polls++;
      $display("STATUS read from cycle %0d to %0d: 0x%08h, payload hold %b", sent, edge_count, data,
               data[STATUS_HOLD]);
    end
    hold_edge = -1;
    for (int k = edge_count - LEADING_HISTORY + 1; k <= edge_count && hold_edge < 0; k++)
      if (leading_history[k % LEADING_HISTORY] - hold_base >= 8192)
        hold_edge = k + 2;
    reads_before = 0;
    reads_after = 0;
    reads_wrong = 0;
    for (int j = 0; j < polls; j++) begin
      if (poll_last[j] < hold_edge - 16) begin
        reads_before++;
        reads_wrong += !poll_hold[j];
        if (!poll_hold[j])
          fail($sformatf("STATUS[2] low at cycles %0d to %0d, before the limit passed at %0d", poll_first[j],
                         poll_last[j], hold_edge));
      end
      if (poll_first[j] > hold_edge + 16) begin
        reads_after++;
        reads_wrong += poll_hold[j];
        if (poll_hold[j])
          fail($sformatf("STATUS[2] high at cycles %0d to %0d, after the limit passed at %0d", poll_first[j],
                         poll_last[j], hold_edge));
      end
    end
    $display("arming at cycle %0d, 8,192 valid pairs of the leading chain after it at cycle %0d; %0d STATUS reads before and %0d after",
             arm, hold_edge, reads_before, reads_after);
    if (hold_edge < 0 || reads_before == 0 || reads_after == 0)
      fail("STATUS not read on both sides of the limit");
    while (!run_done)
      @(posedge clk);
    if (status_busy)
      fail("status_busy still high at the end of the run");
    if (busy_falls != handled)
      fail($sformatf("%0d waits, %0d expected", busy_falls, handled));
    $display("FIGURE hold_reads %0d before and %0d after the 8,192nd pair, %0d wrong, cycle %0d after the arming",
             reads_before, reads_after, reads_wrong, hold_edge - arm);
    $display("FIGURE lag_changes %0d, %0d and %0d on chains 1 to 3, lead and lag at once on %0d of %0d pairs",
             lag_changes[1], lag_changes[2], lag_changes[3], lead_lag_pairs, judged_pairs);
  endtask

  task automatic load_case();
    int base;
    for (int j = 0; j < MAX_SAMPLES; j++)
      samples[j] = '0;
    for (int j = 0; j < $size(expected); j++)
      expected[j] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", case_name, "_samples.hex"}, samples);
    $readmemh({"tests/cases/", case_name, "_expected.hex"}, expected);
    $readmemh("tests/cases/valid_962.hex", pattern_962);
    sample_count = int'(expected[0]);
    record_count = int'(expected[1]);
    if (expected[2] !== 32'd2 || sample_count <= 0 || sample_count > MAX_SAMPLES || record_count <= 0
        || record_count > MAX_RECORDS) begin
      fail($sformatf("case %s: expected values unreadable", case_name));
      sample_count = 0;
      record_count = 0;
    end
    for (int p = 0; p < record_count; p++) begin
      base = 4 + RECORD_WORDS * p;
      record_flags[p] = expected[base + 6];
      record_first[p] = -1;
      record_last[p] = -1;
      record_cef[p] = -1;
      if (record_flags[p][0]) begin
        record_last[p] = int'(expected[base]);
        record_first[p] = record_last[p] + 1 - STF_SAMPLES;
        record_cef[p] = record_last[p] + 1;
      end else if (record_flags[p][1]) begin
        record_last[p] = int'(expected[base + 7]);
        record_first[p] = -2;
      end
      record_first_edge[p] = -1;
      record_last_edge[p] = -1;
      record_cef_edge[p] = -1;
      record_cef_index[p] = -1;
      record_armings[p] = 0;
      record_quiet[p] = 1'b0;
      record_quiet_failed[p] = 1'b0;
      record_waits[p] = 0;
      for (int peak = 0; peak < MAX_BLOCKS; peak++)
        peak_decision[p][peak] = -1;
    end
    $display("case %s: %0d samples, %0d records", case_name, sample_count, record_count);
  endtask

  // a train's first sample, from the number of its blocks
  task automatic train_blocks(input int blocks);
    for (int p = 0; p < record_count; p++)
      if (record_first[p] == -2)
        record_first[p] = record_last[p] + 1 - blocks * BLOCK_SAMPLES;
  endtask

  int watchdog_cycles = 0;

  initial begin
    #(1.0);
    wait (watchdog_cycles > 0 && edge_count >= watchdog_cycles);
    fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $error("run %s stopped by the watchdog", test_name);
    $finish;
  end

  initial begin
    for (int j = 0; j < 256; j++) begin
      ring_schedule_valid[j] = 1'b0;
      reply_ready[j] = 1'b0;
    end
    for (int j = 0; j < 64; j++) begin
      ring_history[j] = '0;
      ring_history_tag[j] = -1;
    end
    for (int chain = 0; chain < 4; chain++) begin
      valid_pairs[chain] = 0;
      in_i[chain] = '0;
      in_q[chain] = '0;
      target_lag[chain] = 0;
      chain_next[chain] = 0;
      changed_at[chain] = -1;
      driven_chain[chain] = -1;
      captured_last[chain] = -2;
      chain_lag[chain] = 0;
      lag_changes[chain] = 0;
      for (int j = 0; j < 64; j++) begin
        pair_edge[j][chain] = -1;
        pair_position[j][chain] = -1;
      end
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "chain_zero_silent";
    case (test_name)
      "chain_zero_silent": case_name = "sequencer_silent";
      "hold_after_stronger": case_name = "sequencer_hold";
      "disable_while_waiting", "mask_while_waiting": case_name = "sequencer_train";
      "hold_threshold": case_name = "sequencer_threshold";
      "lead_and_lag": case_name = "sequencer_lead_lag";
      default: case_name = "";
    endcase
    $display("run %s, clk period %.3f ns", test_name, period_ns);
    if (case_name == "") begin
      fail($sformatf("unknown run %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    load_case();
    watchdog_cycles = INITIAL_RESET + FEED_DELAY + sample_count * 3 / 5 + TAIL_CYCLES + 20000;
    case (test_name)
      "chain_zero_silent": begin
        silent_chain_zero = 1'b1;
        counted_chain = 1;
        train_blocks(3);
        scenario_chain_zero_silent();
      end
      "hold_after_stronger": begin
        waits_only = 1'b0;
        scenario_hold_after_stronger();
      end
      "hold_threshold": begin
        waits_only = 1'b0;
        full_rate = 1'b1;
        scenario_hold_threshold();
      end
      "disable_while_waiting": begin
        lag_trains = 1'b1;
        train_blocks(60);
        scenario_write_while_waiting(1'b0);
      end
      "mask_while_waiting": begin
        lag_trains = 1'b1;
        train_blocks(60);
        scenario_write_while_waiting(1'b1);
      end
      "lead_and_lag": begin
        lead_and_lag = 1'b1;
        count_leading = 1'b1;
        if (record_count != $size(LEAD_LAG_BLOCKS) + 1 || !record_flags[$size(LEAD_LAG_BLOCKS)][0])
          fail($sformatf("case %s: %0d records, expected %0d trains and a packet", case_name, record_count,
                         $size(LEAD_LAG_BLOCKS)));
        for (int p = 0; p < record_count && p < $size(LEAD_LAG_BLOCKS); p++)
          if (record_first[p] == -2)
            record_first[p] = record_last[p] + 1 - LEAD_LAG_BLOCKS[p] * BLOCK_SAMPLES;
        scenario_lead_and_lag();
      end
      default: ;
    endcase
    while (!run_done)
      @(posedge clk);
    $display("%0d cycles, %0d waits, %0d coarse loads, %0d armings", edge_count, busy_rises, coarse_loads, armings);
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
