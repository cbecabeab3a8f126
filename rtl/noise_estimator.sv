// Pilot noise estimator

module noise_estimator
  import demap_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        load_default,
  input  logic                        load_first,
  input  logic                        arm,
  input  logic [1:0]                  load_carrier,
  input  logic [7:0]                  noise_default,
  input  logic [CHAINS-1:0][19:0]     error_power,
  input  logic                        error_valid,
  input  logic [1:0]                  error_carrier,
  input  logic                        error_pilot,
  input  logic                        error_chvalid,
  input  logic                        error_first,
  input  logic                        error_last,
  output logic [CARRIERS-1:0][7:0]    noise_log
);

  localparam int SUM_W = 22;
  localparam int TOTAL_W = 35;
  localparam logic [7:0] RESET_LOG = 8'd152;

  logic [SUM_W-1:0]                   chain_sum;
  logic                               take;
  logic [1:0]                         take_carrier;
  logic                               take_first, take_last;
  logic [CARRIERS-1:0][TOTAL_W-1:0]   total;
  logic                               commit;
  logic [1:0]                         commit_carrier;
  logic [8:0]                         total_log;
  logic [7:0]                         commit_log;

  // Add the four chains
  always_ff @(posedge clk) begin
    chain_sum <= SUM_W'(error_power[0]) + SUM_W'(error_power[1])
               + SUM_W'(error_power[2]) + SUM_W'(error_power[3]);
    take_carrier <= error_carrier;
    take_first <= error_first;
    take_last <= error_last;
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= error_valid && error_pilot && error_chvalid;
    end
  end

  // Accumulate per carrier
  // Clear the totals on reset although every sum restarts before it commits, because a gate-level
  // simulation otherwise carries the unknown through the restart into noise_log.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
    end else if (take) begin
      total[take_carrier] <= (take_first ? '0 : total[take_carrier]) + TOTAL_W'(chain_sum);
    end
    commit_carrier <= take_carrier;
    if (!rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= take && take_last;
    end
  end

  // Take LOG8 of the committed total
  always_comb begin
    logic [TOTAL_W-1:0] value;
    logic [5:0]         position;
    logic [TOTAL_W+2:0] aligned;
    value = total[commit_carrier];
    position = '0;
    for (int b = 0; b < TOTAL_W; b++) begin
      if (value[b]) begin
        position = 6'(b);
      end
    end
    aligned = {value, 3'b000} >> position;
    total_log = value == '0 ? '0 : {position, aligned[2:0]};
    commit_log = total_log < 9'd21 ? 8'd0
               : total_log > 9'd276 ? 8'd255
               : 8'(total_log - 9'd21);
  end

  // Arm at the last transfer, disarm at the next first transfer
  logic [CARRIERS-1:0] ready;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (!rst_n) begin
        ready[c] <= 1'b0;
      end else if (load_first && load_carrier == 2'(c)) begin
        ready[c] <= 1'b0;
      end else if (arm && load_carrier == 2'(c)) begin
        ready[c] <= 1'b1;
      end
    end
  end

  if (LANES == 1) begin : gen_one_lane
    // At one lane a carrier's last transfer (visit 197, which adds nothing) is only 17
    // transfers ahead of its next first transfer, too close for a commit to land in time,
    // and a commit at the last adding transfer (visit 196) would change L_N under the
    // symbol's own visit 197. The commit is therefore held, armed by the last transfer
    // (arm, with load_carrier), which comes at least 32 cycles after the last add, and
    // taken at the carrier's next first transfer, beside the default load.
    logic [CARRIERS-1:0][7:0]   held_log;

    always_ff @(posedge clk) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (commit && commit_carrier == 2'(c)) begin
          held_log[c] <= commit_log;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (!rst_n) begin
          noise_log[c] <= RESET_LOG;
        end else if (load_default && load_carrier == 2'(c)) begin
          noise_log[c] <= noise_default;
        end else if (load_first && load_carrier == 2'(c) && ready[c]) begin
          noise_log[c] <= held_log[c];
        end
      end
    end
  end else begin : gen_two_lanes
    // Commit, or load the default
    // A symbol start that counts a sequence error can come 1 to 23 cycles after the carrier's
    // last transfer, before its commit lands. The commit is then dropped, because the new
    // symbol's first transfer has already loaded the default and disarmed the carrier.
    always_ff @(posedge clk) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (!rst_n) begin
          noise_log[c] <= RESET_LOG;
        end else if (load_default && load_carrier == 2'(c)) begin
          noise_log[c] <= noise_default;
        end else if (commit && commit_carrier == 2'(c) && ready[c]) begin
          noise_log[c] <= commit_log;
        end
      end
    end
  end

endmodule
