// Antenna partition

module antenna
  import demap_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic [31:0]          smp_i,
  input  logic [31:0]          smp_q,
  input  logic [CTL_W-1:0]     ctl,
  input  logic [CFG_W-1:0]     cfg,
  input  logic [DEC_W-1:0]     dec,
  output logic [MF_W-1:0]      mf,
  output logic [5:0]           loop_cycles,
  input  logic                 scan_en,
  input  logic [SCAN_ANT-1:0]  scan_in,
  output logic [SCAN_ANT-1:0]  scan_out
);

  localparam int WORD_W = 2 * H_W + L_W;

  // Register edges of a transfer, counted from its samples at the pins
  localparam int PREDICTION_EDGE = CTL_LAG + 5;
  localparam int DECISION_EDGE = CTL_LAG + MF_LAG + DEC_LAG + 1;
  localparam int RETURN_DEPTH = DECISION_EDGE - PREDICTION_EDGE;
  // Edge of the update's write, 25 unless the grade adds update stages
  localparam int UPDATE_EDGE = 25 + UPDATE_EXTRA;

  typedef struct packed {
    logic        probe;
    logic        pilot;
    logic [4:0]  segment;
    logic [11:0] addr;
  } context_t;

  logic gated_clk;
  logic in_flight;

  // Port registers
  logic [LANES-1:0][Y_W-1:0] sample_i;
  logic [LANES-1:0][Y_W-1:0] sample_q;
  ctl_t                      control;
  cfg_t                      configuration;

  ant_ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .smp_i         (smp_i[LANES*Y_W-1:0]),
    .smp_q         (smp_q[LANES*Y_W-1:0]),
    .ctl           (ctl),
    .cfg           (cfg),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .control       (control),
    .configuration (configuration)
  );

  // Transfer valid per stage, edges 5 to UPDATE_EDGE
  logic [UPDATE_EDGE:5] valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[UPDATE_EDGE-1:5], control.valid};
    end
  end

  // Gate the lane datapath while a transfer or a queued write is in flight
  logic write_pending;

  assign in_flight = control.valid | (|valid) | write_pending;

  clock_gate u_lane_gate (
    .clk         (clk_core),
    .enable      (in_flight | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Control words through the prediction
  ctl_t ctl5;
  ctl_t ctl6;
  ctl_t ctl7;
  ctl_t ctl8;
  logic probe6;
  logic probe7;
  logic probe8;
  logic launch;

  always_ff @(posedge gated_clk) begin
    ctl5 <= control;
    ctl6 <= ctl5;
    ctl7 <= ctl6;
    ctl8 <= ctl7;
    probe6 <= launch;
    probe7 <= probe6;
    probe8 <= probe7;
  end

  // Samples to the matched filter and on to the error
  logic [LANES-1:0][Y_W-1:0] y8_i;
  logic [LANES-1:0][Y_W-1:0] y8_q;
  logic [LANES-1:0][Y_W-1:0] y18_i;
  logic [LANES-1:0][Y_W-1:0] y18_q;

  ant_delay_line #(
    .WIDTH (2 * LANES * Y_W),
    .DEPTH (4)
  ) u_sample_delay (
    .clk (gated_clk),
    .d   ({sample_q, sample_i}),
    .q   ({y8_q, y8_i})
  );

  ant_delay_line #(
    .WIDTH (2 * LANES * Y_W),
    .DEPTH (RETURN_DEPTH)
  ) u_sample_return (
    .clk (gated_clk),
    .d   ({y8_q, y8_i}),
    .q   ({y18_q, y18_i})
  );

  // Estimate store, read on the even segment's transfer
  ctl_t control_port;

  assign control_port = ctl_t'(ctl);

  logic [LANES-1:0][WORD_W-1:0] previous;
  logic [LANES-1:0][WORD_W-1:0] updated;
  // The context at the update's write (edge UPDATE_EDGE, 25 at 1.05 GHz)
  context_t                     context25;

  estimate_store u_estimate_store (
    .clk             (clk_core),
    .data_clk        (gated_clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .request         (control_port.valid & (control_port.segment[WORD_LSB-1:0] == '0)),
    .request_address (control_port.addr),
    .lookup_valid    (valid[5]),
    .lookup_part     (ctl5.segment[WORD_LSB-1:0]),
    .lookup_time     (ctl5.chvalid),
    .previous        (previous),
    .update_valid    (valid[UPDATE_EDGE]),
    .update_part     (context25.segment[WORD_LSB-1:0]),
    .update_address  (context25.addr),
    .update_lanes    (updated),
    .write_pending   (write_pending)
  );

  // Last-update store
  logic [WORD_W-1:0] frequency;
  logic [WORD_W-1:0] latest;

  segment_store u_segment_store (
    .clk           (gated_clk),
    .write         (valid[UPDATE_EDGE]),
    .write_segment (context25.segment),
    .write_data    (updated[LANES-1]),
    .read_segment  (ctl5.segment),
    .read_enable   (~ctl5.first),
    .read_data     (frequency),
    .hold_segment  (context25.segment),
    .hold_data     (latest)
  );

  // Weights of each transfer's own bank
  bank_t bank6;
  bank_t bank7;

  // Select the bank a cycle ahead, so that the weight multiplies start from registers
  always_ff @(posedge gated_clk) begin
    bank6 <= ctl5.bank ? configuration.bank1 : configuration.bank0;
    bank7 <= bank6;
  end

  // Lane datapaths
  logic [LANES-1:0][H_W-1:0]        h_pred_i;
  logic [LANES-1:0][H_W-1:0]        h_pred_q;
  logic [LANES-1:0][L_W-1:0]        L_pred;
  logic [LANES-1:0][H_W-1:0]        h_pred18_i;
  logic [LANES-1:0][H_W-1:0]        h_pred18_q;
  logic [LANES-1:0][MF_FIELD_W-1:0] mf_i;
  logic [LANES-1:0][MF_FIELD_W-1:0] mf_q;
  logic [LANES-1:0][MF_FIELD_W-1:0] power;
  logic [LANES-1:0][MF_FIELD_W-1:0] error_power;
  logic [LANES-1:0][9:0]            gain;
  logic [LANES-1:0][9:0]            gain18;
  logic [LANES-1:0][L_W-1:0]        L_new;
  logic [LANES-1:0][L_W-1:0]        L_new25;
  logic [LANES-1:0][16:0]           e_i;
  logic [LANES-1:0][16:0]           e_q;
  logic [LANES-1:0][H_W-1:0]        h_new_i;
  logic [LANES-1:0][H_W-1:0]        h_new_q;
  logic [L_W-1:0]                   L_N;
  decision_t [LANES-1:0]            decision;
  context_t                         context18;

  // Carry each transfer's noise log to the update
  // The configuration shows at stage 5 the top's L_N of the cycle after the transfer left the
  // tracker, so a load or commit of a later symbol can't reach the transfer.
  logic [L_W-1:0] noise6;
  logic [L_W-1:0] noise7;
  logic [L_W-1:0] noise8;

  always_ff @(posedge gated_clk) begin
    noise6 <= configuration.noise_log[ctl5.carrier];
    noise7 <= noise6;
    noise8 <= noise7;
  end

  assign L_N = noise8;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    predictor u_predictor (
      .clk          (gated_clk),
      .time_present (ctl6.chvalid),
      .freq_present (~ctl6.first),
      .h_prev_i     (previous[lane][H_W-1:0]),
      .h_prev_q     (previous[lane][2*H_W-1:H_W]),
      .L_prev       (previous[lane][WORD_W-1:2*H_W]),
      .h_freq_i     (frequency[H_W-1:0]),
      .h_freq_q     (frequency[2*H_W-1:H_W]),
      .L_freq       (frequency[WORD_W-1:2*H_W]),
      .w_time       (bank6.w_time),
      .w_freq       (bank6.w_freq),
      .q_log        (bank7.q_log),
      .h_pred_i     (h_pred_i[lane]),
      .h_pred_q     (h_pred_q[lane]),
      .L_pred       (L_pred[lane])
    );

    matched_filter u_matched_filter (
      .clk   (gated_clk),
      .h_i   (h_pred_i[lane]),
      .h_q   (h_pred_q[lane]),
      .y_i   (y8_i[lane]),
      .y_q   (y8_q[lane]),
      .mf_i  (mf_i[lane]),
      .mf_q  (mf_q[lane]),
      .power (power[lane])
    );

    gain_unit u_gain_unit (
      .clk    (gated_clk),
      .L_pred (L_pred[lane]),
      .L_N    (L_N),
      .pilot  (ctl8.pilot),
      .gain   (gain[lane]),
      .L_new  (L_new[lane])
    );

    ant_delay_line #(
      .WIDTH (2 * H_W),
      .DEPTH (RETURN_DEPTH)
    ) u_prediction_delay (
      .clk (gated_clk),
      .d   ({h_pred_q[lane], h_pred_i[lane]}),
      .q   ({h_pred18_q[lane], h_pred18_i[lane]})
    );

    ant_delay_line #(
      .WIDTH (10),
      .DEPTH (RETURN_DEPTH - 2)
    ) u_gain_delay (
      .clk (gated_clk),
      .d   (gain[lane]),
      .q   (gain18[lane])
    );

    ant_delay_line #(
      .WIDTH (L_W),
      .DEPTH (RETURN_DEPTH + 4 + UPDATE_EXTRA)
    ) u_variance_delay (
      .clk (gated_clk),
      .d   (L_new[lane]),
      .q   (L_new25[lane])
    );

    error_unit u_error_unit (
      .clk         (gated_clk),
      .h_i         (h_pred18_i[lane]),
      .h_q         (h_pred18_q[lane]),
      .x_i         (decision[lane].x_i),
      .x_q         (decision[lane].x_q),
      .y_i         (y18_i[lane]),
      .y_q         (y18_q[lane]),
      .e_i         (e_i[lane]),
      .e_q         (e_q[lane]),
      .error_power (error_power[lane])
    );

    update_unit #(
      .PILOT (lane == 0)
    ) u_update_unit (
      .clk      (gated_clk),
      .x_i      (decision[lane].x_i),
      .x_q      (decision[lane].x_q),
      .y_i      (y18_i[lane]),
      .y_q      (y18_q[lane]),
      .h_pred_i (h_pred18_i[lane]),
      .h_pred_q (h_pred18_q[lane]),
      .gain     (gain18[lane]),
      .pilot    (context18.pilot),
      .e_i      (e_i[lane]),
      .e_q      (e_q[lane]),
      .h_new_i  (h_new_i[lane]),
      .h_new_q  (h_new_q[lane])
    );

    // Matched-filter word, error power ERR_LAG cycles behind
    assign mf[lane*MF_W/LANES +: MF_W/LANES] = {error_power[lane], power[lane], mf_q[lane], mf_i[lane]};
  end

  // Transfer context through the return path
  context_t context8;

  assign context8 = '{probe: probe8, pilot: ctl8.pilot, segment: ctl8.segment, addr: ctl8.addr};

  ant_delay_line #(
    .WIDTH ($bits(context_t)),
    .DEPTH (RETURN_DEPTH)
  ) u_context_delay (
    .clk (gated_clk),
    .d   (context8),
    .q   (context18)
  );

  ant_delay_line #(
    .WIDTH ($bits(context_t)),
    .DEPTH (7 + UPDATE_EXTRA)
  ) u_context_return (
    .clk (gated_clk),
    .d   (context18),
    .q   (context25)
  );

  // Decision port register
  always_ff @(posedge gated_clk) begin
    decision <= dec;
  end

  // New words. On a pilot symbol the odd subcarrier takes the new estimate of the even one
  // before it: lane 1 takes lane 0's, and at one lane an odd visit (addr[0], since a segment
  // has an even number of visits) takes its segment's latest update, from the even visit.
  if (LANES == 1) begin : gen_one_lane
    assign updated[0] = (context25.pilot && context25.addr[0]) ? latest
                      : {L_new25[0], h_new_q[0], h_new_i[0]};
  end else begin : gen_two_lanes
    assign updated[0] = {L_new25[0], h_new_q[0], h_new_i[0]};
    assign updated[1] = context25.pilot ? updated[0] : {L_new25[1], h_new_q[1], h_new_i[1]};
  end

  // Loop length
  loop_counter u_loop_counter (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .start       (valid[5]),
    .finish      (valid[UPDATE_EDGE] & context25.probe),
    .launch      (launch),
    .loop_cycles (loop_cycles)
  );

  assign scan_out = '0;

endmodule
