// Antenna port registers

module ant_ingress
  import demap_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES*Y_W-1:0]        smp_i,
  input  logic [LANES*Y_W-1:0]        smp_q,
  input  logic [CTL_W-1:0]            ctl,
  input  logic [CFG_W-1:0]            cfg,
  output logic [LANES-1:0][Y_W-1:0]   sample_i,
  output logic [LANES-1:0][Y_W-1:0]   sample_q,
  output ctl_t                        control,
  output cfg_t                        configuration
);

  // Samples arrive CTL_LAG cycles ahead of their control word, or one cycle less where the top's
  // sample station has registered them (SMP_STATION)
  localparam int SAMPLE_LAG = CTL_LAG - SMP_STATION;

  logic [SAMPLE_LAG:0][2*LANES*Y_W-1:0] sample_pipe;

  always_ff @(posedge clk) begin
    sample_pipe[0] <= {smp_q, smp_i};
    for (int n = 1; n <= SAMPLE_LAG; n++) begin
      sample_pipe[n] <= sample_pipe[n-1];
    end
  end

  assign sample_i = sample_pipe[SAMPLE_LAG][LANES*Y_W-1:0];
  assign sample_q = sample_pipe[SAMPLE_LAG][2*LANES*Y_W-1:LANES*Y_W];

  // Control word, valid bit under reset
  ctl_t control_port;

  assign control_port = ctl_t'(ctl);

  always_ff @(posedge clk) begin
    control <= control_port;
    if (!rst_n) begin
      control.valid <= 1'b0;
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    configuration <= cfg_t'(cfg);
  end

endmodule
