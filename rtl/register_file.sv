// Register file

module register_file
  import demap_pkg::*;
#(
  parameter int CONFIG_W = 99,
  parameter int SEND_W = 109,
  parameter int STATUS_W = 85
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_rst_n,
  input  logic                scan_en,

  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic [31:0]         reg_rdata,
  output logic                reg_ack,

  output logic                send_start,
  output logic [SEND_W-1:0]   send_data,
  input  logic                send_idle,
  input  logic                send_done,

  input  logic                status_capture,
  input  logic [STATUS_W-1:0] status_held
);

  // Register numbers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] MOD = 16'h0001;
  localparam logic [15:0] WEIGHTS = 16'h0002;
  localparam logic [15:0] NOISE = 16'h0003;
  localparam logic [15:0] LLR = 16'h0004;
  localparam logic [15:0] DMRS = 16'h0005;
  localparam logic [15:0] CRB01 = 16'h0006;
  localparam logic [15:0] CRB23 = 16'h0007;
  localparam logic [15:0] SLOT = 16'h0008;
  localparam logic [15:0] STATUS = 16'h0009;
  localparam logic [15:0] SEQ_ERRORS = 16'h000A;
  localparam logic [15:0] DROPS = 16'h000B;
  localparam logic [15:0] LOOP_CYCLES = 16'h000C;
  localparam logic [15:0] NOISE_LOG = 16'h000D;

  localparam logic [31:0] ID_VALUE = {24'h44454D, 8'(LANES)};
  localparam logic [STATUS_W-1:0] STATUS_RESET = {32'h98989898, {(STATUS_W-32){1'b0}}};

  // Status word from the core
  typedef struct packed {
    logic [31:0] noise_log;
    logic [5:0]  loop_cycles;
    logic [15:0] drops;
    logic [15:0] seq_errors;
    logic        seq_error;
    logic        overflow;
    logic [3:0]  carrier_valid;
    logic        slot_pending;
    logic        slot_loaded;
    logic [6:0]  slot;
  } status_t;

  logic        access;
  logic        write;
  logic        config_write;
  logic        config_clk;

  logic [7:0]  mod_q;
  logic [8:0]  w_time_q;
  logic [8:0]  w_freq_q;
  logic [7:0]  q_log_q;
  logic [7:0]  noise_default_q;
  logic [3:0]  llr_shift_q;
  logic [15:0] n_id_q;
  logic        n_scid_q;
  logic [8:0]  crb0_q;
  logic [8:0]  crb1_q;
  logic [8:0]  crb2_q;
  logic [8:0]  crb3_q;

  logic        config_dirty;
  logic        config_flight;
  logic        slot_pending;
  logic [6:0]  slot_value;
  logic        slot_flight;
  logic        core_reset_seen;
  logic [1:0]  clear_pending;
  logic [1:0]  clear_flight;
  logic [1:0]  settle;
  logic        slot_write;
  logic        status_write;
  logic        send;

  status_t     copy;
  logic [31:0] read_value;
  logic [CONFIG_W-1:0] config_word;

  // Decode the request
  assign access = reg_req && !reg_ack;
  assign write = access && reg_we;
  assign config_write = write && (reg_addr >= MOD) && (reg_addr <= CRB23);
  assign slot_write = write && (reg_addr == SLOT) && (reg_wdata[6:0] <= 7'd79);
  assign status_write = write && (reg_addr == STATUS) && (reg_wdata[5:4] != 2'b00);

  // Acknowledge one cycle in two at most
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= access;
      reg_rdata <= (access && !reg_we) ? read_value : '0;
    end
  end

  // Gate the configuration registers
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Write the configuration registers
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      mod_q <= 8'h00;
      w_time_q <= 9'h09A;
      w_freq_q <= 9'h066;
      q_log_q <= 8'h80;
      noise_default_q <= 8'h98;
      llr_shift_q <= 4'h2;
      n_id_q <= 16'h0000;
      n_scid_q <= 1'b0;
      crb0_q <= 9'h000;
      crb1_q <= 9'h000;
      crb2_q <= 9'h000;
      crb3_q <= 9'h000;
    end else if (config_write) begin
      case (reg_addr)
        MOD: begin
          mod_q <= reg_wdata[7:0];
        end
        WEIGHTS: begin
          w_time_q <= reg_wdata[8:0];
          w_freq_q <= reg_wdata[24:16];
        end
        NOISE: begin
          q_log_q <= reg_wdata[7:0];
          noise_default_q <= reg_wdata[15:8];
        end
        LLR: begin
          llr_shift_q <= reg_wdata[3:0];
        end
        DMRS: begin
          n_id_q <= reg_wdata[15:0];
          n_scid_q <= reg_wdata[16];
        end
        CRB01: begin
          crb0_q <= reg_wdata[8:0];
          crb1_q <= reg_wdata[24:16];
        end
        default: begin
          crb2_q <= reg_wdata[8:0];
          crb3_q <= reg_wdata[24:16];
        end
      endcase
    end
  end

  assign config_word = {crb3_q, crb2_q, crb1_q, crb0_q, n_scid_q, n_id_q, llr_shift_q,
                        noise_default_q, q_log_q, w_freq_q, w_time_q, mod_q};

  // Start a transfer to the core
  assign send = send_idle && (config_dirty || slot_pending || (clear_pending != 2'b00));
  assign send_start = send;
  assign send_data = {clear_pending, slot_pending, slot_value, config_word};

  // Note the core reset, so that a SLOT write from before it is dropped once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= !core_rst_n;
    end
  end

  // Track what is pending and what is under way
  // A core reset loses whatever the core held, so the registers are sent again.
  // SLOT and STATUS bits stay masked until two status copies have arrived after
  // the core took them, because an older copy would show the old value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_dirty <= 1'b1;
      config_flight <= 1'b0;
      slot_pending <= 1'b0;
      slot_flight <= 1'b0;
      clear_pending <= 2'b00;
      clear_flight <= 2'b00;
      settle <= 2'd0;
    end else if (!core_rst_n) begin
      config_dirty <= 1'b1;
      config_flight <= 1'b0;
      slot_flight <= 1'b0;
      clear_flight <= 2'b00;
      settle <= 2'd0;
      if (slot_write) begin
        slot_pending <= 1'b1;
      end else if (!core_reset_seen) begin
        slot_pending <= 1'b0;
      end
      clear_pending <= 2'b00;
    end else begin
      if (send) begin
        config_flight <= config_dirty;
        slot_flight <= slot_flight || slot_pending;
        clear_flight <= clear_flight | clear_pending;
        settle <= 2'd3;
      end else if (send_done) begin
        config_flight <= 1'b0;
        settle <= 2'd2;
      end else if (status_capture && (settle == 2'd2 || settle == 2'd1)) begin
        settle <= settle - 1'b1;
      end
      if (settle == 2'd0 && !send) begin
        slot_flight <= 1'b0;
        clear_flight <= 2'b00;
      end
      if (config_write) begin
        config_dirty <= 1'b1;
      end else if (send) begin
        config_dirty <= 1'b0;
      end
      if (slot_write) begin
        slot_pending <= 1'b1;
      end else if (send) begin
        slot_pending <= 1'b0;
      end
      if (status_write) begin
        clear_pending <= (send ? 2'b00 : clear_pending) | reg_wdata[5:4];
      end else if (send) begin
        clear_pending <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_write) begin
      slot_value <= reg_wdata[6:0];
    end
  end

  // Copy the core status
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      copy <= STATUS_RESET;
    end else if (status_capture) begin
      copy <= status_held;
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (reg_addr)
      ID: begin
        read_value = ID_VALUE;
      end
      MOD: begin
        read_value[7:0] = mod_q;
      end
      WEIGHTS: begin
        read_value[8:0] = w_time_q;
        read_value[24:16] = w_freq_q;
      end
      NOISE: begin
        read_value[7:0] = q_log_q;
        read_value[15:8] = noise_default_q;
      end
      LLR: begin
        read_value[3:0] = llr_shift_q;
      end
      DMRS: begin
        read_value[15:0] = n_id_q;
        read_value[16] = n_scid_q;
      end
      CRB01: begin
        read_value[8:0] = crb0_q;
        read_value[24:16] = crb1_q;
      end
      CRB23: begin
        read_value[8:0] = crb2_q;
        read_value[24:16] = crb3_q;
      end
      SLOT: begin
        read_value[6:0] = copy.slot;
        read_value[8] = copy.slot_loaded;
        read_value[9] = copy.slot_pending || slot_pending || slot_flight;
      end
      STATUS: begin
        read_value[3:0] = copy.carrier_valid;
        read_value[4] = copy.overflow && !clear_pending[0] && !clear_flight[0];
        read_value[5] = copy.seq_error && !clear_pending[1] && !clear_flight[1];
        read_value[6] = config_dirty || config_flight || slot_pending || slot_flight || (clear_pending != 2'b00) || (clear_flight != 2'b00);
      end
      SEQ_ERRORS: begin
        read_value[15:0] = copy.seq_errors;
      end
      DROPS: begin
        read_value[15:0] = copy.drops;
      end
      LOOP_CYCLES: begin
        read_value[5:0] = copy.loop_cycles;
      end
      NOISE_LOG: begin
        read_value = copy.noise_log;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

endmodule
