// Adrift-DEMAP top level

module demap
  import demap_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic [31:0]  smp_i0,
  input  logic [31:0]  smp_i1,
  input  logic [31:0]  smp_i2,
  input  logic [31:0]  smp_i3,
  input  logic [31:0]  smp_q0,
  input  logic [31:0]  smp_q1,
  input  logic [31:0]  smp_q2,
  input  logic [31:0]  smp_q3,
  input  logic [11:0]  smp_tag,
  input  logic         smp_valid,
  output logic [127:0] llr_data,
  output logic [15:0]  llr_tag,
  output logic         llr_valid,
  input  logic         llr_ready,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int CONFIG_W = 99;
  localparam int SEND_W = CONFIG_W + 10;
  localparam int STATUS_W = 85;
  localparam int CROSSING_HOLD = 64;

  // Configuration fields of one bank
  typedef struct packed {
    logic [8:0]  crb3;
    logic [8:0]  crb2;
    logic [8:0]  crb1;
    logic [8:0]  crb0;
    logic        n_scid;
    logic [15:0] n_id;
    logic [3:0]  llr_shift;
    logic [7:0]  noise_default;
    logic [7:0]  q_log;
    logic [8:0]  w_freq;
    logic [8:0]  w_time;
    logic [7:0]  modulation;
  } config_t;

  localparam config_t CONFIG_DEFAULTS = '{
    crb3: 9'd0,
    crb2: 9'd0,
    crb1: 9'd0,
    crb0: 9'd0,
    n_scid: 1'b0,
    n_id: 16'd0,
    llr_shift: 4'd2,
    noise_default: 8'h98,
    q_log: 8'h80,
    w_freq: 9'h066,
    w_time: 9'h09A,
    modulation: 8'h00
  };

  // Transfer context, carried from the tracker output to the units
  typedef struct packed {
    logic       start;
    logic       bank;
    logic [1:0] carrier;
    logic       pilot;
    logic       chvalid;
    logic       carrier_first;
    logic       carrier_last;
    logic [3:0] symbol;
    logic [2:0] slot;
  } context_t;

  localparam int SLICE_TAP = CTL_LAG + MF_LAG + 1 + COMB_LAT - 2;
  localparam int LLR_TAP = SLICE_TAP + NORM_LAT;
  localparam int BUFFER_TAP = LLR_TAP + LLR_LAT;
  localparam int ERROR_TAP = CTL_LAG + MF_LAG + ERR_LAG + 1 - 2;
  localparam int DEPTH = ERROR_TAP > BUFFER_TAP ? ERROR_TAP : BUFFER_TAP;

  // Resets
  logic core_rst_n;
  logic reg_rst_n;
  logic core_rst_at_reg_n;
  logic ant_rst_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_n       (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .rst_n       (reg_rst_n)
  );

  sync_bit u_core_reset_at_reg (
    .clk (clk_reg),
    .d   (core_rst_n),
    .q   (core_rst_at_reg_n)
  );

  always_ff @(posedge clk_core) begin
    ant_rst_n <= core_rst_n;
  end

  // Register file and crossings
  logic                send_start;
  logic [SEND_W-1:0]   send_data;
  logic                send_idle;
  logic                send_done;
  logic                config_capture;
  logic [SEND_W-1:0]   config_held;
  logic                config_enable;
  logic [STATUS_W-1:0] status_word;
  logic                status_capture;
  logic [STATUS_W-1:0] status_held;
  logic                status_idle;
  logic                status_done;

  register_file #(
    .CONFIG_W (CONFIG_W),
    .SEND_W   (SEND_W),
    .STATUS_W (STATUS_W)
  ) u_registers (
    .clk            (clk_reg),
    .rst_n          (reg_rst_n),
    .core_rst_n     (core_rst_at_reg_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .send_start     (send_start),
    .send_data      (send_data),
    .send_idle      (send_idle),
    .send_done      (send_done),
    .status_capture (status_capture),
    .status_held    (status_held)
  );

  handshake_crossing #(
    .WIDTH       (SEND_W),
    .SOURCE_HOLD (0),
    .SINK_HOLD   (CROSSING_HOLD)
  ) u_config_crossing (
    .clk_source   (clk_reg),
    .rst_source_n (reg_rst_n),
    .abort        (!core_rst_at_reg_n),
    .start        (send_start),
    .data         (send_data),
    .idle         (send_idle),
    .done         (send_done),
    .clk_sink     (clk_core),
    .rst_sink_n   (core_rst_n),
    .enable       (config_enable),
    .capture      (config_capture),
    .held         (config_held)
  );

  handshake_crossing #(
    .WIDTH       (STATUS_W),
    .SOURCE_HOLD (CROSSING_HOLD),
    .SINK_HOLD   (0)
  ) u_status_crossing (
    .clk_source   (clk_core),
    .rst_source_n (core_rst_n),
    .abort        (1'b0),
    .start        (1'b1),
    .data         (status_word),
    .idle         (status_idle),
    .done         (status_done),
    .clk_sink     (clk_reg),
    .rst_sink_n   (core_rst_at_reg_n),
    .enable       (1'b1),
    .capture      (status_capture),
    .held         (status_held)
  );

  // Configuration banks
  logic                configured;
  logic                bank;
  logic [CONFIG_W-1:0] config0;
  logic [CONFIG_W-1:0] config1;
  logic                symbol_start;
  config_t             bank0;
  config_t             bank1;
  config_t             current;

  config_banks #(
    .CONFIG_W (CONFIG_W),
    .DEFAULTS (CONFIG_DEFAULTS),
    .HOLDOFF  (64)
  ) u_banks (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .capture      (config_capture),
    .held         (config_held[CONFIG_W-1:0]),
    .symbol_start (symbol_start),
    .enable       (config_enable),
    .configured   (configured),
    .bank         (bank),
    .config0      (config0),
    .config1      (config1)
  );

  assign bank0 = config0;
  assign bank1 = config1;
  assign current = bank ? bank1 : bank0;

  // Tag port register
  logic        tag_valid;
  logic [11:0] tag;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    tag <= smp_tag;
  end

  // Symbol tracker
  logic                tr_valid;
  logic                tr_start;
  logic [3:0]          tr_symbol;
  logic [4:0]          tr_segment;
  logic [7:0]          tr_visit;
  logic                tr_pilot;
  logic                tr_chvalid;
  logic [6:0]          slot;
  logic                slot_loaded;
  logic                slot_pending;
  logic [CARRIERS-1:0] carrier_valid;
  logic [15:0]         seq_errors;
  logic                seq_error;

  tag_control u_tracker (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .tag_valid       (tag_valid),
    .tag             (tag),
    .configured      (configured),
    .slot_write      (config_capture && config_held[CONFIG_W+7]),
    .slot_value      (config_held[CONFIG_W+6:CONFIG_W]),
    .clear_seq_error (config_capture && config_held[CONFIG_W+9]),
    .symbol_start    (symbol_start),
    .out_valid       (tr_valid),
    .out_start       (tr_start),
    .out_symbol      (tr_symbol),
    .out_segment     (tr_segment),
    .out_visit       (tr_visit),
    .out_pilot       (tr_pilot),
    .out_chvalid     (tr_chvalid),
    .slot            (slot),
    .slot_loaded     (slot_loaded),
    .slot_pending    (slot_pending),
    .carrier_valid   (carrier_valid),
    .seq_errors      (seq_errors),
    .seq_error       (seq_error)
  );

  context_t now;

  assign now.start = tr_start;
  assign now.bank = bank;
  assign now.carrier = 2'(tr_segment >> CARRIER_LSB);
  assign now.pilot = tr_pilot;
  assign now.chvalid = tr_chvalid;
  assign now.carrier_first = (tr_segment[CARRIER_LSB-1:0] == '0) && (tr_visit == 8'd0);
  // The carrier's last transfer that adds error power to the noise estimate, which at one lane
  // is on the last even visit
  assign now.carrier_last = (tr_segment[CARRIER_LSB-1:0] == '1) && (tr_visit == 8'(VISITS - 3 + LANES));
  assign now.symbol = tr_symbol;
  assign now.slot = slot[2:0];

  // Control word
  ctl_t        ctl_q;
  logic [11:0] pair_base;

  always_comb begin
    pair_base = 12'(tr_segment >> WORD_LSB) * 12'(VISITS);
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ctl_q.valid <= 1'b0;
    end else begin
      ctl_q.valid <= tr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    ctl_q.bank <= bank;
    ctl_q.carrier <= 2'(tr_segment >> CARRIER_LSB);
    ctl_q.chvalid <= tr_chvalid;
    ctl_q.pilot <= tr_pilot;
    ctl_q.first <= (tr_visit == 8'd0);
    ctl_q.segment <= tr_segment;
    ctl_q.addr <= pair_base + 12'(tr_visit);
  end

  // Configuration word
  logic [CARRIERS-1:0][7:0] noise_log;
  cfg_t                     cfg_q;

  always_ff @(posedge clk_core) begin
    cfg_q.noise_log <= noise_log;
    cfg_q.bank0.q_log <= bank0.q_log;
    cfg_q.bank0.w_freq <= bank0.w_freq;
    cfg_q.bank0.w_time <= bank0.w_time;
    cfg_q.bank1.q_log <= bank1.q_log;
    cfg_q.bank1.w_freq <= bank1.w_freq;
    cfg_q.bank1.w_time <= bank1.w_time;
  end

  // Context delay line
  logic [DEPTH:1]     line_valid;
  context_t [DEPTH:1] line;
  logic               line_clk;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[DEPTH-1:1], tr_valid};
    end
  end

  // Gate the line while no transfer is in it
  clock_gate u_line_gate (
    .clk         (clk_core),
    .enable      (tr_valid || (|line_valid[DEPTH-1:1]) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[1] <= now;
    for (int d = 2; d <= DEPTH; d++) begin
      line[d] <= line[d-1];
    end
  end

  // Carry each transfer's noise log to the LLR unit
  // The transfer takes L_N in the cycle after the tracker stage, when its own first transfer's load
  // has landed, so that a load or commit of a later symbol can't reach it.
  logic [LLR_TAP-1:2][7:0] line_noise;

  always_ff @(posedge line_clk) begin
    line_noise[2] <= noise_log[line[1].carrier];
    for (int d = 3; d <= LLR_TAP - 1; d++) begin
      line_noise[d] <= line_noise[d-1];
    end
  end

  // Partitions
  logic [CHAINS-1:0][31:0]   smp_i;
  logic [CHAINS-1:0][31:0]   smp_q;
  logic [DEC_W-1:0]          dec_q;
  logic [CHAINS-1:0][MF_W-1:0] mf_port;
  logic [CHAINS-1:0][MF_W-1:0] mf_q;
  logic [CHAINS-1:0][5:0]    loop_port;
  logic [CHAINS-1:0][5:0]    loop_q;
  logic [CHAINS-1:0][7:0]    ant_scan_out;

  // Chain the partitions in series from the scan ports
  // Chains 0 to 7 enter u_ant0 from the pins and run through u_ant1, u_ant3 and u_ant2,
  // and the flow stitches the top's own clk_core flops between u_ant2 and scan_out. Wiring
  // the partition hops here keeps every partition input the same in the RTL and the netlist.

`ifdef DEMAP_1G2
  // Sample station of the 1.2 GHz grade: every chain's samples are registered next to their pins,
  // so that all four chains keep one schedule, and each partition's ingress takes them one edge
  // later (SMP_STATION)
  logic [CHAINS-1:0][31:0] smp_station_i;
  logic [CHAINS-1:0][31:0] smp_station_q;

  always_ff @(posedge clk_core) begin
    smp_station_i <= {smp_i3, smp_i2, smp_i1, smp_i0};
    smp_station_q <= {smp_q3, smp_q2, smp_q1, smp_q0};
  end

  assign smp_i = smp_station_i;
  assign smp_q = smp_station_q;
`else
  assign smp_i = {smp_i3, smp_i2, smp_i1, smp_i0};
  assign smp_q = {smp_q3, smp_q2, smp_q1, smp_q0};
`endif

  antenna u_ant0 (
    .clk_core    (clk_core),
    .rst_n       (ant_rst_n),
    .smp_i       (smp_i[0]),
    .smp_q       (smp_q[0]),
    .ctl         (ctl_q),
    .cfg         (cfg_q),
    .dec         (dec_q),
    .mf          (mf_port[0]),
    .loop_cycles (loop_port[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (ant_scan_out[0])
  );

  antenna u_ant1 (
    .clk_core    (clk_core),
    .rst_n       (ant_rst_n),
    .smp_i       (smp_i[1]),
    .smp_q       (smp_q[1]),
    .ctl         (ctl_q),
    .cfg         (cfg_q),
    .dec         (dec_q),
    .mf          (mf_port[1]),
    .loop_cycles (loop_port[1]),
    .scan_en     (scan_en),
    .scan_in     (ant_scan_out[0]),
    .scan_out    (ant_scan_out[1])
  );

  antenna u_ant2 (
    .clk_core    (clk_core),
    .rst_n       (ant_rst_n),
    .smp_i       (smp_i[2]),
    .smp_q       (smp_q[2]),
    .ctl         (ctl_q),
    .cfg         (cfg_q),
    .dec         (dec_q),
    .mf          (mf_port[2]),
    .loop_cycles (loop_port[2]),
    .scan_en     (scan_en),
    .scan_in     (ant_scan_out[3]),
    .scan_out    (ant_scan_out[2])
  );

  antenna u_ant3 (
    .clk_core    (clk_core),
    .rst_n       (ant_rst_n),
    .smp_i       (smp_i[3]),
    .smp_q       (smp_q[3]),
    .ctl         (ctl_q),
    .cfg         (cfg_q),
    .dec         (dec_q),
    .mf          (mf_port[3]),
    .loop_cycles (loop_port[3]),
    .scan_en     (scan_en),
    .scan_in     (ant_scan_out[1]),
    .scan_out    (ant_scan_out[3])
  );

  // Matched-filter port register
  always_ff @(posedge clk_core) begin
    mf_q <= mf_port;
    loop_q <= loop_port;
  end

  // Datapath clock gates
  // Each unit runs while a transfer is in one of its stages. A transfer at line
  // position d is captured by the edge that ends cycle d + 2, so a unit whose
  // registers take edges a to b needs line positions a - 3 to b - 3.
  logic comb_clk;
  logic slice_clk;
  logic norm_clk;
  logic llr_clk;

  clock_gate u_comb_gate (
    .clk         (clk_core),
    .enable      ((|line_valid[SLICE_TAP-1:SLICE_TAP-COMB_LAT]) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (comb_clk)
  );

  clock_gate u_slice_gate (
    .clk         (clk_core),
    .enable      ((|line_valid[SLICE_TAP+SLICE_LAT-1:SLICE_TAP]) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  clock_gate u_norm_gate (
    .clk         (clk_core),
    .enable      ((|line_valid[LLR_TAP-1:SLICE_TAP]) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  clock_gate u_llr_gate (
    .clk         (clk_core),
    .enable      ((|line_valid[BUFFER_TAP-1:LLR_TAP-1]) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (llr_clk)
  );

  // Combiner
  logic [LANES-1:0][21:0] sum_i;
  logic [LANES-1:0][21:0] sum_q;
  logic [LANES-1:0][21:0] sum_power;

  combiner u_combiner (
    .clk      (comb_clk),
    .rst_n    (core_rst_n),
    .mf_words (mf_q),
    .sum_i    (sum_i),
    .sum_q    (sum_q),
    .power    (sum_power)
  );

  // DMRS generator
  logic [CARRIERS-1:0][8:0] first_crb;
  logic [1:0]               dmrs;

  assign first_crb = {current.crb3, current.crb2, current.crb1, current.crb0};

  dmrs_generator u_dmrs (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .valid        (tr_valid),
    .symbol_start (tr_start),
    .symbol       (tr_symbol),
    .slot         (slot),
    .segment      (tr_segment),
    .visit        (tr_visit),
    .n_id         (current.n_id),
    .n_scid       (current.n_scid),
    .first_crb    (first_crb),
    .dmrs         (dmrs)
  );

  // Slicer
  config_t          slice_config;
  logic [1:0]       slice_modulation;
  logic [DEC_W-1:0] decision;

  assign slice_config = line[SLICE_TAP-1].bank ? bank1 : bank0;

  always_ff @(posedge clk_core) begin
    slice_modulation <= slice_config.modulation[2*line[SLICE_TAP-1].carrier +: 2];
  end

  slicer u_slicer (
    .clk        (slice_clk),
    .rst_n      (core_rst_n),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .power      (sum_power),
    .modulation (slice_modulation),
    .pilot      (line[SLICE_TAP].pilot),
    .dmrs       (dmrs),
    .decision   (decision)
  );

  // One lane: the odd visits of a pilot symbol carry no reference, so their decision is
  // zero and they add no error power to the noise estimate
  logic dec_zero;
  logic error_zero;

  if (LANES == 1) begin : gen_one_lane
    logic [DEPTH:1] line_odd;

    always_ff @(posedge line_clk) begin
      line_odd[1] <= tr_visit[0];
      for (int d = 2; d <= DEPTH; d++) begin
        line_odd[d] <= line_odd[d-1];
      end
    end

    assign dec_zero = line[SLICE_TAP+SLICE_LAT].pilot && line_odd[SLICE_TAP+SLICE_LAT];
    assign error_zero = line_odd[ERROR_TAP];
  end else begin : gen_two_lanes
    assign dec_zero = 1'b0;
    assign error_zero = 1'b0;
  end

  // Decision port register
  always_ff @(posedge clk_core) begin
    dec_q <= dec_zero ? '0 : decision;
  end

  // Normalizer
  logic [LANES-1:0][13:0] z_i;
  logic [LANES-1:0][13:0] z_q;
  logic [LANES-1:0][21:0] z_power;

  normalizer u_normalizer (
    .clk       (norm_clk),
    .rst_n     (core_rst_n),
    .sum_i     (sum_i),
    .sum_q     (sum_q),
    .power     (sum_power),
    .z_i       (z_i),
    .z_q       (z_q),
    .power_out (z_power)
  );

  // LLR unit
  config_t            llr_config;
  logic [1:0]         llr_modulation;
  logic [3:0]         llr_shift;
  logic [7:0]         llr_noise;
  logic               llr_zero;
  logic [LANES*64-1:0] llr;

  // Settings of the transfer one cycle ahead of its normalized values, for the unit's own registers
  assign llr_config = line[LLR_TAP-1].bank ? bank1 : bank0;
  assign llr_modulation = llr_config.modulation[2*line[LLR_TAP-1].carrier +: 2];
  assign llr_shift = llr_config.llr_shift;
  assign llr_noise = line_noise[LLR_TAP-1];
  assign llr_zero = !line[LLR_TAP-1].chvalid || line[LLR_TAP-1].pilot;

  llr_unit u_llr (
    .clk        (llr_clk),
    .rst_n      (core_rst_n),
    .z_i        (z_i),
    .z_q        (z_q),
    .power      (z_power),
    .modulation (llr_modulation),
    .noise_log  (llr_noise),
    .llr_shift  (llr_shift),
    .zero       (llr_zero),
    .llr        (llr)
  );

  // Noise estimator
  logic [CHAINS-1:0][19:0] error_power;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      error_power[c] = error_zero ? '0 : mf_q[c][3*MF_FIELD_W +: MF_FIELD_W];
    end
  end

  noise_estimator u_noise (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .load_default  (tr_valid && now.carrier_first && !tr_chvalid),
    .load_first    (tr_valid && now.carrier_first),
    .arm           (tr_valid && tr_pilot && tr_chvalid && (tr_segment[CARRIER_LSB-1:0] == '1)
                    && (tr_visit == 8'(VISITS - 1))),
    .load_carrier  (now.carrier),
    .noise_default (current.noise_default),
    .error_power   (error_power),
    .error_valid   (line_valid[ERROR_TAP]),
    .error_carrier (line[ERROR_TAP].carrier),
    .error_pilot   (line[ERROR_TAP].pilot),
    .error_chvalid (line[ERROR_TAP].chvalid),
    .error_first   (line[ERROR_TAP].carrier_first),
    .error_last    (line[ERROR_TAP].carrier_last),
    .noise_log     (noise_log)
  );

  // LLR buffer and output station
  logic         clear_overflow;
  logic [15:0]  drops;
  logic         overflow;
  logic         buf_valid;
  logic [127:0] buf_data;
  logic [15:0]  buf_tag;
  logic         station_ready;

  assign clear_overflow = config_capture && config_held[CONFIG_W+8];

  llr_buffer u_buffer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .in_valid       (line_valid[BUFFER_TAP]),
    .in_start       (line[BUFFER_TAP].start),
    .in_symbol      (line[BUFFER_TAP].symbol),
    .in_slot        (line[BUFFER_TAP].slot),
    .in_pilot       (line[BUFFER_TAP].pilot),
    .in_llr         (llr),
    .clear_overflow (clear_overflow),
    .port_pass      (llr_valid && llr_ready),
    .drops          (drops),
    .overflow       (overflow),
    .out_valid      (buf_valid),
    .out_data       (buf_data),
    .out_tag        (buf_tag),
    .out_ready      (station_ready)
  );

`ifdef DEMAP_1G2
  // The grade's station takes the port's ready into its control registers alone, and resets them
  // from a synchronizer of its own in the station's region, so that llr_valid stays one register
  // from a synchronizer of rst_core_n. Its release can differ from the core's by one cycle, while
  // the pipeline behind the station is empty.
  logic station_rst_n;

  reset_sync u_station_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_n       (station_rst_n)
  );

  llr_station #(
    .WIDTH (144)
  ) u_station (
    .clk       (clk_core),
    .rst_n     (station_rst_n),
    .in_valid  (buf_valid),
    .in_data   ({buf_tag, buf_data}),
    .in_ready  (station_ready),
    .out_valid (llr_valid),
    .out_data  ({llr_tag, llr_data}),
    .out_ready (llr_ready)
  );
`else
  llr_output #(
    .WIDTH (144)
  ) u_station (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (buf_valid),
    .in_data   ({buf_tag, buf_data}),
    .in_ready  (station_ready),
    .out_valid (llr_valid),
    .out_data  ({llr_tag, llr_data}),
    .out_ready (llr_ready)
  );
`endif

  // Status word
  logic [5:0] loop_largest;
  logic [5:0] loop_max;

  always_comb begin
    loop_largest = loop_q[0];
    for (int c = 1; c < CHAINS; c++) begin
      if (loop_q[c] > loop_largest) begin
        loop_largest = loop_q[c];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    loop_max <= loop_largest;
  end

  assign status_word = {noise_log, loop_max, drops, seq_errors, seq_error, overflow,
                        carrier_valid, slot_pending, slot_loaded, slot};

  assign scan_out = '0;

endmodule
