// LLR elastic buffer

module llr_buffer
  import demap_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic [3:0]   in_symbol,
  input  logic [2:0]   in_slot,
  input  logic         in_pilot,
  input  logic [LANES*64-1:0] in_llr,
  input  logic         clear_overflow,
  input  logic         port_pass,
  output logic [15:0]  drops,
  output logic         overflow,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_tag,
  input  logic         out_ready
);

  localparam int TRANSFER_W = LANES * 64;
  // A row holds 8 REs: four transfers at two lanes, eight at one lane
  localparam int PER_ROW = 8 / LANES;
  localparam int IDX_W = $clog2(PER_ROW);
  localparam int CAPACITY = 256 * PER_ROW;
  localparam int STORED_W = $clog2(CAPACITY) + 1;
  localparam int HEADERS = 4;
  localparam int BYPASS = 2;

  // Input register
  logic         i_valid;
  logic         i_start;
  logic [3:0]   i_symbol;
  logic [2:0]   i_slot;
  logic         i_pilot;
  logic [TRANSFER_W-1:0] i_llr;

  // Occupancy
  logic [STORED_W-1:0] stored;
  logic         pass_q;
  logic         room;
  logic         dropping;
  logic         keep;
  logic         drop;

  // Headers
  logic [HEADERS-1:0]           hd_valid;
  logic [HEADERS-1:0]           hd_closed;
  logic [HEADERS-1:0][12:0]     hd_count;
  logic [HEADERS-1:0][3:0]      hd_symbol;
  logic [HEADERS-1:0][2:0]      hd_slot;
  logic [HEADERS-1:0][3:0]      hd_pilot;
  logic [1:0]                   hd_tail;
  logic [1:0]                   hd_newest;
  logic [2:0]                   hd_used;
  logic [1:0]                   hd_head;
  logic [12:0]                  hd_sent;
  logic [12:0]                  in_index;

  // Bypass FIFO
  logic [BYPASS-1:0][TRANSFER_W-1:0] byp_data;
  logic                         byp_rd;
  logic                         byp_wr;
  logic [1:0]                   byp_count;
  logic                         to_bypass;

  // Packing register and SRAM rows
  logic [PER_ROW-1:0][TRANSFER_W-1:0] pk_data;
  logic [IDX_W-1:0]             pk_w;
  logic [IDX_W-1:0]             pk_r;
  logic                         wr_pending;
  logic                         wr_pending_ram;
  logic                         wr_pending_out;
  logic [IDX_W-1:0]             next_skip;
  logic [7:0]                   wr_row;
  logic [7:0]                   rd_row;
  logic [8:0]                   rows;
  logic                         rd_issue;
  logic                         rd_inflight;
  logic [IDX_W-1:0]             rd_skip;
  logic                         backlog_empty;
  logic                         ram_ce;
  logic                         ram_we;
  logic [7:0]                   ram_addr;
  logic [3:0][127:0]            ram_rdata;
  logic [3:0][127:0]            ram_wdata;

  // Row buffers
  logic [1:0][PER_ROW-1:0][TRANSFER_W-1:0] rb_data;
  logic [1:0][IDX_W-1:0]        rb_next;
  logic                         rb_head;
  logic [1:0]                   rb_count;
  logic                         rb_tail;

  // Output side
  logic                         o_free;
  logic                         src_byp;
  logic                         src_rb;
  logic                         src_pk;
  logic                         take;
  logic                         skip_head;
  logic [1:0]                   eff;
  logic [12:0]                  n;
  logic                         eff_done;
  logic [1:0]                   pops;
  logic [TRANSFER_W-1:0]        take_data;
  logic [15:0]                  take_tag;
  logic [1:0]                   take_carrier;

  // Register the input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
    end else begin
      i_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    i_start <= in_start;
    i_symbol <= in_symbol;
    i_slot <= in_slot;
    i_pilot <= in_pilot;
    i_llr <= in_llr;
  end

  // Decide keep or drop
  // The port handshake is registered before it reaches the count, so the count
  // lags the port by one cycle and the lag is taken off here.
  assign room = (stored - STORED_W'(pass_q)) < STORED_W'(CAPACITY);
  assign keep = i_valid && room && (i_start ? (hd_used != 3'(HEADERS)) : !dropping);
  assign drop = i_valid && !keep;
  assign hd_newest = hd_tail - 1'b1;
  assign in_index = hd_count[hd_newest];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      pass_q <= 1'b0;
      dropping <= 1'b0;
      overflow <= 1'b0;
    end else begin
      pass_q <= port_pass;
      stored <= stored + STORED_W'(keep) - STORED_W'(pass_q);
      if (i_valid) begin
        dropping <= drop;
      end
      if (drop) begin
        overflow <= 1'b1;
      end else if (clear_overflow) begin
        overflow <= 1'b0;
      end
    end
  end

  // Count drops, holding at the top count
  // The overflow clear restarts the count through the reset term, so it wins over a drop in
  // the same cycle, where the flag above lets the drop win.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_overflow) begin
      drops <= '0;
    end else if (drop && drops != '1) begin
      drops <= drops + 1'b1;
    end
  end

  // Pick the output source
  assign backlog_empty = (rows == '0) && !wr_pending_out && !rd_inflight && (rb_count == '0) && (pk_r == pk_w);
  assign o_free = !out_valid || out_ready;
  assign src_byp = (byp_count != '0);
  assign src_rb = !src_byp && (rb_count != '0);
  assign src_pk = !src_byp && !src_rb && (rows == '0) && !wr_pending_out && !rd_inflight && (pk_r != pk_w);
  assign take = o_free && (src_byp || src_rb || src_pk);
  assign to_bypass = backlog_empty && ((byp_count != 2'(BYPASS)) || (take && src_byp));

  always_comb begin
    if (src_byp) begin
      take_data = byp_data[byp_rd];
    end else if (src_rb) begin
      take_data = rb_data[rb_head][rb_next[rb_head]];
    end else begin
      take_data = pk_data[pk_r];
    end
  end

  // Rebuild the tag
  // A head whose symbol is closed and fully sent is passed over in the same
  // cycle, so the next symbol's first transfer costs no bubble.
  assign skip_head = hd_valid[hd_head] && hd_closed[hd_head] && (hd_sent == hd_count[hd_head]);
  assign eff = skip_head ? hd_head + 1'b1 : hd_head;
  assign n = skip_head ? '0 : hd_sent;
  assign eff_done = hd_closed[eff] && ((n + 1'b1) == hd_count[eff]);
  assign take_carrier = 2'(n[4:0] >> CARRIER_LSB);
  assign take_tag = {hd_slot[eff], (n == '0), take_carrier, hd_symbol[eff], hd_pilot[eff][take_carrier], n[4:0]};
  assign pops = 2'(skip_head) + 2'(take && eff_done);

  // Keep the headers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd_valid <= '0;
      hd_tail <= '0;
      hd_used <= '0;
      hd_head <= '0;
      hd_sent <= '0;
    end else begin
      if (skip_head) begin
        hd_valid[hd_head] <= 1'b0;
      end
      if (take) begin
        if (eff_done) begin
          hd_valid[eff] <= 1'b0;
          hd_head <= eff + 1'b1;
          hd_sent <= '0;
        end else begin
          hd_head <= eff;
          hd_sent <= n + 1'b1;
        end
      end else if (skip_head) begin
        hd_head <= eff;
        hd_sent <= '0;
      end
      if (keep && i_start) begin
        hd_valid[hd_tail] <= 1'b1;
        hd_tail <= hd_tail + 1'b1;
      end
      hd_used <= hd_used + 3'(keep && i_start) - 3'(pops);
    end
  end

  always_ff @(posedge clk) begin
    if (i_valid && (i_start || drop)) begin
      hd_closed[hd_newest] <= 1'b1;
    end
    if (keep && i_start) begin
      hd_closed[hd_tail] <= 1'b0;
      hd_count[hd_tail] <= 13'd1;
      hd_symbol[hd_tail] <= i_symbol;
      hd_slot[hd_tail] <= i_slot;
      hd_pilot[hd_tail] <= {3'b000, i_pilot};
    end else if (keep) begin
      hd_count[hd_newest] <= in_index + 1'b1;
      if (in_index[12:5] == '0 && in_index[CARRIER_LSB-1:0] == '0) begin
        hd_pilot[hd_newest][2'(in_index[4:0] >> CARRIER_LSB)] <= i_pilot;
      end
      if (in_index == 13'(SEGMENTS * VISITS - 1)) begin
        hd_closed[hd_newest] <= 1'b1;
      end
    end
  end

  // Bypass FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byp_rd <= 1'b0;
      byp_wr <= 1'b0;
      byp_count <= '0;
    end else begin
      if (keep && to_bypass) begin
        byp_wr <= !byp_wr;
      end
      if (take && src_byp) begin
        byp_rd <= !byp_rd;
      end
      byp_count <= byp_count + 2'(keep && to_bypass) - 2'(take && src_byp);
    end
  end

  always_ff @(posedge clk) begin
    if (keep && to_bypass) begin
      byp_data[byp_wr] <= i_llr;
    end
  end

  // Pack the backlog into rows
  // A row that fills after part of it was sent from the packing register is
  // still written whole, and the read side skips the part already sent.
  // The write flag is held three times, for the row counters, the SRAM pins and
  // the output side, because one register could not drive all of them in time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_w <= '0;
      pk_r <= '0;
      wr_pending <= 1'b0;
      wr_pending_ram <= 1'b0;
      wr_pending_out <= 1'b0;
      next_skip <= '0;
    end else begin
      wr_pending <= keep && !to_bypass && (pk_w == '1);
      wr_pending_ram <= keep && !to_bypass && (pk_w == '1);
      wr_pending_out <= keep && !to_bypass && (pk_w == '1);
      if (keep && !to_bypass && (pk_w == '1)) begin
        pk_w <= '0;
        pk_r <= '0;
        next_skip <= pk_r + IDX_W'(take && src_pk);
      end else begin
        if (keep && !to_bypass) begin
          pk_w <= pk_w + 1'b1;
        end
        if (take && src_pk) begin
          pk_r <= pk_r + 1'b1;
        end
        if (rd_issue) begin
          next_skip <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep && !to_bypass) begin
      pk_data[pk_w] <= i_llr;
    end
  end

  // Write full rows, read rows ahead of the output
  assign rd_issue = !wr_pending && (rows != '0) && ((2'(rd_inflight) + rb_count) < 2'd2);
  assign ram_ce = wr_pending_ram || rd_issue;
  assign ram_we = wr_pending_ram;
  assign ram_addr = wr_pending_ram ? wr_row : rd_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_row <= '0;
      rd_row <= '0;
      rows <= '0;
      rd_inflight <= 1'b0;
    end else begin
      rd_inflight <= rd_issue;
      if (wr_pending) begin
        wr_row <= wr_row + 1'b1;
        rows <= rows + 1'b1;
      end else if (rd_issue) begin
        rd_row <= rd_row + 1'b1;
        rows <= rows - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      rd_skip <= next_skip;
    end
  end

  assign ram_wdata = pk_data;

  for (genvar k = 0; k < 4; k++) begin : g_ram
    sram_256x128 u_buf (
      .clk         (clk),
      .test_enable (test_enable),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata[k]),
      .rdata (ram_rdata[k])
    );
  end

  // Take read rows into the row buffers
  assign rb_tail = rb_head ^ (rb_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_head <= 1'b0;
      rb_count <= '0;
    end else begin
      if (take && src_rb && (rb_next[rb_head] == '1)) begin
        rb_head <= !rb_head;
      end
      rb_count <= rb_count + 2'(rd_inflight) - 2'(take && src_rb && (rb_next[rb_head] == '1));
    end
  end

  always_ff @(posedge clk) begin
    if (rd_inflight) begin
      rb_data[rb_tail] <= ram_rdata;
      rb_next[rb_tail] <= rd_skip;
    end
    if (take && src_rb) begin
      rb_next[rb_head] <= rb_next[rb_head] + 1'b1;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_data <= 128'(take_data);
      out_tag <= take_tag;
    end
  end

endmodule
