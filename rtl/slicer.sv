// Threshold slicer

module slicer
  import demap_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LANES-1:0][21:0]  sum_i,
  input  logic [LANES-1:0][21:0]  sum_q,
  input  logic [LANES-1:0][21:0]  power,
  input  logic [1:0]              modulation,
  input  logic                    pilot,
  input  logic [1:0]              dmrs,
  output logic [DEC_W-1:0]        decision
);

  localparam logic [9:0] UNIT [0:3] = '{10'd724, 10'd324, 10'd158, 10'd79};

  // Decision of level lev = 2 n + 1 (or its negative) per modulation
  typedef logic [3:0][1:0][7:0][X_W-1:0] level_table_t;

  function automatic level_table_t level_values();
    level_table_t table_out;
    int lev;
    for (int m = 0; m < 4; m++) begin
      for (int n = 0; n < 8; n++) begin
        lev = 2 * n + 1;
        table_out[m][0][n] = X_W'((lev * int'(UNIT[m]) + 2) >>> 2);
        table_out[m][1][n] = X_W'((-lev * int'(UNIT[m]) + 2) >>> 2);
      end
    end
    return table_out;
  endfunction

  localparam level_table_t LEVEL = level_values();

  logic [1:0]                     mod_1, mod_2;
  logic                           pilot_1, pilot_2;
  logic [1:0]                     dmrs_1, dmrs_2;
  logic [LANES-1:0][21:0]         threshold_unit;
  logic [LANES-1:0][1:0][21:0]    magnitude_1, magnitude_2;
  logic [LANES-1:0][1:0]          negative_1, negative_2;
  logic [LANES-1:0][6:0][25:0]    threshold;
  decision_t [LANES-1:0]          decision_next;

  // Form T, and fold each axis value about zero
  // a > 0 gives a - 1, a <= 0 gives -a, so that a > mT and -a < mT both become magnitude >= mT.
  always_ff @(posedge clk) begin
    mod_1 <= modulation;
    pilot_1 <= pilot;
    dmrs_1 <= dmrs;
    for (int l = 0; l < LANES; l++) begin
      logic [31:0] product;
      logic [22:0] less_i, less_q;
      product = 32'(power[l]) * 32'(UNIT[modulation]);
      threshold_unit[l] <= product[31:10];
      less_i = 23'(signed'(sum_i[l])) - 23'd1;
      less_q = 23'(signed'(sum_q[l])) - 23'd1;
      magnitude_1[l][0] <= 22'(less_i ^ {23{less_i[22]}});
      magnitude_1[l][1] <= 22'(less_q ^ {23{less_q[22]}});
      negative_1[l][0] <= less_i[22];
      negative_1[l][1] <= less_q[22];
    end
  end

  // Scale thresholds 2T to 14T
  always_ff @(posedge clk) begin
    mod_2 <= mod_1;
    pilot_2 <= pilot_1;
    dmrs_2 <= dmrs_1;
    magnitude_2 <= magnitude_1;
    negative_2 <= negative_1;
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < 7; m++) begin
        threshold[l][m] <= 26'(threshold_unit[l]) * 26'(2 * m + 2);
      end
    end
  end

  // Count thresholds passed and look up the level
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 2; a++) begin
        logic [2:0] passed;
        logic [6:0] above;
        for (int m = 0; m < 7; m++) begin
          above[m] = 26'(magnitude_2[l][a]) >= threshold[l][m];
        end
        case (mod_2)
          2'd0: passed = 3'd0;
          2'd1: passed = {2'b00, above[0]};
          2'd2: passed = 3'(above[0]) + 3'(above[1]) + 3'(above[2]);
          default: passed = 3'(above[0]) + 3'(above[1]) + 3'(above[2]) + 3'(above[3])
                          + 3'(above[4]) + 3'(above[5]) + 3'(above[6]);
        endcase
        if (a == 0) begin
          decision_next[l].x_i = LEVEL[mod_2][negative_2[l][a]][passed];
        end else begin
          decision_next[l].x_q = LEVEL[mod_2][negative_2[l][a]][passed];
        end
      end
    end

    // Replace with the reference on pilots
    if (pilot_2) begin
      decision_next[0].x_i = dmrs_2[0] ? -10'sd256 : 10'sd256;
      decision_next[0].x_q = dmrs_2[1] ? -10'sd256 : 10'sd256;
      for (int l = 1; l < LANES; l++) begin
        decision_next[l] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    decision <= decision_next;
  end

endmodule
