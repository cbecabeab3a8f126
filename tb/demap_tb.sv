// Adrift-DEMAP top-level testbench

`timescale 1ns/1ps

module demap_tb;

  // Sizes
  localparam int MAX_STIM = 1 << 17;
  localparam int MAX_EXP = 1 << 17;
  localparam int MAX_REGS = 4096;
  localparam int TRANSFERS_PER_SYMBOL = 6336;

  // Lanes of the build (make LANES=1 defines DEMAP_LANES), its carriers and case folder
  localparam int LANES = demap_pkg::LANES;
  localparam logic [3:0] CARRIER_FLAGS = LANES == 1 ? 4'h3 : 4'hF;
  localparam string CASE_ROOT = LANES == 1 ? "tests/cases/lanes1/" : "tests/cases/";

  // LLR buffer capacity (256 rows of 8 REs), and the cycle of the drop decision after a transfer's input cycle
  localparam int BUFFER_CAPACITY = 256 * 8 / LANES;
  localparam int DECISION_LAG = 24;
  localparam int CAPACITY_MARGIN = 4;

  // Register clock, offset so that its edges drift against the core clock
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_OFFSET_NS = 1.37;

  // Allow a reset two cycles of its own clock to take effect after its pin falls
  localparam int RESET_GRACE = 2;

  // Pins are driven SKEW_NS after an edge and sampled SAMPLE_NS after it
  localparam real SKEW_NS = 0.05;
  localparam real SAMPLE_NS = 0.1;

  // Register numbers
  localparam logic [15:0] R_ID = 16'h0000;
  localparam logic [15:0] R_MOD = 16'h0001;
  localparam logic [15:0] R_WEIGHTS = 16'h0002;
  localparam logic [15:0] R_NOISE = 16'h0003;
  localparam logic [15:0] R_LLR = 16'h0004;
  localparam logic [15:0] R_DMRS = 16'h0005;
  localparam logic [15:0] R_CRB01 = 16'h0006;
  localparam logic [15:0] R_CRB23 = 16'h0007;
  localparam logic [15:0] R_SLOT = 16'h0008;
  localparam logic [15:0] R_STATUS = 16'h0009;
  localparam logic [15:0] R_SEQ_ERRORS = 16'h000A;
  localparam logic [15:0] R_DROPS = 16'h000B;
  localparam logic [15:0] R_LOOP_CYCLES = 16'h000C;
  localparam logic [15:0] R_NOISE_LOG = 16'h000D;
  localparam logic [15:0] R_UNLISTED = 16'h0123;

  localparam logic [31:0] ID_VALUE = {24'h44454D, 8'(LANES)};
  localparam logic [31:0] NOISE_LOG_RESET = 32'h98989898;

  // Writable fields and defaults of MOD to CRB23
  localparam logic [31:0] CFG_MASK [1:7] = '{32'h000000FF, 32'h01FF01FF, 32'h0000FFFF,
                                             32'h0000000F, 32'h0001FFFF, 32'h01FF01FF,
                                             32'h01FF01FF};
  localparam logic [31:0] CFG_RESET [1:7] = '{32'h00000000, 32'h0066009A, 32'h00009880,
                                              32'h00000002, 32'h00000000, 32'h00000000,
                                              32'h00000000};

  // Clocks and pins
  real period_ns = 0.952;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [31:0] smp_i0 = '0, smp_i1 = '0, smp_i2 = '0, smp_i3 = '0;
  logic [31:0] smp_q0 = '0, smp_q1 = '0, smp_q2 = '0, smp_q3 = '0;
  logic [11:0] smp_tag = '0;
  logic smp_valid = 1'b0;
  logic llr_ready = 1'b1;
  logic [127:0] llr_data;
  logic [15:0] llr_tag;
  logic llr_valid;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic [8:0] scan_out;

  demap dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .smp_i0     (smp_i0),
    .smp_i1     (smp_i1),
    .smp_i2     (smp_i2),
    .smp_i3     (smp_i3),
    .smp_q0     (smp_q0),
    .smp_q1     (smp_q1),
    .smp_q2     (smp_q2),
    .smp_q3     (smp_q3),
    .smp_tag    (smp_tag),
    .smp_valid  (smp_valid),
    .llr_data   (llr_data),
    .llr_tag    (llr_tag),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .scan_en    (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // Generate clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(REG_OFFSET_NS);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // Run state
  string case_name;
  string test_name;
  bit case_mode = 1'b0;
  bit failed = 1'b0;
  int unsigned cur = 0;
  bit stim_run = 1'b0;
  bit stim_start = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  // Case files
  logic [31:0] info_mem [0:3];
  logic [271:0] stim_mem [0:MAX_STIM-1];
  logic [127:0] regs_mem [0:MAX_REGS-1];
  logic [191:0] exp_mem [0:MAX_EXP-1];
  int unsigned n_stim = 0;
  int unsigned n_regs = 0;
  int unsigned n_exp = 0;
  logic [31:0] case_flags = '0;
  bit prefix_mode = 1'b0;
  bit reset_mode = 1'b0;
  bit workload = 1'b0;

  // Expected transfer checks
  int unsigned exp_ptr = 0;
  int out_cycle [0:MAX_EXP-1];
  bit arrived [0:MAX_EXP-1];
  bit exp_dont_care [0:MAX_EXP-1];
  bit exp_slot_dont_care [0:MAX_EXP-1];
  int unsigned dropped = 0;
  int unsigned cut_symbols = 0;
  int unsigned last_cut_cycle = 0;
  int unsigned transfers = 0;
  bit cut_anywhere = 1'b0;

  // Pin monitors
  bit core_checks = 1'b0;
  bit reg_checks = 1'b0;
  bit core_x_checks = 1'b0;
  bit reg_x_checks = 1'b0;
  bit valid_prev = 1'b0;
  bit hold_pending = 1'b0;
  logic [15:0] hold_tag;
  logic [127:0] hold_data;
  int unsigned core_reset_cycles = 0;
  int unsigned core_reset_recent = 0;
  bit ack_prev = 1'b0;
  int unsigned rst_reg_low_cycles = 0;

  // LLR data of a symbol kept to compare with the same symbol sent again
  bit llr_record = 1'b0;
  bit llr_compare = 1'b0;
  logic [127:0] llr_kept [0:TRANSFERS_PER_SYMBOL-1];
  int unsigned llr_kept_n = 0;
  int unsigned llr_kept_nonzero = 0;
  int unsigned llr_compared = 0;

  function automatic bit transfer_match(input int unsigned index, input logic [15:0] tag,
                                        input logic [127:0] data);
    logic [191:0] line;
    line = exp_mem[index];
    if (exp_slot_dont_care[index]) tag[15:13] = line[143:141];
    return (tag === line[143:128]) && (exp_dont_care[index] || data === line[127:0]);
  endfunction

  function automatic int unsigned next_symbol(input int unsigned index);
    int unsigned i;
    i = index;
    while (i < n_exp && !exp_mem[i][144]) i++;
    return i + 1;
  endfunction

  // Symbols in progress when rst_core_n falls, which may be cut to any prefix
  int unsigned reset_symbols [$];

  function automatic bit cut_permitted(input int unsigned index);
    if (cut_anywhere) return 1'b1;
    if (index >= n_exp) return 1'b0;
    foreach (reset_symbols[i])
      if (exp_mem[index][159:152] == reset_symbols[i][7:0]) return 1'b1;
    return 1'b0;
  endfunction

  // Count a symbol's tail as cut, from index to its end
  function automatic int unsigned cut_tail(input int unsigned index);
    int unsigned stop;
    stop = next_symbol(index);
    if (stop > n_exp) stop = n_exp;
    dropped += stop - index;
    cut_symbols++;
    last_cut_cycle = cur;
    return stop;
  endfunction

  // Check that a symbol was cut only with the buffer full
  // Transfers leave in order, so every transfer ahead of the cut has arrived or been cut,
  // and those still at the port in the decision cycle of the first cut one were stored.
  // A cut at a symbol's first transfer can also come from the header limit and is skipped.
  task automatic check_room(input int unsigned index);
    int decision;
    int unsigned stored;
    if (!cut_anywhere || exp_mem[index][140]) return;
    decision = int'(exp_mem[index][191:160]) + DECISION_LAG;
    stored = 0;
    for (int j = int'(index) - 1; j >= 0; j--) begin
      if (!arrived[j]) continue;
      if (out_cycle[j] < decision) break;
      stored++;
    end
    $display("symbol %0d cut from stim cycle %0d with %0d transfers stored",
             exp_mem[index][159:152], exp_mem[index][191:160], stored);
    if (stored + CAPACITY_MARGIN < BUFFER_CAPACITY)
      fail($sformatf("symbol %0d cut from stim cycle %0d with only %0d transfers stored behind the LLR port",
                     exp_mem[index][159:152], exp_mem[index][191:160], stored));
  endtask

  task automatic take_transfer(input logic [15:0] tag, input logic [127:0] data);
    int unsigned probe;
    logic [191:0] line;
    bit found;
    if (exp_ptr >= n_exp) begin
      fail($sformatf("transfer %0d in cycle %0d is extra: got tag %04h data %032h",
                     transfers, cur, tag, data));
      return;
    end
    if (transfer_match(exp_ptr, tag, data)) begin
      out_cycle[exp_ptr] = int'(cur);
      arrived[exp_ptr] = 1'b1;
      exp_ptr++;
      transfers++;
      return;
    end

    // Skip cut symbols while a cut is allowed, then match the next symbol start
    found = 1'b0;
    probe = exp_ptr;
    while (prefix_mode && probe < n_exp && cut_permitted(probe) && !found) begin
      probe = next_symbol(probe);
      if (probe < n_exp && transfer_match(probe, tag, data)) found = 1'b1;
    end
    if (found) begin
      while (exp_ptr < probe) begin
        check_room(exp_ptr);
        exp_ptr = cut_tail(exp_ptr);
      end
      out_cycle[exp_ptr] = int'(cur);
      arrived[exp_ptr] = 1'b1;
      exp_ptr++;
      transfers++;
      return;
    end
    line = exp_mem[exp_ptr];
    fail($sformatf("transfer %0d (expected line %0d, symbol %0d, stim cycle %0d) in cycle %0d: expected tag %04h data %032h, got tag %04h data %032h",
                   transfers, exp_ptr, line[159:152], line[191:160], cur, line[143:128],
                   line[127:0], tag, data));
  endtask

  // Check the LLR port on every core edge
  task automatic core_monitor();
    bit valid;
    valid = (llr_valid === 1'b1);
    if (rst_core_n === 1'b0) core_reset_cycles++;
    else core_reset_cycles = 0;
    if (core_reset_cycles != 0) core_reset_recent = 4;
    else if (core_reset_recent != 0) core_reset_recent--;

    if (core_x_checks && $isunknown({llr_valid, llr_tag, llr_data}))
      fail($sformatf("unknown value on the LLR port in cycle %0d: valid %b tag %h data %h",
                     cur, llr_valid, llr_tag, llr_data));
    if (core_checks) begin
      if (hold_pending && core_reset_recent == 0
          && (!valid || llr_tag !== hold_tag || llr_data !== hold_data))
        fail($sformatf("LLR port did not hold under back-pressure in cycle %0d: was tag %04h data %032h, now valid %b tag %04h data %032h",
                       cur, hold_tag, hold_data, llr_valid, llr_tag, llr_data));
      if (valid && !valid_prev && core_reset_cycles >= 2 + RESET_GRACE)
        fail($sformatf("llr_valid rose during a core reset in cycle %0d", cur));
      if (valid && llr_ready === 1'b1 && llr_record && llr_kept_n < TRANSFERS_PER_SYMBOL) begin
        if (llr_data !== '0) llr_kept_nonzero++;
        llr_kept[llr_kept_n++] = llr_data;
      end
      if (valid && llr_ready === 1'b1 && llr_compare && llr_compared < llr_kept_n) begin
        if (llr_data !== llr_kept[llr_compared])
          fail($sformatf("LLR transfer %0d of the symbol sent again in cycle %0d: got tag %04h data %032h, the first time data %032h",
                         llr_compared, cur, llr_tag, llr_data, llr_kept[llr_compared]));
        llr_compared++;
      end
      if (valid && llr_ready === 1'b1) take_transfer(llr_tag, llr_data);
    end
    hold_pending = valid && llr_ready !== 1'b1;
    hold_tag = llr_tag;
    hold_data = llr_data;
    valid_prev = valid;
  endtask

  // Check the register port on every register edge
  always @(posedge clk_reg) begin
    #(SAMPLE_NS);
    if (reg_x_checks && $isunknown({reg_ack, reg_rdata}))
      fail($sformatf("unknown value on the register port: ack %b rdata %h", reg_ack, reg_rdata));
    if (reg_checks && reg_ack === 1'b1) begin
      if (ack_prev) fail("reg_ack high in two cycles in a row");
      if (rst_reg_low_cycles > RESET_GRACE) fail("reg_ack high during a register reset");
      if (reg_req !== 1'b1) fail("reg_ack high without a request");
    end
    ack_prev = (reg_ack === 1'b1);
    if (rst_reg_n === 1'b0) rst_reg_low_cycles++;
    else rst_reg_low_cycles = 0;
  end

  // Test traffic state
  int unsigned burst_left = 0;
  int unsigned burst_index = 0;
  logic [3:0] burst_symbol = '0;
  logic [3:0] burst_pilot = '0;
  logic [2:0] burst_slot = '0;
  bit burst_dont_care = 1'b0;
  bit burst_slot_dont_care = 1'b0;
  bit flood_on = 1'b0;
  int unsigned flood_step = 0;
  bit burst_hashed = 1'b0;
  bit burst_gaps = 1'b0;
  int unsigned gap_left = 0;

  // Samples and gaps as a fixed function of the transfer, so that a symbol can be sent again
  function automatic logic [31:0] mix(input logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    return x ^ (x >> 16);
  endfunction

  function automatic int unsigned gap_after(input int unsigned index);
    logic [31:0] h;
    h = mix(32'(index) ^ 32'h5BD1E995);
    return (h[3:0] == 4'd0) ? 1 + int'(h[7:4]) % 6 : 0;
  endfunction
  int unsigned seed = 1;

  task automatic drive_idle();
    smp_valid = 1'b0;
    llr_ready = 1'b1;
  endtask

  task automatic drive_stim(input int unsigned line_index);
    logic [271:0] line;
    if (line_index >= n_stim) begin
      drive_idle();
      rst_core_n = 1'b1;
      return;
    end
    line = stim_mem[line_index];
    llr_ready = line[271];
    rst_core_n = line[270];
    smp_valid = line[268];
    smp_tag = line[267:256];
    smp_i0 = line[31:0];
    smp_q0 = line[63:32];
    smp_i1 = line[95:64];
    smp_q1 = line[127:96];
    smp_i2 = line[159:128];
    smp_q2 = line[191:160];
    smp_i3 = line[223:192];
    smp_q3 = line[255:224];
  endtask

  // Send one test transfer and queue its expected LLR transfer
  task automatic drive_burst();
    logic [4:0] segment;
    logic [1:0] carrier;
    logic pilot;
    logic [191:0] line;
    segment = 5'(burst_index % 32);
    carrier = 2'(segment >> demap_pkg::CARRIER_LSB);
    pilot = burst_pilot[carrier];
    smp_valid = 1'b1;
    smp_tag = {carrier, burst_symbol, pilot, segment};
    smp_i0 = $urandom;
    smp_q0 = $urandom;
    smp_i1 = $urandom;
    smp_q1 = $urandom;
    smp_i2 = $urandom;
    smp_q2 = $urandom;
    smp_i3 = $urandom;
    smp_q3 = $urandom;
    if (burst_hashed) begin
      smp_i0 = mix({burst_symbol, 4'd0, 24'(burst_index)});
      smp_q0 = mix({burst_symbol, 4'd1, 24'(burst_index)});
      smp_i1 = mix({burst_symbol, 4'd2, 24'(burst_index)});
      smp_q1 = mix({burst_symbol, 4'd3, 24'(burst_index)});
      smp_i2 = mix({burst_symbol, 4'd4, 24'(burst_index)});
      smp_q2 = mix({burst_symbol, 4'd5, 24'(burst_index)});
      smp_i3 = mix({burst_symbol, 4'd6, 24'(burst_index)});
      smp_q3 = mix({burst_symbol, 4'd7, 24'(burst_index)});
    end
    if (n_exp >= MAX_EXP) begin
      fail("expected transfer list full");
      return;
    end
    line = '0;
    line[191:160] = cur;
    line[144] = (burst_left == 1);
    line[143:128] = {burst_slot, burst_index == 0, carrier, burst_symbol, pilot, segment};
    exp_mem[n_exp] = line;
    exp_dont_care[n_exp] = burst_dont_care;
    exp_slot_dont_care[n_exp] = burst_slot_dont_care;
    n_exp++;
    burst_index++;
    burst_left--;
  endtask

  // Send a one-transfer symbol 0 or 1 in every other cycle, so that a symbol 0 start
  // steps or loads the slot counter every fourth cycle
  task automatic drive_flood();
    flood_step++;
    if (flood_step % 2 != 0) begin
      smp_valid = 1'b0;
      return;
    end
    burst_symbol = (burst_symbol == 4'd0) ? 4'd1 : 4'd0;
    burst_pilot = 4'h0;
    burst_index = 0;
    burst_left = 1;
    drive_burst();
  endtask

  // Check the LLR port in every core cycle
  always @(posedge clk_core) begin
    #(SAMPLE_NS);
    core_monitor();
  end

  // Drive the next line after every core edge
  always @(posedge clk_core) begin
    #(SKEW_NS);
    if (case_mode) begin
      if (stim_run) begin
        cur++;
        drive_stim(cur);
      end else if (stim_start) begin
        stim_run = 1'b1;
        cur = 0;
        drive_stim(0);
      end
    end else begin
      cur++;
      if (burst_left != 0 && gap_left != 0) begin
        gap_left--;
        smp_valid = 1'b0;
      end else if (burst_left != 0) begin
        drive_burst();
        if (burst_gaps) gap_left = gap_after(burst_index);
      end else if (flood_on) drive_flood();
      else smp_valid = 1'b0;
    end
  end

  // Register port master
  int unsigned reg_timeout = 400;

  // Move to the drive time of a register cycle unless already there
  task automatic reg_sync();
    longint phase;
    phase = longint'($realtime * 1000.0 + 0.5) - longint'(REG_OFFSET_NS * 1000.0 + 0.5);
    if (phase >= 0) phase = phase % longint'(REG_PERIOD_NS * 1000.0 + 0.5);
    if (phase == longint'(SKEW_NS * 1000.0 + 0.5)) return;
    @(posedge clk_reg);
    #(SKEW_NS);
  endtask

  task automatic core_sync();
    @(posedge clk_core);
    #(SKEW_NS);
  endtask

  task automatic reg_start(input bit we, input logic [15:0] addr, input logic [31:0] wdata);
    reg_sync();
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = we ? wdata : $urandom;
  endtask

  task automatic reg_finish(output logic [31:0] rdata);
    int unsigned waited;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #(SAMPLE_NS);
      if (rst_reg_n === 1'b1) waited++;
      if (waited > reg_timeout) begin
        fail($sformatf("register request to %04h not acknowledged", reg_addr));
        return;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    if (reg_we && rdata !== 32'h0)
      fail($sformatf("write to %04h acknowledged with rdata %08h", reg_addr, rdata));
    reg_sync();
    reg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_start(1'b1, addr, wdata);
    reg_finish(unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    reg_start(1'b0, addr, 32'h0);
    reg_finish(rdata);
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("%s: register %04h read %08h, expected %08h under mask %08h",
                     what, addr, rdata, expected, mask));
  endtask

  // Poll STATUS until the configuration busy flag clears
  task automatic wait_config_idle(input string what);
    logic [31:0] rdata;
    int unsigned polls;
    polls = 0;
    do begin
      reg_read(R_STATUS, rdata);
      polls++;
      if (polls > 200) begin
        fail($sformatf("%s: configuration busy never cleared", what));
        return;
      end
    end while (rdata[6] !== 1'b0);
  endtask

  task automatic reg_edges(input int unsigned count);
    repeat (count) @(posedge clk_reg);
  endtask

  task automatic core_edges(input int unsigned count);
    repeat (count) @(posedge clk_core);
  endtask

  // Power-on reset of both domains
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_edges(4);
    reg_checks = 1'b1;
    reg_edges(17);
    reg_sync();
    rst_reg_n = 1'b1;
    reg_x_checks = 1'b1;
    core_sync();
    rst_core_n = 1'b1;
    core_edges(4);
    core_x_checks = 1'b1;
    core_checks = 1'b1;
  endtask

  // Register operation of a case
  task automatic case_reg_op(input int unsigned index);
    logic [127:0] op;
    logic [31:0] rdata;
    op = regs_mem[index];
    case (op[95:92])
      4'd0: reg_write(op[79:64], op[63:32]);
      4'd1: begin
        reg_read(op[79:64], rdata);
        if ((rdata & op[31:0]) !== (op[63:32] & op[31:0]))
          fail($sformatf("register operation %0d in cycle %0d: register %04h read %08h, expected %08h under mask %08h",
                         index, cur, op[79:64], rdata, op[63:32], op[31:0]));
      end
      4'd2: begin
        reg_sync();
        rst_reg_n = 1'b0;
        reg_edges(15);
        reg_sync();
        rst_reg_n = 1'b1;
      end
      default: fail($sformatf("register operation %0d has unknown op %0h", index, op[95:92]));
    endcase
  endtask

  // Longest run of full-rate input, as stim lines first and last
  task automatic full_rate_section(output int unsigned first, output int unsigned last);
    int unsigned run_start, best;
    best = 0;
    first = 0;
    last = 0;
    run_start = 0;
    for (int unsigned i = 0; i <= n_stim; i++) begin
      if (i < n_stim && stim_mem[i][268] === 1'b1 && stim_mem[i][271] === 1'b1) continue;
      if (i - run_start > best) begin
        best = i - run_start;
        first = run_start;
        last = i - 1;
      end
      run_start = i + 1;
    end
  endtask

  task automatic run_case();
    string dir;
    int unsigned op_index, drain, first_line, last_line, first_exp, last_exp;
    int latency;
    int unsigned stim_resets, status_clears;
    logic [31:0] rdata;
    real res_per_cycle;

    // Load the vectors
    dir = {CASE_ROOT, case_name, "/"};
    $readmemh({dir, "info.hex"}, info_mem);
    if ($isunknown({info_mem[0], info_mem[1], info_mem[2], info_mem[3]})) begin
      fail({"cannot read ", dir, "info.hex"});
      return;
    end
    n_stim = info_mem[0];
    n_regs = info_mem[1];
    n_exp = info_mem[2];
    case_flags = info_mem[3];
    if (n_stim > MAX_STIM || n_regs > MAX_REGS || n_exp > MAX_EXP || n_regs == 0) begin
      fail($sformatf("case %s is larger than the bench (%0d stim, %0d regs, %0d expect lines)",
                     case_name, n_stim, n_regs, n_exp));
      return;
    end
    if (n_stim != 0) $readmemh({dir, "stim.hex"}, stim_mem, 0, n_stim - 1);
    $readmemh({dir, "regs.hex"}, regs_mem, 0, n_regs - 1);
    if (n_exp != 0) $readmemh({dir, "expect.hex"}, exp_mem, 0, n_exp - 1);
    for (int unsigned i = 0; i < n_exp; i++) begin
      exp_dont_care[i] = 1'b0;
      arrived[i] = 1'b0;
    end
    prefix_mode = case_flags[0] | case_flags[1];
    cut_anywhere = case_flags[0];
    reset_mode = case_flags[1];
    workload = case_flags[2];
    $display("case %s: %0d cycles, %0d register operations, %0d LLR transfers, flags %0h",
             case_name, n_stim, n_regs - 1, n_exp, case_flags);

    // Allow cuts only for transfers in flight at a core reset
    stim_resets = 0;
    for (int unsigned i = 0; i < n_stim; i++) begin
      if (stim_mem[i][270] !== 1'b0 || (i != 0 && stim_mem[i - 1][270] === 1'b0)) continue;
      stim_resets++;
      for (int unsigned j = n_exp; j > 0; j--) begin
        if (exp_mem[j - 1][191:160] < i) begin
          reset_symbols.push_back(int'(exp_mem[j - 1][159:152]));
          break;
        end
      end
    end
    if (stim_resets != 0 && !reset_mode)
      $display("note: case %s has core resets but flag bit 1 is clear", case_name);
    status_clears = 0;
    for (int unsigned i = 0; i + 1 < n_regs; i++) begin
      if (regs_mem[i][95:92] == 4'd0 && regs_mem[i][79:64] == R_STATUS && regs_mem[i][36])
        status_clears++;
    end

    // Set up
    power_on();
    $display("phase: set-up writes");
    op_index = 0;
    while (op_index < n_regs && regs_mem[op_index][95:92] != 4'd3
           && regs_mem[op_index][127:96] == 0) begin
      case_reg_op(op_index);
      op_index++;
    end
    wait_config_idle("set-up");
    @(posedge clk_reg);

    // Run the stimulus with the remaining register operations
    $display("phase: stimulus");
    stim_start = 1'b1;
    while (op_index < n_regs && regs_mem[op_index][95:92] != 4'd3) begin
      while (cur < regs_mem[op_index][127:96] || !stim_run) @(posedge clk_reg);
      case_reg_op(op_index);
      op_index++;
    end
    if (op_index >= n_regs) fail("regs.hex has no end marker");
    while (cur < n_stim) @(posedge clk_reg);
    $display("phase: drain after %0d cycles, %0d of %0d transfers in", n_stim, exp_ptr, n_exp);

    // Drain until every transfer is in, then watch for extra ones
    drain = 0;
    while (drain < 3000 && exp_ptr < n_exp) begin
      @(posedge clk_core);
      drain++;
    end
    core_edges(prefix_mode ? 3000 : 300);
    if (exp_ptr < n_exp) begin
      if (!prefix_mode) begin
        fail($sformatf("%0d of %0d LLR transfers arrived; next expected tag %04h from stim cycle %0d",
                       exp_ptr, n_exp, exp_mem[exp_ptr][143:128], exp_mem[exp_ptr][191:160]));
        return;
      end
      while (exp_ptr < n_exp) begin
        if (!cut_permitted(exp_ptr)) begin
          fail($sformatf("%0d of %0d LLR transfers arrived; line %0d (tag %04h, stim cycle %0d) may not be cut",
                         exp_ptr, n_exp, exp_ptr, exp_mem[exp_ptr][143:128], exp_mem[exp_ptr][191:160]));
          return;
        end
        check_room(exp_ptr);
        exp_ptr = cut_tail(exp_ptr);
      end
    end
    $display("phase: %0d transfers checked, %0d symbols cut, %0d transfers dropped",
             transfers, cut_symbols, dropped);

    // Check the drop count and overflow flag against the cut symbols
    reg_edges(50);
    if (stim_resets == 0) begin
      reg_check(R_DROPS, dropped, 32'h0000FFFF, "dropped transfers");
      if (dropped != 0 && status_clears == 0)
        reg_check(R_STATUS, 32'h10, 32'h10, "overflow flag after a cut symbol");
      if (dropped == 0 && status_clears == 0)
        reg_check(R_STATUS, 32'h0, 32'h10, "overflow flag without a cut symbol");
    end

    // Report the workload figures
    if (workload) begin
      full_rate_section(first_line, last_line);
      first_exp = n_exp;
      last_exp = 0;
      latency = 0;
      for (int unsigned i = 0; i < n_exp; i++) begin
        if (out_cycle[i] - int'(exp_mem[i][191:160]) > latency)
          latency = out_cycle[i] - int'(exp_mem[i][191:160]);
        if (exp_mem[i][191:160] >= first_line && exp_mem[i][191:160] <= last_line) begin
          if (i < first_exp) first_exp = i;
          last_exp = i;
        end
      end
      if (first_exp >= n_exp || dropped != 0) begin
        fail("workload has no full-rate section without drops");
        return;
      end
      res_per_cycle = real'(LANES) * real'(last_exp - first_exp + 1)
                      / real'(out_cycle[last_exp] - out_cycle[first_exp] + 1);
      reg_read(R_LOOP_CYCLES, rdata);
      $display("full-rate section: stim cycles %0d to %0d, transfers %0d to %0d, LLR cycles %0d to %0d",
               first_line, last_line, first_exp, last_exp, out_cycle[first_exp],
               out_cycle[last_exp]);
      $display("FIGURE res_per_cycle %0.4f", res_per_cycle);
      $display("FIGURE latency_cycles %0d", latency);
      $display("FIGURE loop_cycles %0d", rdata[5:0]);
      if (latency > 40) fail($sformatf("latency %0d cycles is above 40", latency));
      if (rdata[5:0] == 0 || rdata[5:0] > 32)
        fail($sformatf("LOOP_CYCLES reads %0d, outside 1 to 32", rdata[5:0]));
    end
  endtask

  // Reset sweep state
  typedef enum int {KIND_CORE, KIND_REG, KIND_BOTH} kind_t;
  logic [31:0] shadow [1:7];
  logic [3:0] current_symbol = 4'd15;
  int unsigned core_reset_length;

  function automatic string kind_label(input kind_t kind);
    case (kind)
      KIND_CORE: return "core";
      KIND_REG: return "register";
      default: return "core and register";
    endcase
  endfunction

  function automatic logic [31:0] cfg_value(input int unsigned number);
    return CFG_MASK[number] & $urandom;
  endfunction

  task automatic shadow_reset();
    for (int i = 1; i <= 7; i++) shadow[i] = CFG_RESET[i];
  endtask

  function automatic logic [3:0] new_symbol();
    logic [3:0] symbol;
    symbol = current_symbol;
    while (symbol == current_symbol || symbol == 4'd0 || symbol > 4'd13)
      symbol = 4'($urandom_range(13, 1));
    return symbol;
  endfunction

  // Start a burst of test transfers, opening a new symbol
  task automatic start_burst(input int unsigned count, input logic [3:0] symbol,
                             input logic [3:0] pilot);
    @(posedge clk_core);
    burst_symbol = symbol;
    burst_pilot = pilot;
    burst_index = 0;
    burst_left = count;
    current_symbol = symbol;
  endtask

  task automatic wait_burst_out(input string what);
    int unsigned waited;
    while (burst_left != 0) @(posedge clk_core);
    waited = 0;
    if (failed) return;
    while (exp_ptr < n_exp) begin
      @(posedge clk_core);
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: %0d of %0d LLR transfers arrived; next expected tag %04h",
                       what, exp_ptr, n_exp, exp_mem[exp_ptr][143:128]));
        return;
      end
    end
    core_edges(40);
  endtask

  task automatic check_registers(input string what, input bit full, input bit core);
    reg_check(R_ID, ID_VALUE, 32'hFFFFFFFF, what);
    for (int i = 1; i <= 7; i++)
      if (full || i == 1 || i == 5) reg_check(16'(i), shadow[i], 32'hFFFFFFFF, what);
    if (full && core) begin
      reg_edges(45);
      reg_check(R_SEQ_ERRORS, 32'h0, 32'hFFFFFFFF, what);
      reg_check(R_STATUS, 32'h0, 32'h00000030, what);
    end
    if (full) begin
      reg_check(R_UNLISTED, 32'h0, 32'hFFFFFFFF, what);
      reg_check(R_DROPS, 32'h0, 32'hFFFFFFFF, what);
      reg_check(R_NOISE_LOG, NOISE_LOG_RESET, 32'hFFFFFFFF, what);
      reg_check(R_SLOT, 32'h0, 32'hFFFFFFFF, what);
    end
    wait_config_idle(what);
    reg_check(R_STATUS, 32'h0, 32'h0000004F, what);
  endtask

  // One sweep point: a configuration write, then resets started delay core cycles after its acknowledge
  task automatic sweep_point(input kind_t kind, input int unsigned delay, input bit pending);
    int unsigned number;
    logic [31:0] value, rdata;
    bit core, regs;
    string what;
    core = (kind != KIND_REG);
    regs = (kind != KIND_CORE);
    what = $sformatf("%s reset %0d cycles after a write%s", kind_label(kind), delay,
                     pending ? ", request pending" : "");

    // Write a configuration register and start traffic
    number = $urandom_range(7, 1);
    if (number == 3) number = 2;
    value = cfg_value(number);
    wait_config_idle(what);
    start_burst(192, new_symbol(), 4'h0);
    reg_write(16'(number), value);
    shadow[number] = value;

    // Start the resets in the chosen core cycle
    core_edges(delay);
    if (pending) begin
      reg_sync();
      reg_start(1'b0, 16'(number), 32'h0);
    end else begin
      core_sync();
    end
    if (core) begin
      rst_core_n = 1'b0;
      burst_left = 0;
    end
    if (regs) rst_reg_n = 1'b0;

    // Release each reset after its minimum length
    fork
      begin
        if (core) begin
          core_edges(pending ? core_reset_length : core_reset_length - 1);
          core_sync();
          rst_core_n = 1'b1;
          if (!regs && !pending) reg_start(1'b0, 16'(number), 32'h0);
        end
      end
      begin
        if (regs) begin
          reg_edges(pending ? 15 : 16);
          reg_sync();
          rst_reg_n = 1'b1;
          if (!pending) reg_start(1'b0, 16'(number), 32'h0);
        end
      end
    join
    if (regs) shadow_reset();

    // Finish the access made in the first cycle after the reset
    reg_finish(rdata);
    if (rdata !== shadow[number])
      fail($sformatf("%s: first read of %04h after the reset gave %08h, expected %08h",
                     what, number, rdata, shadow[number]));

    // Check the values kept or restored
    check_registers(what, delay % 4 == 0, core);

    // Let the old traffic leave, then check that new traffic gets through
    while (burst_left != 0) @(posedge clk_core);
    core_edges(60);
    if (!core && exp_ptr != n_exp)
      fail($sformatf("%s: %0d transfers lost without a core reset", what, n_exp - exp_ptr));
    exp_ptr = n_exp;
    start_burst(64, new_symbol(), 4'h0);
    wait_burst_out(what);
  endtask

  // Pulse the core reset at its minimum length and wait for the configuration
  task automatic core_reset_pulse();
    core_sync();
    rst_core_n = 1'b0;
    burst_left = 0;
    core_edges(core_reset_length - 1);
    core_sync();
    rst_core_n = 1'b1;
    reg_edges(40);
    wait_config_idle("core reset");
    exp_ptr = n_exp;
    current_symbol = 4'd15;
    burst_slot = 3'd0;
  endtask

  // Valid flags need a pilot symbol that started with the slot loaded
  task automatic slot_and_flags();
    logic [31:0] rdata;
    int unsigned slot;
    $display("phase: pilot symbol before SLOT is written");
    core_reset_pulse();
    start_burst(TRANSFERS_PER_SYMBOL, new_symbol(), 4'hF);
    wait_burst_out("pilot symbol without SLOT");
    reg_edges(50);
    reg_check(R_STATUS, 32'h0, 32'h0000000F, "valid flags after a pilot symbol without SLOT");
    reg_check(R_SLOT, 32'h0, 32'h000003FF, "SLOT after a pilot symbol without SLOT");

    $display("phase: SLOT loads at symbol 0, then a pilot symbol");
    for (int unsigned round = 0; round < 8 && !failed; round++) begin
      slot = 70 + round;
      if (round != 0) begin
        start_burst(64, new_symbol(), 4'h0);
        wait_burst_out("symbol between SLOT loads");
      end
      reg_write(R_SLOT, slot);

      // Read back to back from the write on, because the load pending bit may never drop
      // before symbol 0, also not while the status copies catch up with the core.
      for (int unsigned poll = 0; poll < 24 && !failed; poll++) begin
        reg_read(R_SLOT, rdata);
        if (rdata[9] !== 1'b1)
          fail($sformatf("SLOT read %08h in read %0d after writing %0d, load pending bit clear",
                         rdata, poll, slot));
      end
      burst_slot = 3'(slot % 8);
      start_burst(64, 4'd0, 4'h0);
      wait_burst_out("symbol 0 after a SLOT write");
      reg_edges(50);
      reg_check(R_SLOT, 32'h100 | slot, 32'h000003FF, "SLOT after symbol 0");
    end
    start_burst(TRANSFERS_PER_SYMBOL, 4'd1, 4'hF);
    wait_burst_out("pilot symbol with SLOT loaded");
    reg_edges(50);
    reg_check(R_STATUS, 32'(CARRIER_FLAGS), 32'h0000000F, "valid flags after a pilot symbol with SLOT loaded");

    $display("phase: core reset clears the flags and the slot");
    core_reset_pulse();
    reg_edges(50);
    reg_check(R_STATUS, 32'h0, 32'h0000000F, "valid flags after a core reset");
    reg_check(R_SLOT, 32'h0, 32'h000003FF, "SLOT after a core reset");
  endtask

  // SLOT[9] over the status copies that follow a load
  // The register file keeps SLOT[9] set until two status copies have arrived after the
  // core took the write. The first copy that shows the value loaded was taken after the
  // core took it, so every read of that copy must still show SLOT[9] set. The flood
  // starts symbol 0 in every fourth cycle, which loads the value within four cycles of
  // the capture and steps the counter between any two copies, so that a copy is known
  // by its counter value. The written value lies 40 steps ahead of the counter.
  task automatic slot_settle();
    logic [31:0] rdata;
    int unsigned base, value, first_seen, offset, first_reads, later_reads;
    bit loaded, cleared;
    $display("phase: SLOT[9] over the status copies after a load");
    for (int unsigned trial = 0; trial < 12 && !failed; trial++) begin
      reg_edges(20 + trial);
      reg_read(R_SLOT, rdata);
      if (rdata[9] !== 1'b0)
        fail($sformatf("SLOT read %08h before load %0d, load pending bit set", rdata, trial));
      base = int'(rdata[6:0]);
      value = (base + 40) % 80;

      // Start the flood a few cycles before the write
      reg_sync();
      core_edges(trial % 6);
      burst_slot_dont_care = 1'b1;
      flood_on = 1'b1;
      reg_write(R_SLOT, value);
      loaded = 1'b0;
      cleared = 1'b0;
      first_seen = 0;
      first_reads = 0;
      later_reads = 0;
      for (int unsigned poll = 0; poll < 24 && !cleared && !failed; poll++) begin
        reg_read(R_SLOT, rdata);
        offset = (int'(rdata[6:0]) + 80 - value) % 80;
        if (offset < 40) begin
          if (!loaded) first_seen = int'(rdata[6:0]);
          if (int'(rdata[6:0]) == first_seen) first_reads++;
          else if (!cleared && rdata[9] === 1'b1) later_reads++;
          loaded = 1'b1;
          if (rdata[9] !== 1'b1) begin
            if (int'(rdata[6:0]) == first_seen)
              fail($sformatf("SLOT read %08h in read %0d after writing %0d: load pending bit clear in the first status copy that shows the load",
                             rdata, poll, value));
            cleared = 1'b1;
          end
        end else if ((int'(rdata[6:0]) + 80 - base) % 80 >= 20) begin
          fail($sformatf("SLOT read %08h in read %0d after writing %0d over counter %0d: counter neither before nor after the load",
                         rdata, poll, value, base));
        end else if (rdata[9] !== 1'b1) begin
          fail($sformatf("SLOT read %08h in read %0d after writing %0d: load pending bit clear before the load",
                         rdata, poll, value));
        end
      end
      if (!cleared && !failed)
        fail($sformatf("SLOT load pending bit still set 24 reads after writing %0d", value));
      $display("SLOT load %0d: the first copy that shows it read %0d times, later copies %0d times before the pending bit cleared",
               trial, first_reads, later_reads);
      flood_on = 1'b0;
      wait_burst_out("symbol 0 and 1 flood");
      burst_slot_dont_care = 1'b0;
      current_symbol = burst_symbol;
    end
  endtask

  // The same pilot and data symbols at full rate, with input gaps, and with gaps and
  // back-pressure. LLRs depend on the transfers alone, not on their timing, so the data
  // symbol must give the same LLRs each time. A gap is put after one transfer in 16, of 1
  // to 6 cycles. The back-pressure holds llr_ready low for 1 to 4 cycles and then high for
  // 8 to 24, so that the LLR buffer keeps filling and emptying its bypass, packing register
  // and rows without dropping.
  task automatic gap_invariance();
    $display("phase: the same symbols at full rate, with gaps and with back-pressure");
    burst_hashed = 1'b1;
    for (int unsigned pass = 0; pass < 3 && !failed; pass++) begin
      core_reset_pulse();
      reg_write(R_MOD, 32'h000000E4);
      reg_write(R_SLOT, 32'd5);
      wait_config_idle("symbols sent again");
      burst_gaps = (pass != 0);
      burst_slot = 3'd5;
      start_burst(TRANSFERS_PER_SYMBOL, 4'd0, 4'hF);
      wait_burst_out("pilot symbol sent again");
      burst_dont_care = 1'b1;
      llr_record = (pass == 0);
      llr_compare = (pass != 0);
      if (pass == 0) begin
        llr_kept_n = 0;
        llr_kept_nonzero = 0;
      end
      llr_compared = 0;
      start_burst(TRANSFERS_PER_SYMBOL, 4'd1, 4'h0);
      if (pass == 2) begin
        while (burst_left != 0) begin
          core_sync();
          llr_ready = 1'b0;
          core_edges($urandom_range(4, 1) - 1);
          core_sync();
          llr_ready = 1'b1;
          core_edges($urandom_range(24, 8) - 1);
        end
      end
      wait_burst_out("data symbol sent again");
      if (!failed && pass != 0 && llr_compared != llr_kept_n)
        fail($sformatf("%0d of %0d LLR transfers compared in pass %0d", llr_compared,
                       llr_kept_n, pass));
      llr_record = 1'b0;
      llr_compare = 1'b0;
      burst_dont_care = 1'b0;
      burst_gaps = 1'b0;
      gap_left = 0;
    end
    $display("data symbol: %0d LLR transfers kept, %0d of them not zero", llr_kept_n,
             llr_kept_nonzero);
    if (!failed && (llr_kept_n != TRANSFERS_PER_SYMBOL || llr_kept_nonzero == 0))
      fail($sformatf("%0d of %0d LLR transfers kept, %0d not zero", llr_kept_n,
                     TRANSFERS_PER_SYMBOL, llr_kept_nonzero));
    burst_hashed = 1'b0;
  endtask

  // A configuration write at the end of a symbol never reaches that symbol's transfers
  // A write in the symbol's middle makes the next symbol start switch banks. A MOD write
  // started 20 to 38 cycles before the symbol's last transfer reaches the core just before
  // or after that switch. Either way it lands in a bank that the symbol does not use, so
  // its LLRs must be those of the same symbol sent without the late write. The symbol
  // starts 17 cycles later in each pass, which moves it against the hold-off counter.
  task automatic late_write();
    $display("phase: configuration writes at the end of a symbol");
    burst_hashed = 1'b1;
    for (int unsigned pass = 0; pass < 5 && !failed; pass++) begin
      core_reset_pulse();
      reg_write(R_MOD, 32'h000000E4);
      reg_write(R_LLR, 32'd2);
      reg_write(R_SLOT, 32'd2);
      wait_config_idle("late write");
      burst_slot = 3'd2;
      start_burst(TRANSFERS_PER_SYMBOL, 4'd0, 4'hF);
      wait_burst_out("pilot symbol before a late write");
      burst_dont_care = 1'b1;
      llr_record = (pass == 0);
      llr_compare = (pass != 0);
      if (pass == 0) begin
        llr_kept_n = 0;
        llr_kept_nonzero = 0;
      end
      llr_compared = 0;
      core_edges(17 * pass);
      start_burst(TRANSFERS_PER_SYMBOL, 4'd1, 4'h0);
      core_edges(1000);
      reg_write(R_LLR, 32'd3);
      fork
        begin
          if (pass != 0) begin
            while (burst_left > 14 + 6 * pass) @(posedge clk_core);
            reg_write(R_MOD, 32'h0000001B);
          end
        end
        begin
          while (burst_left != 0) @(posedge clk_core);
          start_burst(64, 4'd2, 4'h0);
        end
      join
      wait_burst_out("symbol after a late write");
      llr_record = 1'b0;
      llr_compare = 1'b0;
      burst_dont_care = 1'b0;
      if (pass != 0 && !failed && llr_compared != TRANSFERS_PER_SYMBOL)
        fail($sformatf("%0d of %0d LLR transfers compared after a late write", llr_compared,
                       TRANSFERS_PER_SYMBOL));
    end
    if (!failed && llr_kept_nonzero == 0) fail("no LLRs other than zero before a late write");
    burst_hashed = 1'b0;
  endtask

  task automatic run_test();
    kind_t kind;
    int unsigned step;
    case (test_name)
      "reset_core": kind = KIND_CORE;
      "reset_reg": kind = KIND_REG;
      "reset_both": kind = KIND_BOTH;
      default: begin
        fail({"unknown test ", test_name});
        return;
      end
    endcase
    core_reset_length = 16;
    while (real'(core_reset_length) * period_ns < 2.0 * REG_PERIOD_NS) core_reset_length++;
    shadow_reset();
    power_on();
    $display("phase: reset defaults");
    check_registers("after power-on", 1'b1, 1'b1);

    // Ignored write to an unlisted register
    reg_write(R_UNLISTED, 32'hFFFFFFFF);
    reg_check(R_UNLISTED, 32'h0, 32'hFFFFFFFF, "unlisted register");

    // Sweep the reset start across a configuration transfer
    step = (kind == KIND_CORE) ? 1 : 2;
    for (int unsigned delay = 0; delay < 160; delay += step) begin
      if (delay % 40 == 0) $display("phase: %s reset sweep at delay %0d", kind_label(kind), delay);
      sweep_point(kind, delay, (delay / step) % 2 == 1);
      if (failed) return;
    end
    if (kind == KIND_CORE) begin
      slot_and_flags();
      slot_settle();
    end
    if (kind == KIND_REG) gap_invariance();
    if (kind == KIND_BOTH) late_write();
    $display("phase: %0d LLR transfers checked", transfers);
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if ($value$plusargs("case=%s", case_name)) case_mode = 1'b1;
    else if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (case_mode) run_case();
    else run_test();
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

  // Watchdog
  initial begin
    #400us;
    fail("watchdog: run did not finish");
  end

endmodule
