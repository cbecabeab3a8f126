// Configuration banks

module config_banks #(
  parameter int CONFIG_W = 99,
  parameter logic [CONFIG_W-1:0] DEFAULTS = '0,
  parameter int HOLDOFF = 64
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                capture,
  input  logic [CONFIG_W-1:0] held,
  input  logic                symbol_start,
  output logic                enable,
  output logic                configured,
  output logic                bank,
  output logic [CONFIG_W-1:0] config0,
  output logic [CONFIG_W-1:0] config1
);

  localparam int GROUPS = 8;
  localparam int GROUP_W = (CONFIG_W + GROUPS - 1) / GROUPS;

  logic pending;
  logic [GROUPS-1:0] bank_copy;
  logic switch_bank;
  logic [$clog2(HOLDOFF+1)-1:0] holdoff;

  assign switch_bank = symbol_start && pending;
  assign enable = (holdoff == '0);

  // Switch at a symbol start and hold off further captures
  // A capture in the same cycle as a switch lands in the bank that becomes
  // active, so the new symbol already uses it and nothing stays pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank <= 1'b0;
      bank_copy <= '0;
      pending <= 1'b0;
      configured <= 1'b0;
      holdoff <= '0;
    end else begin
      if (switch_bank) begin
        bank <= !bank;
        bank_copy <= ~bank_copy;
        holdoff <= ($bits(holdoff))'(HOLDOFF);
      end else if (holdoff != '0) begin
        holdoff <= holdoff - 1'b1;
      end
      if (capture) begin
        pending <= !switch_bank;
        configured <= 1'b1;
      end else if (switch_bank) begin
        pending <= 1'b0;
      end
    end
  end

  // Capture into the spare bank
  // Each group of bits takes its own copy of the bank bit, so the capture pulse
  // and the bank bit drive a few enables instead of every configuration register.
  always_ff @(posedge clk) begin
    for (int b = 0; b < CONFIG_W; b++) begin
      if (!rst_n) begin
        config0[b] <= DEFAULTS[b];
        config1[b] <= DEFAULTS[b];
      end else if (capture) begin
        if (bank_copy[b / GROUP_W]) begin
          config0[b] <= held[b];
        end else begin
          config1[b] <= held[b];
        end
      end
    end
  end

  // Check only after a whole reset
  // Sign-off's gate-level runs start the RTL beside the netlist from random register values, so
  // rst_n can pulse low for a cycle or two before its synchronizer passes the real reset on. A
  // reset counts once it has been held for 16 cycles, the specification's minimum. Synthesis
  // reads neither the count nor the checks.
`ifndef SYNTHESIS
  int   low_cycles = 0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      low_cycles <= low_cycles + 1;
    end else begin
      low_cycles <= 0;
    end
    if (rst_n === 1'b0 && low_cycles >= 15) begin
      reset_seen <= 1'b1;
    end
  end

  copies_agree: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) bank_copy == {GROUPS{bank}});
`endif

endmodule
