// ============================================================================
// pps_pkg.sv : shared sizes, field positions and register map
// ============================================================================

package pps_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int TOKENS_DEFAULT = 16;
  localparam int STATES         = 32;
  localparam int STATE_FIELD    = 36;
  localparam int TOKEN_BITS     = 5;
  localparam int SLOT_BITS      = 11;
  localparam int CONTEXT_BITS   = 128;
  localparam int EVENT_BITS     = 64;
  localparam int OFFSET_BITS    = 14;
  localparam int LANES          = 4;
  localparam int BANKS          = 8;
  localparam int SCAN_LATENCY   = 6;

  // ---------------------------------------------------------------- context word
  localparam int CTX_STATE_LSB  = 0;
  localparam int CTX_HIST_LSB   = 36;
  localparam int CTX_HIST_BYTES = 7;
  localparam int CTX_COUNT_LSB  = 92;
  localparam int CTX_GAP_LSB    = 95;
  localparam int CTX_RUN_LSB    = 99;
  localparam int GAP_NONE       = 8;

  // ---------------------------------------------------------------- event word
  localparam int EV_TYPE_LSB    = 62;
  localparam int EV_LANE_LSB    = 60;
  localparam int EV_SLOT_LSB    = 49;
  localparam int EV_TOKEN_LSB   = 44;
  localparam int EV_STATE_LSB   = 38;
  localparam int EV_OFFSET_LSB  = 24;
  // At the lane's event port only: packet-end markers ahead of the item
  localparam int EV_MARKS_LSB   = 20;
  localparam int MARKS_BITS     = 4;

  localparam logic [1:0] EV_TOKEN      = 2'd0;
  localparam logic [1:0] EV_UNEXPECTED = 2'd1;
  localparam logic [1:0] EV_MARKER     = 2'd2;
  localparam logic [5:0] STATE_NONE    = 6'd63;

  // ---------------------------------------------------------------- register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h001;
  localparam logic [11:0] REG_STATUS      = 12'h002;
  localparam logic [11:0] REG_PACKETS     = 12'h003;
  localparam logic [11:0] REG_EVENTS      = 12'h004;
  localparam logic [11:0] REG_BEATS       = 12'h005;
  localparam logic [11:0] REG_TOKEN_BASE  = 12'h100;
  localparam logic [11:0] REG_FOLLOW_BASE = 12'h200;
  localparam logic [11:0] REG_STATE_BASE  = 12'h300;
  localparam logic [11:0] REG_CLASS_BASE  = 12'h400;

  localparam logic [31:0] ID_BASE         = 32'h5053_0001;

endpackage
