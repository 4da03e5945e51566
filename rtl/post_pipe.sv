// ============================================================================
// post_pipe.sv : posted receives and configuration packets
// ============================================================================
module post_pipe
  import tag_matcher_pkg::*;
#(
  parameter int DEPTH = SHADOW_DEPTH
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    rst_n,
  input  logic                    running,
  input  logic                    scan_en,
  input  logic                    ready_phase,

  // Port
  input  logic                    post_valid,
  input  logic [127:0]            post_data,
  output logic                    post_ready,

  // Order
  output logic [4:0]              stage_valid,
  output logic [6:0]              stage_comm  [5],
  output logic [9:0]              stage_place [5],
  output logic [2:0]              stage_kind  [5],
  output logic [2:0]              queue_valid,
  output logic [6:0]              queue_comm  [3],
  output logic [9:0]              queue_place [3],
  output logic [2:0]              queue_kind  [3],
  output logic [3:0]              hash_older,
  output logic                    decide,
  output logic [KEY_WIDTH-1:0]    decide_key,
  output logic                    busy,
  output logic [2:0]              pending,
  output logic                    captured,
  input  logic [4:0]              other_valid,
  input  logic [6:0]              other_comm  [5],
  input  logic [9:0]              other_place [5],
  input  logic [2:0]              other_kind  [5],
  input  logic [1:0]              other_queue_valid,
  input  logic [6:0]              other_queue_comm  [2],
  input  logic [9:0]              other_queue_place [2],
  input  logic [2:0]              other_queue_kind  [2],
  input  logic [2:0]              other_pending,
  input  logic                    other_captured,
  input  logic                    other_decide,
  input  logic [KEY_WIDTH-1:0]    other_decide_key,

  // UMQ (search) and PRQ (append)
  output logic                    bucket_request  [2],
  output logic [1:0]              bucket_bank,
  output logic [7:0]              bucket_index,
  input  logic                    bucket_hit      [2],
  input  logic [31:0]             bucket_cached   [2],
  input  logic                    bucket_conflict [2],
  input  logic [31:0]             bucket_read     [2],
  output logic                    prefetch_request,
  input  logic                    prefetch_grant,
  output logic [1:0]              prefetch_bank,
  output logic [7:0]              prefetch_index,
  output logic [KEY_WIDTH-1:0]    prefetch_key,
  input  logic [127:0]            prefetch_data,
  input  logic                    prefetch_key_equal,
  input  logic                    prefetch_error,
  input  logic [3:0]              prefetch_busy,
  output logic                    second_arm,
  output logic                    second_live,
  output logic                    second_from_word,
  output logic                    head_read_planned,
  output logic                    second_read_planned,
  input  logic                    second_granted,
  input  logic [7:0]              second_index,
  output logic                    walk_request [2],
  output logic                    walk_active  [2],
  output logic [1:0]              walk_bank,
  output logic [7:0]              walk_index,
  output logic [KEY_WIDTH-1:0]    walk_key,
  input  logic [127:0]            walk_data       [2],
  input  logic                    walk_key_equal  [2],
  input  logic                    walk_read_error [2],
  output queue_commit_t           search_commit,
  output queue_commit_t           append_commit,
  input  queue_commit_t           other_search_commit,
  input  queue_commit_t           other_append_commit,
  input  logic                    room,
  input  logic [3:0]              free_valid,
  input  logic [7:0]              free_index [4],

  // Shadow list
  output logic [KEY_WIDTH-1:0]    pattern_key,
  output logic                    pattern_any_source,
  output logic                    pattern_any_tag,
  input  logic                    slot_free,
  input  logic [SLOT_WIDTH-1:0]   free_slot,
  output logic [SLOT_WIDTH-1:0]   read_slot,
  input  logic [127:0]            read_image,
  output logic                    insert,
  output logic [SLOT_WIDTH-1:0]   insert_slot,
  output logic [KEY_WIDTH-1:0]    insert_key,
  output logic [SEQ_WIDTH-1:0]    insert_sequence,
  output logic [HANDLE_WIDTH-1:0] insert_handle,
  output logic                    insert_any_source,
  output logic                    insert_any_tag,
  output logic [SEQ_WIDTH-1:0]    post_sequence,
  output logic                    remove,
  output logic [SLOT_WIDTH-1:0]   remove_slot,
  output logic [6:0]              pending_comm,
  input  logic                    comm_pending,

  // Communicator state
  output logic [6:0]               comm,
  input  logic                     comm_enable,
  input  logic [COUNT_WIDTH-1:0]   comm_count,
  input  logic                     comm_returned,
  input  logic [RETURNS_WIDTH-1:0] comm_returns,
  output logic [RETURNS_WIDTH-1:0] comm_seen,
  input  logic                     comm_unseen,
  input  logic                     comm_seen_ready,
  input  logic                     comm_held,
  output logic                     comm_write,
  output logic [6:0]               comm_write_comm,
  output logic                     comm_write_enable,
  output logic [COUNT_WIDTH-1:0]   comm_write_count,
  output logic                     comm_return,
  output logic                     comm_return_clear,

  // Results
  output logic                    result_valid,
  output logic [95:0]             result_data,
  input  logic                    result_ready
);

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic [127:0]         head_data;
  logic [1:0]           head_bank;
  logic [7:0]           head_bucket;
  logic [3:0]           head_opcode;
  logic                 head_wild;
  op_t                  enter_op;

  key_hash u_hash (
    .key    (head_data[KEY_WIDTH-1:0]),
    .bank   (head_bank),
    .bucket (head_bucket)
  );

  assign head_opcode = head_data[127:124];
  assign head_wild   = head_data[71] | head_data[72];

  // SET_COMM carries its returns field in key bits that the packet leaves
  // unused, so that the stages need no wider operation.
  localparam int RETURNS_LSB = 7;

  always_comb begin
    enter_op                 = '0;
    enter_op.key             = head_data[KEY_WIDTH-1:0];
    enter_op.handle          = head_data[KEY_WIDTH +: HANDLE_WIDTH];
    {enter_op.bank, enter_op.bucket} = post_place(head_data, {head_bank, head_bucket});
    enter_op.opcode          = head_opcode;
    enter_op.fields          = head_data[85:71];
    case (head_opcode)
      OP_POST: begin
        enter_op.search  = ~head_wild;
        enter_op.words   = ~head_wild;
        enter_op.barrier = head_wild;
      end
      OP_READ_BUCKET: begin
        enter_op.words   = 1'b1;
        enter_op.barrier = 1'b1;
      end
      OP_READ_ENTRY: begin
        enter_op.barrier = 1'b1;
      end
      OP_REMOVE_ENTRY: begin
        enter_op.words   = 1'b1;
        enter_op.barrier = 1'b1;
      end
      OP_SET_COMM: begin
        enter_op.key[RETURNS_LSB +: RETURNS_WIDTH] = head_data[101:86];
        enter_op.barrier                           = 1'b1;
      end
      default: begin
        enter_op.barrier = 1'b1;
      end
    endcase
  end

  // ==========================================================================
  // Stages
  // ==========================================================================
  localparam int EXTRA = 8 + 2 * SLOT_WIDTH + SEQ_WIDTH + 7 + COUNT_WIDTH;

  op_t              now;
  logic             exact_valid;
  entry_view_t      exact;
  logic             read_error;
  logic             append_free;
  logic [7:0]       append_entry_index;
  logic             walk_done;
  logic             walk_found;
  logic             walk_error;
  logic [127:0]     walk_found_data;
  logic             config_walk;
  logic [1:0]       config_walk_mode;
  logic             config_walk_queue;
  logic [7:0]       config_walk_index;
  logic [8:0]       config_walk_remaining;
  logic             remove_entry;
  logic             remove_queue;
  logic             append_entry;
  logic [95:0]      result_word;
  logic [EXTRA-1:0] extra;
  logic             commit_fresh;
  logic [EXTRA-1:0] commit_extra;
  logic [DEPTH-1:0] unused_hits;
  logic [KEY_WIDTH-1:0] unused_key;
  logic             unused_insert;

  op_stages #(
    .ARRIVAL    (1'b0),
    .DEPTH      (DEPTH),
    .SKID_DEPTH (3),
    .SKID_LAG   (1),
    .OTHER_SKID (2),
    .EXTRA      (EXTRA)
  ) u_stages (
    .clk                   (clk),
    .reset                 (reset),
    .rst_n                 (rst_n),
    .running               (running),
    .scan_en               (scan_en),
    .port_valid            (post_valid),
    .port_data             (post_data),
    .port_ready            (post_ready),
    .ready_phase           (ready_phase),
    .head_data             (head_data),
    .enter                 (),
    .enter_op              (enter_op),
    .stage_valid           (stage_valid),
    .stage_comm            (stage_comm),
    .stage_place           (stage_place),
    .stage_kind            (stage_kind),
    .queue_valid           (queue_valid),
    .queue_comm            (queue_comm),
    .queue_place           (queue_place),
    .queue_kind            (queue_kind),
    .hash_older            (hash_older),
    .decide                (decide),
    .decide_key            (decide_key),
    .busy                  (busy),
    .pending               (pending),
    .captured              (captured),
    .hash_key              (unused_key),
    .other_valid           (other_valid),
    .other_comm            (other_comm),
    .other_place           (other_place),
    .other_kind            (other_kind),
    .other_queue_valid     (other_queue_valid),
    .other_queue_comm      (other_queue_comm),
    .other_queue_place     (other_queue_place),
    .other_queue_kind      (other_queue_kind),
    .other_pending         (other_pending),
    .other_captured        (other_captured),
    .other_decide          (other_decide),
    .other_decide_key      (other_decide_key),
    .second_enable         (1'b0),
    .decide_enable         (1'b0),
    .other_disable         (1'b0),
    .other_disable_comm    (7'd0),
    .bucket_request        (bucket_request),
    .bucket_bank           (bucket_bank),
    .bucket_index          (bucket_index),
    .bucket_hit            (bucket_hit),
    .bucket_cached         (bucket_cached),
    .bucket_conflict       (bucket_conflict),
    .bucket_read           (bucket_read),
    .prefetch_request      (prefetch_request),
    .prefetch_grant        (prefetch_grant),
    .prefetch_bank         (prefetch_bank),
    .prefetch_index        (prefetch_index),
    .prefetch_key          (prefetch_key),
    .prefetch_data         (prefetch_data),
    .prefetch_key_equal    (prefetch_key_equal),
    .prefetch_error        (prefetch_error),
    .prefetch_busy         (prefetch_busy),
    .second_arm            (second_arm),
    .second_live           (second_live),
    .second_from_word      (second_from_word),
    .head_read_planned     (head_read_planned),
    .second_read_planned   (second_read_planned),
    .second_granted        (second_granted),
    .second_index          (second_index),
    .walk_request          (walk_request),
    .walk_active           (walk_active),
    .walk_bank             (walk_bank),
    .walk_index            (walk_index),
    .walk_key              (walk_key),
    .walk_data             (walk_data),
    .walk_key_equal        (walk_key_equal),
    .walk_read_error       (walk_read_error),
    .search_commit         (search_commit),
    .append_commit         (append_commit),
    .other_search_commit   (other_search_commit),
    .other_append_commit   (other_append_commit),
    .room                  (room),
    .free_valid            (free_valid),
    .free_index            (free_index),
    .lookup_hit            ('0),
    .pattern_key           ('0),
    .pattern_any_source    (1'b0),
    .pattern_any_tag       (1'b0),
    .shadow_insert         (1'b0),
    .shadow_insert_select  ('0),
    .shadow_clear          ('0),
    .decide_op             (now),
    .decide_hits           (unused_hits),
    .decide_insert         (unused_insert),
    .exact_valid           (exact_valid),
    .exact                 (exact),
    .rival_sequence        ('0),
    .rival_older           (),
    .read_error            (read_error),
    .append_free           (append_free),
    .append_entry_index    (append_entry_index),
    .walk_done             (walk_done),
    .walk_found            (walk_found),
    .walk_error            (walk_error),
    .walk_found_data       (walk_found_data),
    .config_walk           (config_walk),
    .config_walk_mode      (config_walk_mode),
    .config_walk_queue     (config_walk_queue),
    .config_walk_index     (config_walk_index),
    .config_walk_remaining (config_walk_remaining),
    .config_walk_target    (now.fields[FIELD_INDEX_LSB +: 8]),
    .remove_entry          (remove_entry),
    .remove_queue          (remove_queue),
    .append_entry          (append_entry),
    .result_word           (result_word),
    .decide_sequence       (post_sequence),
    .extra                 (extra),
    .commit_fresh          (commit_fresh),
    .commit_extra          (commit_extra),
    .result_valid          (result_valid),
    .result_data           (result_data),
    .result_ready          (result_ready)
  );

  // Post-pipe packets decide in acceptance order, so a post takes its number
  // and WRITE_SEQ presets the counter there.
  logic sequence_clk;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (reset | (decide & (now.opcode == OP_POST | now.opcode == OP_WRITE_SEQ))),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      post_sequence <= '0;
    end else if (now.opcode == OP_POST) begin
      post_sequence <= post_sequence + 1'b1;
    end else begin
      post_sequence <= now.key[SEQ_WIDTH-1:0];
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================
  localparam logic [1:0] WALK_INDEX  = 2'd1;
  localparam logic [1:0] WALK_SINGLE = 2'd2;

  logic                 wild;
  logic                 prq_queue;
  bucket_view_t         target_word;
  logic [SLOT_WIDTH-1:0] slot;
  logic                 slot_ok;
  logic [63:0]          read_word;
  logic [127:0]         image;
  logic                 fault;
  logic [2:0]           cause;
  logic [3:0]           code;
  logic                 take_slot;
  logic                 clear_slot;
  logic                 count_down;
  logic                 enable_write;
  logic                 row_write;
  logic                 row_enable;
  logic                 comm_disabled;
  logic                 refused;
  logic                 return_clear;

  assign comm               = (now.opcode == OP_REMOVE_ENTRY && walk_found) ? walk_found_data[6:0] : now.key[6:0];
  assign pending_comm       = now.key[6:0];
  assign comm_seen          = now.key[RETURNS_LSB +: RETURNS_WIDTH];
  assign refused            = now.fields[FIELD_ENABLE] & comm_returned & (comm_unseen | comm_held);
  assign wild               = now.fields[FIELD_ANY_SOURCE] | now.fields[FIELD_ANY_TAG];
  assign prq_queue          = ~now.fields[FIELD_QUEUE];
  assign target_word        = prq_queue ? now.append_word : now.search_word;
  assign slot               = now.fields[FIELD_INDEX_LSB +: SLOT_WIDTH];
  assign slot_ok            = read_image[121];
  assign read_slot          = slot;
  assign pattern_key        = now.key;
  assign pattern_any_source = now.fields[FIELD_ANY_SOURCE];
  assign pattern_any_tag    = now.fields[FIELD_ANY_TAG];

  // Configuration walks: one read for READ_ENTRY, a search by index for
  // REMOVE_ENTRY
  always_comb begin
    config_walk           = 1'b0;
    config_walk_mode      = WALK_INDEX;
    config_walk_queue     = prq_queue;
    config_walk_index     = target_word.head;
    config_walk_remaining = target_word.count;
    if (now.opcode == OP_READ_ENTRY) begin
      config_walk           = ~walk_done;
      config_walk_mode      = WALK_SINGLE;
      config_walk_index     = now.fields[FIELD_INDEX_LSB +: 8];
      config_walk_remaining = 9'd1;
    end else if (now.opcode == OP_REMOVE_ENTRY) begin
      config_walk = ~walk_done & (now.fields[FIELD_BANK_LSB +: 2] == now.bank)
                  & (target_word.count != '0) & ~target_word.error;
    end
  end

  always_comb begin
    image = now.fields[FIELD_HALF] ? {64'b0, read_image[127:64]} : {64'b0, read_image[63:0]};
    if (now.opcode == OP_READ_ENTRY) begin
      image = now.fields[FIELD_HALF] ? {64'b0, walk_found_data[127:64]} : {64'b0, walk_found_data[63:0]};
    end
  end

  always_comb begin
    fault        = 1'b0;
    cause        = CAUSE_COMM_DISABLED;
    code         = RES_CFG_DONE;
    remove_entry = 1'b0;
    remove_queue = 1'b0;
    append_entry = 1'b0;
    take_slot    = 1'b0;
    clear_slot   = 1'b0;
    count_down   = 1'b0;
    enable_write = 1'b0;
    read_word    = '0;

    result_word        = '0;
    result_word[62:4]  = now.key;
    result_word[74:63] = now.handle;

    case (now.opcode)
      OP_POST: begin
        fault = 1'b1;
        if (!comm_enable) begin
          cause = CAUSE_COMM_DISABLED;
        end else if (wild) begin
          if (comm_count != '0) begin
            cause = CAUSE_WILD_UNEXPECTED;
          end else if (!slot_free) begin
            cause = CAUSE_SHADOW_FULL;
          end else begin
            fault     = 1'b0;
            take_slot = 1'b1;
            code      = RES_POST_WILD_QUEUED;
            result_word[91:87] = free_slot;
          end
        end else if (read_error) begin
          cause = CAUSE_PARITY;
        end else if (exact_valid) begin
          fault        = 1'b0;
          remove_entry = 1'b1;
          count_down   = 1'b1;
          code         = RES_POST_MATCH;
          result_word[86:75] = exact.handle;
          result_word[94:87] = exact.index;
        end else if (!append_free) begin
          cause = CAUSE_BANK_FULL;
        end else begin
          fault        = 1'b0;
          append_entry = 1'b1;
          code         = RES_POST_QUEUED;
          result_word[94:87] = append_entry_index;
        end
      end

      OP_READ_BUCKET: begin
        code      = RES_CFG_DATA;
        read_word = {32'b0, bucket_word(target_word.head, target_word.tail, target_word.count)
                            ^ {target_word.error, 31'b0}};
      end

      OP_READ_ENTRY, OP_READ_SHADOW: begin
        code      = RES_CFG_DATA;
        read_word = image[63:0];
      end

      OP_READ_COMM: begin
        code      = RES_CFG_DATA;
        read_word = {34'b0, comm_returns, comm_returned, comm_enable, comm_pending, comm_count};
      end

      OP_REMOVE_ENTRY: begin
        code = RES_CFG_MISS;
        if (target_word.error || walk_error) begin
          fault = 1'b1;
          cause = CAUSE_PARITY;
        end else if (walk_found) begin
          code               = RES_CFG_DONE;
          remove_entry       = 1'b1;
          remove_queue       = prq_queue;
          count_down         = ~prq_queue;
          result_word[62:4]  = walk_found_data[KEY_WIDTH-1:0];
          result_word[74:63] = walk_found_data[ENTRY_HANDLE_LSB +: HANDLE_WIDTH];
          result_word[94:87] = now.fields[FIELD_INDEX_LSB +: 8];
        end else begin
          result_word[74:63] = '0;
          result_word[94:87] = now.fields[FIELD_INDEX_LSB +: 8];
        end
      end

      OP_REMOVE_SHADOW: begin
        code = RES_CFG_MISS;
        result_word[74:63] = '0;
        result_word[94:87] = {3'b0, slot};
        if (slot_ok) begin
          code               = RES_CFG_DONE;
          clear_slot         = 1'b1;
          result_word[62:4]  = read_image[KEY_WIDTH-1:0];
          result_word[74:63] = read_image[ENTRY_HANDLE_LSB +: HANDLE_WIDTH];
        end
      end

      OP_SET_COMM: begin
        enable_write = 1'b1;
        result_word[74:4] = '0;
        if (refused) begin
          code              = RES_CFG_MISS;
          result_word[10:4] = now.key[6:0];
        end
      end

      OP_WRITE_SEQ: begin
        result_word[74:4] = '0;
      end

      default: begin
        fault = 1'b1;
        cause = CAUSE_BAD_OPCODE;
      end
    endcase

    if (code == RES_CFG_DATA) begin
      result_word[95:4] = {28'b0, read_word};
    end
    if (fault) begin
      code               = RES_POST_EXCEPTION;
      result_word[74:4]  = {now.handle, now.key};
      result_word[95:75] = '0;
      result_word[89:87] = cause;
      result_word[90]    = now.fields[FIELD_ANY_SOURCE];
      result_word[91]    = now.fields[FIELD_ANY_TAG];
      result_word[95:92] = now.opcode;
    end
    result_word[3:0] = code;

    // The row that the commit writes is made here from the row as older
    // operations leave it.
    // An enable is refused while a return of the communicator is held in
    // the block or was taken after firmware's count, because a later arrival
    // that hardware matches would overtake it.
    comm_disabled = fault & (cause == CAUSE_COMM_DISABLED);
    return_clear  = enable_write & now.fields[FIELD_ENABLE] & ~refused;
    row_write     = count_down | (fault & ~comm_disabled) | enable_write;
    row_enable    = enable_write ? now.fields[FIELD_ENABLE] & ~refused
                                 : comm_enable & ~(fault & ~comm_disabled);
    extra         = {return_clear, comm_disabled,
                   take_slot, clear_slot, row_write, row_enable, now.fields[FIELD_ANY_SOURCE],
                   now.fields[FIELD_ANY_TAG], comm_count - COUNT_WIDTH'(count_down),
                   free_slot, slot, post_sequence, comm};
  end

  // ==========================================================================
  // Commit to the shadow list and the communicator row
  // ==========================================================================
  localparam int COMM_LSB   = 0;
  localparam int SEQ_LSB    = COMM_LSB + 7;
  localparam int SLOT_LSB   = SEQ_LSB + SEQ_WIDTH;
  localparam int FREE_LSB   = SLOT_LSB + SLOT_WIDTH;
  localparam int COUNT_LSB  = FREE_LSB + SLOT_WIDTH;
  localparam int ANY_TAG    = COUNT_LSB + COUNT_WIDTH;
  localparam int ANY_SOURCE = ANY_TAG + 1;
  localparam int ROW_ENABLE = ANY_TAG + 2;
  localparam int ROW_WRITE  = ANY_TAG + 3;
  localparam int CLEAR_SLOT = ANY_TAG + 4;
  localparam int TAKE_SLOT  = ANY_TAG + 5;
  localparam int RETURN     = ANY_TAG + 6;
  localparam int CLEAR      = ANY_TAG + 7;

  assign insert            = commit_fresh & commit_extra[TAKE_SLOT];
  assign insert_slot       = commit_extra[FREE_LSB +: SLOT_WIDTH];
  assign insert_key        = result_data[62:4];
  assign insert_handle     = result_data[74:63];
  assign insert_sequence   = commit_extra[SEQ_LSB +: SEQ_WIDTH];
  assign insert_any_source = commit_extra[ANY_SOURCE];
  assign insert_any_tag    = commit_extra[ANY_TAG];
  assign remove            = commit_fresh & commit_extra[CLEAR_SLOT];
  assign remove_slot       = commit_extra[SLOT_LSB +: SLOT_WIDTH];
  assign comm_write        = commit_fresh & commit_extra[ROW_WRITE];
  assign comm_write_comm   = commit_extra[COMM_LSB +: 7];
  assign comm_write_enable = commit_extra[ROW_ENABLE];
  assign comm_write_count  = commit_extra[COUNT_LSB +: COUNT_WIDTH];
  assign comm_return       = commit_fresh & commit_extra[RETURN];
  assign comm_return_clear = commit_fresh & commit_extra[CLEAR];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(decide && now.opcode == OP_SET_COMM) || comm_seen_ready)
        else $error("SET_COMM decided without its row of taken returns");
    end
  end

endmodule
