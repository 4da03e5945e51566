// ============================================================================
// tag_matcher_pkg.sv : sizes, opcodes and result codes
// ============================================================================
package tag_matcher_pkg;

  // Sizes
  localparam int SHADOW_DEPTH = 16;
  localparam int COMM_COUNT   = 128;
  localparam int KEY_WIDTH    = 59;
  localparam int SEQ_WIDTH    = 48;
  localparam int HANDLE_WIDTH = 12;

  // Post packet opcodes
  localparam logic [3:0] OP_POST          = 4'h0;
  localparam logic [3:0] OP_READ_BUCKET   = 4'h1;
  localparam logic [3:0] OP_READ_ENTRY    = 4'h2;
  localparam logic [3:0] OP_READ_COMM     = 4'h3;
  localparam logic [3:0] OP_READ_SHADOW   = 4'h4;
  localparam logic [3:0] OP_REMOVE_ENTRY  = 4'h5;
  localparam logic [3:0] OP_REMOVE_SHADOW = 4'h6;
  localparam logic [3:0] OP_SET_COMM      = 4'h7;
  localparam logic [3:0] OP_WRITE_SEQ     = 4'h8;

  // Result codes
  localparam logic [3:0] RES_ARR_MATCH        = 4'h1;
  localparam logic [3:0] RES_ARR_MATCH_WILD   = 4'h2;
  localparam logic [3:0] RES_ARR_QUEUED       = 4'h3;
  localparam logic [3:0] RES_POST_MATCH       = 4'h4;
  localparam logic [3:0] RES_POST_QUEUED      = 4'h5;
  localparam logic [3:0] RES_POST_WILD_QUEUED = 4'h6;
  localparam logic [3:0] RES_ARR_EXCEPTION    = 4'h7;
  localparam logic [3:0] RES_POST_EXCEPTION   = 4'h8;
  localparam logic [3:0] RES_CFG_DATA         = 4'h9;
  localparam logic [3:0] RES_CFG_DONE         = 4'hA;
  localparam logic [3:0] RES_CFG_MISS         = 4'hB;

  // Exception causes
  localparam logic [2:0] CAUSE_WILD_UNEXPECTED = 3'd1;
  localparam logic [2:0] CAUSE_SHADOW_FULL     = 3'd2;
  localparam logic [2:0] CAUSE_BANK_FULL       = 3'd3;
  localparam logic [2:0] CAUSE_PARITY          = 3'd4;
  localparam logic [2:0] CAUSE_BAD_OPCODE      = 3'd5;
  localparam logic [2:0] CAUSE_COMM_DISABLED   = 3'd6;

endpackage
