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
  string case_root = CASE_ROOT;

  // LLR buffer capacity (256 rows of 8 REs), and the cycle of the drop decision after a transfer's input cycle
  localparam int BUFFER_CAPACITY = 256 * 8 / LANES;
  localparam int DECISION_LAG = 24;
  localparam int CAPACITY_MARGIN = 4;

  // Tail of the overflow run: one-transfer symbols sent before the first pair of counter
  // reads (SEQ_ERRORS then reads 0xFFFE), past the top, and after it. At most seven of
  // them are kept under back-pressure: one in each of the four headers, and three whose
  // headers have been freed in the buffer's output register and the two-entry output station.
  localparam int STREAM_BEFORE = 65535;
  localparam int STREAM_PAST = 16;
  localparam int STREAM_MORE = 64;
  localparam int STREAM_KEPT_MAX = 7;

  // Counter clears
  // A read acknowledged CLEAR_BOUND clk_reg cycles or more after a clear's acknowledge shows
  // the restarted counts, which is CLEAR_BOUND_CORE clk_core cycles. A one-transfer symbol
  // dropped at the buffer is counted in DROPS DROP_LAG cycles after its sequence error.
  localparam int CLEAR_BOUND = 25;
  localparam int CLEAR_BOUND_CORE = 132;
  localparam int DROP_LAG = 24;
  localparam int CLEAR_TRIALS = 16;
  localparam int PIN_TRIALS = 8;
  localparam int RESET_POINTS = 12;
  localparam int EVENT_SYMBOLS = 24;
  localparam int SATURATED_SYMBOLS = 400;
  localparam int LONG_SYMBOL = 3000;

  // Decision loop of the partition, from the prediction at edge 5 to the update's store write
  localparam int LOOP_LENGTH = 21 + demap_pkg::UPDATE_EXTRA;

  // SLOT values around a core reset, and the fall of rst_core_n after the acknowledge of the
  // SLOT write that waits behind a configuration transfer
  localparam int SLOT_BEFORE = 20;
  localparam int SLOT_LOST = 45;
  localparam int SLOT_AFTER = 33;
  localparam int SLOT_IN_RESET = 58;
  localparam int RESET_SEEN_REG = 6;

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
  // reset_slot: rst_core_n falls this long after the SLOT write's acknowledge (+reset_after_ack_ps)
  real reset_after_ack_ns = 0.007;
  int unsigned reset_after_ack_ps;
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
  string clear_name = "";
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

  // A symbol that a core reset cut and whose later transfers go on after it
  // The core starts it again at the first segment 0 that it accepts after the reset, which
  // the pins do not show in advance. From the first transfer that arrives with that start,
  // the transfers must follow the segment rotation with slot bits 0 and zero LLRs, since
  // the reset has cleared the counter and the flags.
  bit resume_watch = 1'b0;
  bit resume_on = 1'b0;
  logic [3:0] resume_symbol = '0;
  int unsigned resume_count = 0;

  task automatic take_resumed(input logic [15:0] tag, input logic [127:0] data);
    logic [4:0] segment;
    logic [15:0] expected;
    segment = 5'(resume_count % 32);
    expected = {3'd0, resume_count == 0, 2'(segment >> demap_pkg::CARRIER_LSB), resume_symbol, 1'b0, segment};
    if (tag !== expected || data !== '0)
      fail($sformatf("transfer %0d after the restart of symbol %0d in cycle %0d: expected tag %04h and zero data, got tag %04h data %032h",
                     resume_count, resume_symbol, cur, expected, tag, data));
    resume_count++;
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
      if (valid && llr_ready === 1'b1 && resume_watch && !resume_on && llr_tag[12] === 1'b1
          && llr_tag[9:6] === resume_symbol) begin
        resume_on = 1'b1;
        exp_ptr = n_exp;
      end
      if (valid && llr_ready === 1'b1 && resume_on) take_resumed(llr_tag, llr_data);
      else if (valid && llr_ready === 1'b1) take_transfer(llr_tag, llr_data);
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
  bit burst_unlisted = 1'b0;
  bit flood_on = 1'b0;
  int unsigned stream_left = 0;
  int unsigned alternate_left = 0;
  int unsigned alternate_sent = 0;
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
    if (burst_unlisted) begin
      burst_index++;
      burst_left--;
      return;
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

  // Send a one-transfer symbol whose number follows the last one's, from 1 to 13, so that
  // every transfer starts a symbol and the slot counter never steps
  task automatic drive_stream();
    burst_symbol = 4'(int'(burst_symbol) % 13 + 1);
    burst_pilot = 4'h0;
    burst_index = 0;
    burst_left = 1;
    drive_burst();
    stream_left--;
  endtask

  // Send a one-transfer symbol 0 or 1 in turn, so that a symbol 0 starts in every other cycle
  task automatic drive_alternate();
    burst_symbol = (burst_symbol == 4'd0) ? 4'd1 : 4'd0;
    burst_pilot = 4'h0;
    burst_index = 0;
    burst_left = 1;
    drive_burst();
    alternate_left--;
    alternate_sent++;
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
      end else if (stream_left != 0) drive_stream();
      else if (alternate_left != 0) drive_alternate();
      else if (flood_on) drive_flood();
      else smp_valid = 1'b0;
    end
  end

  // Register port master
  int unsigned reg_timeout = 400;
  int unsigned reg_cycle = 0;
  int unsigned ack_cycle = 0;
  int unsigned ack_core_cycle = 0;

  always @(posedge clk_reg) reg_cycle++;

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
    ack_cycle = reg_cycle;
    ack_core_cycle = cur;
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
    dir = {case_root, case_name, "/"};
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
      if (rdata[5:0] != LOOP_LENGTH)
        fail($sformatf("LOOP_CYCLES reads %0d, the schedule gives %0d", rdata[5:0], LOOP_LENGTH));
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

  // A SLOT write queued behind a configuration transfer when a core reset comes
  // The SLOT write is acknowledged in the request after a MOD write, so its value waits in
  // the register file while the MOD transfer is under way. rst_core_n falls 7 ps after that
  // acknowledge, which lets the register file see the reset before the transfer ends, and
  // the value must then be dropped. The traffic runs on through the reset.
  task automatic slot_write_at_reset();
    $display("phase: slot %0d loaded, then traffic", SLOT_BEFORE);
    reg_write(R_SLOT, SLOT_BEFORE);
    wait_config_idle("SLOT write before the reset");
    burst_slot = 3'(SLOT_BEFORE % 8);
    start_burst(TRANSFERS_PER_SYMBOL, 4'd0, 4'hF);
    wait_burst_out("pilot symbol 0 before the reset");
    reg_edges(50);
    reg_check(R_SLOT, 32'h100 | SLOT_BEFORE, 32'h000003FF, "SLOT before the reset");
    reg_check(R_STATUS, 32'(CARRIER_FLAGS), 32'h0000000F, "valid flags before the reset");

    // Write MOD and then SLOT, and reset the core just after the SLOT acknowledge
    $display("phase: SLOT %0d written behind a MOD transfer, core reset %0.0f ps after its acknowledge",
             SLOT_LOST, reset_after_ack_ns * 1000.0);
    burst_dont_care = 1'b1;
    start_burst(TRANSFERS_PER_SYMBOL, 4'd1, 4'h0);
    core_edges(1000);
    reg_write(R_MOD, 32'h000000E4);
    fork
      begin
        @(posedge reg_ack);
        #(reset_after_ack_ns);
        rst_core_n = 1'b0;
        burst_unlisted = 1'b1;
        resume_symbol = burst_symbol;
        resume_count = 0;
        resume_watch = 1'b1;
        core_edges(core_reset_length);
        core_sync();
        rst_core_n = 1'b1;
      end
      reg_write(R_SLOT, SLOT_LOST);
    join
    reg_edges(50);
    reg_check(R_SLOT, 32'h0, 32'h000003FF, "SLOT after a core reset that met a queued SLOT write");
    reg_check(R_STATUS, 32'h0, 32'h0000000F, "valid flags after the core reset");

    // Let the rest of the cut symbol pass from the segment 0 at which the core starts it again
    while (burst_left != 0) @(posedge clk_core);
    core_edges(100);
    resume_watch = 1'b0;
    resume_on = 1'b0;
    burst_unlisted = 1'b0;
    burst_dont_care = 1'b0;
    $display("cut symbol %0d started again after the reset: %0d transfers, zero LLRs", resume_symbol, resume_count);
    if (!failed && (resume_count == 0 || resume_count % 32 != 0))
      fail($sformatf("%0d transfers of symbol %0d passed after the reset, expected whole visits from a segment 0 on",
                     resume_count, resume_symbol));
    exp_ptr = n_exp;

    // Symbol 0 steps the counter, and no flag is set without a SLOT write since the reset
    $display("phase: symbol 0 and two more pilot symbols after the reset, no SLOT write");
    burst_slot = 3'd1;
    for (int unsigned symbol = 0; symbol < 3 && !failed; symbol++) begin
      start_burst(TRANSFERS_PER_SYMBOL, 4'(symbol), 4'hF);
      wait_burst_out("pilot symbol after the reset");
    end
    reg_edges(50);
    reg_check(R_SLOT, 32'h1, 32'h000003FF, "SLOT after pilot symbols 0 to 2 without a SLOT write since the reset");
    reg_check(R_STATUS, 32'h0, 32'h0000000F, "valid flags after pilot symbols without a SLOT write since the reset");
    start_burst(640, 4'd3, 4'h0);
    wait_burst_out("data symbol without a SLOT write since the reset");

    // A SLOT write after the reset loads as usual
    $display("phase: SLOT %0d written after the reset", SLOT_AFTER);
    reg_write(R_SLOT, SLOT_AFTER);
    wait_config_idle("SLOT write after the reset");
    burst_slot = 3'(SLOT_AFTER % 8);
    start_burst(TRANSFERS_PER_SYMBOL, 4'd0, 4'hF);
    wait_burst_out("pilot symbol 0 after the SLOT write");
    reg_edges(50);
    reg_check(R_SLOT, 32'h100 | SLOT_AFTER, 32'h000003FF, "SLOT after a SLOT write after the reset");
    reg_check(R_STATUS, 32'(CARRIER_FLAGS), 32'h0000000F, "valid flags after a SLOT write after the reset");
    burst_dont_care = 1'b1;
    llr_record = 1'b1;
    llr_kept_n = 0;
    llr_kept_nonzero = 0;
    start_burst(640, 4'd1, 4'h0);
    wait_burst_out("data symbol after the SLOT write");
    llr_record = 1'b0;
    burst_dont_care = 1'b0;
    $display("data symbol after the SLOT write: %0d of %0d LLR transfers not zero", llr_kept_nonzero, llr_kept_n);
    if (!failed && llr_kept_nonzero == 0) fail("no LLRs other than zero after a SLOT write after the reset");

    // A SLOT write acknowledged while the register file sees the reset is kept
    $display("phase: SLOT %0d written during a core reset, %0d clk_reg cycles after its start",
             SLOT_IN_RESET, RESET_SEEN_REG);
    core_sync();
    rst_core_n = 1'b0;
    reg_edges(RESET_SEEN_REG);
    reg_write(R_SLOT, SLOT_IN_RESET);
    core_sync();
    rst_core_n = 1'b1;
    reg_edges(40);
    wait_config_idle("SLOT write during a core reset");
    exp_ptr = n_exp;
    current_symbol = 4'd15;
    reg_check(R_SLOT, 32'h200, 32'h000003FF, "SLOT written during a core reset, before symbol 0");
    burst_slot = 3'(SLOT_IN_RESET % 8);
    start_burst(64, 4'd0, 4'h0);
    wait_burst_out("symbol 0 after a SLOT write during a core reset");
    reg_edges(50);
    reg_check(R_SLOT, 32'h100 | SLOT_IN_RESET, 32'h000003FF, "SLOT written during a core reset, after symbol 0");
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

  // Send count one-transfer symbols back to back, then let the status copies catch up
  task automatic send_stream(input int unsigned count);
    @(posedge clk_core);
    stream_left = count;
    while (stream_left != 0) @(posedge clk_core);
    reg_edges(50);
  endtask

  task automatic check_counters(input logic [31:0] errors, input logic [31:0] drops,
                                input int unsigned sent, input string what);
    logic [31:0] rdata;
    reg_read(R_SEQ_ERRORS, rdata);
    $display("%s, %0d one-transfer symbols sent: SEQ_ERRORS reads %04h", what, sent, rdata);
    if (rdata !== errors)
      fail($sformatf("%s: SEQ_ERRORS read %08h after %0d one-transfer symbols, expected %08h",
                     what, rdata, sent, errors));
    reg_read(R_DROPS, rdata);
    $display("%s, %0d one-transfer symbols sent: DROPS reads %04h", what, sent, rdata);
    if (rdata !== drops)
      fail($sformatf("%s: DROPS read %08h after %0d one-transfer symbols, expected %08h",
                     what, rdata, sent, drops));
  endtask

  // SEQ_ERRORS and DROPS hold at 0xFFFF until a core reset (the overflow run's tail)
  // After a core reset, one-transfer symbols come in every cycle with llr_ready low. Each
  // symbol start after the first finds the previous symbol open and counts one sequence
  // error. The first few transfers are kept; then four headers wait and every further
  // symbol start is dropped. So both counters step once a cycle. The counters are read
  // with SEQ_ERRORS at 0xFFFE, after the stream has passed the top and after more symbols.
  // The kept transfers then leave, which gives the exact drop count of the first read,
  // and a core reset must clear both counters.
  task automatic counter_saturation();
    logic [31:0] rdata, drops_first;
    int unsigned sent, transfers_before, kept;
    $display("phase: SEQ_ERRORS and DROPS hold at 0xFFFF until a core reset");

    // The test traffic drives the pins from here on
    case_mode = 1'b0;
    core_reset_length = 16;
    while (real'(core_reset_length) * period_ns < 2.0 * REG_PERIOD_NS) core_reset_length++;
    core_reset_pulse();
    transfers_before = transfers;
    core_sync();
    llr_ready = 1'b0;

    // Below the top: SEQ_ERRORS exact, DROPS checked once the kept transfers are known
    sent = STREAM_BEFORE;
    send_stream(STREAM_BEFORE);
    reg_read(R_SEQ_ERRORS, rdata);
    $display("below the top, %0d one-transfer symbols sent: SEQ_ERRORS reads %04h", sent, rdata);
    if (rdata !== 32'(sent - 1))
      fail($sformatf("below the top: SEQ_ERRORS read %08h after %0d one-transfer symbols, expected %08h",
                     rdata, sent, sent - 1));
    reg_read(R_DROPS, drops_first);
    $display("below the top, %0d one-transfer symbols sent: DROPS reads %04h", sent, drops_first);
    if ($isunknown(drops_first) || drops_first > 32'(sent - 1)
        || drops_first < 32'(sent - STREAM_KEPT_MAX))
      fail($sformatf("below the top: DROPS read %08h after %0d one-transfer symbols, expected %08h to %08h",
                     drops_first, sent, sent - STREAM_KEPT_MAX, sent - 1));

    // Past the top and after further events
    sent += STREAM_PAST;
    send_stream(STREAM_PAST);
    check_counters(32'h0000FFFF, 32'h0000FFFF, sent, "past the top");
    sent += STREAM_MORE;
    send_stream(STREAM_MORE);
    check_counters(32'h0000FFFF, 32'h0000FFFF, sent, "further events at the top");
    if (clear_name == "saturated") begin
      saturated_clear();
      sent += SATURATED_SYMBOLS;
    end

    // Let the kept transfers leave, and count the rest as cut
    core_sync();
    llr_ready = 1'b1;
    core_edges(100);
    while (exp_ptr < n_exp && !failed) begin
      check_room(exp_ptr);
      exp_ptr = cut_tail(exp_ptr);
    end
    kept = transfers - transfers_before;
    $display("%0d of %0d one-transfer symbols kept", kept, sent);
    if (kept == 0 || kept > STREAM_KEPT_MAX)
      fail($sformatf("%0d of %0d one-transfer symbols kept, expected 1 to %0d", kept, sent,
                     STREAM_KEPT_MAX));
    if (drops_first !== 32'(STREAM_BEFORE - kept))
      fail($sformatf("below the top: DROPS read %08h after %0d one-transfer symbols with %0d kept, expected %08h",
                     drops_first, STREAM_BEFORE, kept, STREAM_BEFORE - kept));

    // A core reset clears both counters
    core_reset_pulse();
    reg_edges(50);
    check_counters(32'h0, 32'h0, sent, "after a core reset");
  endtask

  // Send count one-transfer symbols against back-pressure, then let the kept ones leave
  // Every symbol start after the first counts a sequence error, and every symbol after the
  // first few kept ones is dropped.
  task automatic stream_events(input int unsigned count, output int unsigned kept);
    int unsigned transfers_before;
    transfers_before = transfers;
    core_sync();
    llr_ready = 1'b0;
    send_stream(count);
    core_sync();
    llr_ready = 1'b1;
    core_edges(100);
    while (exp_ptr < n_exp && !failed) exp_ptr = cut_tail(exp_ptr);
    kept = transfers - transfers_before;
    current_symbol = burst_symbol;
  endtask

  task automatic end_burst(input string what);
    burst_left = 0;
    wait_burst_out(what);
  endtask

  // Clear both counters at 0xFFFF while they step in every cycle (the overflow run's tail)
  // The stream goes on after the clear, so both counters restart and count again. The
  // clear takes both in one core cycle, so DROPS reads DROP_LAG above SEQ_ERRORS, and
  // SEQ_ERRORS holds the symbols sent after the clear's capture.
  task automatic saturated_clear();
    logic [31:0] errors, drops, status;
    int unsigned symbols_after;
    $display("phase: clear of saturated counters while both step in every cycle");
    @(posedge clk_core);
    stream_left = SATURATED_SYMBOLS;
    core_edges(100);
    reg_write(R_STATUS, 32'h30);
    while (stream_left != 0) @(posedge clk_core);
    symbols_after = cur - ack_core_cycle;
    reg_edges(50);
    reg_read(R_SEQ_ERRORS, errors);
    reg_read(R_DROPS, drops);
    reg_read(R_STATUS, status);
    $display("clear at the top, %0d symbols after its acknowledge: SEQ_ERRORS %04h (%0d), DROPS %04h (%0d), STATUS %02h",
             symbols_after, errors, errors, drops, drops, status);
    if ($isunknown(errors) || errors == 0 || errors > symbols_after || errors + CLEAR_BOUND_CORE < symbols_after)
      fail($sformatf("clear at the top: SEQ_ERRORS read %08h with %0d symbols after the clear, expected %0d to %0d",
                     errors, symbols_after, symbols_after - CLEAR_BOUND_CORE, symbols_after));
    if (drops !== errors + DROP_LAG)
      fail($sformatf("clear at the top: DROPS read %08h with SEQ_ERRORS %08h, expected %0d more",
                     drops, errors, DROP_LAG));
    if (status[5:4] !== 2'b11)
      fail($sformatf("clear at the top: STATUS read %08h, flags not set again by the events after the clear",
                     status));
  endtask

  // Old count, read rule and bound of a clear
  // Each trial sets both counters while a long symbol flows, then writes MOD, whose capture
  // arms a bank switch. The clear follows, and the next symbol starts a number of core
  // cycles after the clear's request, which moves the switch and its 64-cycle capture
  // hold-off across the clear's capture. Even trials read DROPS and SEQ_ERRORS in turn from
  // the acknowledge on. Odd trials read STATUS until bit 6 is low, and then the counters.
  task automatic clear_timing();
    logic [31:0] rdata, drops_old, errors_old;
    int unsigned kept, write_cycle, age, reads, old_last, new_first, idle_first;
    int unsigned old_worst, new_worst, idle_worst;
    bit rule, old, restarted, cleared, idle_seen;
    $display("phase: clear of SEQ_ERRORS and DROPS, old count, read rule and bound");
    core_reset_pulse();
    old_worst = 0;
    new_worst = 0;
    idle_worst = 0;
    for (int unsigned trial = 0; trial < CLEAR_TRIALS && !failed; trial++) begin
      rule = (trial % 2 == 1);

      // Set both counters and arm a bank switch
      stream_events(EVENT_SYMBOLS, kept);
      start_burst(LONG_SYMBOL, new_symbol(), 4'h0);
      reg_write(R_MOD, 32'h0);
      wait_config_idle("clear trial");
      reg_read(R_DROPS, drops_old);
      reg_read(R_SEQ_ERRORS, errors_old);
      if ($isunknown({drops_old, errors_old}) || drops_old == 0 || errors_old < 2) begin
        fail($sformatf("clear trial %0d: DROPS %08h and SEQ_ERRORS %08h before the clear",
                       trial, drops_old, errors_old));
        return;
      end

      // Clear, start the next symbol, and read from the acknowledge on
      old_last = 0;
      new_first = 0;
      idle_first = 0;
      cleared = 1'b0;
      idle_seen = !rule;
      age = 0;
      reads = 0;
      reg_sync();
      fork
        begin
          core_edges(trial);
          start_burst(LONG_SYMBOL, new_symbol(), 4'h0);
        end
        begin
          reg_write(R_STATUS, 32'h30);
          write_cycle = ack_cycle;
          while (!failed && (age < CLEAR_BOUND + 6 || !idle_seen)) begin
            if (!idle_seen) reg_read(R_STATUS, rdata);
            else if (reads % 2 == 0) reg_read(R_DROPS, rdata);
            else reg_read(R_SEQ_ERRORS, rdata);
            age = ack_cycle - write_cycle;
            if (!idle_seen) begin
              if (age > 200) fail($sformatf("clear trial %0d: STATUS[6] still high %0d cycles after the clear", trial, age));
              if (reads == 0 && rdata[6] !== 1'b1)
                fail($sformatf("clear trial %0d: STATUS read %08h right after the clear, busy flag low", trial, rdata));
              if (rdata[6] === 1'b0) begin
                idle_seen = 1'b1;
                idle_first = age;
                reads = 0;
                continue;
              end
            end else begin
              if (reads % 2 == 0) begin
                old = (rdata === drops_old);
                restarted = (rdata === 32'h0);
              end else begin
                old = (rdata === errors_old || rdata === errors_old + 1);
                restarted = (rdata === 32'h0 || rdata === 32'h1);
              end
              if (!old && !restarted)
                fail($sformatf("clear trial %0d: register %04h read %08h %0d cycles after the clear, neither the old count nor restarted",
                               trial, reads % 2 == 0 ? R_DROPS : R_SEQ_ERRORS, rdata, age));
              else if (old && rule)
                fail($sformatf("clear trial %0d: register %04h read the old count %08h %0d cycles after the clear, after STATUS[6] read 0",
                               trial, reads % 2 == 0 ? R_DROPS : R_SEQ_ERRORS, rdata, age));
              else if (old && cleared)
                fail($sformatf("clear trial %0d: register %04h read the old count %08h %0d cycles after the clear, after a restarted one",
                               trial, reads % 2 == 0 ? R_DROPS : R_SEQ_ERRORS, rdata, age));
              else if (old && age >= CLEAR_BOUND)
                fail($sformatf("clear trial %0d: register %04h read the old count %08h %0d cycles after the clear, bound %0d",
                               trial, reads % 2 == 0 ? R_DROPS : R_SEQ_ERRORS, rdata, age, CLEAR_BOUND));
              else if (restarted && reads == 0 && !rule)
                fail($sformatf("clear trial %0d: DROPS read %08h right after the clear, expected the old count %08h",
                               trial, rdata, drops_old));
              else if (old) old_last = age;
              else if (!cleared) begin
                cleared = 1'b1;
                new_first = age;
              end
            end
            reads++;
          end
        end
      join
      if (rule) begin
        $display("clear trial %0d: symbol start %0d core cycles after the request, STATUS[6] low from %0d clk_reg cycles after the acknowledge, then the restarted counts",
                 trial, trial, idle_first);
        if (idle_first > idle_worst) idle_worst = idle_first;
      end else begin
        $display("clear trial %0d: symbol start %0d core cycles after the request, old count read up to %0d clk_reg cycles after the acknowledge, restarted from %0d",
                 trial, trial, old_last, new_first);
        if (old_last > old_worst) old_worst = old_last;
        if (new_first > new_worst) new_worst = new_first;
      end
      end_burst("clear trial");
    end
    $display("clear timing: old count read at most %0d clk_reg cycles after the acknowledge, restarted count first read at most %0d, STATUS[6] low at most %0d, bound %0d",
             old_worst, new_worst, idle_worst, CLEAR_BOUND);
  endtask

  // An error in the clear's own cycle is not counted
  // One-transfer symbols 0 and 1 alternate in every cycle, each counting a sequence error.
  // SLOT and the SEQ_ERRORS clear wait behind a MOD transfer and reach the core in one
  // transfer, so the first symbol 0 that loads the slot is the first one that sees the
  // capture, and the slot counter read later tells which one it was. The count must then
  // hold the errors from that symbol on (K), or from the symbol 1 before it (K + 1) when
  // the capture came a cycle earlier. In both cases the error one cycle earlier still falls
  // in the capture cycle and is not counted, where counting it would give K + 1 or K + 2.
  task automatic clear_same_cycle();
    logic [31:0] rdata, drops_old;
    int unsigned kept, value, start, loads_after, last_zero, loaded, expected;
    int unsigned zero_parity;
    int unsigned outcomes [2];
    $display("phase: an error in the cycle of the clear");
    outcomes[0] = 0;
    outcomes[1] = 0;
    core_reset_pulse();
    stream_events(EVENT_SYMBOLS, kept);
    reg_read(R_DROPS, drops_old);
    burst_slot_dont_care = 1'b1;
    for (int unsigned trial = 0; trial < PIN_TRIALS && !failed; trial++) begin
      value = 40 + trial;

      // Alternate symbols 0 and 1, then write MOD, SLOT and the clear back to back
      // The first symbol differs from the last one sent, so that it starts a symbol.
      core_edges(trial);
      zero_parity = (burst_symbol == 4'd0);
      alternate_sent = 0;
      alternate_left = 1 << 20;
      core_edges(20);
      reg_write(R_MOD, 32'h0);
      reg_write(R_SLOT, value);
      reg_write(R_STATUS, 32'h20);
      start = alternate_sent;
      wait_config_idle("error in the cycle of the clear");
      alternate_left = 0;
      current_symbol = burst_symbol;
      wait_burst_out("alternating symbols");
      reg_edges(50);

      // Find the first symbol 0 that saw the capture
      reg_read(R_SLOT, rdata);
      loads_after = (int'(rdata[6:0]) + 80 - value) % 80;
      last_zero = alternate_sent - 1 - ((alternate_sent - 1 + zero_parity) % 2);
      if ((alternate_sent - start) / 2 >= 80 || rdata[9:8] !== 2'b01 || 2 * loads_after > last_zero) begin
        fail($sformatf("error in the cycle of the clear, trial %0d: SLOT read %08h after writing %0d and %0d symbols, %0d of them after the writes",
                       trial, rdata, value, alternate_sent, alternate_sent - start));
        return;
      end
      loaded = last_zero - 2 * loads_after;
      expected = alternate_sent - loaded;
      reg_read(R_SEQ_ERRORS, rdata);
      $display("error in the cycle of the clear, trial %0d: slot loaded by symbol %0d of %0d, SEQ_ERRORS %0d, K %0d",
               trial, loaded, alternate_sent, rdata, expected);
      if (rdata === expected) outcomes[0]++;
      else if (rdata === expected + 1) outcomes[1]++;
      else fail($sformatf("error in the cycle of the clear, trial %0d: SEQ_ERRORS read %08h, expected %0d or %0d",
                          trial, rdata, expected, expected + 1));
      reg_check(R_STATUS, 32'h20, 32'h20, "sequence error flag after the alternating symbols");
      reg_check(R_DROPS, drops_old, 32'hFFFFFFFF, "DROPS after a SEQ_ERRORS clear");
    end
    burst_slot_dont_care = 1'b0;
    $display("error in the cycle of the clear: %0d trials counted from the loading symbol 0, %0d from the symbol 1 before it",
             outcomes[0], outcomes[1]);
    if (!failed && (outcomes[0] == 0 || outcomes[1] == 0))
      fail("error in the cycle of the clear: the capture did not fall on both phases of the alternating symbols");
  endtask

  // Clears pending or in flight when a core reset comes
  // In the first of every three points a MOD transfer keeps the clear pending in the
  // register file. In the second, a bank switch holds off the clear's capture. In the third,
  // the reset comes a growing number of core cycles after the clear. The reset clears both
  // counters and flags itself and the clear is dropped, so every event after it is counted.
  task automatic clear_core_reset();
    int unsigned kept, delay;
    $display("phase: clears pending or in flight at a core reset");
    core_reset_pulse();
    for (int unsigned point = 0; point < RESET_POINTS && !failed; point++) begin
      delay = 10 * (point / 3);

      // Set both counters, then clear in mid-traffic
      stream_events(EVENT_SYMBOLS, kept);
      start_burst(LONG_SYMBOL, new_symbol(), 4'h0);
      case (point % 3)
        0: begin
          reg_write(R_MOD, 32'h0);
          reg_write(R_STATUS, 32'h30);
        end
        1: begin
          reg_write(R_MOD, 32'h0);
          wait_config_idle("clear at a core reset");
          start_burst(LONG_SYMBOL, new_symbol(), 4'h0);
          reg_write(R_STATUS, 32'h30);
        end
        default: begin
          reg_write(R_STATUS, 32'h30);
          core_edges(delay);
        end
      endcase
      core_reset_pulse();
      reg_edges(50);
      reg_check(R_SEQ_ERRORS, 32'h0, 32'hFFFFFFFF, $sformatf("SEQ_ERRORS after a core reset, point %0d", point));
      reg_check(R_DROPS, 32'h0, 32'hFFFFFFFF, $sformatf("DROPS after a core reset, point %0d", point));
      reg_check(R_STATUS, 32'h0, 32'h30, $sformatf("flags after a core reset, point %0d", point));

      // Count the events after the reset
      stream_events(EVENT_SYMBOLS, kept);
      $display("clear at a core reset, point %0d: %0d symbols after the reset, %0d kept", point,
               EVENT_SYMBOLS, kept);
      reg_check(R_SEQ_ERRORS, EVENT_SYMBOLS - 1, 32'hFFFFFFFF, $sformatf("SEQ_ERRORS counted after a core reset, point %0d", point));
      reg_check(R_DROPS, EVENT_SYMBOLS - kept, 32'hFFFFFFFF, $sformatf("DROPS counted after a core reset, point %0d", point));
      reg_check(R_STATUS, 32'h30, 32'h30, $sformatf("flags set after a core reset, point %0d", point));
    end
  endtask

  // Clears pending or in flight when a register reset comes
  // The points are those of the core reset, with no events from the clear to the reads.
  // Both counters and both flags travel in one transfer, so they must all keep their values
  // or all restart. A clear that is pending, or whose capture waits out a bank switch, is
  // dropped with the reset. One already captured has taken effect.
  task automatic clear_reg_reset();
    logic [31:0] errors_old, drops_old, errors, drops, status;
    int unsigned kept, delay;
    bit taken, lost;
    $display("phase: clears pending or in flight at a register reset");
    core_reset_pulse();
    for (int unsigned point = 0; point < RESET_POINTS && !failed; point++) begin
      delay = point / 3;

      // Set both counters while a long symbol flows
      stream_events(EVENT_SYMBOLS, kept);
      start_burst(LONG_SYMBOL, new_symbol(), 4'h0);
      reg_edges(50);
      reg_read(R_SEQ_ERRORS, errors_old);
      reg_read(R_DROPS, drops_old);
      reg_check(R_STATUS, 32'h30, 32'h30, $sformatf("flags before a register reset, point %0d", point));

      // Clear, then reset the register side
      case (point % 3)
        0: begin
          reg_write(R_MOD, 32'h0);
          reg_write(R_STATUS, 32'h30);
        end
        1: begin
          reg_write(R_MOD, 32'h0);
          wait_config_idle("clear at a register reset");
          start_burst(LONG_SYMBOL, new_symbol(), 4'h0);
          reg_write(R_STATUS, 32'h30);
          errors_old++;
        end
        default: begin
          reg_write(R_STATUS, 32'h30);
          reg_edges(delay);
        end
      endcase
      reg_sync();
      rst_reg_n = 1'b0;
      reg_edges(15);
      reg_sync();
      rst_reg_n = 1'b1;
      wait_config_idle("register reset after a clear");
      reg_edges(50);

      // All keep their values or all restart
      reg_read(R_SEQ_ERRORS, errors);
      reg_read(R_DROPS, drops);
      reg_read(R_STATUS, status);
      $display("clear at a register reset, point %0d: SEQ_ERRORS %0d (was %0d), DROPS %0d (was %0d), STATUS %02h",
               point, errors, errors_old, drops, drops_old, status);
      lost = (errors === errors_old && drops === drops_old && status[5:4] === 2'b11);
      taken = (errors === 32'h0 && drops === 32'h0 && status[5:4] === 2'b00);
      if (!lost && !taken)
        fail($sformatf("clear at a register reset, point %0d: counters and flags did not follow one transfer", point));
      else if (point % 3 != 2 && !lost)
        fail($sformatf("clear at a register reset, point %0d: a clear not yet captured took effect", point));
      else if (point % 3 == 2 && !taken)
        fail($sformatf("clear at a register reset, point %0d: a clear sent before the reset was lost", point));
      end_burst("clear at a register reset");
    end
  endtask

  task automatic run_clear();
    core_reset_length = 16;
    while (real'(core_reset_length) * period_ns < 2.0 * REG_PERIOD_NS) core_reset_length++;
    case_mode = 1'b0;
    case (clear_name)
      "saturated": if (case_name != "overflow") fail("+clear=saturated needs +case=overflow");
      "timing": begin
        clear_timing();
        if (!failed) clear_same_cycle();
      end
      "core_reset": clear_core_reset();
      "reg_reset": clear_reg_reset();
      default: fail({"unknown clear test ", clear_name});
    endcase
  endtask

  task automatic run_test();
    kind_t kind;
    int unsigned step;
    case (test_name)
      "reset_core", "reset_slot": kind = KIND_CORE;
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
    if (test_name == "reset_slot") begin
      slot_write_at_reset();
      return;
    end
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
    if ($value$plusargs("cases=%s", case_root)) case_root = {case_root, "/"};
    void'($value$plusargs("clear=%s", clear_name));
    if ($value$plusargs("reset_after_ack_ps=%d", reset_after_ack_ps)) reset_after_ack_ns = reset_after_ack_ps / 1000.0;
    if (case_mode) begin
      run_case();
      if (case_name == "overflow" && !failed) counter_saturation();
    end else begin
      run_test();
    end
    if (clear_name != "" && !failed) run_clear();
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
