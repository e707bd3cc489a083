// ============================================================================
// ckb_pkg.sv   Shared sizes, encodings and credit depths
// ============================================================================

package ckb_pkg;

  // Lane count, legal from 6 to 8
  localparam int NUM_LANES = 8;

  // Data widths
  localparam int GROUP_BITS = 128;
  localparam int BEAT_BITS = 1024;
  localparam int GROUPS_PER_BEAT = 8;
  localparam int WORD_BITS = 64;
  localparam int CODED_MAX_BITS = 132;
  localparam int CODED_LEN_BITS = 8;

  // Tiles and slots
  localparam int TAG_BITS = 11;
  localparam int SLOT_BITS = 8;
  localparam int NUM_SLOTS = 256;

  // Lane storage
  localparam int LANE_WORDS = 1024;
  localparam int WORD_ADDR_BITS = 10;
  localparam int LEN_BITS = 11;
  localparam int NUM_BANKS = 4;
  localparam int BANK_ROWS = 256;

  // Scan
  localparam int CHAINS_PER_LEVEL = 4;
  localparam int SCAN_PORTS = CHAINS_PER_LEVEL * (NUM_LANES + 1);

  // Lane write stream operations
  localparam logic [1:0] OP_GROUP = 2'd0;
  localparam logic [1:0] OP_POP = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  // Spill status codes
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_SLOT_BUSY = 2'd1;
  localparam logic [1:0] STATUS_NO_SPACE = 2'd2;

  // Credits across the lane boundary
  localparam int LANE_WR_CREDITS = 8;
  localparam int LANE_RD_CREDITS = 4;
  localparam int LANE_RET_CREDITS = 8;

endpackage
