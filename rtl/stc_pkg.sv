// ============================================================================
// stc_pkg.sv          Shared sizes and field positions
// ============================================================================

package stc_pkg;

  // Bank datapath
  localparam int LANES           = 16;
  localparam int PLANES          = 8;
  localparam int TILE_PIXELS     = 64;
  localparam int BLOCK_PIXELS    = 16;
  localparam int LINES           = 128;
  localparam int SETS            = 32;
  localparam int WAYS            = 4;
  localparam int TAG_BITS        = 7;
  localparam int BANK_FIFO_DEPTH = 32;

  // Reorder buffers
  localparam int SEQ_BITS        = 6;
  localparam int ROB_DEPTH       = 64;

  // Port widths
  localparam int REQ_BITS        = 96;
  localparam int RSP_BITS        = 24;
  localparam int BANK_IN_BITS    = 90;
  localparam int BANK_OUT_BITS   = 23;
  localparam int TBL_REQ_BITS    = 35;
  localparam int TBL_RSP_BITS    = 9;
  localparam int AXI_DATA_BITS   = 256;
  localparam int AXI_ADDR_LSB    = 6;
  localparam int AXI_ADDR_MSB    = 39;

  // Scan chains
  localparam int BANK_SCAN_CHAINS = 9;
  localparam int TOP_SCAN_CHAINS  = 12;
  localparam int ALL_SCAN_CHAINS  = TOP_SCAN_CHAINS + 4 * BANK_SCAN_CHAINS;

  // Request fields
  localparam int REQ_TILE_LSB   = 0;
  localparam int REQ_QUAD_LSB   = 14;
  localparam int REQ_COVER_LSB  = 16;
  localparam int REQ_ZPASS_LSB  = 32;
  localparam int REQ_FACE       = 48;
  localparam int REQ_REF_LSB    = 49;
  localparam int REQ_CMASK_LSB  = 57;
  localparam int REQ_WMASK_LSB  = 65;
  localparam int REQ_FUNC_LSB   = 73;
  localparam int REQ_SFAIL_LSB  = 76;
  localparam int REQ_ZFAIL_LSB  = 79;
  localparam int REQ_ZPASS_OP_LSB = 82;
  localparam int REQ_TAG_LSB    = 85;

  // Compare functions
  localparam logic [2:0] FUNC_NEVER    = 3'd0;
  localparam logic [2:0] FUNC_LESS     = 3'd1;
  localparam logic [2:0] FUNC_EQUAL    = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL   = 3'd3;
  localparam logic [2:0] FUNC_GREATER  = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL   = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS   = 3'd7;

  // Stencil operations
  localparam logic [2:0] OP_KEEP      = 3'd0;
  localparam logic [2:0] OP_ZERO      = 3'd1;
  localparam logic [2:0] OP_REPLACE   = 3'd2;
  localparam logic [2:0] OP_INCR_SAT  = 3'd3;
  localparam logic [2:0] OP_DECR_SAT  = 3'd4;
  localparam logic [2:0] OP_INVERT    = 3'd5;
  localparam logic [2:0] OP_INCR_WRAP = 3'd6;
  localparam logic [2:0] OP_DECR_WRAP = 3'd7;

  // Eviction part of a miss request
  localparam logic [1:0] TBL_EVICT_NONE       = 2'd0;
  localparam logic [1:0] TBL_EVICT_UNIFORM    = 2'd1;
  localparam logic [1:0] TBL_EVICT_LINE_CLEAR = 2'd2;
  localparam logic [1:0] TBL_EVICT_LINE       = 2'd3;

endpackage
