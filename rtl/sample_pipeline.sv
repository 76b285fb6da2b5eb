module sample_pipeline (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             reset_late_n,

  input  logic [3:0]       west_valid,
  input  logic [3:0][23:0] west_i,
  input  logic [3:0][23:0] west_q,
  output logic [3:0]       chain_in_valid,
  output logic [3:0][23:0] chain_in_i,
  output logic [3:0][23:0] chain_in_q,

  input  logic [3:0]       chain_out_valid,
  input  logic [3:0][23:0] chain_out_i,
  input  logic [3:0][23:0] chain_out_q,
  output logic [3:0]       east_valid,
  output logic [3:0][23:0] east_i,
  output logic [3:0][23:0] east_q,

  output logic [3:1][14:0] chain_offset,
  output logic             mismatch
);

  // input stages
  logic [3:0]       input_valid;
  logic [3:0][23:0] input_i;
  logic [3:0][23:0] input_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= '0;
      chain_in_valid <= '0;
    end else begin
      input_valid <= west_valid;
      chain_in_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_i <= west_i;
    input_q <= west_q;
    chain_in_i <= input_i;
    chain_in_q <= input_q;
  end

  // valid pairs as the partitions' input registers take them
  logic [3:0] entered;
  logic [3:0] entered_last;
  logic [3:0] entered_older;
  logic [3:0] started;

  always_ff @(posedge clk) begin
    if (!reset_late_n) begin
      entered <= '0;
      entered_last <= '0;
      entered_older <= '0;
      started <= '0;
    end else begin
      entered <= chain_in_valid;
      entered_last <= entered;
      entered_older <= entered_last;
      started <= {started[2:0], 1'b1};
    end
  end

  // chain alignment against chain zero
  // A chain's valid pattern may lag or lead chain zero's by one cycle. Its offset is the difference
  // of the two sample indices of one ADC sample, in pairs, modulo the index range. At a gap of chain
  // zero every pair that chain zero has had is also in the other chain, so the difference of the
  // counts is the offset, plus one when the other chain leads and has already taken the next pair. It
  // leads when its own gap came one cycle earlier. A chain that loses pairs is realigned at the next
  // gap of chain zero.
  logic [3:1][14:0] difference;
  logic [3:1]       measured;
  logic [3:1]       moved;
  logic [3:1][1:0]  unpaired_count;
  logic [3:1]       unpaired;
  logic [3:1]       drifted;

  always_ff @(posedge clk) begin
    for (int chain = 1; chain < 4; chain++) begin
      if (!reset_late_n) begin
        difference[chain] <= '0;
      end else if (entered[chain] && !entered[0]) begin
        difference[chain] <= difference[chain] + 15'd1;
      end else if (!entered[chain] && entered[0]) begin
        difference[chain] <= difference[chain] - 15'd1;
      end
    end
  end

  logic [3:1][14:0] measurement;

  always_comb begin
    for (int chain = 1; chain < 4; chain++) begin
      measurement[chain] = difference[chain] - 15'(!entered_older[chain] && entered_last[chain]);
    end
  end

  always_ff @(posedge clk) begin
    for (int chain = 1; chain < 4; chain++) begin
      if (!reset_late_n) begin
        chain_offset[chain] <= '0;
        measured[chain] <= 1'b0;
      end else if (!entered_last[0] && started[3]) begin
        chain_offset[chain] <= measurement[chain];
        measured[chain] <= 1'b1;
      end
    end
  end

  // The gaps that the reset forces, up to the first pair that the input stages pass after it, tell
  // nothing, so the first offset is measured at the first gap of chain zero after them. Within one cycle of lag the offset never changes. A change of lag moves one gap of a chain by a
  // cycle, so that one gap of chain zero can find no gap of the other chain within a cycle. An offset
  // that moves, two such gaps in a row, or counts that move more than one pair from the offset are a
  // skew beyond the one cycle that the chains may have.
  always_comb begin
    for (int chain = 1; chain < 4; chain++) begin
      moved[chain] = measured[chain] && !entered_last[0] && measurement[chain] != chain_offset[chain];
      unpaired[chain] = started[3] && !entered_last[0] && entered_older[chain] && entered_last[chain] && entered[chain];
      drifted[chain] = measured[chain] && (difference[chain] - chain_offset[chain] + 15'd1) > 15'd2;
    end
  end

  always_ff @(posedge clk) begin
    for (int chain = 1; chain < 4; chain++) begin
      if (!reset_late_n) begin
        unpaired_count[chain] <= '0;
      end else if (!entered_last[0] && started[3]) begin
        unpaired_count[chain] <= unpaired[chain] ? unpaired_count[chain] + {1'b0, unpaired_count[chain] != 2'd2} : 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_late_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= |(drifted | moved);
      for (int chain = 1; chain < 4; chain++) begin
        if (unpaired[chain] && unpaired_count[chain] != 2'd0) begin
          mismatch <= 1'b1;
        end
      end
    end
  end

  // output stages, reset with the partitions' copy
  logic [3:0]       output_valid;
  logic [3:0][23:0] output_i;
  logic [3:0][23:0] output_q;

  always_ff @(posedge clk) begin
    if (!reset_late_n) begin
      output_valid <= '0;
      east_valid <= '0;
    end else begin
      output_valid <= chain_out_valid;
      east_valid <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    output_i <= chain_out_i;
    output_q <= chain_out_q;
    east_i <= output_i;
    east_q <= output_q;
  end

endmodule
