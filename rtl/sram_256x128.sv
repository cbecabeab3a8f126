// Single-port 256 x 128 SRAM wrapper
//
// The macro's clock pin draws its internal power at every edge, with or without chip enable,
// so its clock is gated by the chip enable. A cycle without enable then leaves the macro
// unclocked: its read data holds where the macro would have made it undefined, and no user
// reads it after such a cycle. In shift mode the test enable clocks it every cycle, as before.

module sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Check that the gate passes every edge with chip enable or test enable
  // The check samples at the falling edge, where the enable of the next rising edge has settled
  // and the gated clock still shows the high phase of the last one.
  macro_clocked: assert property (@(negedge clk) (ce || test_enable) |=> macro_clk);

endmodule
