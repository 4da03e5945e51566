// ============================================================================
// arrival_pipe.sv : arrival headers against the PRQ and the shadow list
// ============================================================================
module arrival_pipe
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
  input  logic                    arr_valid,
  input  logic [127:0]            arr_data,
  output logic                    arr_ready,

  // Order
  output logic [4:0]              stage_valid,
  output logic [6:0]              stage_comm  [5],
  output logic [9:0]              stage_place [5],
  output logic [2:0]              stage_kind  [5],
  output logic [1:0]              queue_valid,
  output logic [6:0]              queue_comm  [2],
  output logic [9:0]              queue_place [2],
  output logic [2:0]              queue_kind  [2],
  output logic                    decide,
  output logic [KEY_WIDTH-1:0]    decide_key,
  output logic                    busy,
  output logic [2:0]              pending,
  output logic                    captured,
  input  logic [4:0]              other_valid,
  input  logic [6:0]              other_comm  [5],
  input  logic [9:0]              other_place [5],
  input  logic [2:0]              other_kind  [5],
  input  logic [2:0]              other_queue_valid,
  input  logic [6:0]              other_queue_comm  [3],
  input  logic [9:0]              other_queue_place [3],
  input  logic [2:0]              other_queue_kind  [3],
  input  logic [2:0]              other_pending,
  input  logic                    other_captured,
  input  logic                    other_decide,
  input  logic [KEY_WIDTH-1:0]    other_decide_key,

  // PRQ (search) and UMQ (append)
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
  output logic                    walk_request,
  output logic                    walk_active,
  output logic [1:0]              walk_bank,
  output logic [7:0]              walk_index,
  output logic [KEY_WIDTH-1:0]    walk_key,
  input  logic [127:0]            walk_data,
  input  logic                    walk_key_equal,
  input  logic                    walk_read_error,
  output queue_commit_t           search_commit,
  output queue_commit_t           append_commit,
  input  queue_commit_t           other_search_commit,
  input  queue_commit_t           other_append_commit,
  input  logic                    room,
  input  logic [3:0]              free_valid,
  input  logic [7:0]              free_index [4],

  // Shadow list
  output logic [KEY_WIDTH-1:0]    lookup_key,
  input  logic [DEPTH-1:0]        lookup_hit,
  input  logic [KEY_WIDTH-1:0]    pattern_key,
  input  logic                    pattern_any_source,
  input  logic                    pattern_any_tag,
  input  logic                    shadow_insert,
  input  logic [DEPTH-1:0]        shadow_insert_select,
  input  logic [SLOT_WIDTH-1:0]   insert_slot,
  input  logic [SEQ_WIDTH-1:0]    insert_sequence,
  input  logic [HANDLE_WIDTH-1:0] insert_handle,
  input  logic [DEPTH-1:0]        shadow_clear,
  output logic [DEPTH-1:0]        select_mask,
  input  logic                    select_valid,
  input  logic [SLOT_WIDTH-1:0]   select_slot,
  input  logic [SEQ_WIDTH-1:0]    select_sequence,
  input  logic [HANDLE_WIDTH-1:0] select_handle,
  output logic                    take,
  output logic [SLOT_WIDTH-1:0]   take_slot,

  // Communicator state
  output logic [6:0]              comm,
  input  logic                    comm_enable,
  input  logic                    comm_second_enable,
  input  logic                    other_disable,
  input  logic [6:0]              other_disable_comm,
  input  logic [COUNT_WIDTH-1:0]  comm_count,
  output logic                    comm_write,
  output logic [6:0]              comm_write_comm,
  output logic                    comm_write_enable,
  output logic [COUNT_WIDTH-1:0]  comm_write_count,
  output logic                    comm_return,

  // Results
  output logic                    result_valid,
  output logic [95:0]             result_data,
  input  logic                    result_ready
);

  // ==========================================================================
  // Decode and arrival sequence number
  // ==========================================================================
  // Arrivals decide in acceptance order, so each takes its number there.
  logic [127:0]         head_data;
  logic [SEQ_WIDTH-1:0] arrival_sequence;
  logic [1:0]           head_bank;
  logic [7:0]           head_bucket;
  op_t                  enter_op;

  key_hash u_hash (
    .key    (head_data[KEY_WIDTH-1:0]),
    .bank   (head_bank),
    .bucket (head_bucket)
  );

  always_comb begin
    enter_op                 = '0;
    enter_op.key             = head_data[KEY_WIDTH-1:0];
    enter_op.handle          = head_data[KEY_WIDTH +: HANDLE_WIDTH];
    enter_op.bank            = head_bank;
    enter_op.bucket          = head_bucket;
    enter_op.opcode          = OP_POST;
    enter_op.search          = 1'b1;
    enter_op.words           = 1'b1;
  end

  logic sequence_clk;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (reset | decide),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      arrival_sequence <= '0;
    end else begin
      arrival_sequence <= arrival_sequence + 1'b1;
    end
  end

  // ==========================================================================
  // Stages
  // ==========================================================================
  localparam int EXTRA = 4 + COUNT_WIDTH + SLOT_WIDTH;

  op_t                  now;
  logic [DEPTH-1:0]     hits;
  logic                 insert_hit;
  logic                 exact_valid;
  entry_view_t          exact;
  logic                 read_error;
  logic                 append_free;
  logic [7:0]           append_entry_index;
  logic                 remove_entry;
  logic                 append_entry;
  logic [95:0]          result_word;
  logic [EXTRA-1:0]     extra;
  logic                 commit_fresh;
  logic [SEQ_WIDTH-1:0] wild_sequence;
  logic                 wild_older;
  logic [EXTRA-1:0]     commit_extra;
  logic                 walk_requests [2];
  logic                 walk_actives  [2];
  logic [127:0]         walk_words    [2];
  logic                 walk_equals   [2];
  logic                 walk_errors   [2];

  assign walk_words[0]  = walk_data;
  assign walk_words[1]  = walk_data;
  assign walk_equals[0] = walk_key_equal;
  assign walk_equals[1] = walk_key_equal;
  assign walk_errors[0] = walk_read_error;
  assign walk_errors[1] = walk_read_error;
  assign walk_request   = walk_requests[0];
  assign walk_active    = walk_actives[0];

  op_stages #(
    .ARRIVAL    (1'b1),
    .DEPTH      (DEPTH),
    .SKID_DEPTH (2),
    .SKID_LAG   (0),
    .OTHER_SKID (3),
    .EXTRA      (EXTRA)
  ) u_stages (
    .clk                   (clk),
    .reset                 (reset),
    .rst_n                 (rst_n),
    .running               (running),
    .scan_en               (scan_en),
    .port_valid            (arr_valid),
    .port_data             (arr_data),
    .port_ready            (arr_ready),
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
    .hash_older            (),
    .decide                (decide),
    .decide_key            (decide_key),
    .busy                  (busy),
    .pending               (pending),
    .captured              (captured),
    .hash_key              (lookup_key),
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
    .second_enable         (comm_second_enable),
    .decide_enable         (comm_enable),
    .other_disable         (other_disable),
    .other_disable_comm    (other_disable_comm),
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
    .walk_request          (walk_requests),
    .walk_active           (walk_actives),
    .walk_bank             (walk_bank),
    .walk_index            (walk_index),
    .walk_key              (walk_key),
    .walk_data             (walk_words),
    .walk_key_equal        (walk_equals),
    .walk_read_error       (walk_errors),
    .search_commit         (search_commit),
    .append_commit         (append_commit),
    .other_search_commit   (other_search_commit),
    .other_append_commit   (other_append_commit),
    .room                  (room),
    .free_valid            (free_valid),
    .free_index            (free_index),
    .lookup_hit            (lookup_hit),
    .pattern_key           (pattern_key),
    .pattern_any_source    (pattern_any_source),
    .pattern_any_tag       (pattern_any_tag),
    .shadow_insert         (shadow_insert),
    .shadow_insert_select  (shadow_insert_select),
    .shadow_clear          (shadow_clear),
    .decide_op             (now),
    .decide_hits           (hits),
    .decide_insert         (insert_hit),
    .exact_valid           (exact_valid),
    .exact                 (exact),
    .rival_sequence        (wild_sequence),
    .rival_older           (wild_older),
    .read_error            (read_error),
    .append_free           (append_free),
    .append_entry_index    (append_entry_index),
    .walk_done             (),
    .walk_found            (),
    .walk_error            (),
    .walk_found_data       (),
    .config_walk           (1'b0),
    .config_walk_mode      (2'd0),
    .config_walk_queue     (1'b0),
    .config_walk_index     (8'd0),
    .config_walk_remaining (9'd0),
    .config_walk_target    (8'd0),
    .remove_entry          (remove_entry),
    .remove_queue          (1'b0),
    .append_entry          (append_entry),
    .result_word           (result_word),
    .decide_sequence       (arrival_sequence),
    .extra                 (extra),
    .commit_fresh          (commit_fresh),
    .commit_extra          (commit_extra),
    .result_valid          (result_valid),
    .result_data           (result_data),
    .result_ready          (result_ready)
  );

  // ==========================================================================
  // Decision
  // ==========================================================================
  // The oldest matching receive wins: the exact receive of the PRQ chain or
  // the oldest wildcard of the shadow list, by post sequence number.
  logic       wild_wins;
  logic       fault;
  logic [2:0] cause;
  logic [3:0] code;
  logic       wild;
  logic       queued;

  assign comm        = now.key[6:0];
  assign select_mask = insert_hit ? hits | shadow_insert_select : hits;

  logic                    wild_valid;
  logic [SLOT_WIDTH-1:0]   wild_slot;
  logic [HANDLE_WIDTH-1:0] wild_handle;

  assign wild_valid    = select_valid | insert_hit;
  assign wild_slot     = select_valid ? select_slot : insert_slot;
  assign wild_sequence = select_valid ? select_sequence : insert_sequence;
  assign wild_handle   = select_valid ? select_handle : insert_handle;

  always_comb begin
    wild_wins    = wild_valid & (~exact_valid | wild_older);
    fault        = 1'b1;
    cause        = CAUSE_COMM_DISABLED;
    wild         = 1'b0;
    queued       = 1'b0;
    remove_entry = 1'b0;
    append_entry = 1'b0;
    if (!comm_enable) begin
      cause = CAUSE_COMM_DISABLED;
    end else if (read_error) begin
      cause = CAUSE_PARITY;
    end else if (wild_wins) begin
      fault = 1'b0;
      wild  = 1'b1;
    end else if (exact_valid) begin
      fault        = 1'b0;
      remove_entry = 1'b1;
    end else if (!append_free) begin
      cause = CAUSE_BANK_FULL;
    end else begin
      fault        = 1'b0;
      queued       = 1'b1;
      append_entry = 1'b1;
    end

    code = fault ? RES_ARR_EXCEPTION : wild ? RES_ARR_MATCH_WILD : queued ? RES_ARR_QUEUED : RES_ARR_MATCH;

    result_word        = '0;
    result_word[3:0]   = code;
    result_word[62:4]  = now.key;
    result_word[74:63] = now.handle;
    if (fault) begin
      result_word[89:87] = cause;
    end else if (wild) begin
      result_word[86:75] = wild_handle;
      result_word[91:87] = wild_slot;
    end else if (queued) begin
      result_word[94:87] = append_entry_index;
    end else begin
      result_word[86:75] = exact.handle;
      result_word[94:87] = exact.index;
    end

    // The row that the commit writes is made here from the row as older
    // operations leave it.
    extra = {fault & (cause == CAUSE_COMM_DISABLED),
             wild, queued | (fault & (cause != CAUSE_COMM_DISABLED)),
             comm_enable & ~(fault & (cause != CAUSE_COMM_DISABLED)),
             comm_count + COUNT_WIDTH'(queued), wild_slot};
  end

  // ==========================================================================
  // Commit to the shadow list and the communicator row
  // ==========================================================================
  localparam int COUNT_LSB   = SLOT_WIDTH;
  localparam int ENABLE_BIT  = COUNT_LSB + COUNT_WIDTH;
  localparam int WRITE_BIT   = ENABLE_BIT + 1;
  localparam int TAKE_BIT    = WRITE_BIT + 1;
  localparam int RETURN_BIT  = TAKE_BIT + 1;

  assign take              = commit_fresh & commit_extra[TAKE_BIT];
  assign take_slot         = commit_extra[SLOT_WIDTH-1:0];
  assign comm_write        = commit_fresh & commit_extra[WRITE_BIT];
  assign comm_write_comm   = result_data[10:4];
  assign comm_write_enable = commit_extra[ENABLE_BIT];
  assign comm_write_count  = commit_extra[COUNT_LSB +: COUNT_WIDTH];
  assign comm_return       = commit_fresh & commit_extra[RETURN_BIT];

endmodule
