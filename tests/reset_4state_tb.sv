// Four-state reset bench

`timescale 1ns/1ps

module reset_4state_tb;

  localparam real CORE_PERIOD_NS = 0.952;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_OFFSET_NS = 1.37;
  localparam real SKEW_NS = 0.05;
  localparam real SAMPLE_NS = 0.1;
  localparam int TRANSFERS_PER_SYMBOL = 6336;
  localparam int RESET_CYCLES = 16;

  // A one-lane build serves carriers 0 and 1 only
  localparam logic [3:0] CARRIER_FLAGS = demap_pkg::LANES == 1 ? 4'h3 : 4'hF;

  localparam logic [15:0] R_SLOT = 16'h0008;
  localparam logic [15:0] R_STATUS = 16'h0009;
  localparam logic [15:0] R_NOISE_LOG = 16'h000D;

  // Clocks and pins
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'bx;
  logic rst_reg_n = 1'bx;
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
  initial forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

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
  int unsigned errors = 0;
  bit core_checks = 1'b0;
  bit reg_checks = 1'b0;
  int unsigned transfers = 0;
  int unsigned nonzero_transfers = 0;
  int unsigned core_cycle = 0;

  task automatic fail(input string reason);
    errors++;
    if (errors <= 20) $display("RESET4 FAIL t=%0t %s", $time, reason);
  endtask

  // Check the LLR port in every core cycle
  always @(posedge clk_core) begin
    #(SAMPLE_NS);
    core_cycle++;
    if (core_checks) begin
      if ($isunknown(llr_valid))
        fail("llr_valid unknown");
      else if ($isunknown(llr_tag))
        fail($sformatf("llr_tag unknown (%h)", llr_tag));
      else if ($isunknown(llr_data))
        fail($sformatf("llr_data unknown (%h)", llr_data));
      if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
        transfers++;
        if (llr_data !== '0) nonzero_transfers++;
      end
    end
  end

  // Check the register port in every register cycle
  always @(posedge clk_reg) begin
    #(SAMPLE_NS);
    if (reg_checks) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      else if ($isunknown(reg_rdata))
        fail($sformatf("reg_rdata unknown (%h)", reg_rdata));
    end
  end

  task automatic core_sync();
    @(posedge clk_core);
    #(SKEW_NS);
  endtask

  task automatic reg_sync();
    @(posedge clk_reg);
    #(SKEW_NS);
  endtask

  // Register access, one request at a time
  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int unsigned waited;
    reg_sync();
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #(SAMPLE_NS);
      waited++;
      if (waited > 400) begin
        fail($sformatf("request to %04h not acknowledged", addr));
        break;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_sync();
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic wait_config_idle();
    logic [31:0] rdata;
    int unsigned polls;
    polls = 0;
    do begin
      reg_access(1'b0, R_STATUS, '0, rdata);
      polls++;
    end while (rdata[6] !== 1'b0 && polls < 200);
    if (rdata[6] !== 1'b0) fail("configuration busy never cleared");
  endtask

  // Send one whole symbol at full rate, pilot on every carrier if asked
  task automatic send_symbol(input logic [3:0] symbol, input bit pilot);
    for (int unsigned index = 0; index < TRANSFERS_PER_SYMBOL; index++) begin
      logic [4:0] segment;
      core_sync();
      segment = 5'(index % 32);
      smp_valid = 1'b1;
      smp_tag = {segment[4:3], symbol, pilot, segment};
      smp_i0 = $urandom;
      smp_q0 = $urandom;
      smp_i1 = $urandom;
      smp_q1 = $urandom;
      smp_i2 = $urandom;
      smp_q2 = $urandom;
      smp_i3 = $urandom;
      smp_q3 = $urandom;
    end
    core_sync();
    smp_valid = 1'b0;
  endtask

  // Main sequence
  initial begin
    logic [31:0] rdata;
    int unsigned expected;
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Resets unknown, then both low for exactly their minimum length
    // The core reset of 16 clk_core cycles also covers the 2 clk_reg cycles that it needs.
    $display("phase: resets unknown for 4 core cycles");
    repeat (4) core_sync();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    $display("phase: both resets low for %0d cycles of their own clocks", RESET_CYCLES);
    fork
      begin
        repeat (RESET_CYCLES) core_sync();
        rst_core_n = 1'b1;
        core_checks = 1'b1;
        $display("phase: core reset released at %0t", $time);
      end
      begin
        repeat (RESET_CYCLES) reg_sync();
        rst_reg_n = 1'b1;
        reg_checks = 1'b1;
        $display("phase: register reset released at %0t", $time);
      end
    join

    // Read every register once
    $display("phase: read every register");
    for (int unsigned number = 0; number <= 13; number++) begin
      reg_access(1'b0, 16'(number), '0, rdata);
      $display("register %02h reads %08h", number, rdata);
    end
    wait_config_idle();

    // Load a slot, so that the first pilot symbol sets the valid flags
    $display("phase: SLOT write");
    reg_access(1'b1, R_SLOT, 32'd5, rdata);
    wait_config_idle();
    repeat (300) core_sync();

    // First pilot symbol, then data, then a pilot symbol with the flags set, then data
    $display("phase: pilot symbol 0");
    send_symbol(4'd0, 1'b1);
    repeat (100) core_sync();
    reg_access(1'b0, R_STATUS, '0, rdata);
    $display("STATUS after the first pilot symbol %08h", rdata);
    if (rdata[3:0] !== CARRIER_FLAGS)
      fail($sformatf("valid flags %b after the first pilot symbol, expected %b", rdata[3:0], CARRIER_FLAGS));
    $display("phase: data symbol 1");
    send_symbol(4'd1, 1'b0);
    $display("phase: pilot symbol 2");
    send_symbol(4'd2, 1'b1);
    $display("phase: data symbol 3");
    send_symbol(4'd3, 1'b0);
    repeat (100) core_sync();
    reg_access(1'b0, R_NOISE_LOG, '0, rdata);
    $display("NOISE_LOG at the end %08h", rdata);

    // Every transfer must have come out
    expected = 4 * TRANSFERS_PER_SYMBOL;
    if (transfers != expected) fail($sformatf("%0d LLR transfers, expected %0d", transfers, expected));
    if (nonzero_transfers == 0) fail("no LLR transfer with a nonzero value");
    $display("RESET4 transfers %0d nonzero %0d errors %0d", transfers, nonzero_transfers, errors);
    if (errors == 0) $display("RESET4 PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    fail("watchdog");
    $finish;
  end

endmodule
