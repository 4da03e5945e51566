// ============================================================================
// tag_matcher_pkg.sv : sizes, opcodes and result codes
// ============================================================================
package tag_matcher_pkg;

  // Sizes
  localparam int SHADOW_DEPTH  = 12;
  localparam int COMM_COUNT    = 128;
  localparam int KEY_WIDTH     = 59;
  localparam int SEQ_WIDTH     = 48;
  localparam int HANDLE_WIDTH  = 12;
  localparam int RETURNS_WIDTH = 16;

  // Derived sizes
  localparam int SLOT_WIDTH   = 5;
  localparam int COUNT_WIDTH  = 11;
  localparam int EPOCH_LSB    = 12;
  localparam logic [RETURNS_WIDTH-1:0] LAG_LIMIT = RETURNS_WIDTH'(2 ** RETURNS_WIDTH - 2 ** EPOCH_LSB);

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

  // Entry with a new next field; the parity bit follows the change, so that
  // an error already in the word stays visible
  function automatic logic [127:0] entry_with_next(
    input logic [127:0] data,
    input logic [7:0]   next
  );
    logic [127:0] result;
    result                        = data;
    result[ENTRY_NEXT_LSB +: 8]   = next;
    result[ENTRY_PARITY]          = data[ENTRY_PARITY] ^ (^data[ENTRY_NEXT_LSB +: 8]) ^ (^next);
    return result;
  endfunction

  // Changes that one operation commits to one queue
  typedef struct packed {
    logic         bucket_write;
    logic [1:0]   bank;
    logic [7:0]   bucket;
    logic [31:0]  word;
    logic         create;
    logic [7:0]   create_index;
    logic [127:0] create_data;
    logic         link;
    logic [7:0]   link_index;
    logic [7:0]   link_next;
    logic         remove;
    logic [7:0]   remove_index;
  } queue_commit_t;

  // Bucket word with its parity
  function automatic logic [31:0] bucket_word(
    input logic [7:0] head,
    input logic [7:0] tail,
    input logic [8:0] count
  );
    logic [30:0] fields;
    fields = {6'b0, count, tail, head};
    return {^fields, fields};
  endfunction

  // Bucket word fields without the parity bit
  function automatic logic [31:0] bucket_fields(
    input logic [7:0] head,
    input logic [7:0] tail,
    input logic [8:0] count
  );
    return {7'b0, count, tail, head};
  endfunction

  // Bucket word as an operation holds it
  typedef struct packed {
    logic       error;
    logic [8:0] count;
    logic [7:0] tail;
    logic [7:0] head;
  } bucket_view_t;

  // Entry as an operation holds it
  typedef struct packed {
    logic                    read;
    logic [7:0]              index;
    logic                    equal;
    logic [SEQ_WIDTH-1:0]    sequence_number;
    logic [HANDLE_WIDTH-1:0] handle;
    logic [7:0]              next;
    logic                    error;
  } entry_view_t;

  // Operation in a pipe stage
  typedef struct packed {
    logic                    valid;
    logic [KEY_WIDTH-1:0]    key;
    logic [HANDLE_WIDTH-1:0] handle;
    logic [1:0]              bank;
    logic [7:0]              bucket;
    logic [3:0]              opcode;
    logic [14:0]             fields;
    logic                    search;
    logic                    barrier;
    logic                    words;
    logic [3:0]              older;
    logic                    other_equal;
    logic                    shift;
    bucket_view_t            search_word;
    bucket_view_t            append_word;
    entry_view_t             first;
    entry_view_t             second;
    entry_view_t             late;
  } op_t;

  function automatic bucket_view_t bucket_view(input logic [31:0] word);
    bucket_view_t view;
    view.error = ^word;
    view.count = word[BUCKET_COUNT_LSB +: 9];
    view.tail  = word[BUCKET_TAIL_LSB +: 8];
    view.head  = word[7:0];
    return view;
  endfunction

  // Packet fields kept with a post-pipe operation (packet bits 85:71)
  localparam int FIELD_ANY_SOURCE = 0;
  localparam int FIELD_ANY_TAG    = 1;
  localparam int FIELD_QUEUE      = 2;
  localparam int FIELD_BANK_LSB   = 3;
  localparam int FIELD_INDEX_LSB  = 5;
  localparam int FIELD_HALF       = 13;
  localparam int FIELD_ENABLE     = 14;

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

  // Bank and bucket of a post packet, from its key or its read fields
  function automatic logic [9:0] post_place(input logic [127:0] packet, input logic [9:0] key_place);
    case (packet[127:124])
      OP_READ_BUCKET: return {packet[75:74], packet[83:76]};
      OP_READ_ENTRY:  return {packet[75:74], key_place[7:0]};
      default:        return key_place;
    endcase
  endfunction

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
