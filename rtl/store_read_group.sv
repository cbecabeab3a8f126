// Read selection of the SRAMs that face one channel

module store_read_group #(
  parameter int SIZE = 4
) (
  input  logic [SIZE-1:0][127:0] read_data,
  input  logic [SIZE-1:0]        select,
  output logic [127:0]           word
);

  always_comb begin
    word = '0;
    for (int i = 0; i < SIZE; i++) begin
      word = word | ({128{select[i]}} & read_data[i]);
    end
  end

endmodule
