// LLR output station

module llr_output #(
  parameter int WIDTH = 144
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

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             advance;

  // Ready to the buffer comes from a register, so the port's ready goes no further than here
  assign in_ready = !skid_valid;
  assign advance = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Drive zero tag and data while idle, so the port never shows an unwritten value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (advance) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (in_valid) begin
        out_data <= in_data;
      end else begin
        out_data <= '0;
      end
    end
    if (!advance && in_valid && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
