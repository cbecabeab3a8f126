// Matched filter and channel power

module matched_filter
  import demap_pkg::*;
(
  input  logic                         clk,
  input  logic signed [H_W-1:0]        h_i,
  input  logic signed [H_W-1:0]        h_q,
  input  logic signed [Y_W-1:0]        y_i,
  input  logic signed [Y_W-1:0]        y_q,
  output logic signed [MF_FIELD_W-1:0] mf_i,
  output logic signed [MF_FIELD_W-1:0] mf_q,
  output logic        [MF_FIELD_W-1:0] power
);

  localparam int PRODUCT_W = H_W + Y_W;
  localparam int SQUARE_W = 2 * H_W - 1;
  localparam int ROUNDED_W = PRODUCT_W + 1 - 6;

  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_iq;
  logic signed [PRODUCT_W-1:0] product_qi;
  logic        [SQUARE_W-1:0]  square_i;
  logic        [SQUARE_W-1:0]  square_q;
  logic signed [2*H_W-1:0]     full_square_i;
  logic signed [2*H_W-1:0]     full_square_q;

  assign full_square_i = h_i * h_i;
  assign full_square_q = h_q * h_q;

  // Multiply by the conjugate estimate
  always_ff @(posedge clk) begin
    product_ii <= h_i * y_i;
    product_qq <= h_q * y_q;
    product_iq <= h_i * y_q;
    product_qi <= h_q * y_i;
    square_i <= full_square_i[SQUARE_W-1:0];
    square_q <= full_square_q[SQUARE_W-1:0];
  end

  // Sum, round and saturate into the output register
  localparam logic signed [PRODUCT_W:0] HALF = 32;

  logic signed [PRODUCT_W:0]   sum_i;
  logic signed [PRODUCT_W:0]   sum_q;
  logic signed [ROUNDED_W-1:0] rounded_i;
  logic signed [ROUNDED_W-1:0] rounded_q;
  logic        [SQUARE_W:0]    square_sum;

  assign sum_i = product_ii + product_qq + HALF;
  assign sum_q = product_iq - product_qi + HALF;
  assign rounded_i = sum_i[PRODUCT_W:6];
  assign rounded_q = sum_q[PRODUCT_W:6];
  assign square_sum = {1'b0, square_i} + {1'b0, square_q};

  always_ff @(posedge clk) begin
    if (rounded_i[ROUNDED_W-1:MF_FIELD_W-1] == {(ROUNDED_W-MF_FIELD_W+1){rounded_i[ROUNDED_W-1]}}) begin
      mf_i <= rounded_i[MF_FIELD_W-1:0];
    end else begin
      mf_i <= {rounded_i[ROUNDED_W-1], {(MF_FIELD_W-1){~rounded_i[ROUNDED_W-1]}}};
    end
    if (rounded_q[ROUNDED_W-1:MF_FIELD_W-1] == {(ROUNDED_W-MF_FIELD_W+1){rounded_q[ROUNDED_W-1]}}) begin
      mf_q <= rounded_q[MF_FIELD_W-1:0];
    end else begin
      mf_q <= {rounded_q[ROUNDED_W-1], {(MF_FIELD_W-1){~rounded_q[ROUNDED_W-1]}}};
    end
    power <= square_sum[SQUARE_W:4];
  end

endmodule
