// SRAM wrapper whose read data is unknown after an edge without chip enable, for the gating proofs only

module sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         enabled;
  logic [127:0] macro_data;

  always_ff @(posedge clk) begin
    enabled <= ce;
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_data)
  );

  assign rdata = enabled ? macro_data : 'x;

endmodule
