// Estimate update

module update_unit
  import demap_pkg::*;
#(
  parameter bit PILOT = 1'b1
) (
  input  logic                  clk,
  input  logic signed [X_W-1:0] x_i,
  input  logic signed [X_W-1:0] x_q,
  input  logic signed [Y_W-1:0] y_i,
  input  logic signed [Y_W-1:0] y_q,
  input  logic signed [H_W-1:0] h_pred_i,
  input  logic signed [H_W-1:0] h_pred_q,
  input  logic        [9:0]     gain,
  input  logic                  pilot,
  input  logic signed [16:0]    e_i,
  input  logic signed [16:0]    e_q,
  output logic signed [H_W-1:0] h_new_i,
  output logic signed [H_W-1:0] h_new_q
);

  localparam int E_W = 17;
  localparam int PRODUCT_W = E_W + X_W;
  localparam int U_W = 18;
  localparam int U_ROUNDED_W = PRODUCT_W + 1 - 8;
  localparam int GAIN_PRODUCT_W = U_W + 11;
  localparam int H_SUM_W = GAIN_PRODUCT_W + 1;

  // Align the decision with the error
  logic signed [X_W-1:0]   x_i_error;
  logic signed [X_W-1:0]   x_q_error;
  logic signed [H_W-1:0]   h_pred_i_late;
  logic signed [H_W-1:0]   h_pred_q_late;
  logic        [9:0]       gain_late;
  logic                    pilot_late;

  ant_delay_line #(
    .WIDTH (2 * X_W),
    .DEPTH (3)
  ) u_decision_delay (
    .clk (clk),
    .d   ({x_q, x_i}),
    .q   ({x_q_error, x_i_error})
  );

  ant_delay_line #(
    .WIDTH (2 * H_W + 1),
    .DEPTH (6 + UPDATE_EXTRA)
  ) u_prediction_delay (
    .clk (clk),
    .d   ({pilot, h_pred_q, h_pred_i}),
    .q   ({pilot_late, h_pred_q_late, h_pred_i_late})
  );

  ant_delay_line #(
    .WIDTH (10),
    .DEPTH (5 + UPDATE_EXTRA / 2)
  ) u_gain_delay (
    .clk (clk),
    .d   (gain),
    .q   (gain_late)
  );

  // Multiply the error by the conjugate decision
  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_qi;
  logic signed [PRODUCT_W-1:0] product_iq;

`ifdef DEMAP_1G2
  // The grade multiplies in two stages: the error by the decision's signed upper and unsigned lower
  // five bits, then the sum of the two, exact at every width
  localparam int PART_W = E_W + 6;

  logic signed [PART_W-1:0] high_ii;
  logic signed [PART_W-1:0] high_qq;
  logic signed [PART_W-1:0] high_qi;
  logic signed [PART_W-1:0] high_iq;
  logic signed [PART_W-1:0] low_ii;
  logic signed [PART_W-1:0] low_qq;
  logic signed [PART_W-1:0] low_qi;
  logic signed [PART_W-1:0] low_iq;

  always_ff @(posedge clk) begin
    high_ii <= e_i * $signed(x_i_error[X_W-1:5]);
    high_qq <= e_q * $signed(x_q_error[X_W-1:5]);
    high_qi <= e_q * $signed(x_i_error[X_W-1:5]);
    high_iq <= e_i * $signed(x_q_error[X_W-1:5]);
    low_ii <= e_i * $signed({1'b0, x_i_error[4:0]});
    low_qq <= e_q * $signed({1'b0, x_q_error[4:0]});
    low_qi <= e_q * $signed({1'b0, x_i_error[4:0]});
    low_iq <= e_i * $signed({1'b0, x_q_error[4:0]});
  end

  always_ff @(posedge clk) begin
    product_ii <= PRODUCT_W'(high_ii) * 32 + PRODUCT_W'(low_ii);
    product_qq <= PRODUCT_W'(high_qq) * 32 + PRODUCT_W'(low_qq);
    product_qi <= PRODUCT_W'(high_qi) * 32 + PRODUCT_W'(low_qi);
    product_iq <= PRODUCT_W'(high_iq) * 32 + PRODUCT_W'(low_iq);
  end
`else
  always_ff @(posedge clk) begin
    product_ii <= e_i * x_i_error;
    product_qq <= e_q * x_q_error;
    product_qi <= e_q * x_i_error;
    product_iq <= e_i * x_q_error;
  end
`endif

  // Sum, round and saturate the innovation
  localparam logic signed [PRODUCT_W:0] U_HALF = 128;

  logic signed [PRODUCT_W:0]     u_sum_i;
  logic signed [PRODUCT_W:0]     u_sum_q;
  logic signed [U_ROUNDED_W-1:0] u_rounded_i;
  logic signed [U_ROUNDED_W-1:0] u_rounded_q;
  logic signed [U_W-1:0]         u_i;
  logic signed [U_W-1:0]         u_q;

  assign u_sum_i = product_ii + product_qq + U_HALF;
  assign u_sum_q = product_qi - product_iq + U_HALF;
  assign u_rounded_i = u_sum_i[PRODUCT_W:8];
  assign u_rounded_q = u_sum_q[PRODUCT_W:8];

  always_ff @(posedge clk) begin
    if (u_rounded_i[U_ROUNDED_W-1:U_W-1] == {(U_ROUNDED_W-U_W+1){u_rounded_i[U_ROUNDED_W-1]}}) begin
      u_i <= u_rounded_i[U_W-1:0];
    end else begin
      u_i <= {u_rounded_i[U_ROUNDED_W-1], {(U_W-1){~u_rounded_i[U_ROUNDED_W-1]}}};
    end
    if (u_rounded_q[U_ROUNDED_W-1:U_W-1] == {(U_ROUNDED_W-U_W+1){u_rounded_q[U_ROUNDED_W-1]}}) begin
      u_q <= u_rounded_q[U_W-1:0];
    end else begin
      u_q <= {u_rounded_q[U_ROUNDED_W-1], {(U_W-1){~u_rounded_q[U_ROUNDED_W-1]}}};
    end
  end

  // Scale by the gain
  logic signed [GAIN_PRODUCT_W-1:0] step_i;
  logic signed [GAIN_PRODUCT_W-1:0] step_q;

`ifdef DEMAP_1G2
  // The grade scales in two stages as well: the innovation by the gain's upper and lower five bits,
  // then the sum of the two
  localparam int SCALE_W = U_W + 6;

  logic signed [SCALE_W-1:0] scale_high_i;
  logic signed [SCALE_W-1:0] scale_high_q;
  logic signed [SCALE_W-1:0] scale_low_i;
  logic signed [SCALE_W-1:0] scale_low_q;

  always_ff @(posedge clk) begin
    scale_high_i <= $signed({1'b0, gain_late[9:5]}) * u_i;
    scale_high_q <= $signed({1'b0, gain_late[9:5]}) * u_q;
    scale_low_i <= $signed({1'b0, gain_late[4:0]}) * u_i;
    scale_low_q <= $signed({1'b0, gain_late[4:0]}) * u_q;
  end

  always_ff @(posedge clk) begin
    step_i <= GAIN_PRODUCT_W'(scale_high_i) * 32 + GAIN_PRODUCT_W'(scale_low_i);
    step_q <= GAIN_PRODUCT_W'(scale_high_q) * 32 + GAIN_PRODUCT_W'(scale_low_q);
  end
`else
  always_ff @(posedge clk) begin
    step_i <= $signed({1'b0, gain_late}) * u_i;
    step_q <= $signed({1'b0, gain_late}) * u_q;
  end
`endif

  // Add to the prediction, with the rounding half below the estimate's LSB
  logic signed [H_SUM_W-1:0]    h_sum_i;
  logic signed [H_SUM_W-1:0]    h_sum_q;
  logic signed [H_SUM_W-13:0]   h_rounded_i;
  logic signed [H_SUM_W-13:0]   h_rounded_q;
  logic signed [H_W-1:0]        h_data_i;
  logic signed [H_W-1:0]        h_data_q;

  assign h_sum_i = H_SUM_W'($signed({h_pred_i_late, 12'h800})) + H_SUM_W'(step_i);
  assign h_sum_q = H_SUM_W'($signed({h_pred_q_late, 12'h800})) + H_SUM_W'(step_q);
  assign h_rounded_i = h_sum_i[H_SUM_W-1:12];
  assign h_rounded_q = h_sum_q[H_SUM_W-1:12];

  always_comb begin
    if (h_rounded_i[H_SUM_W-13:H_W-1] == {(H_SUM_W-H_W-11){h_rounded_i[H_SUM_W-13]}}) begin
      h_data_i = h_rounded_i[H_W-1:0];
    end else begin
      h_data_i = {h_rounded_i[H_SUM_W-13], {(H_W-1){~h_rounded_i[H_SUM_W-13]}}};
    end
    if (h_rounded_q[H_SUM_W-13:H_W-1] == {(H_SUM_W-H_W-11){h_rounded_q[H_SUM_W-13]}}) begin
      h_data_q = h_rounded_q[H_W-1:0];
    end else begin
      h_data_q = {h_rounded_q[H_SUM_W-13], {(H_W-1){~h_rounded_q[H_SUM_W-13]}}};
    end
  end

  if (PILOT) begin : gen_pilot
    // Pilot estimate, the sample times the conjugate reference sign
    logic signed [Y_W+1:0]  term_ii;
    logic signed [Y_W+1:0]  term_qq;
    logic signed [Y_W+1:0]  term_qi;
    logic signed [Y_W+1:0]  term_iq;
    logic signed [Y_W+1:0]  p_i;
    logic signed [Y_W+1:0]  p_q;
    logic signed [Y_W-2:0]  p_rounded_i;
    logic signed [Y_W-2:0]  p_rounded_q;
    logic signed [H_W-1:0]  h_pilot_i;
    logic signed [H_W-1:0]  h_pilot_q;
    logic signed [H_W-1:0]  h_pilot_i_late;
    logic signed [H_W-1:0]  h_pilot_q_late;

    logic positive_i;
    logic positive_q;

    // Take a zero reference as negative, as the reference model does
    assign positive_i = x_i > 0;
    assign positive_q = x_q > 0;

    assign term_ii = positive_i ? (Y_W+2)'(y_i) : -(Y_W+2)'(y_i);
    assign term_qq = positive_q ? (Y_W+2)'(y_q) : -(Y_W+2)'(y_q);
    assign term_qi = positive_i ? (Y_W+2)'(y_q) : -(Y_W+2)'(y_q);
    assign term_iq = positive_q ? (Y_W+2)'(y_i) : -(Y_W+2)'(y_i);

    always_ff @(posedge clk) begin
      p_i <= term_ii + term_qq + 18'sd4;
      p_q <= term_qi - term_iq + 18'sd4;
    end

    assign p_rounded_i = p_i[Y_W+1:3];
    assign p_rounded_q = p_q[Y_W+1:3];

    always_ff @(posedge clk) begin
      if (p_rounded_i[Y_W-2:H_W-1] == {(Y_W-H_W){p_rounded_i[Y_W-2]}}) begin
        h_pilot_i <= p_rounded_i[H_W-1:0];
      end else begin
        h_pilot_i <= {p_rounded_i[Y_W-2], {(H_W-1){~p_rounded_i[Y_W-2]}}};
      end
      if (p_rounded_q[Y_W-2:H_W-1] == {(Y_W-H_W){p_rounded_q[Y_W-2]}}) begin
        h_pilot_q <= p_rounded_q[H_W-1:0];
      end else begin
        h_pilot_q <= {p_rounded_q[Y_W-2], {(H_W-1){~p_rounded_q[Y_W-2]}}};
      end
    end

    ant_delay_line #(
      .WIDTH (2 * H_W),
      .DEPTH (4 + UPDATE_EXTRA)
    ) u_pilot_delay (
      .clk (clk),
      .d   ({h_pilot_q, h_pilot_i}),
      .q   ({h_pilot_q_late, h_pilot_i_late})
    );

    always_ff @(posedge clk) begin
      h_new_i <= pilot_late ? h_pilot_i_late : h_data_i;
      h_new_q <= pilot_late ? h_pilot_q_late : h_data_q;
    end
  end else begin : gen_data
    always_ff @(posedge clk) begin
      h_new_i <= h_data_i;
      h_new_q <= h_data_q;
    end
  end

endmodule
