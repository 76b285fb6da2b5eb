module register_ring
  import prutah_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        reset_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [3:0]  ring_in_node,
  input  logic [11:0] ring_in_address,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_done,
  input  logic        ring_in_retry,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [3:0]  ring_out_node,
  output logic [11:0] ring_out_address,
  output logic [31:0] ring_out_data,
  output logic        ring_out_done,
  output logic        ring_out_retry,

  output logic        control_enable,
  output logic [7:0]  control_threshold,
  output logic [7:0]  control_hold,
  input  logic        busy,
  input  logic [1:0]  state,
  input  logic        hold,
  input  logic        event_mismatch,
  input  logic        event_timeout,
  input  logic        event_capture_timeout,
  input  logic        event_ignored,
  input  logic        event_packet,
  input  logic [19:0] coarse_step,
  input  logic [19:0] step,
  input  logic [19:0] phase,
  input  logic [15:0] timing,
  input  logic [15:0] index,
  input  logic [15:0] cef_start,
  output logic        status_mismatch,
  output logic        status_timeout,

  output logic        store_request,
  output logic [1:0]  store_chain,
  output logic [6:0]  store_word,
  input  logic        store_done,
  input  logic        store_retry,
  input  logic [63:0] store_data
);

  localparam logic [31:0] IDENT = 32'h50530001;

  // ring reset entry
  logic ring_reset_entry_n;
  logic ring_reset_n;

  always_ff @(posedge ring_clk) begin
    ring_reset_entry_n <= ring_rst_n;
    ring_reset_n <= ring_reset_entry_n;
  end

  // handshake signals between the domains
  logic        request;
  logic        held_write;
  logic [11:0] held_address;
  logic [23:0] held_data;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        ready;
  logic        ready_sync;
  logic        reset_report;
  logic        report_sync;
  logic        report_seen;
  logic        seen_sync;
  logic [31:0] response_data;
  logic        response_retry;

  synchronizer u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .in      (request),
    .out     (request_sync)
  );

  synchronizer u_acknowledge_sync (
    .clk     (ring_clk),
    .reset_n (ring_reset_n),
    .in      (acknowledge),
    .out     (acknowledge_sync)
  );

  // The ready and report synchronizers leave reset one ring cycle before the
  // node, so that they hold the main side's state in the node's first cycle.
  synchronizer u_ready_sync (
    .clk     (ring_clk),
    .reset_n (ring_reset_entry_n),
    .in      (ready),
    .out     (ready_sync)
  );

  synchronizer u_report_sync (
    .clk     (ring_clk),
    .reset_n (ring_reset_entry_n),
    .in      (reset_report),
    .out     (report_sync)
  );

  // The seen synchronizer has no reset, so that it gives true samples during
  // the main reset.
  synchronizer u_seen_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .in      (report_seen),
    .out     (seen_sync)
  );

  // message stages, six from ring_in to ring_out
  logic [6:1]       message_valid;
  logic [6:1]       message_write;
  logic [6:1][3:0]  message_node;
  logic [6:1][11:0] message_address;
  logic [6:1][31:0] message_data;
  logic [6:1]       message_done;
  logic [6:1]       message_retry;
  logic [5:2]       message_tracked;

  // requests for this node at stage one
  logic addressed;
  logic handshake_idle;
  logic accepted;
  logic refused;

  assign addressed = message_valid[1] && message_node[1] == RING_NODE && !message_done[1] && !message_retry[1];
  assign handshake_idle = !request && !acknowledge_sync && ready_sync;
  assign accepted = addressed && handshake_idle;
  assign refused = addressed && !handshake_idle;

  // The answer must be seen while the request is at stage five. A request
  // whose answer comes later leaves as retry and stays in flight until the
  // main side acknowledges it.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      message_valid <= '0;
      message_tracked <= '0;
      message_done <= '0;
      message_retry <= '0;
    end else begin
      message_valid <= {message_valid[5:1], ring_in_valid};
      message_tracked <= {message_tracked[4:2], accepted};
      message_done[5:1] <= {message_done[4:1], ring_in_done};
      message_retry[5:1] <= {message_retry[4:2], message_retry[1] || refused, ring_in_retry};
      message_done[6] <= message_done[5];
      message_retry[6] <= message_retry[5];
      if (message_tracked[5]) begin
        if (acknowledge_sync) begin
          message_done[6] <= !response_retry;
          message_retry[6] <= response_retry;
        end else begin
          message_retry[6] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    message_write <= {message_write[5:1], ring_in_write};
    message_node <= {message_node[5:1], ring_in_node};
    message_address <= {message_address[5:1], ring_in_address};
    message_data[5:1] <= {message_data[4:1], ring_in_data};
    message_data[6] <= message_data[5];
    if (message_tracked[5] && acknowledge_sync && !message_write[5] && !response_retry) begin
      message_data[6] <= response_data;
    end
  end

  assign ring_out_valid = message_valid[6];
  assign ring_out_write = message_write[6];
  assign ring_out_node = message_node[6];
  assign ring_out_address = message_address[6];
  assign ring_out_data = message_data[6];
  assign ring_out_done = message_done[6];
  assign ring_out_retry = message_retry[6];

  // The request falls when the acknowledge arrives, or at once when the main
  // domain has been reset, because it then never acknowledges a request that
  // was already high.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
    end else if (accepted) begin
      request <= 1'b1;
    end else if (acknowledge_sync || !ready_sync) begin
      request <= 1'b0;
    end
  end

  // The node answers a reset report only once it has also seen ready low, so
  // that by then it has withdrawn any request taken on an older ready value,
  // and clears the answer when the report falls. The ring reset clears it one
  // edge before the node's other registers, so that it is known before the
  // main reset ends at power-up.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_entry_n) begin
      report_seen <= 1'b0;
    end else if (report_seen != report_sync && (!report_sync || !ready_sync)) begin
      report_seen <= report_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accepted) begin
      held_write <= message_write[1];
      held_address <= message_address[1];
      held_data <= message_data[1][23:0];
    end
  end

  // main side of the handshake
  typedef enum logic [2:0] {
    MAIN_IDLE,
    MAIN_DECODE,
    MAIN_EXECUTE,
    MAIN_STORE,
    MAIN_ANSWER
  } main_state_t;

  main_state_t main_state;
  logic        take_write;
  logic [11:0] take_address;
  logic [23:0] take_data;
  logic        store_keep;

  logic select_ident;
  logic select_control;
  logic select_status;
  logic select_ignored;
  logic select_packets;
  logic select_coarse_step;
  logic select_step;
  logic select_phase;
  logic select_timing;
  logic select_index;
  logic select_store;

  logic        write_strobe;
  logic        status_capture_timeout;
  logic [31:0] read_value;
  logic [15:0] ignored_count;
  logic [15:0] packet_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_state <= MAIN_IDLE;
      acknowledge <= 1'b0;
      store_request <= 1'b0;
      store_keep <= 1'b0;
    end else begin
      store_request <= 1'b0;
      case (main_state)
        MAIN_IDLE: begin
          if (ready && request_sync) begin
            main_state <= MAIN_DECODE;
          end
        end
        MAIN_DECODE: begin
          main_state <= MAIN_EXECUTE;
        end
        MAIN_EXECUTE: begin
          if (!request_sync) begin
            main_state <= MAIN_IDLE;
          end else if (select_store) begin
            store_request <= 1'b1;
            store_keep <= 1'b1;
            main_state <= MAIN_STORE;
          end else begin
            acknowledge <= 1'b1;
            main_state <= MAIN_ANSWER;
          end
        end
        MAIN_STORE: begin
          if (store_done || store_retry) begin
            if (store_keep && request_sync) begin
              acknowledge <= 1'b1;
              main_state <= MAIN_ANSWER;
            end else begin
              main_state <= MAIN_IDLE;
            end
          end else if (!request_sync) begin
            store_keep <= 1'b0;
          end
        end
        MAIN_ANSWER: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            main_state <= MAIN_IDLE;
          end
        end
        default: begin
          main_state <= MAIN_IDLE;
        end
      endcase
    end
  end

  // a reset pending until ready rises
  logic reset_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_pending <= 1'b1;
    end else if (ready) begin
      reset_pending <= 1'b0;
    end
  end

  // The reset report rises with the main reset and falls once ready has risen.
  // The main reset does not reset it. A new report waits until the node has
  // cleared its answer to the last, so that the node sees every report fall
  // and rise, and a reset that comes while another is pending raises none of
  // its own, the earlier answer standing because ready has stayed low since.
  always_ff @(posedge clk) begin
    if ((!reset_n || reset_pending) && !seen_sync) begin
      reset_report <= 1'b1;
    end else if (ready) begin
      reset_report <= 1'b0;
    end
  end

  // Ready rises two cycles after the main reset at the earliest, which skips
  // the request synchronizer's reset value, when the request line is low and,
  // after a reset, once the node has answered the report. A request that the
  // node took on a ready value from before the reset has then been withdrawn,
  // however short the reset. Ready also falls while a store read that the ring
  // side withdrew is still open, so that a request taken meanwhile is withdrawn
  // as well and never carried out.
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle <= '0;
      ready <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (main_state == MAIN_STORE && !request_sync) begin
        ready <= 1'b0;
      end else if (settle[1] && !request_sync && (!reset_pending || (reset_report && seen_sync))) begin
        ready <= 1'b1;
      end
    end
  end

  // held request fields, captured once the request is seen
  always_ff @(posedge clk) begin
    if (main_state == MAIN_IDLE) begin
      take_write <= held_write;
      take_address <= held_address;
      take_data <= held_data;
    end
  end

  // address decode
  always_ff @(posedge clk) begin
    select_ident <= take_address == 12'h000;
    select_control <= take_address == 12'h001;
    select_status <= take_address == 12'h002;
    select_ignored <= take_address == 12'h003;
    select_packets <= take_address == 12'h004;
    select_coarse_step <= take_address == 12'h005;
    select_step <= take_address == 12'h006;
    select_phase <= take_address == 12'h007;
    select_timing <= take_address == 12'h008;
    select_index <= take_address == 12'h009;
    select_store <= take_address[11] && !take_address[8] && !take_write;
  end

  // read data
  assign read_value = ({32{select_ident}} & IDENT)
                    | ({32{select_control}} & {8'b0, control_hold, control_threshold, 7'b0, control_enable})
                    | ({32{select_status}} & {25'b0, state, busy, status_capture_timeout, hold, status_timeout, status_mismatch})
                    | ({32{select_ignored}} & {16'b0, ignored_count})
                    | ({32{select_packets}} & {16'b0, packet_count})
                    | ({32{select_coarse_step}} & {{12{coarse_step[19]}}, coarse_step})
                    | ({32{select_step}} & {{12{step[19]}}, step})
                    | ({32{select_phase}} & {12'b0, phase})
                    | ({32{select_timing}} & {{16{timing[15]}}, timing})
                    | ({32{select_index}} & {cef_start, index});

  // Response registers have no reset, so that a main reset never changes
  // them while the ring side may still be sampling them.
  always_ff @(posedge clk) begin
    if (main_state == MAIN_EXECUTE && request_sync && !select_store) begin
      response_data <= read_value;
      response_retry <= 1'b0;
    end else if (main_state == MAIN_STORE && (store_done || store_retry)) begin
      response_data <= take_address[0] ? store_data[63:32] : store_data[31:0];
      response_retry <= store_retry;
    end
  end

  // store port
  always_ff @(posedge clk) begin
    if (main_state == MAIN_EXECUTE) begin
      store_chain <= take_address[10:9];
      store_word <= take_address[7:1];
    end
  end

  // configuration and status registers
  assign write_strobe = main_state == MAIN_EXECUTE && request_sync && take_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_enable <= 1'b1;
      control_threshold <= 8'h40;
      control_hold <= 8'hff;
      status_mismatch <= 1'b0;
      status_timeout <= 1'b0;
      status_capture_timeout <= 1'b0;
      ignored_count <= '0;
      packet_count <= '0;
    end else begin
      if (write_strobe && select_control) begin
        control_enable <= take_data[0];
        control_threshold <= take_data[15:8];
        control_hold <= take_data[23:16];
      end

      // a set in the cycle of a write wins
      status_mismatch <= event_mismatch || (status_mismatch && !(write_strobe && select_status && take_data[0]));
      status_timeout <= event_timeout || (status_timeout && !(write_strobe && select_status && take_data[1]));
      status_capture_timeout <= event_capture_timeout
                             || (status_capture_timeout && !(write_strobe && select_status && take_data[3]));

      if (write_strobe && select_ignored) begin
        ignored_count <= '0;
      end else if (event_ignored && ignored_count != 16'hffff) begin
        ignored_count <= ignored_count + 16'd1;
      end

      if (write_strobe && select_packets) begin
        packet_count <= '0;
      end else if (event_packet) begin
        packet_count <= packet_count + 16'd1;
      end
    end
  end

endmodule
