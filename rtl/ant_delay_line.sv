// Antenna pipeline delay line

module ant_delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [DEPTH-1:0][WIDTH-1:0] stages;

  always_ff @(posedge clk) begin
    stages[0] <= d;
    for (int n = 1; n < DEPTH; n++) begin
      stages[n] <= stages[n-1];
    end
  end

  assign q = stages[DEPTH-1];

endmodule
