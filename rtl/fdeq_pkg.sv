// =============================================================================
// fdeq_pkg.sv : shared sizes, codes and latencies
// =============================================================================

package fdeq_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int INV_MULTS   = 3;                       // inversion complex multipliers, 2 or 3
  localparam int INV_II      = (INV_MULTS == 3) ? 3 : 4; // cycles between bins in the inversion
  localparam int INV_LAT     = (INV_MULTS == 3) ? 12 : 14; // inversion input to output

  localparam int LANES       = 4;
  localparam int SLOTS       = 4;
  localparam int BINS        = LANES * SLOTS;
  localparam int ONUS        = 64;
  localparam int SEQS        = 16;

  // ---------------------------------------------------------------------------
  // Latency
  // ---------------------------------------------------------------------------
  localparam int DELAY_L     = 100;                     // delay line, ingress to read
  localparam int LATENCY_D   = DELAY_L + 13;            // port to port
  localparam int LANE_HOLD   = DELAY_L + 16;            // root gate held after last ingress
  localparam int EST_LAT     = 5;                       // lane request to estimate out
  localparam int COEF_LAT    = 2;                       // lane coefficient port to bank

  // ---------------------------------------------------------------------------
  // Widths
  // ---------------------------------------------------------------------------
  localparam int IN_W        = 10;                      // ingress I or Q
  localparam int OUT_W       = 12;                      // egress I or Q
  localparam int REF_W       = 16;                      // reference I or Q
  localparam int EST_W       = 16;                      // estimate I or Q
  localparam int COEF_W      = 12;                      // coefficient I or Q
  localparam int ACC_W       = 30;                      // accumulator I or Q

  localparam int IN_BIN_W    = 4 * IN_W;                // 40
  localparam int OUT_BIN_W   = 4 * OUT_W;               // 48
  localparam int EST_WORD_W  = 8 * EST_W;               // 128
  localparam int COEF_WORD_W = 8 * COEF_W;              // 96

  // ---------------------------------------------------------------------------
  // Frame types
  // ---------------------------------------------------------------------------
  localparam logic [1:0] TYPE_OTHER   = 2'd0;
  localparam logic [1:0] TYPE_TRAIN_X = 2'd1;
  localparam logic [1:0] TYPE_TRAIN_Y = 2'd2;
  localparam logic [1:0] TYPE_PAYLOAD = 2'd3;

  // ---------------------------------------------------------------------------
  // Fixed-point shifts
  // ---------------------------------------------------------------------------
  localparam int AVG_SHIFT   = 10;                      // accumulator to estimate, plus log2(N)
  localparam int DET_SHIFT   = 16;                      // determinant to its 18-bit copy
  localparam int DET_FLOOR   = 16;                      // |det|^2 below this gives W = 0
  localparam int W_SHIFT     = 9;                       // coefficient shift base
  localparam int OUT_SHIFT   = 8;                       // egress sum to 12 bits

  // ---------------------------------------------------------------------------
  // Control registers (word addresses)
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h001;
  localparam logic [11:0] ADDR_BIST         = 12'h002;
  localparam logic [11:0] ADDR_HDR_ERR_INFO = 12'h003;
  localparam logic [11:0] ADDR_TRAINED0     = 12'h004;
  localparam logic [11:0] ADDR_TRAINED1     = 12'h005;
  localparam logic [11:0] ADDR_CTX          = 12'h100;      // 0x100 to 0x13F
  localparam logic [11:0] ADDR_TRAIN        = 12'h400;      // 0x400 to 0x5FF

  localparam logic [31:0] ID_VALUE          = 32'h4644_5131;

  localparam int STATUS_HDR_ERR   = 0;
  localparam int STATUS_SINGULAR  = 1;
  localparam int STATUS_SATURATED = 2;

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  localparam int BIST_MACROS = 20;

endpackage
