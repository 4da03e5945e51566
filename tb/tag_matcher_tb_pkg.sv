// ============================================================================
// tag_matcher_tb_pkg.sv : testbench formats, codes and packet builders
// ============================================================================
package tag_matcher_tb_pkg;

  // ==========================================================================
  // Streams and queues
  // ==========================================================================
  localparam int STREAM_ARRIVAL = 0;
  localparam int STREAM_POST    = 1;

  localparam int QUEUE_PRQ = 0;
  localparam int QUEUE_UMQ = 1;

  // ==========================================================================
  // Post packet opcodes
  // ==========================================================================
  localparam logic [3:0] OPCODE_POST          = 4'h0;
  localparam logic [3:0] OPCODE_READ_BUCKET   = 4'h1;
  localparam logic [3:0] OPCODE_READ_ENTRY    = 4'h2;
  localparam logic [3:0] OPCODE_READ_COMM     = 4'h3;
  localparam logic [3:0] OPCODE_READ_SHADOW   = 4'h4;
  localparam logic [3:0] OPCODE_REMOVE_ENTRY  = 4'h5;
  localparam logic [3:0] OPCODE_REMOVE_SHADOW = 4'h6;
  localparam logic [3:0] OPCODE_SET_COMM      = 4'h7;
  localparam logic [3:0] OPCODE_WRITE_SEQ     = 4'h8;

  // ==========================================================================
  // Result codes
  // ==========================================================================
  localparam logic [3:0] CODE_ARR_MATCH        = 4'h1;
  localparam logic [3:0] CODE_ARR_MATCH_WILD   = 4'h2;
  localparam logic [3:0] CODE_ARR_QUEUED       = 4'h3;
  localparam logic [3:0] CODE_POST_MATCH       = 4'h4;
  localparam logic [3:0] CODE_POST_QUEUED      = 4'h5;
  localparam logic [3:0] CODE_POST_WILD_QUEUED = 4'h6;
  localparam logic [3:0] CODE_ARR_EXCEPTION    = 4'h7;
  localparam logic [3:0] CODE_POST_EXCEPTION   = 4'h8;
  localparam logic [3:0] CODE_CFG_DATA         = 4'h9;
  localparam logic [3:0] CODE_CFG_DONE         = 4'hA;
  localparam logic [3:0] CODE_CFG_MISS         = 4'hB;

  // ==========================================================================
  // Exception causes
  // ==========================================================================
  localparam logic [2:0] CAUSE_WILD_UNEXPECTED = 3'd1;
  localparam logic [2:0] CAUSE_SHADOW_FULL     = 3'd2;
  localparam logic [2:0] CAUSE_BANK_FULL       = 3'd3;
  localparam logic [2:0] CAUSE_PARITY          = 3'd4;
  localparam logic [2:0] CAUSE_BAD_OPCODE      = 3'd5;
  localparam logic [2:0] CAUSE_COMM_DISABLED   = 3'd6;

  localparam logic [47:0] SEQUENCE_HALF = 48'h8000_0000_0000;

  // ==========================================================================
  // Records
  // ==========================================================================

  // One accepted header or packet and, once it came, its result
  typedef struct {
    int           stream;
    logic [127:0] data;
    longint       accept_cycle;
    longint       order;
    int           item;
    bit           measure;
    logic [3:0]   expect_code;
    int           expect_partner;
    bit           parity_fault;
    bit           has_result;
    logic [95:0]  result;
    longint       result_cycle;
    longint       take_index;
    longint       taken_at_accept;
    longint       taken_before_result;
  } operation_t;

  // What the model expects of one result
  typedef struct {
    logic [95:0] expected;
    logic [95:0] care;
    string       note;
  } expectation_t;

  // One header or packet waiting to be driven
  typedef struct {
    logic [127:0] data;
    int           id;
    int           gap;
    bit           sync;
    bit           quiet;
    int           after_other;
    int           after_delay;
    bit           measure;
    int           window;
    logic [3:0]   expect_code;
    int           expect_partner;
    bit           parity_fault;
    int           after_result;
    bit           returns_given;
    int           returns_skew;
    int           returns_age;
  } stimulus_t;

  // An entry that a result reported
  typedef struct {
    int          queue;
    logic [58:0] key;
    logic [7:0]  index;
  } entry_reference_t;

  // ==========================================================================
  // Key and hash
  // ==========================================================================
  function automatic logic [58:0] make_key(input logic [6:0] comm, input logic [19:0] source,
                                           input logic [31:0] tag);
    return {tag, source, comm};
  endfunction

  function automatic logic [9:0] key_hash(input logic [58:0] key);
    return key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40] ^ {1'b0, key[58:50]};
  endfunction

  function automatic logic [1:0] key_bank(input logic [58:0] key);
    logic [9:0] hash;
    hash = key_hash(key);
    return hash[9:8];
  endfunction

  function automatic logic [7:0] key_bucket(input logic [58:0] key);
    logic [9:0] hash;
    hash = key_hash(key);
    return hash[7:0];
  endfunction

  // Tag bits 22:13 sit at key bits 49:40, so they steer the hash freely.
  function automatic logic [58:0] key_in_bucket(input logic [6:0] comm, input logic [19:0] source,
                                                input logic [31:0] tag, input logic [1:0] bank,
                                                input logic [7:0] bucket);
    logic [58:0] key;
    key = make_key(comm, source, tag);
    key[49:40] = '0;
    key[49:40] = key_hash(key) ^ {bank, bucket};
    return key;
  endfunction

  function automatic logic [6:0] key_comm(input logic [58:0] key);
    return key[6:0];
  endfunction

  function automatic logic [31:0] key_tag(input logic [58:0] key);
    return key[58:27];
  endfunction

  // Sequence numbers modulo 2^48
  function automatic bit sequence_older(input logic [47:0] a, input logic [47:0] b);
    logic [47:0] distance;
    distance = b - a;
    return distance != 0 && distance < SEQUENCE_HALF;
  endfunction

  // ==========================================================================
  // Headers and packets
  // ==========================================================================
  function automatic logic [127:0] arrival_header(input logic [58:0] key, input logic [11:0] handle);
    logic [127:0] data;
    data = '0;
    data[58:0] = key;
    data[70:59] = handle;
    return data;
  endfunction

  function automatic logic [127:0] post_packet(input logic [58:0] key, input logic [11:0] handle,
                                               input bit any_source = 0, input bit any_tag = 0);
    logic [127:0] data;
    data = '0;
    data[127:124] = OPCODE_POST;
    data[58:0] = key;
    data[70:59] = handle;
    data[71] = any_source;
    data[72] = any_tag;
    return data;
  endfunction

  function automatic logic [127:0] read_bucket_packet(input int queue, input logic [1:0] bank,
                                                      input logic [7:0] bucket);
    logic [127:0] data;
    data = '0;
    data[127:124] = OPCODE_READ_BUCKET;
    data[73] = queue[0];
    data[75:74] = bank;
    data[83:76] = bucket;
    return data;
  endfunction

  function automatic logic [127:0] read_entry_packet(input int queue, input logic [1:0] bank,
                                                     input logic [7:0] index, input bit half);
    logic [127:0] data;
    data = '0;
    data[127:124] = OPCODE_READ_ENTRY;
    data[73] = queue[0];
    data[75:74] = bank;
    data[83:76] = index;
    data[84] = half;
    return data;
  endfunction

  function automatic logic [127:0] read_comm_packet(input logic [6:0] comm);
    logic [127:0] data;
    data = '0;
    data[127:124] = OPCODE_READ_COMM;
    data[6:0] = comm;
    return data;
  endfunction

  function automatic logic [127:0] read_shadow_packet(input logic [4:0] slot, input bit half);
    logic [127:0] data;
    data = '0;
    data[127:124] = OPCODE_READ_SHADOW;
    data[80:76] = slot;
    data[84] = half;
    return data;
  endfunction

  function automatic logic [127:0] remove_entry_packet(input logic [58:0] key, input int queue,
                                                       input logic [1:0] bank, input logic [7:0] index);
    logic [127:0] data;
    data = '0;
    data[127:124] = OPCODE_REMOVE_ENTRY;
    data[58:0] = key;
    data[73] = queue[0];
    data[75:74] = bank;
    data[83:76] = index;
    return data;
  endfunction

  function automatic logic [127:0] remove_shadow_packet(input logic [4:0] slot);
    logic [127:0] data;
    data = '0;
    data[127:124] = OPCODE_REMOVE_SHADOW;
    data[80:76] = slot;
    return data;
  endfunction

  function automatic logic [127:0] set_comm_packet(input logic [6:0] comm, input bit enable,
                                                   input logic [15:0] returns = '0);
    logic [127:0] data;
    data = '0;
    data[127:124] = OPCODE_SET_COMM;
    data[6:0] = comm;
    data[85] = enable;
    data[101:86] = returns;
    return data;
  endfunction

  function automatic logic [127:0] write_seq_packet(input logic [47:0] sequence_number);
    logic [127:0] data;
    data = '0;
    data[127:124] = OPCODE_WRITE_SEQ;
    data[47:0] = sequence_number;
    return data;
  endfunction

  // Bits that the interface lists for a header or for a packet's opcode
  // (sections Arrival header and Post packet); the block ignores the others,
  // and a CFG_MISS or POST_EXCEPTION still echoes packet bits 58:0
  function automatic logic [127:0] listed_bits(input int stream, input logic [127:0] data);
    logic [127:0] mask;
    mask = '0;
    if (stream == STREAM_ARRIVAL) begin
      mask[70:0] = '1;
      return mask;
    end
    mask[127:124] = '1;
    case (data[127:124])
      OPCODE_POST:          mask[72:0] = '1;
      OPCODE_READ_BUCKET:   mask[83:73] = '1;
      OPCODE_READ_ENTRY:    mask[84:73] = '1;
      OPCODE_READ_COMM:     mask[6:0] = '1;
      OPCODE_READ_SHADOW:   begin mask[84] = 1'b1; mask[80:76] = '1; end
      OPCODE_REMOVE_ENTRY:  begin mask[83:73] = '1; mask[58:0] = '1; end
      OPCODE_REMOVE_SHADOW: mask[80:76] = '1;
      OPCODE_SET_COMM:      begin mask[101:85] = '1; mask[6:0] = '1; end
      OPCODE_WRITE_SEQ:     mask[47:0] = '1;
      default:              mask = '1;
    endcase
    return mask;
  endfunction

  // The header or packet with every bit that it does not list taken from
  // the fill
  function automatic logic [127:0] with_unlisted(input int stream, input logic [127:0] data,
                                                 input logic [127:0] fill);
    logic [127:0] mask;
    mask = listed_bits(stream, data);
    return (data & mask) | (fill & ~mask);
  endfunction

  // ==========================================================================
  // Result fields
  // ==========================================================================
  function automatic bit is_return(input logic [95:0] result);
    return (result[3:0] == CODE_ARR_EXCEPTION || result[3:0] == CODE_POST_EXCEPTION)
           && result[89:87] == CAUSE_COMM_DISABLED;
  endfunction

  function automatic int result_stream(input logic [3:0] code);
    case (code)
      CODE_ARR_MATCH, CODE_ARR_MATCH_WILD, CODE_ARR_QUEUED, CODE_ARR_EXCEPTION: return STREAM_ARRIVAL;
      CODE_POST_MATCH, CODE_POST_QUEUED, CODE_POST_WILD_QUEUED, CODE_POST_EXCEPTION,
      CODE_CFG_DATA, CODE_CFG_DONE, CODE_CFG_MISS: return STREAM_POST;
      default: return -1;
    endcase
  endfunction

  // Communicator that a post-pipe packet belongs to, or -1
  function automatic int packet_comm(input logic [127:0] data);
    case (data[127:124])
      OPCODE_READ_BUCKET, OPCODE_READ_ENTRY, OPCODE_READ_SHADOW, OPCODE_REMOVE_SHADOW,
      OPCODE_WRITE_SEQ: return -1;
      default: return data[6:0];
    endcase
  endfunction

  function automatic string code_name(input logic [3:0] code);
    case (code)
      CODE_ARR_MATCH:        return "ARR_MATCH";
      CODE_ARR_MATCH_WILD:   return "ARR_MATCH_WILD";
      CODE_ARR_QUEUED:       return "ARR_QUEUED";
      CODE_POST_MATCH:       return "POST_MATCH";
      CODE_POST_QUEUED:      return "POST_QUEUED";
      CODE_POST_WILD_QUEUED: return "POST_WILD_QUEUED";
      CODE_ARR_EXCEPTION:    return "ARR_EXCEPTION";
      CODE_POST_EXCEPTION:   return "POST_EXCEPTION";
      CODE_CFG_DATA:         return "CFG_DATA";
      CODE_CFG_DONE:         return "CFG_DONE";
      CODE_CFG_MISS:         return "CFG_MISS";
      default:               return $sformatf("code %0h", code);
    endcase
  endfunction

  function automatic string opcode_name(input logic [3:0] opcode);
    case (opcode)
      OPCODE_POST:          return "POST";
      OPCODE_READ_BUCKET:   return "READ_BUCKET";
      OPCODE_READ_ENTRY:    return "READ_ENTRY";
      OPCODE_READ_COMM:     return "READ_COMM";
      OPCODE_READ_SHADOW:   return "READ_SHADOW";
      OPCODE_REMOVE_ENTRY:  return "REMOVE_ENTRY";
      OPCODE_REMOVE_SHADOW: return "REMOVE_SHADOW";
      OPCODE_SET_COMM:      return "SET_COMM";
      OPCODE_WRITE_SEQ:     return "WRITE_SEQ";
      default:              return $sformatf("opcode %0h", opcode);
    endcase
  endfunction

  function automatic string describe_key(input logic [58:0] key);
    return $sformatf("comm %0d source %0d tag %0h (bank %0d bucket %0d)", key[6:0], key[26:7],
                     key[58:27], key_bank(key), key_bucket(key));
  endfunction

  function automatic string describe_operation(input int stream, input logic [127:0] data);
    if (stream == STREAM_ARRIVAL) begin
      return $sformatf("arrival %s handle %0h", describe_key(data[58:0]), data[70:59]);
    end
    if (data[127:124] == OPCODE_POST) begin
      return $sformatf("POST %s handle %0h any_source %0d any_tag %0d", describe_key(data[58:0]),
                       data[70:59], data[71], data[72]);
    end
    return $sformatf("%s packet %032h", opcode_name(data[127:124]), data);
  endfunction

  function automatic string describe_result(input logic [95:0] result);
    return $sformatf("%s %024h (key %015h handle %0h partner %0h index %0d)",
                     code_name(result[3:0]), result, result[62:4], result[74:63], result[86:75],
                     result[94:87]);
  endfunction

endpackage
