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

  // Derived sizes
  localparam int SLOT_WIDTH   = 5;
  localparam int COUNT_WIDTH  = 11;

  // Entry fields
  localparam int ENTRY_SEQ_LSB    = 59;
  localparam int ENTRY_HANDLE_LSB = 107;
  localparam int ENTRY_NEXT_LSB   = 119;
  localparam int ENTRY_PARITY     = 127;

  // Bucket word fields
  localparam int BUCKET_TAIL_LSB  = 8;
  localparam int BUCKET_COUNT_LSB = 16;
  localparam int BUCKET_PARITY    = 31;

  // Receive against message, with the receive's wildcard flags
  function automatic logic receive_matches(
    input logic [KEY_WIDTH-1:0] receive_key,
    input logic                 any_source,
    input logic                 any_tag,
    input logic [KEY_WIDTH-1:0] message_key
  );
    logic comm_equal;
    logic source_equal;
    logic tag_equal;
    comm_equal   = receive_key[6:0] == message_key[6:0];
    source_equal = receive_key[26:7] == message_key[26:7];
    tag_equal    = receive_key[58:27] == message_key[58:27];
    return comm_equal & (any_source | source_equal) & (any_tag | tag_equal);
  endfunction

  // Sequence a older than b, modulo 2^48
  function automatic logic sequence_older(
    input logic [SEQ_WIDTH-1:0] a,
    input logic [SEQ_WIDTH-1:0] b
  );
    logic [SEQ_WIDTH-1:0] distance;
    distance = b - a;
    return (distance != '0) & ~distance[SEQ_WIDTH-1];
  endfunction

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
