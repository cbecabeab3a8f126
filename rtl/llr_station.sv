// LLR output station of the 1.2 GHz grade
//
// The two-entry skid buffer of llr_output, built so that the port's ready reaches only the few
// control registers below, which stand next to its pin. The data registers load from registered
// state alone: a transfer goes into the entry after the one at the port, and the port shows the
// entry that a registered one-hot select names, or zero while the station is empty. Ready is taken
// in the cycle that a transfer is presented, and the station holds at most two transfers, as
// llr_output does, so the port sees the same values in every cycle.

module llr_station #(
  parameter int WIDTH = 144,
  // The select is held in one copy for each group of this many bits, so that no copy drives more
  // than that many output gates
  parameter int GROUP = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  // Control registers
  logic                   head;
  logic [1:0]             used;
  logic                   full;
  logic [GROUPS-1:0][1:0] show;

  // Data registers
  logic [1:0][WIDTH-1:0]  entry;

  logic       push;
  logic       tail;
  logic       head_pop;
  logic [1:0] used_stay;
  logic [1:0] used_pop;
  logic [1:0] show_stay;
  logic [1:0] show_pop;

  assign in_ready = !full;
  assign push = in_valid && !full;
  // The entry after the one at the port, or the one at the port while the station is empty
  assign tail = head ^ (used == 2'd1);

  // Next state for either value of the port's ready, which then only selects between the two
  assign head_pop = head ^ out_valid;
  assign used_stay = used + 2'(push);
  assign used_pop = used + 2'(push) - 2'(out_valid);
  assign show_stay = (used_stay != 2'd0) ? (head ? 2'b10 : 2'b01) : 2'b00;
  assign show_pop = (used_pop != 2'd0) ? (head_pop ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      used <= 2'd0;
      full <= 1'b0;
      out_valid <= 1'b0;
      show <= '0;
    end else begin
      head <= out_ready ? head_pop : head;
      used <= out_ready ? used_pop : used_stay;
      full <= out_ready ? (used_pop == 2'd2) : (used_stay == 2'd2);
      out_valid <= out_ready ? (used_pop != 2'd0) : (used_stay != 2'd0);
      for (int g = 0; g < GROUPS; g++) begin
        show[g] <= out_ready ? show_pop : show_stay;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= in_data;
    end
  end

  // The port shows the selected entry, and zero while the station is empty
  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      out_data[b] = (show[b / GROUP][0] && entry[0][b]) || (show[b / GROUP][1] && entry[1][b]);
    end
  end

endmodule
