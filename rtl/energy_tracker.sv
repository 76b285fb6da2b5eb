module energy_tracker (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0]       in_valid,
  input  logic [3:0][23:0] in_i,
  input  logic [3:0][23:0] in_q,
  output logic [17:0]      energy
);

  // magnitudes of the upper eight bits
  // A negative component is taken in ones' complement, which is one LSB of the eight bits large.
  function automatic logic [6:0] magnitude(input logic [11:0] value);
    return value[11] ? ~value[10:4] : value[10:4];
  endfunction

  logic [3:0][3:0][6:0] component;

  always_ff @(posedge clk) begin
    for (int chain = 0; chain < 4; chain++) begin
      if (!reset_n || !in_valid[chain]) begin
        component[chain] <= '0;
      end else begin
        component[chain][0] <= magnitude(in_i[chain][11:0]);
        component[chain][1] <= magnitude(in_i[chain][23:12]);
        component[chain][2] <= magnitude(in_q[chain][11:0]);
        component[chain][3] <= magnitude(in_q[chain][23:12]);
      end
    end
  end

  // sum over each chain, then over the chains
  logic [3:0][8:0] chain_sum;
  logic [10:0]     total;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_sum <= '0;
      total <= '0;
    end else begin
      for (int chain = 0; chain < 4; chain++) begin
        chain_sum[chain] <= 9'(component[chain][0]) + 9'(component[chain][1])
                          + 9'(component[chain][2]) + 9'(component[chain][3]);
      end
      total <= 11'(chain_sum[0]) + 11'(chain_sum[1]) + 11'(chain_sum[2]) + 11'(chain_sum[3]);
    end
  end

  // average over about 16 cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      energy <= '0;
    end else begin
      energy <= energy - {4'b0, energy[17:4]} + {7'b0, total};
    end
  end

endmodule
