// Estimate store and bank checks on the netlists

module store_netlist_checks #(
  parameter int MACROS = 13
) (
  input logic              clk,
  input logic              rst_n,
  input logic [1:0]        count,
  input logic              read_pointer,
  input logic [1:0][3:0]   head_macro,
  input logic [MACROS-1:0] write_select,
  input logic [MACROS-1:0] enable
);

  int   low_cycles = 0;
  logic reset_seen = 1'b0;
  logic queue_valid;

  // Check only after a reset of 16 cycles, as in the RTL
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

  assign queue_valid = count != 2'd0;

  single_access: assert property (@(posedge clk) disable iff (!reset_seen) $onehot0(enable));
  head_decoded: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    write_select == (queue_valid ? MACROS'(1) << head_macro[read_pointer] : '0));
  bounded: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) count != 2'd3);

  // Take a pop from the read pointer, which toggles at every pop
  // The netlist keeps no named pop signal, so the check looks one edge back.
  no_underflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(rst_n) === 1'b1 && read_pointer != $past(read_pointer) |-> $past(count) != 2'd0);

endmodule

module bank_netlist_checks #(
  parameter int GROUPS = 8
) (
  input logic              clk,
  input logic              rst_n,
  input logic              bank,
  input logic [GROUPS-1:0] bank_copy
);

  int   low_cycles = 0;
  logic reset_seen = 1'b0;

  // Check only after a reset of 16 cycles, as in the RTL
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

endmodule
