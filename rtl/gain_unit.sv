// Gain and new log variance

module gain_unit
  import demap_pkg::*;
  import demap_tables_pkg::*;
(
  input  logic           clk,
  input  logic [L_W-1:0] L_pred,
  input  logic [L_W-1:0] L_N,
  input  logic           pilot,
  output logic [9:0]     gain,
  output logic [L_W-1:0] L_new
);

  // Distance of the prediction from the noise floor
  logic signed [L_W+1:0] distance;
  logic [L_W-1:0]        pred_delayed;
  logic [L_W-1:0]        noise_delayed;
  logic                  pilot_delayed;

  always_ff @(posedge clk) begin
    distance <= $signed({2'b00, L_pred}) - $signed({2'b00, L_N});
    pred_delayed <= L_pred;
    noise_delayed <= L_N;
    pilot_delayed <= pilot;
  end

  // Look up the gain and the shrink step
  logic signed [L_W+1:0] clamped;
  logic [7:0]            gain_index;
  logic [6:0]            shrink_index;
  logic                  below;
  logic [3:0]            shrink;
  logic [L_W-1:0]        base;
  logic [L_W-1:0]        noise_base;
  logic                  pilot_base;

  assign below = distance < 0;

  always_comb begin
    if (distance < -64) begin
      clamped = -64;
    end else if (distance > 64) begin
      clamped = 64;
    end else begin
      clamped = distance;
    end
  end

  assign gain_index = 8'(clamped + 64);
  assign shrink_index = below ? gain_index[6:0] : 7'(8'd128 - gain_index);

  always_ff @(posedge clk) begin
    gain <= GAIN[gain_index];
    shrink <= SHRINK[shrink_index];
    base <= below ? pred_delayed : noise_delayed;
    noise_base <= noise_delayed;
    pilot_base <= pilot_delayed;
  end

  // Shrink the variance, or take the pilot's fixed step
  logic [L_W:0] data_log;
  logic [L_W:0] pilot_log;

  assign data_log = {1'b0, base} - {5'd0, shrink};
  assign pilot_log = {1'b0, noise_base} - 9'd8;

  always_ff @(posedge clk) begin
    if (pilot_base) begin
      L_new <= pilot_log[L_W] ? '0 : pilot_log[L_W-1:0];
    end else begin
      L_new <= data_log[L_W] ? '0 : data_log[L_W-1:0];
    end
  end

endmodule
