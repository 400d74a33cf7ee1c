// =============================================================================
// posadas_pkg.sv             Shared sizes and field layouts
// =============================================================================

package posadas_pkg;

  // Build options
  localparam int LANES         = 2;

  // Cluster builder
  localparam int ENTRIES       = 32;
  localparam int ENTRY_BITS    = 5;
  localparam int WORDS_PER_ENTRY = 32;
  localparam int FILL_BITS     = 6;

  // Pixel store
  localparam int PIX_BANKS     = 4;
  localparam int PIX_ROWS      = 256;
  localparam int PIX_ROW_BITS  = 8;

  // Histogram
  localparam int HIST_BANKS    = 8;
  localparam int HIST_ROWS     = 512;
  localparam int HIST_ROW_BITS = 9;
  localparam int HIST_BINS     = 4096;
  localparam int TOF_EDGES     = 16;

  // Histogram bank operations
  localparam logic [1:0] HIST_OP_UPDATE = 2'd0;
  localparam logic [1:0] HIST_OP_READ   = 2'd1;
  localparam logic [1:0] HIST_OP_CLEAR  = 2'd2;
  localparam logic [1:0] HIST_OP_SWEEP  = 2'd3;

  // Configuration
  localparam int OFFSET_ENTRIES = 64;
  localparam int WINDOW_BITS    = 12;
  localparam int TOA_BITS       = 20;

  // Hit word
  localparam int HIT_W         = 48;
  localparam int HIT_COL_HI    = 47;
  localparam int HIT_COL_LO    = 40;
  localparam int HIT_ROW_HI    = 39;
  localparam int HIT_ROW_LO    = 32;
  localparam int HIT_TOA_HI    = 31;
  localparam int HIT_TOA_LO    = 12;
  localparam int HIT_TOT_HI    = 11;
  localparam int HIT_TOT_LO    = 2;
  localparam int HIT_FLAGS_HI  = 1;
  localparam int HIT_FLAGS_LO  = 0;

  // Pixel store word
  localparam int PW_COL_HI     = 7;
  localparam int PW_COL_LO     = 0;
  localparam int PW_ROW_HI     = 15;
  localparam int PW_ROW_LO     = 8;
  localparam int PW_TOT_HI     = 25;
  localparam int PW_TOT_LO     = 16;
  localparam int PW_FLAGS_HI   = 27;
  localparam int PW_FLAGS_LO   = 26;

  // Event word
  localparam int EVENT_W       = 64;
  localparam int EV_X_HI       = 63;
  localparam int EV_X_LO       = 52;
  localparam int EV_Y_HI       = 51;
  localparam int EV_Y_LO       = 40;
  localparam int EV_TOA_HI     = 39;
  localparam int EV_TOA_LO     = 20;
  localparam int EV_COUNT_HI   = 19;
  localparam int EV_COUNT_LO   = 10;
  localparam int EV_ASYM_HI    = 9;
  localparam int EV_ASYM_LO    = 4;
  localparam int EV_FLAGS_HI   = 3;
  localparam int EV_FLAGS_LO   = 2;
  localparam int EV_STATUS_HI  = 1;
  localparam int EV_STATUS_LO  = 0;

  // Event status bits
  localparam int STATUS_OVERFLOW   = 0;
  localparam int STATUS_DEGENERATE = 1;

  // Cluster descriptor
  localparam int DESC_W        = ENTRIES + TOA_BITS + 1;
  localparam int DESC_MASK_LO  = 0;
  localparam int DESC_TOA_LO   = ENTRIES;
  localparam int DESC_OVERFLOW = ENTRIES + TOA_BITS;

  // Fill read port word: fill [5:0], start bank [7:6]
  localparam int FILL_FIELD_W  = 8;
  localparam int FILL_START_LO = 6;

  // Register map (byte addresses)
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_TICK        = 12'h00C;
  localparam logic [11:0] REG_WINDOW      = 12'h010;
  localparam logic [11:0] REG_MARGIN      = 12'h014;
  localparam logic [11:0] REG_TIME        = 12'h018;
  localparam logic [11:0] REG_TIME_ADJUST = 12'h01C;
  localparam logic [11:0] REG_CAPTURE_TOA = 12'h020;
  localparam logic [11:0] REG_CAPTURE_TIME= 12'h024;
  localparam logic [11:0] REG_TILE        = 12'h028;
  localparam logic [11:0] REG_T0_LATEST   = 12'h02C;
  localparam logic [11:0] REG_T0_PREVIOUS = 12'h030;
  localparam logic [11:0] REG_TOF_EDGE    = 12'h040;
  localparam logic [11:0] REG_HITS        = 12'h080;
  localparam logic [11:0] REG_EVENTS      = 12'h084;
  localparam logic [11:0] REG_OVERFLOWS   = 12'h088;
  localparam logic [11:0] REG_BINNED      = 12'h08C;
  localparam logic [11:0] REG_UNBINNED    = 12'h090;
  localparam logic [11:0] REG_OFFSET      = 12'h100;

  localparam logic [31:0] ID_VALUE        = 32'h5043_0100;

  // Reset values
  localparam logic [2:0]  TICK_RESET      = 3'd4;
  localparam logic [11:0] WINDOW_RESET    = 12'd8;
  localparam logic [11:0] MARGIN_RESET    = 12'd16;

endpackage
