// Echo canceller package

package apec_pkg;

  // sizing
  localparam int FILTER_LANES = 2;
  localparam int TAPS = 128;
  localparam int TX_PORTS = 3;
  localparam int RX_PORTS = 4;
  localparam int FILTER_SLOTS = TAPS / FILTER_LANES;
  localparam int REACH_SLOTS = 4;
  localparam int WRITE_SLOTS = 8;
  localparam int PASS_SLOTS = REACH_SLOTS + FILTER_SLOTS + WRITE_SLOTS;
  localparam int SAMPLE_CYCLES = PASS_SLOTS + 4;
  localparam int BLOCK_SAMPLES = 8;
  localparam int UPDATE_CYCLES = BLOCK_SAMPLES * SAMPLE_CYCLES;
  localparam int TAP_WORDS = 64;
  localparam int HISTORY_WORDS = 256;

  // sample and residual formats
  localparam int SAMPLE_WIDTH = 12;
  localparam int TAP_WIDTH = 32;
  localparam int COEF_WIDTH = 18;
  localparam int ACC_WIDTH = 40;
  localparam int RESIDUAL_WIDTH = 16;
  localparam int RESIDUAL_SHIFT = 13;

  // step size and regularization
  localparam int MU_WIDTH = 6;
  localparam int MU_FRAC = 5;
  localparam int MU_MAX = 12;
  localparam int DELTA_WIDTH = 32;
  localparam int DELTA_MIN = 16;
  localparam int DELTA_FLOOR_SHIFT = 6;

  // solver and step vector
  localparam int LAG_WIDTH = 34;
  localparam int SOLVER_WIDTH = 24;
  localparam int SOLVER_FRAC = 15;
  localparam int EXPONENT_WIDTH = 6;
  localparam int Q_WIDTH = 24;
  localparam int UPDATE_SHIFT = 12;
  localparam int SOLVER_WORDS = 11;
  localparam int SOLVER_DEADLINE = 200;

  // receive FIFO
  localparam int FIFO_DEPTH = 8;
  localparam int LOST_WIDTH = 10;

  // scan
  localparam int CHANNEL_SCAN_CHAINS = 4;
  localparam int SPINE_CORE_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = RX_PORTS * CHANNEL_SCAN_CHAINS + SPINE_CORE_SCAN_CHAINS + 1;

  // regressor bus slot codes
  typedef enum logic [2:0] {
    SLOT_IDLE     = 3'd0,
    SLOT_HEAD     = 3'd1,
    SLOT_REACH    = 3'd2,
    SLOT_FILTER   = 3'd3,
    SLOT_LAST     = 3'd4,
    SLOT_LAST_END = 3'd5,
    SLOT_WRITE    = 3'd6,
    SLOT_ZERO     = 3'd7
  } slot_t;

  // HEAD word fields
  localparam int HEAD_SWAP_BIT = 5;
  localparam int HEAD_ACTIVE_BIT = 4;

  // configuration register addresses
  localparam logic [3:0] CONFIG_STEP = 4'd0;
  localparam logic [3:0] CONFIG_DELTA = 4'd1;
  localparam logic [3:0] CONFIG_ENABLE = 4'd2;
  localparam logic [3:0] CONFIG_CLEAR = 4'd3;

  localparam logic [MU_WIDTH-1:0] STEP_RESET = 6'd8;
  localparam logic [DELTA_WIDTH-1:0] DELTA_RESET = 32'd4096;

endpackage
