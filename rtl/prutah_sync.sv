module prutah_sync
  import prutah_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  input  logic        in0_valid,
  input  logic [23:0] in0_i,
  input  logic [23:0] in0_q,
  input  logic        in1_valid,
  input  logic [23:0] in1_i,
  input  logic [23:0] in1_q,
  input  logic        in2_valid,
  input  logic [23:0] in2_i,
  input  logic [23:0] in2_q,
  input  logic        in3_valid,
  input  logic [23:0] in3_i,
  input  logic [23:0] in3_q,

  output logic        out0_valid,
  output logic [23:0] out0_i,
  output logic [23:0] out0_q,
  output logic        out1_valid,
  output logic [23:0] out1_i,
  output logic [23:0] out1_q,
  output logic        out2_valid,
  output logic [23:0] out2_i,
  output logic [23:0] out2_q,
  output logic        out3_valid,
  output logic [23:0] out3_i,
  output logic [23:0] out3_q,

  output logic        est_coarse_valid,
  output logic [19:0] est_coarse_step,
  output logic        est_valid,
  output logic        est_invalid,
  output logic [19:0] est_step,
  output logic [19:0] est_phase,
  output logic [15:0] est_index,
  output logic [15:0] est_cef_start,
  output logic [15:0] est_timing,

  output logic        status_busy,
  output logic        status_mismatch,
  output logic        status_timeout,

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
  output logic        ring_out_retry
);

  // main reset: two entry registers, then one distribution register per load
  logic       reset_entry_n;
  logic       reset_held_n;
  logic       reset_n;
  logic       reset_late_n;
  logic [3:0] chain_reset_n;

  always_ff @(posedge clk) begin
    reset_entry_n <= rst_n;
    reset_held_n <= reset_entry_n;
    reset_n <= reset_held_n;
    chain_reset_n <= {4{reset_held_n}};
    reset_late_n <= reset_n;
  end

  // top scan chains are stitched after placement
  assign scan_out[19:16] = '0;

  // partition chains are registered at the south ports, since their pins lie
  // up to 300 um from them; these registers stay plain flip-flops in the chain
  logic [15:0] scan_in_held;
  logic [15:0] chain_scan_out;
  logic [15:0] scan_out_held;

  always_ff @(posedge clk) begin
    scan_in_held <= scan_in[15:0];
    scan_out_held <= chain_scan_out;
  end

  assign scan_out[15:0] = scan_out_held;

  // sample pipeline
  logic [3:0]       west_valid;
  logic [3:0][23:0] west_i;
  logic [3:0][23:0] west_q;
  logic [3:0]       chain_in_valid;
  logic [3:0][23:0] chain_in_i;
  logic [3:0][23:0] chain_in_q;
  logic [3:0]       chain_out_valid;
  logic [3:0][23:0] chain_out_i;
  logic [3:0][23:0] chain_out_q;
  logic [3:0]       east_valid;
  logic [3:0][23:0] east_i;
  logic [3:0][23:0] east_q;
  logic             mismatch;
  logic [3:1][14:0] chain_offset;

  assign west_valid = {in3_valid, in2_valid, in1_valid, in0_valid};
  assign west_i = {in3_i, in2_i, in1_i, in0_i};
  assign west_q = {in3_q, in2_q, in1_q, in0_q};

  sample_pipeline u_pipeline (
    .clk          (clk),
    .reset_n      (reset_n),
    .reset_late_n (reset_late_n),
    .west_valid   (west_valid),
    .west_i       (west_i),
    .west_q       (west_q),
    .chain_in_valid (chain_in_valid),
    .chain_in_i   (chain_in_i),
    .chain_in_q   (chain_in_q),
    .chain_out_valid (chain_out_valid),
    .chain_out_i  (chain_out_i),
    .chain_out_q  (chain_out_q),
    .east_valid   (east_valid),
    .east_i       (east_i),
    .east_q       (east_q),
    .chain_offset (chain_offset),
    .mismatch     (mismatch)
  );

  // input energy for the payload hold
  logic [17:0] energy;

  energy_tracker u_energy (
    .clk      (clk),
    .reset_n  (reset_n),
    .in_valid (chain_in_valid),
    .in_i     (chain_in_i),
    .in_q     (chain_in_q),
    .energy   (energy)
  );

  // valid pairs for the sequencer, counted on the leading chain
  // Each chain holds the pairs it stands behind the leading chain, up to three, and a cycle counts a pair
  // when a chain level with the leading chain takes one. Chains within one cycle of chain zero stand at most
  // two pairs apart, and a chain whose valid bit stays low, chain zero included, stops at three and delays
  // no count.
  logic [3:0][1:0] pairs_behind;
  logic [3:0]      level;
  logic            pair_valid;

  always_comb begin
    for (int chain = 0; chain < 4; chain++) begin
      level[chain] = pairs_behind[chain] == 2'd0;
    end
  end

  assign pair_valid = |(chain_in_valid & level);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pairs_behind <= '0;
    end else begin
      for (int chain = 0; chain < 4; chain++) begin
        if (pair_valid && !chain_in_valid[chain] && pairs_behind[chain] != 2'd3) begin
          pairs_behind[chain] <= pairs_behind[chain] + 2'd1;
        end else if (!pair_valid && chain_in_valid[chain]) begin
          pairs_behind[chain] <= pairs_behind[chain] - 2'd1;
        end
      end
    end
  end

  assign out0_valid = east_valid[0];
  assign out1_valid = east_valid[1];
  assign out2_valid = east_valid[2];
  assign out3_valid = east_valid[3];
  assign out0_i = east_i[0];
  assign out1_i = east_i[1];
  assign out2_i = east_i[2];
  assign out3_i = east_i[3];
  assign out0_q = east_q[0];
  assign out1_q = east_q[1];
  assign out2_q = east_q[2];
  assign out3_q = east_q[3];

  // partition interface
  logic [3:0]       coarse_peak;
  logic [3:0]       coarse_eof;
  logic [3:0][15:0] coarse_index;
  logic [3:0][23:0] coarse_product_i;
  logic [3:0][23:0] coarse_product_q;
  logic [3:0]       cef_phase_valid;
  logic [3:0][19:0] cef_phase;
  logic [3:0]       resp_valid;
  logic [3:0]       resp_last;
  logic [3:0]       resp_second;
  logic [3:0][5:0]  resp_address;
  logic [3:0][63:0] resp_data;
  logic [3:0]       fft_active;
  logic [3:0]       clip;

  logic        coarse_load;
  logic [19:0] coarse_step;
  logic [3:0][15:0] cef_start;
  logic        resp_ack;
  logic        derot_load;
  logic [19:0] derot_step;
  logic [19:0] derot_phase;
  logic [3:0][15:0] derot_index;
  logic        cfg_enable;
  logic [7:0]  cfg_threshold;

  sync_chain u_chain0 (
    .clk (clk), .rst_n (chain_reset_n[0]), .scan_en (scan_en),
    .scan_in (scan_in_held[3:0]), .scan_out (chain_scan_out[3:0]),
    .in_valid (chain_in_valid[0]), .in_i (chain_in_i[0]), .in_q (chain_in_q[0]),
    .out_valid (chain_out_valid[0]), .out_i (chain_out_i[0]), .out_q (chain_out_q[0]),
    .coarse_peak (coarse_peak[0]), .coarse_eof (coarse_eof[0]), .coarse_index (coarse_index[0]),
    .coarse_product_i (coarse_product_i[0]), .coarse_product_q (coarse_product_q[0]),
    .coarse_load (coarse_load), .coarse_step (coarse_step),
    .cef_start (cef_start[0]), .cef_phase_valid (cef_phase_valid[0]), .cef_phase (cef_phase[0]),
    .resp_valid (resp_valid[0]), .resp_last (resp_last[0]), .resp_second (resp_second[0]),
    .resp_address (resp_address[0]), .resp_data (resp_data[0]), .resp_ack (resp_ack),
    .derot_load (derot_load), .derot_step (derot_step), .derot_phase (derot_phase), .derot_index (derot_index[0]),
    .cfg_enable (cfg_enable), .cfg_threshold (cfg_threshold),
    .chain_status_fft_active (fft_active[0]), .chain_status_clip (clip[0])
  );

  sync_chain u_chain1 (
    .clk (clk), .rst_n (chain_reset_n[1]), .scan_en (scan_en),
    .scan_in (scan_in_held[7:4]), .scan_out (chain_scan_out[7:4]),
    .in_valid (chain_in_valid[1]), .in_i (chain_in_i[1]), .in_q (chain_in_q[1]),
    .out_valid (chain_out_valid[1]), .out_i (chain_out_i[1]), .out_q (chain_out_q[1]),
    .coarse_peak (coarse_peak[1]), .coarse_eof (coarse_eof[1]), .coarse_index (coarse_index[1]),
    .coarse_product_i (coarse_product_i[1]), .coarse_product_q (coarse_product_q[1]),
    .coarse_load (coarse_load), .coarse_step (coarse_step),
    .cef_start (cef_start[1]), .cef_phase_valid (cef_phase_valid[1]), .cef_phase (cef_phase[1]),
    .resp_valid (resp_valid[1]), .resp_last (resp_last[1]), .resp_second (resp_second[1]),
    .resp_address (resp_address[1]), .resp_data (resp_data[1]), .resp_ack (resp_ack),
    .derot_load (derot_load), .derot_step (derot_step), .derot_phase (derot_phase), .derot_index (derot_index[1]),
    .cfg_enable (cfg_enable), .cfg_threshold (cfg_threshold),
    .chain_status_fft_active (fft_active[1]), .chain_status_clip (clip[1])
  );

  sync_chain u_chain2 (
    .clk (clk), .rst_n (chain_reset_n[2]), .scan_en (scan_en),
    .scan_in (scan_in_held[11:8]), .scan_out (chain_scan_out[11:8]),
    .in_valid (chain_in_valid[2]), .in_i (chain_in_i[2]), .in_q (chain_in_q[2]),
    .out_valid (chain_out_valid[2]), .out_i (chain_out_i[2]), .out_q (chain_out_q[2]),
    .coarse_peak (coarse_peak[2]), .coarse_eof (coarse_eof[2]), .coarse_index (coarse_index[2]),
    .coarse_product_i (coarse_product_i[2]), .coarse_product_q (coarse_product_q[2]),
    .coarse_load (coarse_load), .coarse_step (coarse_step),
    .cef_start (cef_start[2]), .cef_phase_valid (cef_phase_valid[2]), .cef_phase (cef_phase[2]),
    .resp_valid (resp_valid[2]), .resp_last (resp_last[2]), .resp_second (resp_second[2]),
    .resp_address (resp_address[2]), .resp_data (resp_data[2]), .resp_ack (resp_ack),
    .derot_load (derot_load), .derot_step (derot_step), .derot_phase (derot_phase), .derot_index (derot_index[2]),
    .cfg_enable (cfg_enable), .cfg_threshold (cfg_threshold),
    .chain_status_fft_active (fft_active[2]), .chain_status_clip (clip[2])
  );

  sync_chain u_chain3 (
    .clk (clk), .rst_n (chain_reset_n[3]), .scan_en (scan_en),
    .scan_in (scan_in_held[15:12]), .scan_out (chain_scan_out[15:12]),
    .in_valid (chain_in_valid[3]), .in_i (chain_in_i[3]), .in_q (chain_in_q[3]),
    .out_valid (chain_out_valid[3]), .out_i (chain_out_i[3]), .out_q (chain_out_q[3]),
    .coarse_peak (coarse_peak[3]), .coarse_eof (coarse_eof[3]), .coarse_index (coarse_index[3]),
    .coarse_product_i (coarse_product_i[3]), .coarse_product_q (coarse_product_q[3]),
    .coarse_load (coarse_load), .coarse_step (coarse_step),
    .cef_start (cef_start[3]), .cef_phase_valid (cef_phase_valid[3]), .cef_phase (cef_phase[3]),
    .resp_valid (resp_valid[3]), .resp_last (resp_last[3]), .resp_second (resp_second[3]),
    .resp_address (resp_address[3]), .resp_data (resp_data[3]), .resp_ack (resp_ack),
    .derot_load (derot_load), .derot_step (derot_step), .derot_phase (derot_phase), .derot_index (derot_index[3]),
    .cfg_enable (cfg_enable), .cfg_threshold (cfg_threshold),
    .chain_status_fft_active (fft_active[3]), .chain_status_clip (clip[3])
  );

  // estimator
  logic        control_enable;
  logic [7:0]  control_threshold;
  logic [7:0]  control_hold;
  logic        hold;
  logic        event_capture_timeout;
  logic        store_request;
  logic [1:0]  store_chain;
  logic [6:0]  store_word;
  logic        store_done;
  logic        store_retry;
  logic [63:0] store_data;
  logic [1:0]  state;
  logic        event_timeout;
  logic        event_ignored;
  logic        event_packet;

  joint_estimator u_estimator (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .coarse_peak      (coarse_peak),
    .coarse_eof       (coarse_eof),
    .coarse_index     (coarse_index),
    .coarse_product_i (coarse_product_i),
    .coarse_product_q (coarse_product_q),
    .cef_phase_valid  (cef_phase_valid[0]),
    .cef_phase        (cef_phase[0]),
    .resp_valid       (resp_valid),
    .resp_last        (resp_last),
    .resp_second      (resp_second),
    .resp_address     (resp_address),
    .resp_data        (resp_data),
    .mismatch         (mismatch),
    .chain_offset     (chain_offset),
    .sample_valid     (pair_valid),
    .energy           (energy),
    .control_enable   (control_enable),
    .control_threshold (control_threshold),
    .control_hold     (control_hold),
    .coarse_load      (coarse_load),
    .coarse_step      (coarse_step),
    .cef_start        (cef_start),
    .resp_ack         (resp_ack),
    .derot_load       (derot_load),
    .derot_step       (derot_step),
    .derot_phase      (derot_phase),
    .derot_index      (derot_index),
    .cfg_enable       (cfg_enable),
    .cfg_threshold    (cfg_threshold),
    .est_coarse_valid (est_coarse_valid),
    .est_coarse_step  (est_coarse_step),
    .est_valid        (est_valid),
    .est_invalid      (est_invalid),
    .est_step         (est_step),
    .est_phase        (est_phase),
    .est_index        (est_index),
    .est_cef_start    (est_cef_start),
    .est_timing       (est_timing),
    .busy             (status_busy),
    .state            (state),
    .hold             (hold),
    .event_timeout    (event_timeout),
    .event_capture_timeout (event_capture_timeout),
    .event_ignored    (event_ignored),
    .event_packet     (event_packet),
    .store_request    (store_request),
    .store_chain      (store_chain),
    .store_word       (store_word),
    .store_done       (store_done),
    .store_retry      (store_retry),
    .store_data       (store_data)
  );

  // register ring
  register_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .clk              (clk),
    .reset_n          (reset_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_node     (ring_in_node),
    .ring_in_address  (ring_in_address),
    .ring_in_data     (ring_in_data),
    .ring_in_done     (ring_in_done),
    .ring_in_retry    (ring_in_retry),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_node    (ring_out_node),
    .ring_out_address (ring_out_address),
    .ring_out_data    (ring_out_data),
    .ring_out_done    (ring_out_done),
    .ring_out_retry   (ring_out_retry),
    .control_enable   (control_enable),
    .control_threshold (control_threshold),
    .control_hold     (control_hold),
    .busy             (status_busy),
    .state            (state),
    .hold             (hold),
    .event_mismatch   (mismatch),
    .event_timeout    (event_timeout),
    .event_capture_timeout (event_capture_timeout),
    .event_ignored    (event_ignored),
    .event_packet     (event_packet),
    .coarse_step      (est_coarse_step),
    .step             (est_step),
    .phase            (est_phase),
    .timing           (est_timing),
    .index            (est_index),
    .cef_start        (est_cef_start),
    .status_mismatch  (status_mismatch),
    .status_timeout   (status_timeout),
    .store_request    (store_request),
    .store_chain      (store_chain),
    .store_word       (store_word),
    .store_done       (store_done),
    .store_retry      (store_retry),
    .store_data       (store_data)
  );

endmodule
