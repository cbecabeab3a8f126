// Decision loop length measurement

module loop_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       finish,
  output logic       launch,
  output logic [5:0] loop_cycles
);

  logic       busy;
  logic [5:0] count;

  // Probe one transfer at a time
  assign launch = start & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      loop_cycles <= '0;
    end else begin
      if (launch) begin
        busy <= 1'b1;
        count <= 6'd1;
      end else if (busy && count != '1) begin
        count <= count + 6'd1;
      end
      if (finish) begin
        busy <= 1'b0;
        loop_cycles <= (count == '1) ? count : count + 6'd1;
      end
    end
  end

endmodule
