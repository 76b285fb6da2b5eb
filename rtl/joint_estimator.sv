module joint_estimator
  import prutah_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [3:0]       coarse_peak,
  input  logic [3:0]       coarse_eof,
  input  logic [3:0][15:0] coarse_index,
  input  logic [3:0][23:0] coarse_product_i,
  input  logic [3:0][23:0] coarse_product_q,
  input  logic             cef_phase_valid,
  input  logic [19:0]      cef_phase,
  input  logic [3:0]       resp_valid,
  input  logic [3:0]       resp_last,
  input  logic [3:0]       resp_second,
  input  logic [3:0][5:0]  resp_address,
  input  logic [3:0][63:0] resp_data,
  input  logic             mismatch,
  input  logic [3:1][14:0] chain_offset,
  input  logic             sample_valid,
  input  logic [17:0]      energy,
  input  logic             control_enable,
  input  logic [7:0]       control_threshold,
  input  logic [7:0]       control_hold,

  output logic             coarse_load,
  output logic [19:0]      coarse_step,
  output logic [3:0][15:0] cef_start,
  output logic             resp_ack,
  output logic             derot_load,
  output logic [19:0]      derot_step,
  output logic [19:0]      derot_phase,
  output logic [3:0][15:0] derot_index,
  output logic             cfg_enable,
  output logic [7:0]       cfg_threshold,

  output logic             est_coarse_valid,
  output logic [19:0]      est_coarse_step,
  output logic             est_valid,
  output logic             est_invalid,
  output logic [19:0]      est_step,
  output logic [19:0]      est_phase,
  output logic [15:0]      est_index,
  output logic [15:0]      est_cef_start,
  output logic [15:0]      est_timing,
  output logic             busy,
  output logic [1:0]       state,
  output logic             hold,
  output logic             event_timeout,
  output logic             event_capture_timeout,
  output logic             event_ignored,
  output logic             event_packet,

  input  logic             store_request,
  input  logic [1:0]       store_chain,
  input  logic [6:0]       store_word,
  output logic             store_done,
  output logic             store_retry,
  output logic [63:0]      store_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAITING = 2'd1;
  localparam logic [1:0] CAPTURING = 2'd2;
  localparam logic [1:0] ESTIMATING = 2'd3;

  // two and twenty Ga128 periods, in valid pairs
  localparam int WINDOW_PAIRS = 128;
  localparam int TIMEOUT_PAIRS = 1280;
  localparam int CAPTURE_CYCLES = 2048;
  localparam int NORMALIZE_CYCLES = 10;

  typedef struct packed {
    logic valid;
    logic slope;
    logic group;
    logic first;
    logic wrap;
    logic last;
  } pass_tag_t;

  // bins of a response word at the multiplier precision, the upper 10 bits of each component
  // The 10-bit operands add 18 LSB rms of rounding to the 13 LSB rms that the 5-bit analysis path as
  // built leaves in each component of a bin, and keep each complex multiplier at less than half the
  // cells of a 16-bit one.
  function automatic logic [39:0] narrow(input logic [63:0] word);
    return {word[63:54], word[47:38], word[31:22], word[15:6]};
  endfunction

  // top input registers
  // A product is loaded with its flag and held for four cycles, so that it is still there when a chain
  // four cycles later completes the sum, and is zero otherwise. Chains within one cycle of chain zero
  // and reached within one sample of each other flag at most four cycles apart. The sum then takes
  // every product register as it stands. The low eight bits of a product are below what the cordic
  // takes.
  logic        [3:0]  peak_in;
  logic        [3:0]  eof_in;
  logic [2:0]  [3:0]  eof_held;
  logic        [15:0] index_in [4];
  logic signed [15:0] product_i_in [4];
  logic signed [15:0] product_q_in [4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      peak_in <= '0;
      eof_in <= '0;
      eof_held <= '0;
    end else begin
      peak_in <= coarse_peak;
      eof_in <= coarse_eof;
      eof_held <= {eof_held[1:0], eof_in};
    end
  end

  always_ff @(posedge clk) begin
    for (int chain = 0; chain < 4; chain++) begin
      index_in[chain] <= coarse_index[chain];
      if (coarse_eof[chain]) begin
        product_i_in[chain] <= coarse_product_i[chain][23:8];
        product_q_in[chain] <= coarse_product_q[chain][23:8];
      end else if (!eof_in[chain] && !eof_held[0][chain] && !eof_held[1][chain] && !eof_held[2][chain]) begin
        product_i_in[chain] <= '0;
        product_q_in[chain] <= '0;
      end
    end
  end

  // packet sequencer
  logic        peak_seen;
  logic        eof_seen;
  logic        coarse_start;
  logic [3:0]  coarse_wait;
  logic        finishing;
  logic        configure;
  logic [7:0]  window_count;
  logic [10:0] timeout_count;
  logic [3:0]  h1_stored;
  logic [3:0]  h2_stored;
  logic        packet_mismatch;

  assign peak_seen = |peak_in;
  assign eof_seen = |eof_in;
  assign coarse_start = (state == WAITING) && eof_seen;
  assign busy = (state != IDLE);

  // the sequencer returns to idle at the next edge
  assign finishing = ((state == WAITING) && !eof_seen && sample_valid
                      && (timeout_count == '0 || (window_count == '0 && !peak_seen)))
                  || ((state == CAPTURING) && !(&h2_stored) && timeout_count == '0)
                  || ((state == ESTIMATING) && derot_load);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      window_count <= '0;
      timeout_count <= '0;
      coarse_wait <= '0;
      event_timeout <= 1'b0;
      event_capture_timeout <= 1'b0;
      event_ignored <= 1'b0;
      resp_ack <= 1'b0;
    end else begin
      coarse_wait <= {coarse_wait[2:0], coarse_start};
      event_timeout <= 1'b0;
      event_capture_timeout <= 1'b0;
      // the flags of the four cycles after the first end the same field
      event_ignored <= eof_seen && (state[1] || hold) && !(|coarse_wait);
      resp_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (peak_seen && cfg_enable && !hold) begin
            state <= WAITING;
            window_count <= 8'(WINDOW_PAIRS - 1);
            timeout_count <= 11'(TIMEOUT_PAIRS - 1);
          end
        end
        WAITING: begin
          if (sample_valid) begin
            window_count <= window_count - 8'd1;
            timeout_count <= timeout_count - 11'd1;
          end
          if (eof_seen) begin
            state <= CAPTURING;
            timeout_count <= 11'(CAPTURE_CYCLES - 1);
          end else if (finishing) begin
            state <= IDLE;
            event_timeout <= (timeout_count == '0);
          end else if (peak_seen) begin
            window_count <= 8'(WINDOW_PAIRS - 1);
          end
        end
        // A chain that never streams its responses ends the capture after a fixed number of cycles,
        // and the acknowledge then closes the combiners' clock gates.
        CAPTURING: begin
          timeout_count <= timeout_count - 11'd1;
          if (&h2_stored) begin
            state <= ESTIMATING;
            resp_ack <= 1'b1;
          end else if (finishing) begin
            state <= IDLE;
            resp_ack <= 1'b1;
            event_timeout <= 1'b1;
            event_capture_timeout <= 1'b1;
          end
        end
        ESTIMATING: begin
          if (finishing) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // configuration, copied at every edge at which the sequencer is idle or returns to idle
  // A packet keeps the copy made as it left idle, and the first idle cycle after it already decides
  // with a write made during it.
  logic [7:0] cfg_hold;

  assign configure = (state == IDLE) || finishing;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_enable <= 1'b0;
      cfg_threshold <= '0;
      cfg_hold <= '0;
    end else if (configure) begin
      cfg_enable <= control_enable;
      cfg_threshold <= control_threshold;
      cfg_hold <= control_hold;
    end
  end

  // payload hold
  // After the output derotators are armed, detection stays off until the energy at the partition
  // inputs has fallen back to a quarter of the way from the background to the packet's level at the
  // end of the STF, or the configured limit of valid pairs has passed, so that a preamble inside the
  // payload never reloads them. A packet whose energy fell before the arming has ended, and sets no
  // hold. The background is the energy at a tick 128 to 256 cycles before the last cycle in idle,
  // since the first peak follows the start of the STF by more than a Ga128 period. The first tick
  // after a packet or its hold samples nothing, since that packet's energy may still be falling, so a
  // packet that follows closely keeps the background of the one before. After a reset the first tick
  // comes 64 cycles on, when the energy has settled, and samples.
  logic [6:0]  tick_count;
  logic [1:0]  idle_ticks;
  logic [17:0] recent_energy;
  logic [17:0] background;
  logic [17:0] packet_energy;
  logic [17:0] rise;
  logic [17:0] end_level;
  logic        quiet;
  logic        packet_ended;
  logic [20:0] hold_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_count <= 7'd64;
      idle_ticks <= 2'd1;
      recent_energy <= '0;
      background <= '0;
    end else begin
      tick_count <= tick_count + 7'd1;
      if (state != IDLE || hold) begin
        idle_ticks <= '0;
      end else if (tick_count == '0) begin
        if (idle_ticks != 2'd2) begin
          idle_ticks <= idle_ticks + 2'd1;
        end
        if (idle_ticks != '0) begin
          recent_energy <= energy;
        end
        if (idle_ticks == 2'd2) begin
          background <= recent_energy;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_energy <= '0;
      rise <= '0;
      end_level <= '1;
      quiet <= 1'b0;
    end else begin
      if (coarse_start) begin
        packet_energy <= energy;
      end
      rise <= (packet_energy > background) ? packet_energy - background : '0;
      end_level <= background + {2'b0, rise[17:2]};
      quiet <= energy < end_level;
    end
  end

  // the end level follows the packet's energy four cycles after the field ends
  logic [2:0] start_delay;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[1:0], coarse_start};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || coarse_start) begin
      packet_ended <= 1'b0;
    end else if (quiet && state[1] && start_delay == '0) begin
      packet_ended <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 1'b0;
    end else if (derot_load) begin
      hold <= cfg_hold != '0 && !packet_ended && !quiet;
    end else if (quiet || (sample_valid && hold_count == '0)) begin
      hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (derot_load) begin
      hold_count <= {cfg_hold, 13'h0} - 21'd1;
    end else if (hold && sample_valid) begin
      hold_count <= hold_count - 21'd1;
    end
  end

  // valid mismatch within the packet
  always_ff @(posedge clk) begin
    if (!reset_n || state == IDLE) begin
      packet_mismatch <= 1'b0;
    end else if (mismatch) begin
      packet_mismatch <= 1'b1;
    end
  end

  // wait for the other chains
  // The start index is kept in chain zero's sample indices, and each chain gets it back in its own
  // with the offset that stood when the field ended.
  logic [15:0]      first_index;
  logic [14:0]      first_offset;
  logic [15:0]      packet_cef_start;
  logic [3:1][14:0] packet_offset;
  logic [3:0][14:0] offsets;

  assign offsets = {chain_offset, 15'd0};

  always_comb begin
    first_index = index_in[3];
    first_offset = offsets[3];
    for (int chain = 2; chain >= 0; chain--) begin
      if (eof_in[chain]) begin
        first_index = index_in[chain];
        first_offset = offsets[chain];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_start) begin
      packet_cef_start <= first_index + 16'd1 - {first_offset, 1'b0};
      packet_offset <= chain_offset;
    end
  end

  // sum of the coarse products of the chains that flagged in the first cycle or the four after it
  logic signed [17:0] coarse_sum_i;
  logic signed [17:0] coarse_sum_q;

  assign coarse_sum_i = 18'(product_i_in[0]) + 18'(product_i_in[1]) + 18'(product_i_in[2]) + 18'(product_i_in[3]);
  assign coarse_sum_q = 18'(product_q_in[0]) + 18'(product_q_in[1]) + 18'(product_q_in[2]) + 18'(product_q_in[3]);

  // cordic input, the coarse sum or a normalized fine sum, registered in the cordic
  // The selects are registered copies, one for x and one for y.
  logic        [1:0]  feed_fine;
  logic signed [15:0] fine_x;
  logic signed [15:0] fine_y;
  logic signed [15:0] cordic_in_x;
  logic signed [15:0] cordic_in_y;

  assign cordic_in_x = feed_fine[0] ? fine_x : coarse_sum_i[17:2];
  assign cordic_in_y = feed_fine[1] ? fine_y : coarse_sum_q[17:2];

  // cordic, eight iterations
  logic        cordic_valid;
  logic [17:0] cordic_x;
  logic [17:0] cordic_y;
  logic [19:0] cordic_angle;
  logic [4:0]  cordic_fine;

  cordic_vectoring #(
    .WIDTH      (16),
    .ITERATIONS (8)
  ) u_cordic (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_valid   (coarse_wait[3] || feed_fine[0]),
    .in_x       (cordic_in_x),
    .in_y       (cordic_in_y),
    .in_angle   (20'd0),
    .out_valid  (cordic_valid),
    .out_x      (cordic_x),
    .out_y      (cordic_y),
    .out_angle  (cordic_angle)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cordic_fine <= '0;
    end else begin
      cordic_fine <= {cordic_fine[3:0], feed_fine[0]};
    end
  end

  // step scaling and broadcast
  logic               coarse_ready;
  logic signed [20:0] coarse_rounded;
  logic               coarse_load_delayed;

  assign coarse_ready = cordic_valid && !cordic_fine[4];
  assign coarse_rounded = $signed({cordic_angle[19], cordic_angle}) + 21'sd64;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coarse_load <= 1'b0;
      coarse_load_delayed <= 1'b0;
      est_coarse_valid <= 1'b0;
      est_coarse_step <= '0;
    end else begin
      coarse_load <= coarse_ready;
      coarse_load_delayed <= coarse_load;
      est_coarse_valid <= coarse_load_delayed;
      if (coarse_load_delayed) begin
        est_coarse_step <= coarse_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_ready) begin
      coarse_step <= {{6{coarse_rounded[20]}}, coarse_rounded[20:7]};
      cef_start[0] <= packet_cef_start;
      for (int chain = 1; chain < 4; chain++) begin
        cef_start[chain] <= packet_cef_start + {packet_offset[chain], 1'b0};
      end
    end
  end

  // coarse phase at cef sample 640, from chain zero
  logic [19:0] reference_phase;

  always_ff @(posedge clk) begin
    if (cef_phase_valid && state == CAPTURING) begin
      reference_phase <= cef_phase;
    end
  end

  // response streams
  always_ff @(posedge clk) begin
    if (!reset_n || !state[1]) begin
      h1_stored <= '0;
      h2_stored <= '0;
    end else if (state == CAPTURING) begin
      h1_stored <= h1_stored | (resp_valid & resp_last & ~resp_second);
      h2_stored <= h2_stored | (resp_valid & resp_last & resp_second);
    end
  end

  // read passes, two chains a slot
  // The slope pass reads H1 words 0 to 63 and word 0 again, chains 0 and 1 in one slot and chains
  // 2 and 3 in the next. The joint pass reads H2 and H1 of words 0 to 63 and H2 of word 0 again,
  // chains 0 and 1 first. Word 0 is read twice because a straight run of 64 words has one
  // transition fewer than the circle of bins, and the pair of bins 127 and 0 needs it.
  logic       pass_active;
  logic       pass_joint;
  logic       pass_pair;
  logic [7:0] pass_slot;
  logic       slope_pass_started;
  logic       joint_pass_started;
  logic       start_slope_pass;
  logic       start_joint_pass;
  logic       pass_last_slot;
  logic [6:0] pass_position;
  logic       pass_group;
  logic [3:0] pass_read;
  logic [6:0] pass_address;
  pass_tag_t  issue_tag;

  assign start_slope_pass = (state == CAPTURING) && (&h1_stored) && !slope_pass_started && !pass_active;
  assign start_joint_pass = (state == ESTIMATING) && !joint_pass_started && !pass_active;
  assign pass_last_slot = pass_joint ? (pass_slot == 8'd128) : (pass_slot == 8'd129);
  assign pass_position = pass_slot[7:1];
  assign pass_group = pass_joint ? pass_pair : pass_slot[0];
  assign pass_address = {pass_joint && !pass_slot[0], pass_position[5:0]};

  always_comb begin
    if (!pass_active) begin
      pass_read = 4'b0000;
    end else if (pass_group) begin
      pass_read = 4'b1100;
    end else begin
      pass_read = 4'b0011;
    end
  end

  always_comb begin
    issue_tag.valid = pass_active;
    issue_tag.slope = !pass_joint || !pass_slot[0];
    issue_tag.group = pass_group;
    issue_tag.first = (pass_position == 7'd0);
    issue_tag.wrap = pass_position[6];
    issue_tag.last = pass_joint && pass_pair && pass_last_slot;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_active <= 1'b0;
      pass_joint <= 1'b0;
      pass_pair <= 1'b0;
      pass_slot <= '0;
      slope_pass_started <= 1'b0;
      joint_pass_started <= 1'b0;
    end else begin
      if (!state[1]) begin
        slope_pass_started <= 1'b0;
        joint_pass_started <= 1'b0;
      end
      if (start_slope_pass) begin
        pass_active <= 1'b1;
        pass_joint <= 1'b0;
        pass_pair <= 1'b0;
        pass_slot <= '0;
        slope_pass_started <= 1'b1;
      end else if (start_joint_pass) begin
        pass_active <= 1'b1;
        pass_joint <= 1'b1;
        pass_pair <= 1'b0;
        pass_slot <= '0;
        joint_pass_started <= 1'b1;
      end else if (pass_active) begin
        if (!pass_last_slot) begin
          pass_slot <= pass_slot + 8'd1;
        end else if (pass_joint && !pass_pair) begin
          pass_slot <= '0;
          pass_pair <= 1'b1;
        end else begin
          pass_active <= 1'b0;
        end
      end
    end
  end

  // store read requests, answered only while idle
  logic       request_valid;
  logic       request_retry;
  logic [1:0] request_chain;
  logic [6:0] request_word;
  logic [3:0] store_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_retry <= 1'b0;
    end else begin
      request_valid <= store_request;
      request_retry <= store_request && (state != IDLE);
    end
  end

  always_ff @(posedge clk) begin
    request_chain <= store_chain;
    request_word <= store_word;
  end

  always_comb begin
    for (int chain = 0; chain < 4; chain++) begin
      store_read[chain] = request_valid && !request_retry && (request_chain == 2'(chain));
    end
  end

  // response store, one sram a chain
  logic [3:0]  sram_write;
  logic [3:0]  sram_enable;
  logic [6:0]  sram_address [4];
  logic [63:0] sram_data [4];

  for (genvar chain = 0; chain < 4; chain++) begin : g_store
    assign sram_write[chain] = resp_valid[chain] && (state == CAPTURING);
    assign sram_enable[chain] = sram_write[chain] || pass_read[chain] || store_read[chain];

    always_comb begin
      if (sram_write[chain]) begin
        sram_address[chain] = {resp_second[chain], resp_address[chain]};
      end else if (pass_active) begin
        sram_address[chain] = pass_address;
      end else begin
        sram_address[chain] = request_word;
      end
    end

    sram_128x64 u_sram (
      .clk          (clk),
      .enable       (sram_enable[chain]),
      .write_enable (sram_write[chain]),
      .address      (sram_address[chain]),
      .write_data   (resp_data[chain]),
      .read_data    (sram_data[chain])
    );
  end

  // store answers, the data valid with the done strobe
  logic [2:0] answer_valid;
  logic [2:0] answer_retry;
  logic [1:0] answer_chain [3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_valid <= '0;
      answer_retry <= '0;
    end else begin
      answer_valid <= {answer_valid[1:0], request_valid};
      answer_retry <= {answer_retry[1:0], request_retry};
    end
  end

  always_ff @(posedge clk) begin
    answer_chain[0] <= request_chain;
    answer_chain[1] <= answer_chain[0];
    answer_chain[2] <= answer_chain[1];
  end

  assign store_done = answer_valid[2];
  assign store_retry = answer_retry[2];
  assign store_data = sram_data[answer_chain[2]];

  // read latency of the wrapper: input register, macro, read data register
  // The last stage holds a copy of the tag for each multiplier, since each copy steers some sixty
  // operand multiplexers.
  pass_tag_t read_tag [2];
  pass_tag_t data_tag [4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_tag[0] <= '0;
      read_tag[1] <= '0;
      for (int multiplier = 0; multiplier < 4; multiplier++) begin
        data_tag[multiplier] <= '0;
      end
    end else begin
      read_tag[0] <= issue_tag;
      read_tag[1] <= read_tag[0];
      for (int multiplier = 0; multiplier < 4; multiplier++) begin
        data_tag[multiplier] <= read_tag[1];
      end
    end
  end

  // operands, four complex multipliers on two chains and two bins
  // Multiplier m takes bin lane m[0] of chain 2 g + m[1], where g is the group of the slot.
  // A slope slot multiplies the word just read by the held word before it, and a cross slot
  // multiplies the held H2 word by the H1 word just read.
  logic        [39:0] held [4];
  logic        [19:0] next_u [4];
  logic        [19:0] next_v [4];
  logic        [3:0]  next_enable;
  logic signed [9:0]  operand_u_i [4];
  logic signed [9:0]  operand_u_q [4];
  logic signed [9:0]  operand_v_i [4];
  logic signed [9:0]  operand_v_q [4];
  logic        [3:0]  operand_enable;

  always_comb begin
    for (int multiplier = 0; multiplier < 4; multiplier++) begin
      logic [39:0] fresh;
      logic [39:0] kept;
      logic [19:0] fresh_lane;
      logic [19:0] kept_lane;

      if (data_tag[multiplier].group) begin
        fresh = narrow(sram_data[2 + multiplier / 2]);
        kept = held[2 + multiplier / 2];
      end else begin
        fresh = narrow(sram_data[multiplier / 2]);
        kept = held[multiplier / 2];
      end
      fresh_lane = (multiplier % 2 == 1) ? fresh[39:20] : fresh[19:0];
      kept_lane = (multiplier % 2 == 1) ? kept[39:20] : kept[19:0];

      next_enable[multiplier] = data_tag[multiplier].valid;
      if (data_tag[multiplier].slope && data_tag[multiplier].first) begin
        next_enable[multiplier] = 1'b0;
      end
      if (data_tag[multiplier].slope && data_tag[multiplier].wrap && multiplier % 2 == 1) begin
        next_enable[multiplier] = 1'b0;
      end

      if (!data_tag[multiplier].slope) begin
        next_u[multiplier] = kept_lane;
        next_v[multiplier] = fresh_lane;
      end else if (data_tag[multiplier].wrap) begin
        next_u[multiplier] = fresh_lane;
        next_v[multiplier] = kept[39:20];
      end else begin
        next_u[multiplier] = fresh_lane;
        next_v[multiplier] = kept_lane;
      end
      if (!next_enable[multiplier]) begin
        next_u[multiplier] = '0;
        next_v[multiplier] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int chain = 0; chain < 4; chain++) begin
      if (data_tag[chain].valid && data_tag[chain].slope && data_tag[chain].group == chain[1]) begin
        held[chain] <= narrow(sram_data[chain]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int multiplier = 0; multiplier < 4; multiplier++) begin
      operand_u_i[multiplier] <= next_u[multiplier][9:0];
      operand_u_q[multiplier] <= next_u[multiplier][19:10];
      operand_v_i[multiplier] <= next_v[multiplier][9:0];
      operand_v_q[multiplier] <= next_v[multiplier][19:10];
    end
  end

  // products u conj(v)
  // Each operand gets a constant one below its LSB, so that it stands for the middle of the range
  // that the dropped bits cover and the products carry no bias. A disabled multiplier gets a zero
  // there and in both operands, so its product is exactly zero, also in a four-state simulation.
  logic signed [10:0] factor_u_i [4];
  logic signed [10:0] factor_u_q [4];
  logic signed [10:0] factor_v_i [4];
  logic signed [10:0] factor_v_q [4];
  logic signed [21:0] product_real [4];
  logic signed [21:0] product_imag [4];

  always_comb begin
    for (int multiplier = 0; multiplier < 4; multiplier++) begin
      factor_u_i[multiplier] = {operand_u_i[multiplier], operand_enable[multiplier]};
      factor_u_q[multiplier] = {operand_u_q[multiplier], operand_enable[multiplier]};
      factor_v_i[multiplier] = {operand_v_i[multiplier], 1'b1};
      factor_v_q[multiplier] = {operand_v_q[multiplier], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    for (int multiplier = 0; multiplier < 4; multiplier++) begin
      product_real[multiplier] <= factor_u_i[multiplier] * factor_v_i[multiplier] + factor_u_q[multiplier] * factor_v_q[multiplier];
      product_imag[multiplier] <= factor_u_q[multiplier] * factor_v_i[multiplier] - factor_u_i[multiplier] * factor_v_q[multiplier];
    end
  end

  // sum of the four products
  logic signed [23:0] total_real;
  logic signed [23:0] total_imag;

  always_ff @(posedge clk) begin
    total_real <= 24'(product_real[0]) + 24'(product_real[1]) + 24'(product_real[2]) + 24'(product_real[3]);
    total_imag <= 24'(product_imag[0]) + 24'(product_imag[1]) + 24'(product_imag[2]) + 24'(product_imag[3]);
  end

  // tag from the operand registers to the sum
  // The accumulators take registered enables, a copy for the real and one for the imaginary sum.
  logic [1:0] stage_valid;
  logic [1:0] stage_slope;
  logic [1:0] stage_last;
  logic [1:0] add_cross;
  logic [1:0] add_slope;
  logic       add_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_enable <= '0;
      stage_valid <= '0;
      stage_slope <= '0;
      stage_last <= '0;
      add_cross <= '0;
      add_slope <= '0;
      add_last <= 1'b0;
    end else begin
      operand_enable <= next_enable;
      stage_valid <= {stage_valid[0], data_tag[0].valid};
      stage_slope <= {stage_slope[0], data_tag[0].slope};
      stage_last <= {stage_last[0], data_tag[0].last};
      add_cross <= {2{stage_valid[1] && !stage_slope[1]}};
      add_slope <= {2{stage_valid[1] && stage_slope[1]}};
      add_last <= stage_valid[1] && stage_last[1];
    end
  end

  // accumulators, then an in-place normalization
  // Both sums are shifted left, by four bits or by one, while the top bits of I and Q are all
  // sign bits, so that one of them reaches bit 29 and the cordic sees at least 14 significant bits.
  // The clear and the shift select are registered copies, one for each accumulator.
  logic signed [31:0] cross_real;
  logic signed [31:0] cross_imag;
  logic signed [31:0] slope_real;
  logic signed [31:0] slope_imag;
  logic        [3:0]  accumulator_clear;
  logic               normalize_active;
  logic        [3:0]  normalize_shift;
  logic        [3:0]  normalize_count;
  logic               cross_room_four;
  logic               cross_room_one;
  logic               slope_room_four;
  logic               slope_room_one;
  logic        [1:0]  feed_cross;

  assign cross_room_four = (cross_real[31:26] == {6{cross_real[31]}}) && (cross_imag[31:26] == {6{cross_imag[31]}});
  assign cross_room_one = (cross_real[31:29] == {3{cross_real[31]}}) && (cross_imag[31:29] == {3{cross_imag[31]}});
  assign slope_room_four = (slope_real[31:26] == {6{slope_real[31]}}) && (slope_imag[31:26] == {6{slope_imag[31]}});
  assign slope_room_one = (slope_real[31:29] == {3{slope_real[31]}}) && (slope_imag[31:29] == {3{slope_imag[31]}});

  always_ff @(posedge clk) begin
    if (accumulator_clear[0]) begin
      cross_real <= '0;
    end else if (normalize_shift[0]) begin
      if (cross_room_four) begin
        cross_real <= cross_real <<< 4;
      end else if (cross_room_one) begin
        cross_real <= cross_real <<< 1;
      end
    end else if (add_cross[0]) begin
      cross_real <= cross_real + 32'(total_real);
    end

    if (accumulator_clear[1]) begin
      cross_imag <= '0;
    end else if (normalize_shift[1]) begin
      if (cross_room_four) begin
        cross_imag <= cross_imag <<< 4;
      end else if (cross_room_one) begin
        cross_imag <= cross_imag <<< 1;
      end
    end else if (add_cross[1]) begin
      cross_imag <= cross_imag + 32'(total_imag);
    end

    if (accumulator_clear[2]) begin
      slope_real <= '0;
    end else if (normalize_shift[2]) begin
      if (slope_room_four) begin
        slope_real <= slope_real <<< 4;
      end else if (slope_room_one) begin
        slope_real <= slope_real <<< 1;
      end
    end else if (add_slope[0]) begin
      slope_real <= slope_real + 32'(total_real);
    end

    if (accumulator_clear[3]) begin
      slope_imag <= '0;
    end else if (normalize_shift[3]) begin
      if (slope_room_four) begin
        slope_imag <= slope_imag <<< 4;
      end else if (slope_room_one) begin
        slope_imag <= slope_imag <<< 1;
      end
    end else if (add_slope[1]) begin
      slope_imag <= slope_imag + 32'(total_imag);
    end
  end

  // cleared in the cycle after the coarse start, long before the first pass
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accumulator_clear <= '0;
    end else begin
      accumulator_clear <= {4{coarse_start}};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      normalize_active <= 1'b0;
      normalize_shift <= '0;
      normalize_count <= '0;
      feed_cross <= '0;
      feed_fine <= '0;
    end else begin
      feed_cross <= {2{normalize_active && normalize_count == '0}};
      feed_fine <= {2{(normalize_active && normalize_count == '0) || feed_cross[0]}};
      if (add_last) begin
        normalize_active <= 1'b1;
        normalize_shift <= '1;
        normalize_count <= 4'(NORMALIZE_CYCLES - 1);
      end else if (normalize_count != '0) begin
        normalize_count <= normalize_count - 4'd1;
      end else begin
        normalize_active <= 1'b0;
        normalize_shift <= '0;
      end
    end
  end

  assign fine_x = feed_cross[0] ? cross_real[31:16] : slope_real[31:16];
  assign fine_y = feed_cross[1] ? cross_imag[31:16] : slope_imag[31:16];

  // cordic continuation, iterations 8 to 11 of the fine angles
  logic        fine_valid;
  logic [19:0] fine_angle;
  logic        fine_second;

  cordic_vectoring #(
    .WIDTH           (18),
    .ITERATIONS      (4),
    .FIRST_ITERATION (8)
  ) u_fine_cordic (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_valid   (cordic_valid && cordic_fine[4]),
    .in_x       (cordic_x),
    .in_y       (cordic_y),
    .in_angle   (cordic_angle),
    .out_valid  (fine_valid),
    .out_x      (),
    .out_y      (),
    .out_angle  (fine_angle)
  );

  always_ff @(posedge clk) begin
    if (!reset_n || state != ESTIMATING) begin
      fine_second <= 1'b0;
    end else if (fine_valid) begin
      fine_second <= 1'b1;
    end
  end

  // output step, timing and start phase
  // The residual is the cross angle over 512 samples. The timing is the negated slope angle over
  // 128, in 1/64 sample. It lies within 14 bits and needs no saturation.
  logic        [2:0]  output_stage;
  logic signed [20:0] residual_rounded;
  logic signed [20:0] timing_rounded;
  logic signed [11:0] residual;
  logic signed [15:0] timing;
  logic        [19:0] step;
  logic        [19:0] phase_offset;
  logic        [15:0] arming_index;

  assign residual_rounded = $signed({fine_angle[19], fine_angle}) + 21'sd256;
  assign timing_rounded = 21'sd64 - $signed({fine_angle[19], fine_angle});
  assign arming_index = (cef_start[0] - 16'd256) & 16'hfffe;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_stage <= '0;
    end else begin
      output_stage <= {output_stage[1:0], fine_valid && fine_second};
    end
  end

  always_ff @(posedge clk) begin
    if (fine_valid && !fine_second) begin
      residual <= residual_rounded[20:9];
    end
    if (fine_valid && fine_second) begin
      timing <= {{2{timing_rounded[20]}}, timing_rounded[20:7]};
    end
    step <= coarse_step + {{8{residual[11]}}, residual};
    phase_offset <= {step[9:0], 10'd0} - {step[12:0], 7'd0} + (cef_start[0][0] ? step : 20'd0);
    if (output_stage[2]) begin
      derot_step <= step;
      derot_phase <= reference_phase - phase_offset;
      derot_index[0] <= arming_index;
      for (int chain = 1; chain < 4; chain++) begin
        derot_index[chain] <= arming_index + {packet_offset[chain], 1'b0};
      end
    end
  end

  // arming and estimate registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      derot_load <= 1'b0;
      est_valid <= 1'b0;
      est_invalid <= 1'b0;
      event_packet <= 1'b0;
      est_step <= '0;
      est_phase <= '0;
      est_index <= '0;
      est_cef_start <= '0;
      est_timing <= '0;
    end else begin
      derot_load <= output_stage[2];
      est_valid <= derot_load;
      est_invalid <= derot_load && (packet_mismatch || mismatch);
      event_packet <= derot_load;
      if (derot_load) begin
        est_step <= derot_step;
        est_phase <= derot_phase;
        est_index <= derot_index[0];
        est_cef_start <= cef_start[0];
        est_timing <= timing;
      end
    end
  end

endmodule
