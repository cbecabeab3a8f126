// Estimate store with read-ahead and write queue

module estimate_store
  import demap_pkg::*;
(
  input  logic                 clk,
  input  logic                 data_clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 request,
  input  logic [11:0]          request_address,
  input  logic                 lookup_valid,
  input  logic [WORD_LSB-1:0]  lookup_part,
  input  logic                 lookup_time,
  output logic [LANES*32-1:0]  previous,
  input  logic                 update_valid,
  input  logic [WORD_LSB-1:0]  update_part,
  input  logic [11:0]          update_address,
  input  logic [LANES*32-1:0]  update_lanes,
  output logic                 write_pending
);

  localparam int ENTRY_W = 12 + 128;

  // A transfer takes PART_W bits of the word, the first transfer of the word the lowest
  localparam int PART_W = LANES * 32;
  localparam int HELD_W = 128 - PART_W;

  logic                        read;
  logic                        read_row;
  logic [11:0]                 read_address;
  logic [STORE_MACROS-1:0]     read_enable;
  logic [STORE_MACROS-1:0]     read_block;
  logic                        queue_valid;
  logic [ENTRY_W-1:0]          queue_head;
  logic                        next_valid;
  logic [ENTRY_W-1:0]          next_head;
  logic [11:0]                 next_address;
  logic [STORE_MACROS-1:0]     write_select;
  logic [7:0]                  write_row;
  logic [127:0]                write_data;
  logic                        write;
  logic [STORE_MACROS-1:0]     enable;
  logic [STORE_MACROS-1:0]     write_enable;
  logic [7:0]                  row;
  logic [STORE_MACROS-1:0][127:0] read_data;
  logic [STORE_MACROS-1:0]     read_select;
  logic [3:0][127:0]           group_word;
  logic [127:0]                read_word;
  logic [HELD_W-1:0]           upper_half;
  logic [(1<<WORD_LSB)-1:0][PART_W-1:0] held_parts;
  logic [HELD_W-1:0]           even_half;
  logic                        push;

  // Take the read request at the port, beside the control register
  // The request is decoded into one enable and one blocking copy per macro, so that
  // no single register drives the macros, the row select and the queue. The copies
  // and the head decode take no reset, because their inputs are already idle during
  // a reset and a reset on them overloaded the partition's reset input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read <= 1'b0;
    end else begin
      read <= request;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= request_address;
    read_row <= request;
    for (int i = 0; i < STORE_MACROS; i++) begin
      read_enable[i] <= request && (request_address[11:8] == 4'(i));
      read_block[i] <= request;
    end
  end

  // Decode the queue head one cycle ahead
  assign next_address = next_head[ENTRY_W-1:128];

  always_ff @(posedge clk) begin
    write_row <= next_address[7:0];
    for (int i = 0; i < STORE_MACROS; i++) begin
      write_select[i] <= next_valid && (next_address[11:8] == 4'(i));
    end
  end

  assign write_data = queue_head[127:0];

  // Reads win, a queued write takes any other cycle
  assign write = queue_valid & ~read;
  assign row = read_row ? read_address[7:0] : write_row;

  for (genvar i = 0; i < STORE_MACROS; i++) begin : gen_store
    assign write_enable[i] = write_select[i] & ~read_block[i];
    assign enable[i] = read_enable[i] | write_enable[i];

    sram_256x128 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .ce    (enable[i]),
      .we    (write_enable[i]),
      .addr  (row),
      .wdata (write_data),
      .rdata (read_data[i])
    );
  end

  // Select the macro read in the previous cycle
  always_ff @(posedge data_clk) begin
    for (int i = 0; i < STORE_MACROS; i++) begin
      read_select[i] <= read_address[11:8] == 4'(i);
    end
  end

  // Merge the read data channel by channel before the final OR
  // The STORE_CHANNEL macros of each group face one channel of the SRAM cluster and the last
  // macro faces the logic, so each group's selection stays in its own channel and no bit
  // crosses between channels before it is narrowed to one word.
  for (genvar g = 0; g < 3; g++) begin : gen_channel
    store_read_group #(
      .SIZE (STORE_CHANNEL)
    ) u_read_group (
      .read_data (read_data[STORE_CHANNEL*g +: STORE_CHANNEL]),
      .select    (read_select[STORE_CHANNEL*g +: STORE_CHANNEL]),
      .word      (group_word[g])
    );
  end

  store_read_group #(
    .SIZE (1)
  ) u_read_last (
    .read_data (read_data[STORE_MACROS-1 +: 1]),
    .select    (read_select[STORE_MACROS-1 +: 1]),
    .word      (group_word[3])
  );

  assign read_word = group_word[0] | group_word[1] | group_word[2] | group_word[3];

  // Hand the first part on at once and keep the rest for the next transfers, indexed by part
  // Zero the word when the carrier has no valid estimate yet, so the prediction's
  // multipliers start from registers and an unwritten word never reaches them.
  assign held_parts = {upper_half, PART_W'(0)};

  always_ff @(posedge data_clk) begin
    if (!lookup_time) begin
      previous <= '0;
    end else if (lookup_part != '0) begin
      previous <= held_parts[lookup_part];
    end else begin
      previous <= read_word[PART_W-1:0];
    end
    if (lookup_valid && lookup_part == '0) begin
      upper_half <= read_word[127:PART_W];
    end
  end

  // Assemble the word from the updates of its transfers
  // At one lane each of the three held parts has its own constant slice, because one RTL reader
  // kept only part 0 of the slice indexed by update_part. The two-lane form is release 1.2's.
  if (WORD_LSB == 1) begin : gen_two_parts
    always_ff @(posedge data_clk) begin
      if (update_valid && update_part != '1) begin
        even_half[PART_W * int'(update_part) +: PART_W] <= update_lanes;
      end
    end
  end else begin : gen_four_parts
    always_ff @(posedge data_clk) begin
      for (int part = 0; part < (1 << WORD_LSB) - 1; part++) begin
        if (update_valid && update_part == WORD_LSB'(part)) begin
          even_half[PART_W * part +: PART_W] <= update_lanes;
        end
      end
    end
  end

  assign push = update_valid & (update_part == '1);

  write_queue #(
    .WIDTH (ENTRY_W)
  ) u_write_queue (
    .clk        (clk),
    .data_clk   (data_clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  ({update_address, update_lanes, even_half}),
    .pop        (write),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .next_valid (next_valid),
    .next_data  (next_head)
  );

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

  single_access: assert property (@(posedge clk) disable iff (!reset_seen) $onehot0(enable));
  head_decoded: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    write_select == (queue_valid ? STORE_MACROS'(1) << queue_head[ENTRY_W-1:136] : '0));
`endif

  assign write_pending = queue_valid;

endmodule
