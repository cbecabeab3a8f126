// Last-update store per segment

module segment_store
  import demap_pkg::*;
(
  input  logic                          clk,
  input  logic                          write,
  input  logic [4:0]                    write_segment,
  input  logic [2*H_W+L_W-1:0]          write_data,
  input  logic [4:0]                    read_segment,
  input  logic                          read_enable,
  output logic [2*H_W+L_W-1:0]          read_data,
  input  logic [4:0]                    hold_segment,
  output logic [2*H_W+L_W-1:0]          hold_data
);

  logic [SEGMENTS-1:0][2*H_W+L_W-1:0] entries;

  // Write the latest update of the last lane
  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_segment] <= write_data;
    end
  end

  // Read for the prediction, zero on a segment's first visit
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_data <= entries[read_segment];
    end else begin
      read_data <= '0;
    end
  end

  // The latest update of a segment as it stands, for one lane's odd pilot visits
  assign hold_data = entries[hold_segment];

endmodule
