// Two-entry estimate write queue

module write_queue #(
  parameter int WIDTH = 140
) (
  input  logic             clk,
  input  logic             data_clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data
);

  logic [1:0]             count;
  logic                   read_pointer;
  logic                   write_pointer;
  logic [1:0][WIDTH-1:0]  entries;
  logic                   take;

  // Drop the newest write when the queue is full and the head is held
  // Only back-to-back reads at a symbol start that counts a sequence error can fill the
  // queue. The error has cleared every valid flag, so the word that keeps its old value
  // is not used before the next pilot symbol rewrites it.
  assign take = push && (count != 2'd2 || pop);

  // Pointers and occupancy; a pop moves one flop, not the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count <= count + 2'(take) - 2'(pop);
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      if (take) begin
        write_pointer <= ~write_pointer;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (take) begin
      entries[write_pointer] <= push_data;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_data = entries[read_pointer];

  // Head after this edge
  logic next_pointer;

  assign next_pointer = read_pointer ^ pop;
  assign next_valid = (count + 2'(take) - 2'(pop)) != 2'd0;
  assign next_data = (take && (write_pointer == next_pointer)) ? push_data : entries[next_pointer];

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

  bounded: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) count != 2'd3);
  no_underflow: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) pop |-> head_valid);
`endif

endmodule
