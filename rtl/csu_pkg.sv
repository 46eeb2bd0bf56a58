// Shared sizes, field positions and codes of the splitting unit.
package csu_pkg;

  // SIZING
  localparam int LANES = 4;              // correlator lanes, 4 or 8

  // MAP AND PROFILES
  localparam int MAX_ROWS  = 8;
  localparam int MAX_COLS  = 16;
  localparam int PIX_W     = 8;
  localparam int PROF_X_W  = 11;         // column sums of 8 rows
  localparam int PROF_Y_W  = 12;         // row sums of 16 columns
  localparam int ENERGY_W  = 27;

  // TEMPLATES AND ARITHMETIC
  localparam int TSAMPLES  = 16;
  localparam int NORM_W    = 20;
  localparam int CORR_W    = 24;
  localparam int CROSS_W   = 20;
  localparam int NUM_W     = 70;
  localparam int DET_W     = 40;
  localparam int AMPN_W    = 45;         // signed amplitude numerators
  localparam int MANT_W    = 16;
  localparam int NUM_EXP_W = 6;
  localparam int DET_EXP_W = 5;
  localparam int AMP_EXP_W = 5;
  localparam int WIDE_W    = 32;         // mantissas for the final choice and the cut
  localparam int NUM_WEXP_W = 6;
  localparam int DET_WEXP_W = 4;
  localparam int THRESH_W  = 28;
  localparam int MARGIN_W  = 16;
  localparam int POS_X_W   = 6;          // quarter pixels, 0 to 63
  localparam int POS_Y_W   = 5;          // quarter pixels, 0 to 31

  // ENGINE
  localparam int SLOTS     = 16;
  localparam int WORD_W    = 64;
  localparam int CYCLES_W  = 9;

  // PACKET TYPES
  localparam logic [3:0] TYPE_NULL    = 4'd0;
  localparam logic [3:0] TYPE_CLUSTER = 4'd1;
  localparam logic [3:0] TYPE_CONFIG  = 4'd2;

  // CONFIGURATION TARGETS AND SELECTS
  localparam logic [1:0] SEL_TEMPLATE = 2'd0;
  localparam logic [1:0] SEL_NORM     = 2'd1;
  localparam logic [1:0] SEL_REGS     = 2'd2;
  localparam logic [1:0] SEL_CLEAR    = 2'd3;
  localparam int REG_CONTROL  = 32;

  // RECORD STATUS
  localparam logic [2:0] ST_HITS         = 3'd0;
  localparam logic [2:0] ST_FLAGGED      = 3'd1;
  localparam logic [2:0] ST_UNCONFIGURED = 3'd2;
  localparam logic [2:0] ST_ZERO         = 3'd3;
  localparam logic [2:0] ST_MALFORMED    = 3'd4;

  // WORD BUS HEADER FIELDS
  localparam int HW_TAG_HI    = 63;
  localparam int HW_TAG_LO    = 48;
  localparam int HW_MODULE_HI = 47;
  localparam int HW_MODULE_LO = 38;
  localparam int HW_ROW_HI    = 37;
  localparam int HW_ROW_LO    = 29;
  localparam int HW_COL_HI    = 28;
  localparam int HW_COL_LO    = 19;
  localparam int HW_ANGX_HI   = 18;
  localparam int HW_ANGX_LO   = 17;
  localparam int HW_ANGY_HI   = 16;
  localparam int HW_ANGY_LO   = 15;
  localparam int HW_ROWS_HI   = 14;
  localparam int HW_ROWS_LO   = 12;
  localparam int HW_COLS_HI   = 11;
  localparam int HW_COLS_LO   = 8;
  localparam int HW_MALFORMED = 7;

endpackage
