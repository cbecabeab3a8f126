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

  logic pending;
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
      pending <= 1'b0;
      configured <= 1'b0;
      holdoff <= '0;
    end else begin
      if (switch_bank) begin
        bank <= !bank;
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config0 <= DEFAULTS;
      config1 <= DEFAULTS;
    end else if (capture) begin
      if (bank) begin
        config0 <= held;
      end else begin
        config1 <= held;
      end
    end
  end

endmodule
