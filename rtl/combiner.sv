// Chain combiner

module combiner
  import demap_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [CHAINS*MF_W-1:0]  mf_words,
  output logic [LANES-1:0][21:0]  sum_i,
  output logic [LANES-1:0][21:0]  sum_q,
  output logic [LANES-1:0][21:0]  power
);

  localparam int LANE_W = $bits(mf_lane_t);

  mf_lane_t [CHAINS-1:0][LANES-1:0] field;
  logic signed [LANES-1:0][1:0][20:0] pair_i;
  logic signed [LANES-1:0][1:0][20:0] pair_q;
  logic        [LANES-1:0][1:0][20:0] pair_power;

  // Unpack words
  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      for (int l = 0; l < LANES; l++) begin
        field[c][l] = mf_words[c*MF_W + l*LANE_W +: LANE_W];
      end
    end
  end

  // Add chain pairs
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < 2; p++) begin
        pair_i[l][p] <= 21'(signed'(field[2*p][l].mf_i)) + 21'(signed'(field[2*p+1][l].mf_i));
        pair_q[l][p] <= 21'(signed'(field[2*p][l].mf_q)) + 21'(signed'(field[2*p+1][l].mf_q));
        pair_power[l][p] <= 21'(field[2*p][l].power) + 21'(field[2*p+1][l].power);
      end
    end
  end

  // Add pair sums
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      sum_i[l] <= 22'(signed'(pair_i[l][0])) + 22'(signed'(pair_i[l][1]));
      sum_q[l] <= 22'(signed'(pair_q[l][0])) + 22'(signed'(pair_q[l][1]));
      power[l] <= 22'(pair_power[l][0]) + 22'(pair_power[l][1]);
    end
  end

endmodule
