// Estimate prediction

module predictor
  import demap_pkg::*;
(
  input  logic                  clk,
  input  logic                  time_present,
  input  logic                  freq_present,
  input  logic signed [H_W-1:0] h_prev_i,
  input  logic signed [H_W-1:0] h_prev_q,
  input  logic        [L_W-1:0] L_prev,
  input  logic signed [H_W-1:0] h_freq_i,
  input  logic signed [H_W-1:0] h_freq_q,
  input  logic        [L_W-1:0] L_freq,
  input  logic        [W_W-1:0] w_time,
  input  logic        [W_W-1:0] w_freq,
  input  logic        [L_W-1:0] q_log,
  output logic signed [H_W-1:0] h_pred_i,
  output logic signed [H_W-1:0] h_pred_q,
  output logic        [L_W-1:0] L_pred
);

  localparam int PRODUCT_W = W_W + 1 + H_W;

  logic signed [H_W-1:0]       time_i;
  logic signed [H_W-1:0]       time_q;
  logic signed [H_W-1:0]       freq_i;
  logic signed [H_W-1:0]       freq_q;
  logic signed [PRODUCT_W-1:0] product_time_i;
  logic signed [PRODUCT_W-1:0] product_time_q;
  logic signed [PRODUCT_W-1:0] product_freq_i;
  logic signed [PRODUCT_W-1:0] product_freq_q;
  logic signed [H_W-1:0]       direct_i;
  logic signed [H_W-1:0]       direct_q;
  logic                        both;
  logic                        neither;
  logic        [L_W-1:0]       L_base;

  // Absent terms arrive as zero from the stores' output registers
  assign time_i = h_prev_i;
  assign time_q = h_prev_q;
  assign freq_i = h_freq_i;
  assign freq_q = h_freq_q;

  // Weight both terms
  always_ff @(posedge clk) begin
    product_time_i <= $signed({1'b0, w_time}) * time_i;
    product_time_q <= $signed({1'b0, w_time}) * time_q;
    product_freq_i <= $signed({1'b0, w_freq}) * freq_i;
    product_freq_q <= $signed({1'b0, w_freq}) * freq_q;
    direct_i <= time_present ? h_prev_i : freq_i;
    direct_q <= time_present ? h_prev_q : freq_q;
    both <= time_present & freq_present;
    neither <= ~time_present & ~freq_present;
  end

  // Pick the base variance
  always_ff @(posedge clk) begin
    if (time_present && freq_present) begin
      L_base <= (L_prev < L_freq) ? L_prev : L_freq;
    end else if (time_present) begin
      L_base <= L_prev;
    end else if (freq_present) begin
      L_base <= L_freq;
    end else begin
      L_base <= 8'd255;
    end
  end

  // Sum, round and saturate
  logic signed [PRODUCT_W:0]   sum_i;
  logic signed [PRODUCT_W:0]   sum_q;
  logic signed [PRODUCT_W-8:0] rounded_i;
  logic signed [PRODUCT_W-8:0] rounded_q;
  logic signed [H_W-1:0]       combined_i;
  logic signed [H_W-1:0]       combined_q;

  localparam logic signed [PRODUCT_W:0] HALF = 128;

  assign sum_i = product_time_i + product_freq_i + HALF;
  assign sum_q = product_time_q + product_freq_q + HALF;
  assign rounded_i = sum_i[PRODUCT_W:8];
  assign rounded_q = sum_q[PRODUCT_W:8];

  always_comb begin
    if (rounded_i[PRODUCT_W-8:H_W-1] == {(PRODUCT_W-H_W-6){rounded_i[PRODUCT_W-8]}}) begin
      combined_i = rounded_i[H_W-1:0];
    end else begin
      combined_i = {rounded_i[PRODUCT_W-8], {(H_W-1){~rounded_i[PRODUCT_W-8]}}};
    end
    if (rounded_q[PRODUCT_W-8:H_W-1] == {(PRODUCT_W-H_W-6){rounded_q[PRODUCT_W-8]}}) begin
      combined_q = rounded_q[H_W-1:0];
    end else begin
      combined_q = {rounded_q[PRODUCT_W-8], {(H_W-1){~rounded_q[PRODUCT_W-8]}}};
    end
  end

  // Add the process noise in the log domain
  logic [L_W-1:0] larger;
  logic [L_W-1:0] distance;
  logic [3:0]     step;
  logic [L_W:0]   total;

  assign larger = (L_base > q_log) ? L_base : q_log;
  assign distance = (L_base > q_log) ? L_base - q_log : q_log - L_base;
  assign step = (distance < 8'd32) ? (4'd8 >> distance[4:3]) : 4'd0;
  assign total = {1'b0, larger} + {5'd0, step};

  always_ff @(posedge clk) begin
    h_pred_i <= both ? combined_i : direct_i;
    h_pred_q <= both ? combined_q : direct_q;
    if (neither || total[L_W]) begin
      L_pred <= 8'd255;
    end else begin
      L_pred <= total[L_W-1:0];
    end
  end

endmodule
