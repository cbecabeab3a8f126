// Demapper constants and bus layouts

package demap_pkg;

  // Sizing
  // LANES is 2 unless the build defines DEMAP_LANES (make LANES=1). At one lane a transfer
  // carries one RE and the block serves carriers 0 and 1.
`ifdef DEMAP_LANES
  localparam int LANES = `DEMAP_LANES;
`else
  localparam int LANES = 2;
`endif
  // The 1.2 GHz grade (make GRADE=1g2) is built with the define DEMAP_1G2. Its top registers every
  // chain's samples in a station next to their pins, so the partition's ingress takes them one
  // edge later (SMP_STATION), and its partition adds two stages to the update (UPDATE_EXTRA), two
  // so that the store's writes keep their cycle against its reads. Every other distance is the
  // 1.05 GHz block's.
`ifdef DEMAP_1G2
  localparam bit GRADE_1G2 = 1'b1;
`else
  localparam bit GRADE_1G2 = 1'b0;
`endif
  localparam int SMP_STATION = GRADE_1G2 ? 1 : 0;
  localparam int UPDATE_EXTRA = GRADE_1G2 ? 2 : 0;
  localparam int CHAINS = 4;
  localparam int CARRIERS = 4;
  localparam int SEGMENTS = 32;
  localparam int VISITS = 198;
  localparam int WORDS = 3168;
  // The estimate store holds WORDS words in 13 SRAMs at two lanes, and half as many in 7 at one.
  // STORE_CHANNEL of them face each pin channel of the SRAM cluster, and the last one faces
  // the logic.
  localparam int STORE_MACROS = LANES == 1 ? 7 : 13;
  localparam int STORE_CHANNEL = LANES == 1 ? 2 : 4;
  localparam int SCAN_ANT = 8;
  localparam int SCAN_TOP = 9;

  // Segment geometry: a carrier has 8 segments at two lanes and 16 at one lane, and an
  // estimate word holds the four subcarriers of 2 or 4 consecutive segments
  localparam int CARRIER_LSB = LANES == 1 ? 4 : 3;
  localparam int WORD_LSB = LANES == 1 ? 2 : 1;

  // Sample and estimate formats
  localparam int Y_W = 16;
  localparam int H_W = 12;
  localparam int L_W = 8;
  localparam int X_W = 10;
  localparam int W_W = 9;
  localparam int MF_FIELD_W = 20;

  // Fixed distances between the levels, in clk_core cycles
  localparam int CTL_LAG = 3;
  localparam int MF_LAG = 7;
  localparam int DEC_LAG = 7;
  localparam int ERR_LAG = 13;

  // Top-level unit latencies, in clk_core cycles
  localparam int COMB_LAT = 2;
  localparam int SLICE_LAT = 3;
  localparam int NORM_LAT = 6;
  localparam int LLR_LAT = 5;
  localparam int DMRS_LAT = 11;

  // Control word, top to partitions, one per transfer
  localparam int CTL_W = 24;

  typedef struct packed {
    logic        bank;
    logic [1:0]  carrier;
    logic        chvalid;
    logic        pilot;
    logic        first;
    logic [4:0]  segment;
    logic [11:0] addr;
    logic        valid;
  } ctl_t;

  // Configuration, top to partitions, changes only at bank boundaries and noise commits
  localparam int BANK_W = 26;
  localparam int CFG_W = 2 * BANK_W + CARRIERS * L_W;

  typedef struct packed {
    logic [L_W-1:0] q_log;
    logic [W_W-1:0] w_freq;
    logic [W_W-1:0] w_time;
  } bank_t;

  typedef struct packed {
    logic [CARRIERS-1:0][L_W-1:0] noise_log;
    bank_t                        bank1;
    bank_t                        bank0;
  } cfg_t;

  // Decision word, top to partitions, DEC_LAG cycles after the matching mf word
  localparam int DEC_W = LANES * 2 * X_W;

  typedef struct packed {
    logic signed [X_W-1:0] x_q;
    logic signed [X_W-1:0] x_i;
  } decision_t;

  // Matched filter word, partitions to top; err belongs to the transfer ERR_LAG cycles earlier
  localparam int MF_W = LANES * 4 * MF_FIELD_W;

  typedef struct packed {
    logic        [MF_FIELD_W-1:0] err;
    logic        [MF_FIELD_W-1:0] power;
    logic signed [MF_FIELD_W-1:0] mf_q;
    logic signed [MF_FIELD_W-1:0] mf_i;
  } mf_lane_t;

endpackage
