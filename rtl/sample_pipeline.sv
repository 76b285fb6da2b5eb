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

  // valid pairs as the partitions' input registers take them, latest first
  logic [3:0][3:0] entered;
  logic [4:0]      started;

  always_ff @(posedge clk) begin
    if (!reset_late_n) begin
      entered <= '0;
      started <= '0;
    end else begin
      entered <= {entered[2:0], chain_in_valid};
      started <= {started[3:0], 1'b1};
    end
  end

  // chain alignment against chain zero
  // The offset is the difference of the two sample indices of one ADC sample, in pairs, modulo the index
  // range. The difference of the pair counts is the offset plus the pairs that the chain is ahead by. While
  // every pair reaches the chain within one cycle of chain zero, that excess lies within one pair, is not
  // negative in a cycle in which chain zero takes no pair and not positive in one in which the chain takes
  // none. Once an offset is measured, any other excess is a skew beyond one cycle or a lost pair.
  logic [3:1][14:0] difference;
  logic [3:1][14:0] excess;
  logic [3:1]       aligned;
  logic [3:1]       aligned_last;
  logic [3:1]       paired;
  logic [3:1][1:0]  gap_position;
  logic [3:1]       measured;

  always_ff @(posedge clk) begin
    for (int chain = 1; chain < 4; chain++) begin
      if (!reset_late_n) begin
        difference[chain] <= '0;
      end else if (entered[0][chain] && !entered[0][0]) begin
        difference[chain] <= difference[chain] + 15'd1;
      end else if (!entered[0][chain] && entered[0][0]) begin
        difference[chain] <= difference[chain] - 15'd1;
      end
    end
  end

  always_comb begin
    for (int chain = 1; chain < 4; chain++) begin
      excess[chain] = difference[chain] - chain_offset[chain];
      aligned[chain] = !measured[chain] || excess[chain] == 15'd0
                       || excess[chain] == 15'd1 && entered[1][chain]
                       || excess[chain] == 15'h7fff && entered[1][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_late_n) begin
      aligned_last <= '1;
      mismatch <= 1'b0;
    end else begin
      aligned_last <= aligned;
      mismatch <= !(&aligned);
    end
  end

  // The offset is measured at a gap of chain zero, as the difference of the counts less one when the chain
  // leads, which its own gap in the cycle before shows. The first measurement is at the first gap after the
  // gaps that the reset forces. It is exact when the lag is the same for chain zero's last two pairs before
  // the gap and its first after it, since the valid bits alone cannot tell a lag that changes there. Later
  // the offset is measured again only at the second gap of chain zero in a row at which the excess is wrong
  // and the chain has a single gap within a cycle of it, in the same place at both, as lost pairs at a
  // steady lag give. A change of lag within one cycle, or a skew that ends, leaves the offset as it is.
  always_comb begin
    for (int chain = 1; chain < 4; chain++) begin
      paired[chain] = entered[3][chain] ? entered[2][chain] != entered[1][chain]
                                        : entered[2][chain] && entered[1][chain];
    end
  end

  always_ff @(posedge clk) begin
    for (int chain = 1; chain < 4; chain++) begin
      if (!reset_late_n) begin
        gap_position[chain] <= 2'b00;
      end else if (!entered[2][0]) begin
        gap_position[chain] <= paired[chain] && !aligned_last[chain] ? {entered[3][chain], entered[2][chain]} : 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int chain = 1; chain < 4; chain++) begin
      if (!reset_late_n) begin
        chain_offset[chain] <= '0;
        measured[chain] <= 1'b0;
      end else if (!entered[2][0] && started[4]
                   && (!measured[chain] || !aligned_last[chain] && paired[chain]
                       && gap_position[chain] == {entered[3][chain], entered[2][chain]})) begin
        // counts at the gap, one cycle back
        chain_offset[chain] <= difference[chain] + 15'(entered[1][0]) - 15'(entered[1][chain])
                               - 15'(!entered[3][chain] && entered[2][chain]);
        measured[chain] <= 1'b1;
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
