// Power normalizer

module normalizer
  import demap_pkg::*;
  import demap_tables_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LANES-1:0][21:0]  sum_i,
  input  logic [LANES-1:0][21:0]  sum_q,
  input  logic [LANES-1:0][21:0]  power,
  output logic [LANES-1:0][13:0]  z_i,
  output logic [LANES-1:0][13:0]  z_q,
  output logic [LANES-1:0][21:0]  power_out
);

  typedef logic signed [26:0] partial_t;
  typedef logic signed [38:0] wide_t;

  logic [NORM_LAT-2:0][LANES-1:0][21:0]   power_delay;
  logic [1:0][LANES-1:0][1:0][21:0]       sum_delay;
  logic [4:0][LANES-1:0]                  empty;
  logic [3:0][LANES-1:0][4:0]             lead;
  logic [LANES-1:0][6:0]                  fraction;
  logic [LANES-1:0][15:0]                 reciprocal;
  partial_t [LANES-1:0][1:0]              product_high;
  logic        [LANES-1:0][1:0][26:0]     product_low;
  logic        [LANES-1:0][25:0]          half;
  wide_t [LANES-1:0][1:0]                 product;
  wide_t [LANES-1:0][1:0]                 quotient;

  // Find the leading one and the fraction below it
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [4:0]  position;
      logic [21:0] aligned;
      logic [6:0]  below;
      position = '0;
      for (int b = 0; b < 22; b++) begin
        if (power[l][b]) begin
          position = 5'(b);
        end
      end
      aligned = power[l] << (5'd21 - position);
      below = aligned[20:14];
      lead[0][l] <= position;
      fraction[l] <= below;
      empty[0][l] <= power[l] == '0;
      sum_delay[0][l] <= {sum_q[l], sum_i[l]};
    end
  end

  // Look up the reciprocal
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      reciprocal[l] <= RECIP[fraction[l]];
    end
    lead[1] <= lead[0];
    empty[1] <= empty[0];
    sum_delay[1] <= sum_delay[0];
  end

  // Multiply in two halves of the sum
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 2; a++) begin
        product_high[l][a] <= 27'(signed'(sum_delay[1][l][a][21:11]) * signed'({1'b0, reciprocal[l]}));
        product_low[l][a] <= 27'(sum_delay[1][l][a][10:0]) * 27'(reciprocal[l]);
      end
      half[l] <= 26'(1) << (lead[1][l] + 5'd4);
    end
    lead[2] <= lead[1];
    empty[2] <= empty[1];
  end

  // Add the halves and the rounding bit
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 2; a++) begin
        product[l][a] <= (39'(product_high[l][a]) <<< 11) + 39'(product_low[l][a]) + 39'(half[l]);
      end
    end
    lead[3] <= lead[2];
    empty[3] <= empty[2];
  end

  // Shift by k + 5
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 2; a++) begin
        quotient[l][a] <= product[l][a] >>> (6'(lead[3][l]) + 6'd5);
      end
    end
    empty[4] <= empty[3];
  end

  // Saturate
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0][13:0] result;
      for (int a = 0; a < 2; a++) begin
        if (empty[4][l]) begin
          result[a] = '0;
        end else if (quotient[l][a] > 39'sd8191) begin
          result[a] = 14'h1fff;
        end else if (quotient[l][a] < -39'sd8192) begin
          result[a] = 14'h2000;
        end else begin
          result[a] = 14'(quotient[l][a]);
        end
      end
      z_i[l] <= result[0];
      z_q[l] <= result[1];
    end
  end

  // Delay the power to match
  always_ff @(posedge clk) begin
    power_delay[0] <= power;
    for (int d = 1; d < NORM_LAT - 1; d++) begin
      power_delay[d] <= power_delay[d-1];
    end
    power_out <= power_delay[NORM_LAT-2];
  end

endmodule
