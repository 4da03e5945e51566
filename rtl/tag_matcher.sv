// ============================================================================
// tag_matcher.sv : MPI message tag matcher top level
// ============================================================================
module tag_matcher (
  // Clock, reset and scan
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Arrival interface, west edge
  input  logic         arr_valid,
  input  logic [127:0] arr_data,
  output logic         arr_ready,

  // Post interface, north edge
  input  logic         post_valid,
  input  logic [127:0] post_data,
  output logic         post_ready,

  // Result interface, east edge
  output logic         res_valid,
  output logic [95:0]  res_data,
  input  logic         res_ready
);

  import tag_matcher_pkg::*;

  localparam int DEPTH = SHADOW_DEPTH;

  // ==========================================================================
  // Reset and init
  // ==========================================================================
  localparam int LEAVES = 7;

  logic [LEAVES-1:0] reset;
  logic              init_write;
  logic [7:0]        init_address;
  logic              running;
  logic              ready_phase;

  reset_init #(
    .LEAVES (LEAVES)
  ) u_reset_init (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .reset        (reset),
    .init_write   (init_write),
    .init_address (init_address),
    .running      (running),
    .ready_phase  (ready_phase)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Signals between the units
  // ==========================================================================
  // Order
  logic [4:0]           arrival_valid;
  logic [6:0]           arrival_comm  [5];
  logic [9:0]           arrival_place [5];
  logic [2:0]           arrival_kind [5];
  logic [1:0]           arrival_queue_valid;
  logic [6:0]           arrival_queue_comm  [2];
  logic [9:0]           arrival_queue_place [2];
  logic [2:0]           arrival_queue_kind  [2];
  logic [2:0]           arrival_pending;
  logic                 arrival_captured;
  logic                 arrival_decide;
  logic [KEY_WIDTH-1:0] arrival_decide_key;
  logic                 arrival_busy;
  logic [4:0]           post_valid_stages;
  logic [6:0]           post_comm  [5];
  logic [9:0]           post_place [5];
  logic [2:0]           post_kind    [5];
  logic [2:0]           post_queue_valid;
  logic [6:0]           post_queue_comm  [3];
  logic [9:0]           post_queue_place [3];
  logic [2:0]           post_queue_kind  [3];
  logic [3:0]           post_hash_older;
  logic [2:0]           post_pending;
  logic                 post_captured;
  logic                 post_decide;
  logic [KEY_WIDTH-1:0] post_decide_key;
  logic                 post_busy;
  logic                 arrival_older;
  logic [2:0]           arrival_hash_rank;
  logic                 idle;

  // Bucket words
  logic                 arrival_bucket_request  [2];
  logic [1:0]           arrival_bucket_bank;
  logic [7:0]           arrival_bucket_index;
  logic                 arrival_bucket_hit      [2];
  logic [31:0]          arrival_bucket_cached   [2];
  logic                 arrival_bucket_conflict [2];
  logic [31:0]          arrival_bucket_read     [2];
  logic                 post_bucket_request     [2];
  logic [1:0]           post_bucket_bank;
  logic [7:0]           post_bucket_index;
  logic                 post_bucket_hit         [2];
  logic [31:0]          post_bucket_cached      [2];
  logic                 post_bucket_conflict    [2];
  logic [31:0]          post_bucket_read        [2];

  // Entry reads
  logic                 arrival_prefetch_request;
  logic                 arrival_prefetch_grant;
  logic                 post_prefetch_grant;
  logic [1:0]           arrival_prefetch_bank;
  logic [7:0]           arrival_prefetch_index;
  logic [KEY_WIDTH-1:0] arrival_prefetch_key;
  logic                 post_prefetch_request;
  logic [1:0]           post_prefetch_bank;
  logic [7:0]           post_prefetch_index;
  logic [KEY_WIDTH-1:0] post_prefetch_key;
  logic [127:0]         prq_prefetch_data;
  logic                 prq_prefetch_equal;
  logic                 prq_prefetch_error;
  logic [127:0]         umq_prefetch_data;
  logic                 umq_prefetch_equal;
  logic                 umq_prefetch_error;
  logic                 arrival_second_arm;
  logic                 arrival_second_live;
  logic                 arrival_second_from_word;
  logic                 arrival_head_planned;
  logic                 arrival_second_planned;
  logic                 post_second_arm;
  logic                 post_second_live;
  logic                 post_second_from_word;
  logic                 post_head_planned;
  logic                 post_second_planned;
  logic                 prq_second_granted;
  logic [7:0]           prq_second_index;
  logic                 umq_second_granted;
  logic [7:0]           umq_second_index;
  logic                 arrival_walk_request;
  logic                 arrival_walk_active;
  logic                 post_walk_active [2];
  logic [1:0]           arrival_walk_bank;
  logic [7:0]           arrival_walk_index;
  logic [KEY_WIDTH-1:0] arrival_walk_key;
  logic                 post_walk_request [2];
  logic [1:0]           post_walk_bank;
  logic [7:0]           post_walk_index;
  logic [KEY_WIDTH-1:0] post_walk_key;
  logic [127:0]         prq_walk_data;
  logic                 prq_walk_equal;
  logic                 prq_walk_error;
  logic [127:0]         umq_walk_data;
  logic                 umq_walk_equal;
  logic                 umq_walk_error;
  logic [127:0]         post_walk_data  [2];
  logic                 post_walk_equal [2];
  logic                 post_walk_error [2];
  logic [3:0]           prq_walk_busy;
  logic [3:0]           umq_walk_busy;

  // Commits and free entries
  queue_commit_t        arrival_prq_commit;
  queue_commit_t        arrival_umq_commit;
  queue_commit_t        post_umq_commit;
  queue_commit_t        post_prq_commit;
  queue_commit_t        prq_commits [2];
  queue_commit_t        umq_commits [2];
  logic [3:0]           prq_free_valid;
  logic [7:0]           prq_free_index [4];
  logic [3:0]           umq_free_valid;
  logic [7:0]           umq_free_index [4];
  logic                 prq_room;
  logic                 umq_room;
  logic                 room;

  // Shadow list
  logic [KEY_WIDTH-1:0]    lookup_key;
  logic [DEPTH-1:0]        lookup_hit;
  logic [KEY_WIDTH-1:0]    pattern_key;
  logic                    pattern_any_source;
  logic                    pattern_any_tag;
  logic                    slot_free;
  logic [SLOT_WIDTH-1:0]   free_slot;
  logic [SLOT_WIDTH-1:0]   read_slot;
  logic [127:0]            read_image;
  logic                    insert;
  logic [SLOT_WIDTH-1:0]   insert_slot;
  logic [KEY_WIDTH-1:0]    insert_key;
  logic [SEQ_WIDTH-1:0]    insert_sequence;
  logic [HANDLE_WIDTH-1:0] insert_handle;
  logic                    insert_any_source;
  logic                    insert_any_tag;
  logic [SEQ_WIDTH-1:0]    post_sequence;
  logic                    take;
  logic [SLOT_WIDTH-1:0]   take_slot;
  logic                    remove;
  logic [SLOT_WIDTH-1:0]   remove_slot;
  logic [DEPTH-1:0]        select_mask;
  logic                    select_valid;
  logic [SLOT_WIDTH-1:0]   select_slot;
  logic [SEQ_WIDTH-1:0]    select_sequence;
  logic [HANDLE_WIDTH-1:0] select_handle;
  logic [DEPTH-1:0]        insert_select;
  logic [DEPTH-1:0]        shadow_clear;

  // Communicator state
  logic [6:0]               arrival_comm_read;
  logic                     arrival_comm_enable;
  logic                     arrival_comm_second_enable;
  logic [COUNT_WIDTH-1:0]   arrival_comm_count;
  logic                     arrival_comm_write;
  logic [6:0]               arrival_comm_write_comm;
  logic                     arrival_comm_write_enable;
  logic [COUNT_WIDTH-1:0]   arrival_comm_write_count;
  logic [6:0]               post_comm_read;
  logic                     post_comm_enable;
  logic [COUNT_WIDTH-1:0]   post_comm_count;
  logic                     post_comm_write;
  logic [6:0]               post_comm_write_comm;
  logic                     post_comm_write_enable;
  logic [COUNT_WIDTH-1:0]   post_comm_write_count;
  logic                     arrival_comm_return;
  logic                     post_comm_returned;
  logic [RETURNS_WIDTH-1:0] post_comm_returns;
  logic [RETURNS_WIDTH-1:0] post_comm_seen;
  logic                     post_comm_unseen;
  logic                     post_comm_seen_ready;
  logic                     post_comm_held;
  logic                     taken_return;
  logic [6:0]               taken_comm;
  logic                     post_comm_return;
  logic                     post_comm_return_clear;
  logic [6:0]               pending_comm;
  logic                     comm_pending;

  // Results
  logic        arrival_result_valid;
  logic [95:0] arrival_result_data;
  logic        arrival_result_ready;
  logic        post_result_valid;
  logic [95:0] post_result_data;
  logic        post_result_ready;

  // ==========================================================================
  // Order between the pipes
  // ==========================================================================
  // An arrival that enters HASH on the same edge as a post is the older.
  assign arrival_hash_rank = {2'b0, arrival_valid[1]} + {2'b0, arrival_valid[2]}
                           + {2'b0, arrival_valid[3]} + {2'b0, arrival_valid[4]};
  assign arrival_older     = {1'b0, arrival_hash_rank} < post_hash_older;

  always_ff @(posedge clk) begin
    idle <= ~arrival_busy & ~post_busy;
  end

  // ==========================================================================
  // Arrival pipe
  // ==========================================================================
  arrival_pipe #(
    .DEPTH (DEPTH)
  ) u_arrival_pipe (
    .clk                  (clk),
    .reset                (reset[0]),
    .rst_n                (rst_n),
    .running              (running),
    .scan_en              (scan_en),
    .ready_phase          (ready_phase),
    .arr_valid            (arr_valid),
    .arr_data             (arr_data),
    .arr_ready            (arr_ready),
    .stage_valid          (arrival_valid),
    .stage_comm           (arrival_comm),
    .stage_place          (arrival_place),
    .stage_kind           (arrival_kind),
    .queue_valid          (arrival_queue_valid),
    .queue_comm           (arrival_queue_comm),
    .queue_place          (arrival_queue_place),
    .queue_kind           (arrival_queue_kind),
    .decide               (arrival_decide),
    .decide_key           (arrival_decide_key),
    .busy                 (arrival_busy),
    .pending              (arrival_pending),
    .captured             (arrival_captured),
    .other_valid          (post_valid_stages),
    .other_comm           (post_comm),
    .other_place          (post_place),
    .other_kind           (post_kind),
    .other_queue_valid    (post_queue_valid),
    .other_queue_comm     (post_queue_comm),
    .other_queue_place    (post_queue_place),
    .other_queue_kind     (post_queue_kind),
    .other_pending        (post_pending),
    .other_captured       (post_captured),
    .other_decide         (post_decide),
    .other_decide_key     (post_decide_key),
    .bucket_request       (arrival_bucket_request),
    .bucket_bank          (arrival_bucket_bank),
    .bucket_index         (arrival_bucket_index),
    .bucket_hit           (arrival_bucket_hit),
    .bucket_cached        (arrival_bucket_cached),
    .bucket_conflict      (arrival_bucket_conflict),
    .bucket_read          (arrival_bucket_read),
    .prefetch_request     (arrival_prefetch_request),
    .prefetch_grant       (arrival_prefetch_grant),
    .prefetch_bank        (arrival_prefetch_bank),
    .prefetch_index       (arrival_prefetch_index),
    .prefetch_key         (arrival_prefetch_key),
    .prefetch_data        (prq_prefetch_data),
    .prefetch_key_equal   (prq_prefetch_equal),
    .prefetch_error       (prq_prefetch_error),
    .prefetch_busy        (prq_walk_busy),
    .second_arm           (arrival_second_arm),
    .second_live          (arrival_second_live),
    .second_from_word     (arrival_second_from_word),
    .head_read_planned    (arrival_head_planned),
    .second_read_planned  (arrival_second_planned),
    .second_granted       (prq_second_granted),
    .second_index         (prq_second_index),
    .walk_request         (arrival_walk_request),
    .walk_active          (arrival_walk_active),
    .walk_bank            (arrival_walk_bank),
    .walk_index           (arrival_walk_index),
    .walk_key             (arrival_walk_key),
    .walk_data            (prq_walk_data),
    .walk_key_equal       (prq_walk_equal),
    .walk_read_error      (prq_walk_error),
    .search_commit        (arrival_prq_commit),
    .append_commit        (arrival_umq_commit),
    .other_search_commit  (post_prq_commit),
    .other_append_commit  (post_umq_commit),
    .room                 (room),
    .free_valid           (umq_free_valid),
    .free_index           (umq_free_index),
    .lookup_key           (lookup_key),
    .lookup_hit           (lookup_hit),
    .pattern_key          (pattern_key),
    .pattern_any_source   (pattern_any_source),
    .pattern_any_tag      (pattern_any_tag),
    .shadow_insert        (insert),
    .shadow_insert_select (insert_select),
    .insert_slot          (insert_slot),
    .insert_sequence      (insert_sequence),
    .insert_handle        (insert_handle),
    .shadow_clear         (shadow_clear),
    .select_mask          (select_mask),
    .select_valid         (select_valid),
    .select_slot          (select_slot),
    .select_sequence      (select_sequence),
    .select_handle        (select_handle),
    .take                 (take),
    .take_slot            (take_slot),
    .comm                 (arrival_comm_read),
    .comm_enable          (arrival_comm_enable),
    .comm_second_enable   (arrival_comm_second_enable),
    .other_disable        (post_comm_write & ~post_comm_write_enable),
    .other_disable_comm   (post_comm_write_comm),
    .comm_count           (arrival_comm_count),
    .comm_write           (arrival_comm_write),
    .comm_write_comm      (arrival_comm_write_comm),
    .comm_write_enable    (arrival_comm_write_enable),
    .comm_write_count     (arrival_comm_write_count),
    .comm_return          (arrival_comm_return),
    .result_valid         (arrival_result_valid),
    .result_data          (arrival_result_data),
    .result_ready         (arrival_result_ready)
  );

  // ==========================================================================
  // Post pipe
  // ==========================================================================
  post_pipe #(
    .DEPTH (DEPTH)
  ) u_post_pipe (
    .clk                 (clk),
    .reset               (reset[1]),
    .rst_n               (rst_n),
    .running             (running),
    .scan_en             (scan_en),
    .ready_phase         (ready_phase),
    .post_valid          (post_valid),
    .post_data           (post_data),
    .post_ready          (post_ready),
    .stage_valid         (post_valid_stages),
    .stage_comm          (post_comm),
    .stage_place         (post_place),
    .stage_kind          (post_kind),
    .queue_valid         (post_queue_valid),
    .queue_comm          (post_queue_comm),
    .queue_place         (post_queue_place),
    .queue_kind          (post_queue_kind),
    .hash_older          (post_hash_older),
    .decide              (post_decide),
    .decide_key          (post_decide_key),
    .busy                (post_busy),
    .pending             (post_pending),
    .captured            (post_captured),
    .other_valid         (arrival_valid),
    .other_comm          (arrival_comm),
    .other_place         (arrival_place),
    .other_kind          (arrival_kind),
    .other_queue_valid   (arrival_queue_valid),
    .other_queue_comm    (arrival_queue_comm),
    .other_queue_place   (arrival_queue_place),
    .other_queue_kind    (arrival_queue_kind),
    .other_pending       (arrival_pending),
    .other_captured      (arrival_captured),
    .other_decide        (arrival_decide),
    .other_decide_key    (arrival_decide_key),
    .bucket_request      (post_bucket_request),
    .bucket_bank         (post_bucket_bank),
    .bucket_index        (post_bucket_index),
    .bucket_hit          (post_bucket_hit),
    .bucket_cached       (post_bucket_cached),
    .bucket_conflict     (post_bucket_conflict),
    .bucket_read         (post_bucket_read),
    .prefetch_request    (post_prefetch_request),
    .prefetch_grant      (post_prefetch_grant),
    .prefetch_bank       (post_prefetch_bank),
    .prefetch_index      (post_prefetch_index),
    .prefetch_key        (post_prefetch_key),
    .prefetch_data       (umq_prefetch_data),
    .prefetch_key_equal  (umq_prefetch_equal),
    .prefetch_error      (umq_prefetch_error),
    .prefetch_busy       (umq_walk_busy),
    .second_arm          (post_second_arm),
    .second_live         (post_second_live),
    .second_from_word    (post_second_from_word),
    .head_read_planned   (post_head_planned),
    .second_read_planned (post_second_planned),
    .second_granted      (umq_second_granted),
    .second_index        (umq_second_index),
    .walk_request        (post_walk_request),
    .walk_active         (post_walk_active),
    .walk_bank           (post_walk_bank),
    .walk_index          (post_walk_index),
    .walk_key            (post_walk_key),
    .walk_data           (post_walk_data),
    .walk_key_equal      (post_walk_equal),
    .walk_read_error     (post_walk_error),
    .search_commit       (post_umq_commit),
    .append_commit       (post_prq_commit),
    .other_search_commit (arrival_umq_commit),
    .other_append_commit (arrival_prq_commit),
    .room                (room),
    .free_valid          (prq_free_valid),
    .free_index          (prq_free_index),
    .pattern_key         (pattern_key),
    .pattern_any_source  (pattern_any_source),
    .pattern_any_tag     (pattern_any_tag),
    .slot_free           (slot_free),
    .free_slot           (free_slot),
    .read_slot           (read_slot),
    .read_image          (read_image),
    .insert              (insert),
    .insert_slot         (insert_slot),
    .insert_key          (insert_key),
    .insert_sequence     (insert_sequence),
    .insert_handle       (insert_handle),
    .insert_any_source   (insert_any_source),
    .insert_any_tag      (insert_any_tag),
    .post_sequence       (post_sequence),
    .remove              (remove),
    .remove_slot         (remove_slot),
    .pending_comm        (pending_comm),
    .comm_pending        (comm_pending),
    .comm                (post_comm_read),
    .comm_enable         (post_comm_enable),
    .comm_count          (post_comm_count),
    .comm_returned       (post_comm_returned),
    .comm_returns        (post_comm_returns),
    .comm_seen           (post_comm_seen),
    .comm_unseen         (post_comm_unseen),
    .comm_seen_ready     (post_comm_seen_ready),
    .comm_held           (post_comm_held),
    .comm_write          (post_comm_write),
    .comm_write_comm     (post_comm_write_comm),
    .comm_write_enable   (post_comm_write_enable),
    .comm_write_count    (post_comm_write_count),
    .comm_return         (post_comm_return),
    .comm_return_clear   (post_comm_return_clear),
    .result_valid        (post_result_valid),
    .result_data         (post_result_data),
    .result_ready        (post_result_ready)
  );

  // ==========================================================================
  // Queue controllers
  // ==========================================================================
  // Port 0 of each controller serves the arrival pipe, port 1 the post pipe.
  // The PRQ is searched by arrivals and the UMQ by posts.
  logic        prq_bucket_request  [2];
  logic [1:0]  prq_bucket_bank     [2];
  logic [7:0]  prq_bucket_index    [2];
  logic        prq_bucket_hit      [2];
  logic [31:0] prq_bucket_cached   [2];
  logic        prq_bucket_conflict [2];
  logic [31:0] prq_bucket_read     [2];
  logic        umq_bucket_request  [2];
  logic [1:0]  umq_bucket_bank     [2];
  logic [7:0]  umq_bucket_index    [2];
  logic        umq_bucket_hit      [2];
  logic [31:0] umq_bucket_cached   [2];
  logic        umq_bucket_conflict [2];
  logic [31:0] umq_bucket_read     [2];
  logic        prq_walk_request;
  logic [1:0]  prq_walk_bank;
  logic [7:0]  prq_walk_index;

  always_comb begin
    prq_bucket_request[0] = arrival_bucket_request[0];
    prq_bucket_bank[0]    = arrival_bucket_bank;
    prq_bucket_index[0]   = arrival_bucket_index;
    prq_bucket_request[1] = post_bucket_request[1];
    prq_bucket_bank[1]    = post_bucket_bank;
    prq_bucket_index[1]   = post_bucket_index;
    umq_bucket_request[0] = arrival_bucket_request[1];
    umq_bucket_bank[0]    = arrival_bucket_bank;
    umq_bucket_index[0]   = arrival_bucket_index;
    umq_bucket_request[1] = post_bucket_request[0];
    umq_bucket_bank[1]    = post_bucket_bank;
    umq_bucket_index[1]   = post_bucket_index;
  end

  always_comb begin
    arrival_bucket_hit[0]      = prq_bucket_hit[0];
    arrival_bucket_cached[0]   = prq_bucket_cached[0];
    arrival_bucket_conflict[0] = prq_bucket_conflict[0];
    arrival_bucket_read[0]     = prq_bucket_read[0];
    arrival_bucket_hit[1]      = umq_bucket_hit[0];
    arrival_bucket_cached[1]   = umq_bucket_cached[0];
    arrival_bucket_conflict[1] = umq_bucket_conflict[0];
    arrival_bucket_read[1]     = umq_bucket_read[0];
    post_bucket_hit[0]         = umq_bucket_hit[1];
    post_bucket_cached[0]      = umq_bucket_cached[1];
    post_bucket_conflict[0]    = umq_bucket_conflict[1];
    post_bucket_read[0]        = umq_bucket_read[1];
    post_bucket_hit[1]         = prq_bucket_hit[1];
    post_bucket_cached[1]      = prq_bucket_cached[1];
    post_bucket_conflict[1]    = prq_bucket_conflict[1];
    post_bucket_read[1]        = prq_bucket_read[1];
  end

  always_comb begin
    prq_commits[0] = arrival_prq_commit;
    prq_commits[1] = post_prq_commit;
    umq_commits[0] = arrival_umq_commit;
    umq_commits[1] = post_umq_commit;
  end

  // Only one pipe walks the PRQ at a time: a configuration walk of the post
  // pipe waits for every older arrival and holds every younger one.
  always_comb begin
    prq_walk_request = arrival_walk_request | post_walk_request[1];
    prq_walk_bank    = post_walk_request[1] ? post_walk_bank : arrival_walk_bank;
    prq_walk_index   = post_walk_request[1] ? post_walk_index : arrival_walk_index;
  end

  always_comb begin
    post_walk_data[0]  = umq_walk_data;
    post_walk_equal[0] = umq_walk_equal;
    post_walk_data[1]  = prq_walk_data;
    post_walk_equal[1] = prq_walk_equal;
    post_walk_error[0] = umq_walk_error;
    post_walk_error[1] = prq_walk_error;
  end

  assign room = prq_room & umq_room;

  queue_controller u_prq (
    .clk                (clk),
    .reset              (reset[2]),
    .scan_en            (scan_en),
    .idle               (idle),
    .quiet              (~room),
    .init_write         (init_write),
    .init_address       (init_address),
    .bucket_request     (prq_bucket_request),
    .bucket_bank        (prq_bucket_bank),
    .bucket_index       (prq_bucket_index),
    .arrival_older      (arrival_older),
    .bucket_hit         (prq_bucket_hit),
    .bucket_cached      (prq_bucket_cached),
    .bucket_conflict    (prq_bucket_conflict),
    .bucket_read        (prq_bucket_read),
    .prefetch_request   (arrival_prefetch_request),
    .prefetch_grant     (arrival_prefetch_grant),
    .prefetch_bank      (arrival_prefetch_bank),
    .prefetch_index     (arrival_prefetch_index),
    .prefetch_key       (arrival_prefetch_key),
    .prefetch_data      (prq_prefetch_data),
    .prefetch_key_equal (prq_prefetch_equal),
    .prefetch_error     (prq_prefetch_error),
    .second_arm         (arrival_second_arm),
    .second_live        (arrival_second_live),
    .second_from_word   (arrival_second_from_word),
    .head_planned       (arrival_head_planned),
    .second_planned     (arrival_second_planned),
    .second_granted     (prq_second_granted),
    .second_index       (prq_second_index),
    .walk_active        (arrival_walk_active | post_walk_active[1]),
    .walk_request       (prq_walk_request),
    .walk_bank          (prq_walk_bank),
    .walk_index         (prq_walk_index),
    .walk_key           (arrival_walk_key),
    .walk_data          (prq_walk_data),
    .walk_key_equal     (prq_walk_equal),
    .walk_error         (prq_walk_error),
    .walk_busy          (prq_walk_busy),
    .commit             (prq_commits),
    .free_valid         (prq_free_valid),
    .free_index         (prq_free_index),
    .room               (prq_room)
  );

  queue_controller u_umq (
    .clk                (clk),
    .reset              (reset[3]),
    .scan_en            (scan_en),
    .idle               (idle),
    .quiet              (~room),
    .init_write         (init_write),
    .init_address       (init_address),
    .bucket_request     (umq_bucket_request),
    .bucket_bank        (umq_bucket_bank),
    .bucket_index       (umq_bucket_index),
    .arrival_older      (arrival_older),
    .bucket_hit         (umq_bucket_hit),
    .bucket_cached      (umq_bucket_cached),
    .bucket_conflict    (umq_bucket_conflict),
    .bucket_read        (umq_bucket_read),
    .prefetch_request   (post_prefetch_request),
    .prefetch_grant     (post_prefetch_grant),
    .prefetch_bank      (post_prefetch_bank),
    .prefetch_index     (post_prefetch_index),
    .prefetch_key       (post_prefetch_key),
    .prefetch_data      (umq_prefetch_data),
    .prefetch_key_equal (umq_prefetch_equal),
    .prefetch_error     (umq_prefetch_error),
    .second_arm         (post_second_arm),
    .second_live        (post_second_live),
    .second_from_word   (post_second_from_word),
    .head_planned       (post_head_planned),
    .second_planned     (post_second_planned),
    .second_granted     (umq_second_granted),
    .second_index       (umq_second_index),
    .walk_active        (post_walk_active[0]),
    .walk_request       (post_walk_request[0]),
    .walk_bank          (post_walk_bank),
    .walk_index         (post_walk_index),
    .walk_key           (post_walk_key),
    .walk_data          (umq_walk_data),
    .walk_key_equal     (umq_walk_equal),
    .walk_error         (umq_walk_error),
    .walk_busy          (umq_walk_busy),
    .commit             (umq_commits),
    .free_valid         (umq_free_valid),
    .free_index         (umq_free_index),
    .room               (umq_room)
  );

  // ==========================================================================
  // Shadow list
  // ==========================================================================
  always_comb begin
    insert_select = '0;
    shadow_clear  = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      insert_select[slot] = insert & (insert_slot == SLOT_WIDTH'(slot));
      shadow_clear[slot]  = (take & (take_slot == SLOT_WIDTH'(slot)))
                          | (remove & (remove_slot == SLOT_WIDTH'(slot)));
    end
  end

  shadow_list #(
    .DEPTH (DEPTH)
  ) u_shadow_list (
    .clk               (clk),
    .reset             (reset[4]),
    .scan_en           (scan_en),
    .lookup_key        (lookup_key),
    .lookup_hit        (lookup_hit),
    .insert            (insert),
    .insert_slot       (insert_slot),
    .insert_key        (insert_key),
    .insert_sequence   (insert_sequence),
    .insert_handle     (insert_handle),
    .insert_any_source (insert_any_source),
    .insert_any_tag    (insert_any_tag),
    .post_sequence     (post_sequence),
    .free_valid        (slot_free),
    .free_slot         (free_slot),
    .take              (take),
    .take_slot         (take_slot),
    .remove            (remove),
    .remove_slot       (remove_slot),
    .pending_comm      (pending_comm),
    .pending           (comm_pending),
    .select_mask       (select_mask),
    .select_valid      (select_valid),
    .select_slot       (select_slot),
    .select_sequence   (select_sequence),
    .select_handle     (select_handle),
    .read_slot         (read_slot),
    .read_image        (read_image)
  );

  // ==========================================================================
  // Communicator state
  // ==========================================================================
  comm_state u_comm_state (
    .clk                   (clk),
    .reset                 (reset[5]),
    .scan_en               (scan_en),
    .arrival_write         (arrival_comm_write),
    .arrival_write_comm    (arrival_comm_write_comm),
    .arrival_write_enable  (arrival_comm_write_enable),
    .arrival_write_count   (arrival_comm_write_count),
    .post_write            (post_comm_write),
    .post_write_comm       (post_comm_write_comm),
    .post_write_enable     (post_comm_write_enable),
    .post_write_count      (post_comm_write_count),
    .arrival_return        (arrival_comm_return),
    .post_return           (post_comm_return),
    .post_return_clear     (post_comm_return_clear),
    .taken_return          (taken_return),
    .taken_comm            (taken_comm),
    .arrival_comm          (arrival_comm_read),
    .arrival_enable        (arrival_comm_enable),
    .arrival_count         (arrival_comm_count),
    .arrival_second_comm   (arrival_comm[3]),
    .arrival_second_enable (arrival_comm_second_enable),
    .post_comm             (post_comm_read),
    .post_enable           (post_comm_enable),
    .post_count            (post_comm_count),
    .post_returned         (post_comm_returned),
    .post_returns          (post_comm_returns),
    .post_second_comm      (post_comm[3]),
    .post_seen_comm        (pending_comm),
    .post_seen             (post_comm_seen),
    .post_unseen           (post_comm_unseen),
    .post_seen_ready       (post_comm_seen_ready)
  );

  // ==========================================================================
  // Result stage
  // ==========================================================================
  result_stage u_result_stage (
    .clk              (clk),
    .reset            (reset[6]),
    .rst_n            (rst_n),
    .running          (running),
    .scan_en          (scan_en),
    .arrival_deciding (arrival_valid[4]),
    .arrival_valid    (arrival_result_valid),
    .arrival_result   (arrival_result_data),
    .arrival_ready    (arrival_result_ready),
    .post_valid       (post_result_valid),
    .post_result      (post_result_data),
    .post_ready       (post_result_ready),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .taken_return     (taken_return),
    .taken_comm       (taken_comm),
    .probe_comm       (pending_comm),
    .probe_return     (post_comm_held)
  );

endmodule
