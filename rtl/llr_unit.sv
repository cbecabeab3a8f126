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

  typedef logic signed [15:0] axis_t;
  typedef logic signed [13:0] term_t;
  typedef logic signed [36:0] scaled_t;
  typedef logic signed [6:0]  shift_t;
  typedef logic signed [31:0] low_t;
  typedef logic signed [24:0] high_t;

  // Fold constants per modulation
  typedef struct packed {
    axis_t      outer;
    axis_t      middle_low;
    axis_t      middle_high;
    axis_t      inner_low;
    axis_t      inner_mid_low;
    axis_t      inner_mid_high;
    axis_t      inner_high;
  } fold_t;

  localparam logic [9:0] UNIT [0:3] = '{10'd724, 10'd324, 10'd158, 10'd79};
  localparam int OUTER [0:3] = '{0, 648, 632, 632};
  localparam int MIDDLE [0:3] = '{0, 324, 316, 316};
  localparam int INNER [0:3] = '{0, 162, 158, 158};

  function automatic fold_t fold_constants(input logic [1:0] code);
    int o, m, i;
    o = OUTER[code];
    m = MIDDLE[code];
    i = INNER[code];
    fold_constants.outer = axis_t'(o);
    fold_constants.middle_low = axis_t'(m - o);
    fold_constants.middle_high = axis_t'(m + o);
    fold_constants.inner_low = axis_t'(i + m - o);
    fold_constants.inner_mid_low = axis_t'(i - m + o);
    fold_constants.inner_mid_high = axis_t'(i - m - o);
    fold_constants.inner_high = axis_t'(i + m + o);
  endfunction

  // Knees where the middle function changes sign
  function automatic axis_t knee_low(input logic [1:0] code);
    knee_low = axis_t'(OUTER[code] - MIDDLE[code]);
  endfunction

  function automatic axis_t knee_high(input logic [1:0] code);
    knee_high = axis_t'(OUTER[code] + MIDDLE[code]);
  endfunction

  // Per-transfer settings, registered beside the inputs
  // The modulation is kept once per axis, because each copy fans out to a whole fold.
  logic [LANES-1:0][8:0]        exp8_0;
  logic [LANES-1:0][1:0][1:0]   mod_0;
  logic [3:0]                   keep_0;
  shift_t                       shift_0;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      exp8_0[l] <= EXP8[noise_log[2:0]];
      mod_0[l] <= {modulation, modulation};
    end
    keep_0 <= zero ? 4'b0000 : 4'b1111 >> (2'd3 - modulation);
    shift_0 <= shift_t'({2'b00, noise_log[7:3]}) - shift_t'({3'b000, llr_shift});
  end

  // Stage 1: weight the power, take each axis magnitude and place it against the knees
  fold_t [LANES-1:0][1:0]       fold_1;
  logic  [3:0]                  keep_1;
  shift_t                       shift_1;
  logic  [30:0]                 half_1;
  logic  [LANES-1:0][21:0]      weight_1;
  logic  [LANES-1:0][9:0]       unit_1;
  axis_t [LANES-1:0][1:0]       linear_1;
  axis_t [LANES-1:0][1:0]       magnitude_1;
  logic  [LANES-1:0][1:0]       under_1;
  logic  [LANES-1:0][1:0]       below_1;
  logic  [LANES-1:0][1:0]       above_1;

  always_ff @(posedge clk) begin
    keep_1 <= keep_0;
    shift_1 <= shift_0;
    half_1 <= shift_0 > 0 ? 31'(1) << (shift_0 - shift_t'(1)) : '0;
    for (int l = 0; l < LANES; l++) begin
      logic [30:0] product;
      product = 31'(power[l]) * 31'(exp8_0[l]);
      weight_1[l] <= product[29:8];
      unit_1[l] <= UNIT[mod_0[l][0]];
      for (int a = 0; a < 2; a++) begin
        axis_t value;
        fold_t fold;
        value = axis_t'(signed'(a == 0 ? z_i[l] : z_q[l]));
        fold = fold_constants(mod_0[l][a]);
        fold_1[l][a] <= fold;
        linear_1[l][a] <= value;
        magnitude_1[l][a] <= value < 0 ? -value : value;
        under_1[l][a] <= value <= fold.outer && value >= -fold.outer;
        below_1[l][a] <= value < knee_low(mod_0[l][a]) && value > -knee_low(mod_0[l][a]);
        above_1[l][a] <= value > knee_high(mod_0[l][a]) || value < -knee_high(mod_0[l][a]);
      end
    end
  end

  // Stage 2: scale by the unit, build the axis functions and drop the unused ones
  // Each function is the magnitude plus or minus a constant, picked by where the
  // magnitude lies against the knees, so no fold waits for the one before it.
  // The scale and the terms are kept once per multiplier, because each bit feeds a whole one.
  logic  [LANES-1:0][7:0][21:0] scale_2;
  logic  [LANES-1:0][30:0]      half_2;
  shift_t                       shift_2;
  term_t [LANES-1:0][7:0]       term_2;
  term_t [LANES-1:0][7:0]       term_high_2;
  logic  [7:0]                  used_2;

  always_ff @(posedge clk) begin
    shift_2 <= shift_1;
    for (int l = 0; l < LANES; l++) begin
      logic [31:0] product;
      product = 32'(weight_1[l]) * 32'(unit_1[l]);
      for (int k = 0; k < 8; k++) begin
        scale_2[l][k] <= product[31:10];
      end
      half_2[l] <= half_1;
      for (int a = 0; a < 2; a++) begin
        axis_t m, outer, middle, inner;
        fold_t fold;
        m = magnitude_1[l][a];
        fold = fold_1[l][a];
        outer = fold.outer - m;
        middle = under_1[l][a] ? m + fold.middle_low : fold.middle_high - m;
        if (under_1[l][a]) begin
          inner = below_1[l][a] ? m + fold.inner_low : fold.inner_mid_low - m;
        end else begin
          inner = above_1[l][a] ? fold.inner_high - m : m + fold.inner_mid_high;
        end
        term_2[l][a] <= keep_1[0] ? term_t'(linear_1[l][a]) : '0;
        term_2[l][2+a] <= keep_1[1] ? term_t'(outer) : '0;
        term_2[l][4+a] <= keep_1[2] ? term_t'(middle) : '0;
        term_2[l][6+a] <= keep_1[3] ? term_t'(inner) : '0;
        term_high_2[l][a] <= keep_1[0] ? term_t'(linear_1[l][a]) : '0;
        term_high_2[l][2+a] <= keep_1[1] ? term_t'(outer) : '0;
        term_high_2[l][4+a] <= keep_1[2] ? term_t'(middle) : '0;
        term_high_2[l][6+a] <= keep_1[3] ? term_t'(inner) : '0;
      end
    end
    for (int a = 0; a < 2; a++) begin
      used_2[a] <= keep_1[0];
      used_2[2+a] <= keep_1[1];
      used_2[4+a] <= keep_1[2];
      used_2[6+a] <= keep_1[3];
    end
  end

  // Stage 3: multiply each term by both halves of G, the rounding bit in the low half
  low_t  [LANES-1:0][7:0]       low_3;
  high_t [LANES-1:0][7:0]       high_3;
  logic  [LANES-1:0]            left_3;
  logic  [LANES-1:0][4:0]       right_3;
  logic  [LANES-1:0][3:0]       up_3;
  logic  [LANES-1:0][36:0]      mask_3;
  logic  [7:0]                  used_3;

  always_ff @(posedge clk) begin
    used_3 <= used_2;
    for (int l = 0; l < LANES; l++) begin
      left_3[l] <= shift_2 < 0;
      right_3[l] <= shift_2 < 0 ? 5'd0 : 5'(shift_2);
      up_3[l] <= shift_2 < -shift_t'(8) ? 4'd8 : 4'(-shift_2);
      for (int b = 0; b < 37; b++) begin
        mask_3[l][b] <= shift_2 < 0 ? b >= 7 : shift_t'(b) >= shift_2 + shift_t'(7);
      end
      for (int k = 0; k < 8; k++) begin
        low_3[l][k] <= low_t'(term_2[l][k]) * low_t'({1'b0, scale_2[l][k][10:0]}) + low_t'({1'b0, half_2[l]});
        high_3[l][k] <= high_t'(term_high_2[l][k]) * high_t'({1'b0, scale_2[l][k][21:11]});
      end
    end
  end

  // Stage 4: join the halves, and copy the shift controls to every term
  scaled_t [LANES-1:0][7:0]       scaled_4;
  logic    [LANES-1:0][7:0]       left_4;
  logic    [LANES-1:0][7:0][4:0]  right_4;
  logic    [LANES-1:0][7:0][3:0]  up_4;
  logic    [LANES-1:0][36:0]      mask_4;
  logic    [7:0]                  used_4;

  always_ff @(posedge clk) begin
    used_4 <= used_3;
    for (int l = 0; l < LANES; l++) begin
      mask_4[l] <= mask_3[l];
      for (int k = 0; k < 8; k++) begin
        left_4[l][k] <= left_3[l];
        right_4[l][k] <= right_3[l];
        up_4[l][k] <= up_3[l];
        scaled_4[l][k] <= (scaled_t'(high_3[l][k]) <<< 11) + scaled_t'(low_3[l][k]);
      end
    end
  end

  // Stage 5: shift by q - llr_shift and saturate
  // The mask marks the bits above the 8 kept by a right shift (or by the clamp
  // ahead of a left shift), and any of them unlike the sign saturates.
  // A left shift only needs the product clamped to 8 bits and at most 8 places, because anything larger saturates.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 8; k++) begin
        scaled_t value;
        logic sign, over;
        logic signed [7:0] field;
        logic signed [15:0] raised;
        logic [7:0] right_result, left_result, result;
        value = scaled_4[l][k];
        sign = value[36];
        over = |((value ^ {37{sign}}) & mask_4[l]);
        field = 8'(value >>> right_4[l][k]);
        if (over) begin
          right_result = sign ? -8'sd127 : 8'sd127;
        end else begin
          right_result = field == -8'sd128 ? -8'sd127 : field;
        end
        if (over) begin
          raised = sign ? -16'sd128 <<< up_4[l][k] : 16'sd127 <<< up_4[l][k];
        end else begin
          raised = 16'(signed'(value[7:0])) <<< up_4[l][k];
        end
        if (raised > 16'sd127) begin
          left_result = 8'sd127;
        end else if (raised < -16'sd127) begin
          left_result = -8'sd127;
        end else begin
          left_result = 8'(raised);
        end
        result = left_4[l][k] ? left_result : right_result;
        llr[l*64 + 8*k +: 8] <= used_4[k] ? result : '0;
      end
    end
  end

endmodule
