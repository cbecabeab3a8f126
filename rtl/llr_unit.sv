// Max-log LLR unit

module llr_unit
  import demap_pkg::*;
  import demap_tables_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LANES-1:0][13:0]  z_i,
  input  logic [LANES-1:0][13:0]  z_q,
  input  logic [LANES-1:0][21:0]  power,
  input  logic [1:0]              modulation,
  input  logic [7:0]              noise_log,
  input  logic [3:0]              llr_shift,
  input  logic                    zero,
  output logic [LANES*64-1:0]     llr
);

  localparam logic [9:0] UNIT [0:3] = '{10'd724, 10'd324, 10'd158, 10'd79};
  localparam logic [9:0] OUTER [0:3] = '{10'd0, 10'd648, 10'd632, 10'd632};
  localparam logic [9:0] MIDDLE [0:3] = '{10'd0, 10'd324, 10'd316, 10'd316};
  localparam logic [9:0] INNER [0:3] = '{10'd0, 10'd162, 10'd158, 10'd158};

  typedef logic signed [15:0] axis_t;
  typedef logic signed [13:0] term_t;
  typedef logic signed [36:0] scaled_t;
  typedef logic signed [6:0]  shift_t;

  logic [1:0]                       mod_1;
  shift_t                           shift_1, shift_2, shift_3;
  logic                             zero_1;
  logic [LANES-1:0][21:0]           weight;
  logic [LANES-1:0][21:0]           scale;
  term_t [LANES-1:0][1:0]           linear_1;
  term_t [LANES-1:0][1:0]           outer_1;
  axis_t [LANES-1:0][1:0]           folded_1;
  term_t [LANES-1:0][7:0]           term;
  logic  [30:0]                     half;
  logic  [7:0]                      used_2, used_3;
  scaled_t [LANES-1:0][7:0]         scaled;

  // Weight the power by the noise mantissa, and fold each axis once
  always_ff @(posedge clk) begin
    mod_1 <= modulation;
    zero_1 <= zero;
    shift_1 <= shift_t'({2'b00, noise_log[7:3]}) - shift_t'({3'b000, llr_shift});
    for (int l = 0; l < LANES; l++) begin
      logic [29:0] product;
      product = 30'(power[l]) * 30'(EXP8[noise_log[2:0]]);
      weight[l] <= product[29:8];
      for (int a = 0; a < 2; a++) begin
        axis_t value, magnitude, outer;
        value = axis_t'(signed'(a == 0 ? z_i[l] : z_q[l]));
        magnitude = value < 0 ? -value : value;
        outer = axis_t'(OUTER[modulation]) - magnitude;
        linear_1[l][a] <= term_t'(value);
        outer_1[l][a] <= term_t'(outer);
        folded_1[l][a] <= outer < 0 ? -outer : outer;
      end
    end
  end

  // Scale by the unit, fold the inner terms and drop the unused ones
  always_ff @(posedge clk) begin
    shift_2 <= shift_1;
    half <= shift_1 > 0 ? 31'(1) << (shift_1 - shift_t'(1)) : '0;
    for (int l = 0; l < LANES; l++) begin
      logic [31:0] product;
      product = 32'(weight[l]) * 32'(UNIT[mod_1]);
      scale[l] <= product[31:10];
      for (int a = 0; a < 2; a++) begin
        axis_t middle, inner;
        logic [3:0] keep;
        middle = axis_t'(MIDDLE[mod_1]) - folded_1[l][a];
        inner = axis_t'(INNER[mod_1]) - (middle < 0 ? -middle : middle);
        keep = zero_1 ? 4'b0000 : 4'b1111 >> (2'd3 - mod_1);
        term[l][a] <= keep[0] ? linear_1[l][a] : '0;
        term[l][2+a] <= keep[1] ? outer_1[l][a] : '0;
        term[l][4+a] <= keep[2] ? term_t'(middle) : '0;
        term[l][6+a] <= keep[3] ? term_t'(inner) : '0;
        used_2[a] <= keep[0];
        used_2[2+a] <= keep[1];
        used_2[4+a] <= keep[2];
        used_2[6+a] <= keep[3];
      end
    end
  end

  // Multiply each term by G and add the rounding bit
  always_ff @(posedge clk) begin
    shift_3 <= shift_2;
    used_3 <= used_2;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 8; k++) begin
        scaled[l][k] <= scaled_t'(term[l][k]) * scaled_t'({1'b0, scale[l]}) + scaled_t'({1'b0, half});
      end
    end
  end

  // Shift by q - llr_shift and saturate
  // A left shift only needs the product clamped to 8 bits and at most 8 places, because anything larger saturates.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 8; k++) begin
        scaled_t shifted;
        logic signed [7:0] clamped;
        logic [7:0] result;
        if (scaled[l][k] > scaled_t'(127)) begin
          clamped = 8'sd127;
        end else if (scaled[l][k] < -scaled_t'(128)) begin
          clamped = -8'sd128;
        end else begin
          clamped = 8'(scaled[l][k]);
        end
        if (shift_3 >= 0) begin
          shifted = scaled[l][k] >>> shift_3;
        end else begin
          shifted = scaled_t'(clamped) <<< (shift_3 < -shift_t'(8) ? 4'd8 : 4'(-shift_3));
        end
        if (!used_3[k]) begin
          result = '0;
        end else if (shifted > scaled_t'(127)) begin
          result = 8'sd127;
        end else if (shifted < -scaled_t'(127)) begin
          result = -8'sd127;
        end else begin
          result = 8'(shifted);
        end
        llr[l*64 + 8*k +: 8] <= result;
      end
    end
  end

endmodule
