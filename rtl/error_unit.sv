// Decision error and error power

module error_unit
  import demap_pkg::*;
(
  input  logic                         clk,
  input  logic signed [H_W-1:0]        h_i,
  input  logic signed [H_W-1:0]        h_q,
  input  logic signed [X_W-1:0]        x_i,
  input  logic signed [X_W-1:0]        x_q,
  input  logic signed [Y_W-1:0]        y_i,
  input  logic signed [Y_W-1:0]        y_q,
  output logic signed [16:0]           e_i,
  output logic signed [16:0]           e_q,
  output logic        [MF_FIELD_W-1:0] error_power
);

  localparam int PRODUCT_W = H_W + X_W;
  localparam int E_W = 17;
  localparam int SQUARE_W = 2 * E_W - 1;
  localparam int ROUNDED_W = PRODUCT_W + 2 - 6;

  // Multiply the estimate by the decision
  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_iq;
  logic signed [PRODUCT_W-1:0] product_qi;
  logic signed [Y_W-1:0]       y_i_delayed;
  logic signed [Y_W-1:0]       y_q_delayed;

  always_ff @(posedge clk) begin
    product_ii <= h_i * x_i;
    product_qq <= h_q * x_q;
    product_iq <= h_i * x_q;
    product_qi <= h_q * x_i;
    y_i_delayed <= y_i;
    y_q_delayed <= y_q;
  end

  // Form the expected sample
  logic signed [PRODUCT_W:0] g_i;
  logic signed [PRODUCT_W:0] g_q;
  logic signed [Y_W-1:0]     y_i_aligned;
  logic signed [Y_W-1:0]     y_q_aligned;

  always_ff @(posedge clk) begin
    g_i <= (PRODUCT_W+1)'(product_ii) - (PRODUCT_W+1)'(product_qq);
    g_q <= (PRODUCT_W+1)'(product_iq) + (PRODUCT_W+1)'(product_qi);
    y_i_aligned <= y_i_delayed;
    y_q_aligned <= y_q_delayed;
  end

  // Subtract from the sample and saturate
  // The rounded difference is the sample less the bits of g above 6, and one less
  // again when the six bits below exceed the rounding half, so the subtract is 18 bits wide.
  logic signed [ROUNDED_W-1:0] rounded_i;
  logic signed [ROUNDED_W-1:0] rounded_q;

  assign rounded_i = ROUNDED_W'(y_i_aligned) - ROUNDED_W'($signed(g_i[PRODUCT_W:6])) - ROUNDED_W'(g_i[5:0] > 6'd32);
  assign rounded_q = ROUNDED_W'(y_q_aligned) - ROUNDED_W'($signed(g_q[PRODUCT_W:6])) - ROUNDED_W'(g_q[5:0] > 6'd32);

  always_ff @(posedge clk) begin
    if (rounded_i[ROUNDED_W-1:E_W-1] == {(ROUNDED_W-E_W+1){rounded_i[ROUNDED_W-1]}}) begin
      e_i <= rounded_i[E_W-1:0];
    end else begin
      e_i <= {rounded_i[ROUNDED_W-1], {(E_W-1){~rounded_i[ROUNDED_W-1]}}};
    end
    if (rounded_q[ROUNDED_W-1:E_W-1] == {(ROUNDED_W-E_W+1){rounded_q[ROUNDED_W-1]}}) begin
      e_q <= rounded_q[E_W-1:0];
    end else begin
      e_q <= {rounded_q[ROUNDED_W-1], {(E_W-1){~rounded_q[ROUNDED_W-1]}}};
    end
  end

  // Square the error
  logic signed [2*E_W-1:0] full_square_i;
  logic signed [2*E_W-1:0] full_square_q;
  logic        [SQUARE_W-1:0] square_i;
  logic        [SQUARE_W-1:0] square_q;

  assign full_square_i = e_i * e_i;
  assign full_square_q = e_q * e_q;

  always_ff @(posedge clk) begin
    square_i <= full_square_i[SQUARE_W-1:0];
    square_q <= full_square_q[SQUARE_W-1:0];
  end

  // Sum, scale and saturate into the output register
  logic [SQUARE_W:0] square_sum;

  assign square_sum = {1'b0, square_i} + {1'b0, square_q};

  always_ff @(posedge clk) begin
    if (|square_sum[SQUARE_W:MF_FIELD_W+8]) begin
      error_power <= '1;
    end else begin
      error_power <= square_sum[MF_FIELD_W+7:8];
    end
  end

endmodule
