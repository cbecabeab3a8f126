// PUSCH DMRS generator

module dmrs_generator
  import demap_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        valid,
  input  logic                        symbol_start,
  input  logic [3:0]                  symbol,
  input  logic [6:0]                  slot,
  input  logic [4:0]                  segment,
  input  logic [7:0]                  visit,
  input  logic [15:0]                 n_id,
  input  logic                        n_scid,
  input  logic [CARRIERS-1:0][8:0]    first_crb,
  output logic [1:0]                  dmrs
);

  typedef logic [30:0]        gf_vector_t;
  typedef gf_vector_t [30:0]  gf_matrix_t;

  localparam gf_vector_t X1_TAPS = 31'h0000_0009;
  localparam gf_vector_t X2_TAPS = 31'h0000_000f;
  localparam int unsigned OFFSET = 1600;
  localparam int unsigned CRB_STEP = 12;
  // Gold steps from one segment's start to the next: 198 reference elements at two lanes,
  // 99 at one lane, where a segment holds 198 subcarriers
  localparam int unsigned SEGMENT_STEP = LANES == 1 ? 198 : 396;
  localparam int SEGMENT_STARTS = 1 << CARRIER_LSB;

  // GF(2) matrix helpers, row i giving state bit i
  function automatic gf_vector_t gf_apply(gf_matrix_t matrix, gf_vector_t state);
    gf_vector_t result;
    for (int i = 0; i < 31; i++) begin
      result[i] = ^(matrix[i] & state);
    end
    return result;
  endfunction

  function automatic gf_matrix_t gf_multiply(gf_matrix_t left, gf_matrix_t right);
    gf_matrix_t result;
    for (int i = 0; i < 31; i++) begin
      result[i] = '0;
      for (int j = 0; j < 31; j++) begin
        if (left[i][j]) begin
          result[i] = result[i] ^ right[j];
        end
      end
    end
    return result;
  endfunction

  function automatic gf_matrix_t gf_jump(gf_vector_t taps, int unsigned steps);
    gf_matrix_t result;
    gf_matrix_t square;
    for (int i = 0; i < 31; i++) begin
      result[i] = gf_vector_t'(1) << i;
      square[i] = i < 30 ? gf_vector_t'(1) << (i + 1) : taps;
    end
    for (int b = 0; b < 13; b++) begin
      if (steps[b]) begin
        result = gf_multiply(result, square);
      end
      square = gf_multiply(square, square);
    end
    return result;
  endfunction

  // Advance a state by two steps
  function automatic gf_vector_t advance(gf_vector_t state, gf_vector_t taps);
    gf_vector_t result;
    result = state >> 2;
    result[29] = ^(state & taps);
    result[30] = ^((state >> 1) & taps);
    return result;
  endfunction

  // Start of x1 for each segment of a carrier, before the CRB offset
  typedef gf_vector_t [SEGMENT_STARTS-1:0] start_table_t;

  function automatic start_table_t x1_starts();
    start_table_t table_out;
    for (int j = 0; j < SEGMENT_STARTS; j++) begin
      table_out[j] = gf_apply(gf_jump(X1_TAPS, OFFSET + SEGMENT_STEP * j), gf_vector_t'(1));
    end
    return table_out;
  endfunction

  localparam start_table_t X1_START = x1_starts();

  // Jumps by 12 * 2^b for each CRB bit
  typedef gf_matrix_t [8:0] crb_table_t;

  function automatic crb_table_t crb_jumps(gf_vector_t taps);
    crb_table_t table_out;
    for (int b = 0; b < 9; b++) begin
      table_out[b] = gf_jump(taps, CRB_STEP << b);
    end
    return table_out;
  endfunction

  localparam crb_table_t X1_CRB = crb_jumps(X1_TAPS);
  localparam crb_table_t X2_CRB = crb_jumps(X2_TAPS);
  localparam gf_matrix_t X2_OFFSET = gf_jump(X2_TAPS, OFFSET);
  localparam gf_matrix_t X2_OFFSET_CRB = gf_jump(X2_TAPS, OFFSET + CRB_STEP);
  localparam gf_matrix_t X2_SEGMENT_1 = gf_jump(X2_TAPS, SEGMENT_STEP);
  localparam gf_matrix_t X2_SEGMENT_2 = gf_jump(X2_TAPS, 2 * SEGMENT_STEP);
  localparam gf_matrix_t X2_SEGMENT_4 = gf_jump(X2_TAPS, 4 * SEGMENT_STEP);
  localparam gf_matrix_t X2_SEGMENT_8 = gf_jump(X2_TAPS, 8 * SEGMENT_STEP);
  localparam gf_matrix_t X2_SEGMENT_12 = gf_jump(X2_TAPS, 12 * SEGMENT_STEP);

  localparam int LAST = DMRS_LAT - 1;

  logic [LAST:1]              busy;
  logic [LAST:1]              restart;
  logic [LAST:1][4:0]         stage_segment;
  logic [LAST:2][8:0]         stage_crb;
  logic                       start_1;
  logic [10:0]                symbol_index;
  logic [15:0]                id;
  logic                       scid;
  logic [CARRIERS-1:0][8:0]   crb;
  gf_vector_t                 c_init;
  gf_vector_t [LAST:3]        x2_jump;
  gf_vector_t [LAST:6]        x1_jump;
  logic [61:0]                state_store [SEGMENTS];

  // Visits that step the state: every visit at two lanes, the odd ones at one lane, where
  // only even subcarriers (even visits) take a reference element
  logic [LAST:1] step;

  if (LANES == 1) begin : gen_one_lane
    logic [LAST:1] odd;

    always_ff @(posedge clk) begin
      odd <= {odd[LAST-1:1], visit[0]};
    end

    assign step = odd;
  end else begin : gen_two_lanes
    assign step = '1;
  end

  // Track transfers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      start_1 <= 1'b0;
    end else begin
      busy <= {busy[LAST-1:1], valid};
      start_1 <= valid && symbol_start;
    end
    restart <= {restart[LAST-1:1], visit == '0};
    stage_segment <= {stage_segment[LAST-1:1], segment};
    stage_crb <= {stage_crb[LAST-1:2], crb[2'(stage_segment[1] >> CARRIER_LSB)]};
  end

  // Capture the symbol context and form c_init
  always_ff @(posedge clk) begin
    if (valid && symbol_start) begin
      symbol_index <= 11'd14 * 11'(slot) + 11'(symbol) + 11'd1;
      id <= n_id;
      scid <= n_scid;
      crb <= first_crb;
    end
    if (start_1) begin
      c_init <= {14'(14'(symbol_index) * {id[12:0], 1'b1}), id, scid};
    end
  end

  // Jump x2 by 1600 and the CRB offset
  always_ff @(posedge clk) begin
    gf_vector_t base;
    base = stage_crb[2][0] ? gf_apply(X2_OFFSET_CRB, c_init) : gf_apply(X2_OFFSET, c_init);
    x2_jump[3] <= stage_crb[2][1] ? gf_apply(X2_CRB[1], base) : base;
    for (int s = 4; s <= 6; s++) begin
      gf_vector_t partial;
      partial = stage_crb[s-1][2*s-6] ? gf_apply(X2_CRB[2*s-6], x2_jump[s-1]) : x2_jump[s-1];
      x2_jump[s] <= stage_crb[s-1][2*s-5] ? gf_apply(X2_CRB[2*s-5], partial) : partial;
    end
    x2_jump[7] <= stage_crb[6][8] ? gf_apply(X2_CRB[8], x2_jump[6]) : x2_jump[6];

    // Jump x2 by the segment offset
    x2_jump[8] <= stage_segment[7][0] ? gf_apply(X2_SEGMENT_1, x2_jump[7]) : x2_jump[7];
    x2_jump[9] <= stage_segment[8][1] ? gf_apply(X2_SEGMENT_2, x2_jump[8]) : x2_jump[8];
    if (LANES == 1) begin
      case (stage_segment[9][3:2])
        2'd0: x2_jump[10] <= x2_jump[9];
        2'd1: x2_jump[10] <= gf_apply(X2_SEGMENT_4, x2_jump[9]);
        2'd2: x2_jump[10] <= gf_apply(X2_SEGMENT_8, x2_jump[9]);
        default: x2_jump[10] <= gf_apply(X2_SEGMENT_12, x2_jump[9]);
      endcase
    end else begin
      x2_jump[10] <= stage_segment[9][2] ? gf_apply(X2_SEGMENT_4, x2_jump[9]) : x2_jump[9];
    end
  end

  // Jump x1 from its segment start by the CRB offset
  always_ff @(posedge clk) begin
    gf_vector_t partial;
    partial = X1_START[stage_segment[5][CARRIER_LSB-1:0]];
    partial = stage_crb[5][0] ? gf_apply(X1_CRB[0], partial) : partial;
    x1_jump[6] <= stage_crb[5][1] ? gf_apply(X1_CRB[1], partial) : partial;
    for (int s = 7; s <= 9; s++) begin
      partial = stage_crb[s-1][2*s-12] ? gf_apply(X1_CRB[2*s-12], x1_jump[s-1]) : x1_jump[s-1];
      x1_jump[s] <= stage_crb[s-1][2*s-11] ? gf_apply(X1_CRB[2*s-11], partial) : partial;
    end
    x1_jump[10] <= stage_crb[9][8] ? gf_apply(X1_CRB[8], x1_jump[9]) : x1_jump[9];
  end

  // Read the segment state, emit two bits and store the state two steps on
  // Visit 0 takes the fresh jump. Later visits read the store, which their segment wrote at least 32 cycles earlier.
  always_ff @(posedge clk) begin
    gf_vector_t x1;
    gf_vector_t x2;
    if (restart[LAST]) begin
      x1 = x1_jump[LAST];
      x2 = x2_jump[LAST];
    end else begin
      {x2, x1} = state_store[stage_segment[LAST]];
    end
    if (busy[LAST] && step[LAST]) begin
      state_store[stage_segment[LAST]] <= {advance(x2, X2_TAPS), advance(x1, X1_TAPS)};
    end else if (busy[LAST]) begin
      state_store[stage_segment[LAST]] <= {x2, x1};
    end
    if (!rst_n) begin
      dmrs <= '0;
    end else begin
      dmrs <= busy[LAST] ? {x1[1] ^ x2[1], x1[0] ^ x2[0]} : 2'b00;
    end
  end

endmodule
