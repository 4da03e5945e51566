// ============================================================================
// op_stages.sv : pipe stages from HASH to COMMIT shared by both pipes
// ============================================================================
module op_stages
  import tag_matcher_pkg::*;
#(
  parameter bit ARRIVAL    = 1'b1,
  parameter int DEPTH      = SHADOW_DEPTH,
  parameter int SKID_DEPTH = 2,
  parameter int SKID_LAG   = 0,
  parameter int OTHER_SKID = 3,
  parameter int EXTRA      = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 rst_n,
  input  logic                 running,
  input  logic                 scan_en,

  // Port
  input  logic                 port_valid,
  input  logic [127:0]         port_data,
  output logic                 port_ready,
  input  logic                 ready_phase,

  // Entry into HASH
  output logic [127:0]         head_data,
  output logic                 enter,
  input  op_t                  enter_op,

  // Own stages and skid, for the other pipe
  output logic [4:0]           stage_valid,
  output logic [6:0]           stage_comm  [5],
  output logic [9:0]           stage_place [5],
  output logic [2:0]           stage_kind  [5],
  output logic [SKID_DEPTH-1:0] queue_valid,
  output logic [6:0]           queue_comm  [SKID_DEPTH],
  output logic [9:0]           queue_place [SKID_DEPTH],
  output logic [2:0]           queue_kind  [SKID_DEPTH],
  output logic [3:0]           hash_older,
  output logic                 decide,
  output logic [KEY_WIDTH-1:0] decide_key,
  output logic                 busy,
  output logic [KEY_WIDTH-1:0] hash_key,
  output logic [2:0]           pending,
  output logic                 captured,

  // Other pipe's stages and skid
  input  logic [4:0]           other_valid,
  input  logic [6:0]           other_comm  [5],
  input  logic [9:0]           other_place [5],
  input  logic [2:0]           other_kind  [5],
  input  logic [OTHER_SKID-1:0] other_queue_valid,
  input  logic [6:0]           other_queue_comm  [OTHER_SKID],
  input  logic [9:0]           other_queue_place [OTHER_SKID],
  input  logic [2:0]           other_queue_kind  [OTHER_SKID],
  input  logic [2:0]           other_pending,
  input  logic                 other_captured,
  input  logic                 other_decide,
  input  logic [KEY_WIDTH-1:0] other_decide_key,

  // Communicator enables of the operations at SECOND and DECIDE
  input  logic                 second_enable,
  input  logic                 decide_enable,

  // Communicator disabled by the other pipe's commit in this cycle
  input  logic                 other_disable,
  input  logic [6:0]           other_disable_comm,

  // Bucket words: 0 search queue, 1 append queue
  output logic                 bucket_request  [2],
  output logic [1:0]           bucket_bank,
  output logic [7:0]           bucket_index,
  input  logic                 bucket_hit      [2],
  input  logic [31:0]          bucket_cached   [2],
  input  logic                 bucket_conflict [2],
  input  logic [31:0]          bucket_read     [2],

  // Prefetch from the search queue
  output logic                 prefetch_request,
  input  logic                 prefetch_grant,
  output logic [1:0]           prefetch_bank,
  output logic [7:0]           prefetch_index,
  output logic [KEY_WIDTH-1:0] prefetch_key,
  input  logic [127:0]         prefetch_data,
  input  logic                 prefetch_key_equal,
  input  logic                 prefetch_error,
  input  logic [3:0]           prefetch_busy,
  output logic                 second_arm,
  output logic                 second_live,
  output logic                 second_from_word,
  output logic                 head_read_planned,
  output logic                 second_read_planned,
  input  logic                 second_granted,
  input  logic [7:0]           second_index,

  // Walk: 0 search queue, 1 append queue
  output logic                 walk_request [2],
  output logic                 walk_active  [2],
  output logic [1:0]           walk_bank,
  output logic [7:0]           walk_index,
  output logic [KEY_WIDTH-1:0] walk_key,
  input  logic [127:0]         walk_data       [2],
  input  logic                 walk_key_equal  [2],
  input  logic                 walk_read_error [2],

  // Commits: own, and the other pipe's to this pipe's search and append queues
  output queue_commit_t        search_commit,
  output queue_commit_t        append_commit,
  input  queue_commit_t        other_search_commit,
  input  queue_commit_t        other_append_commit,
  input  logic                 room,
  input  logic [3:0]           free_valid,
  input  logic [7:0]           free_index [4],

  // Shadow hit vectors
  input  logic [DEPTH-1:0]     lookup_hit,
  input  logic [KEY_WIDTH-1:0] pattern_key,
  input  logic                 pattern_any_source,
  input  logic                 pattern_any_tag,
  input  logic                 shadow_insert,
  input  logic [DEPTH-1:0]     shadow_insert_select,
  input  logic [DEPTH-1:0]     shadow_clear,

  // Decision
  output op_t                  decide_op,
  output logic [DEPTH-1:0]     decide_hits,
  output logic                 decide_insert,
  output logic                 exact_valid,
  output entry_view_t          exact,
  input  logic [SEQ_WIDTH-1:0] rival_sequence,
  output logic                 rival_older,
  output logic                 read_error,
  output logic                 append_free,
  output logic [7:0]           append_entry_index,
  output logic                 walk_done,
  output logic                 walk_found,
  output logic                 walk_error,
  output logic [127:0]         walk_found_data,
  input  logic                 config_walk,
  input  logic [1:0]           config_walk_mode,
  input  logic                 config_walk_queue,
  input  logic [7:0]           config_walk_index,
  input  logic [8:0]           config_walk_remaining,
  input  logic [7:0]           config_walk_target,
  input  logic                 remove_entry,
  input  logic                 remove_queue,
  input  logic                 append_entry,
  input  logic [95:0]          result_word,
  input  logic [SEQ_WIDTH-1:0] decide_sequence,
  input  logic [EXTRA-1:0]     extra,

  // Commit stage
  output logic                 commit_fresh,
  output logic [EXTRA-1:0]     commit_extra,
  output logic                 result_valid,
  output logic [95:0]          result_data,
  input  logic                 result_ready
);

  localparam int HASH   = 0;
  localparam int BUCKET = 1;
  localparam int HEAD   = 2;
  localparam int SECOND = 3;
  localparam int DECIDE = 4;

  // What an operation shares with a sure match that may pass it
  localparam logic [2:0] KIND_OTHER  = 3'd0;  // anything
  localparam logic [2:0] KIND_EXACT  = 3'd1;  // exact POST: bucket
  localparam logic [2:0] KIND_ROW    = 3'd2;  // communicator
  localparam logic [2:0] KIND_SEQ    = 3'd3;  // nothing
  localparam logic [2:0] KIND_BUCKET = 3'd4;  // READ_BUCKET: bucket
  localparam logic [2:0] KIND_ENTRY  = 3'd5;  // READ_ENTRY: bank
  localparam logic [2:0] KIND_REMOVE = 3'd6;  // bucket or communicator
  localparam logic [2:0] KIND_PAIR   = 3'd7;  // wildcard POST, arrival: bucket or communicator

  // Every post-pipe operation but a POST is a configuration packet, which
  // any operation of the other pipe waits for
  function automatic logic universal(input logic [2:0] kind);
    return (kind != KIND_EXACT) & (kind != KIND_PAIR);
  endfunction

  function automatic logic [2:0] kind_of(input logic [3:0] opcode, input logic exact_post);
    logic [2:0] kind;
    case (opcode)
      OP_POST:         kind = exact_post ? KIND_EXACT : KIND_PAIR;
      OP_READ_BUCKET:  kind = KIND_BUCKET;
      OP_READ_ENTRY:   kind = KIND_ENTRY;
      OP_REMOVE_ENTRY: kind = KIND_REMOVE;
      OP_READ_COMM:    kind = KIND_ROW;
      OP_SET_COMM:     kind = KIND_ROW;
      OP_WRITE_SEQ:    kind = KIND_SEQ;
      default:         kind = KIND_OTHER;
    endcase
    return ARRIVAL ? KIND_PAIR : kind;
  endfunction

  // Whether an older operation of the other pipe holds the one at DECIDE.
  // A passing sure match waits only for what can change its match or see it.
  function automatic logic holds(input logic [2:0] kind, input logic same_comm, input logic same_place,
                                 input logic same_bank, input logic own_universal, input logic pass);
    logic held;
    case (kind)
      KIND_EXACT, KIND_BUCKET: held = same_place;
      KIND_ROW:                held = same_comm;
      KIND_SEQ:                held = 1'b0;
      KIND_ENTRY:              held = same_bank;
      KIND_REMOVE, KIND_PAIR:  held = same_place | same_comm;
      default:                 held = 1'b1;
    endcase
    return pass ? held : universal(kind) | own_universal | same_comm | same_place;
  endfunction

  // ==========================================================================
  // Snoop
  // ==========================================================================
  // Every operation takes each commit on the words and entries it has read,
  // from the cycle after its read until it decides.
  function automatic bucket_view_t word_after(input bucket_view_t view, input queue_commit_t commit,
                                              input logic [1:0] bank, input logic [7:0] bucket);
    bucket_view_t result;
    result = view;
    // A committed word is built with its parity, so it never shows an error
    if (commit.bucket_write && commit.bank == bank && commit.bucket == bucket) begin
      result       = bucket_view(commit.word);
      result.error = 1'b0;
    end
    return result;
  endfunction

  function automatic entry_view_t entry_after(input entry_view_t view, input queue_commit_t commit,
                                              input logic [1:0] bank);
    entry_view_t result;
    result = view;
    if (commit.bank == bank) begin
      if (commit.link && commit.link_index == view.index) begin
        result.next = commit.link_next;
      end
      if (commit.create && commit.create_index == view.index) begin
        result.read = 1'b0;
      end
    end
    return result;
  endfunction

  function automatic op_t op_after(input op_t op, input queue_commit_t search_side,
                                   input queue_commit_t append_side, input logic late_allowed);
    op_t result;
    result             = op;
    result.search_word = word_after(op.search_word, search_side, op.bank, op.bucket);
    result.append_word = word_after(op.append_word, append_side, op.bank, op.bucket);
    result.first       = entry_after(op.first, search_side, op.bank);
    result.second      = entry_after(op.second, search_side, op.bank);
    if (late_allowed && search_side.create && search_side.bucket_write
        && search_side.bank == op.bank && search_side.bucket == op.bucket) begin
      result.late.read            = 1'b1;
      result.late.index           = search_side.create_index;
      result.late.equal           = op.other_equal;
      result.late.sequence_number = search_side.create_data[ENTRY_SEQ_LSB +: SEQ_WIDTH];
      result.late.handle          = search_side.create_data[ENTRY_HANDLE_LSB +: HANDLE_WIDTH];
      result.late.next            = '0;
      result.late.error           = 1'b0;
    end
    return result;
  endfunction

  // ==========================================================================
  // Stage registers
  // ==========================================================================
  // The fields from key to words (the fixed part) are loaded when an
  // operation moves in and never change while it is held, so they have a
  // gated clock of their own. The other fields take the commits of both
  // pipes and the order count in every cycle and stay on the free clock.
  localparam int FIXED_WIDTH  = KEY_WIDTH + HANDLE_WIDTH + 2 + 8 + 4 + 15 + 3;
  localparam int FIXED_MSB    = $bits(op_t) - 2;
  localparam int FIXED_LSB    = FIXED_MSB - FIXED_WIDTH + 1;
  localparam int MOVING_WIDTH = $bits(op_t) - FIXED_WIDTH;

  op_t                     stage         [5];
  logic [FIXED_WIDTH-1:0]  stage_fixed   [5];
  logic [MOVING_WIDTH-1:0] stage_moving  [5];
  logic [DEPTH-1:0] hits          [5];
  logic             insert_equal  [5];
  logic [4:0]       hold;
  logic             hold_hash;
  logic             hold_bucket;
  logic             hold_head;
  logic             hold_second;
  logic             hold_last;
  logic             commit_valid;
  logic             commit_hold;
  logic             walker_busy;

  // Reads whose data arrives in the stage that the operation has moved to
  logic             table_pending [2];
  logic             snoop_pending [2];
  bucket_view_t     snoop_view    [2];
  logic             first_due;
  logic             second_due;
  logic             first_stay;
  logic             second_stay;

  always_comb begin
    for (int index = HASH; index <= DECIDE; index++) begin
      stage[index] = {stage_moving[index][MOVING_WIDTH-1], stage_fixed[index],
                      stage_moving[index][MOVING_WIDTH-2:0]};
    end
  end

  always_comb begin
    for (int index = HASH; index <= DECIDE; index++) begin
      stage_valid[index] = stage[index].valid;
      stage_comm[index]  = stage[index].key[6:0];
      stage_place[index] = {stage[index].bank, stage[index].bucket};
      stage_kind[index]  = kind_of(stage[index].opcode, stage[index].search);
    end

    // A PRQ removal may decide once its walk is over, and the free bitmap
    // takes one release a cycle, so it is passed only while it walks.
    if (stage[DECIDE].opcode == OP_REMOVE_ENTRY && !stage[DECIDE].fields[FIELD_QUEUE] && !walker_busy) begin
      stage_kind[DECIDE] = KIND_OTHER;
    end
  end

  assign busy = (|stage_valid) | commit_valid;

  // ==========================================================================
  // Order
  // ==========================================================================
  // Each operation counts the other pipe's undecided operations that were
  // accepted before it, from the cycle after its acceptance. The other pipe
  // decides in order, so those are the ones nearest its DECIDE stage. A
  // packet in the other skid is older when its own count is zero, since the
  // operation at DECIDE is the oldest undecided one of this pipe.
  logic [2:0] other_rank [5];
  logic [3:0] capture_older;
  logic [3:0] head_older;
  logic [2:0] stage_count;
  logic [$clog2(SKID_DEPTH):0] queued;
  logic       order_wait;

  always_comb begin
    other_rank[DECIDE] = '0;
    for (int index = DECIDE - 1; index >= HASH; index--) begin
      other_rank[index] = other_rank[index + 1] + {2'b0, other_valid[index + 1]};
    end
  end

  assign capture_older = {1'b0, other_pending} + {3'b0, ~ARRIVAL & other_captured};
  assign stage_count   = {2'b0, stage[HASH].valid} + {2'b0, stage[BUCKET].valid} + {2'b0, stage[HEAD].valid}
                       + {2'b0, stage[SECOND].valid} + {2'b0, stage[DECIDE].valid};
  assign pending       = stage_count + 3'(queued);

  // An arrival that is sure to match at its first or second entry passes the
  // older post-pipe operations that can neither change the match nor see it:
  // exact POSTs and bucket reads of other buckets, row reads and writes of
  // other communicators, entry reads of other banks, removals of other
  // buckets and communicators, and WRITE_SEQ. A packet in the post skid is
  // judged by the same rule, from the bank and bucket kept with it. The match
  // changes no communicator row and leaves no exception, so an exception of
  // one of those POSTs disables the communicator only after the arrival.
  // Every other commit of the other pipe that could change the match comes
  // from an operation that the arrival waits for, or that waits for it.
  logic decide_match;
  logic passing;

  // The flag was made before this cycle's commits, so a commit of the other
  // pipe into the arrival's PRQ bank, or a disable of its communicator, stops
  // the pass for a cycle. A head match keeps it beside commits that neither
  // write its bucket word nor create, link or remove an entry that it read,
  // since those leave the match as it is and the latency bound needs the
  // pass. A second-entry match stops at every commit into its bank, which
  // measured faster in the one-bank rate window.
  logic head_match;
  logic bank_touched;
  logic match_touched;
  logic search_touched;
  logic disabled_now;

  function automatic logic entry_read(input op_t op, input logic [7:0] index);
    return (index == op.first.index) | (index == op.second.index);
  endfunction

  assign bank_touched   = (other_search_commit.bucket_write | other_search_commit.create
                           | other_search_commit.link | other_search_commit.remove)
                        & (other_search_commit.bank == stage[DECIDE].bank);
  assign match_touched  = (other_search_commit.bucket_write & (other_search_commit.bucket == stage[DECIDE].bucket))
                        | (other_search_commit.create & entry_read(stage[DECIDE], other_search_commit.create_index))
                        | (other_search_commit.link & entry_read(stage[DECIDE], other_search_commit.link_index))
                        | (other_search_commit.remove & entry_read(stage[DECIDE], other_search_commit.remove_index));
  assign search_touched = bank_touched & (match_touched | ~head_match);
  assign disabled_now   = other_disable & (other_disable_comm == stage[DECIDE].key[6:0]);
  assign passing        = ARRIVAL & decide_match & ~disabled_now & ~search_touched
                        & ~(stage[DECIDE].second.read & stage[DECIDE].second.error);

  always_comb begin
    logic own_universal;
    logic same_comm;
    logic same_place;
    logic same_bank;
    own_universal = universal(stage_kind[DECIDE]);
    order_wait    = stage[DECIDE].barrier & (stage[DECIDE].older != '0);
    for (int index = HASH; index <= DECIDE; index++) begin
      same_comm  = other_comm[index] == stage[DECIDE].key[6:0];
      same_place = other_place[index] == {stage[DECIDE].bank, stage[DECIDE].bucket};
      same_bank  = other_place[index][9:8] == stage[DECIDE].bank;
      if (other_valid[index] && {1'b0, other_rank[index]} < stage[DECIDE].older
          && holds(other_kind[index], same_comm, same_place, same_bank, own_universal, passing)) begin
        order_wait = 1'b1;
      end
    end
    // A post-pipe operation takes an arrival in the skid of its bank to be of
    // its bucket.
    for (int entry = 0; entry < OTHER_SKID; entry++) begin
      same_comm  = other_queue_comm[entry] == stage[DECIDE].key[6:0];
      same_place = other_queue_place[entry] == {stage[DECIDE].bank, stage[DECIDE].bucket};
      same_bank  = other_queue_place[entry][9:8] == stage[DECIDE].bank;
      if (other_queue_valid[entry]
          && holds(other_queue_kind[entry], same_comm, ARRIVAL ? same_place : same_bank, same_bank, own_universal,
                   passing)) begin
        order_wait = 1'b1;
      end
    end
  end

  assign hash_older = stage[HASH].older;
  assign hash_key   = stage[HASH].key;

  // ==========================================================================
  // HASH: bucket words
  // ==========================================================================
  assign bucket_bank  = stage[HASH].bank;
  assign bucket_index = stage[HASH].bucket;

  always_comb begin
    for (int queue = 0; queue < 2; queue++) begin
      bucket_request[queue] = stage[HASH].valid & stage[HASH].words;
    end
  end

  // ==========================================================================
  // BUCKET: head read
  // ==========================================================================
  // The head address comes from the word just read or from a commit of this
  // pipe in the same cycle. When the operation two stages ahead is about to
  // remove that head, its next pointer is used instead. The forward choice
  // comes from flops alone and leaves out the count just read, so that the
  // word read only passes the data muxes on its way to the address.
  op_t          bucket_now;
  op_t          ahead;
  logic         head_forward;
  logic [7:0]   head_address;

  always_comb begin
    bucket_now = stage[BUCKET];
    for (int queue = 0; queue < 2; queue++) begin
      bucket_view_t word;
      word = queue == 0 ? stage[BUCKET].search_word : stage[BUCKET].append_word;
      if (snoop_pending[queue]) begin
        word = snoop_view[queue];
      end else if (table_pending[queue]) begin
        word = bucket_view(bucket_read[queue]);
      end
      if (queue == 0) begin
        bucket_now.search_word = word;
      end else begin
        bucket_now.append_word = word;
      end
    end
    bucket_now.search_word = word_after(bucket_now.search_word, search_commit, bucket_now.bank, bucket_now.bucket);
    if (first_stay) begin
      bucket_now.first.equal           = prefetch_key_equal;
      bucket_now.first.sequence_number = prefetch_data[ENTRY_SEQ_LSB +: SEQ_WIDTH];
      bucket_now.first.handle          = prefetch_data[ENTRY_HANDLE_LSB +: HANDLE_WIDTH];
      bucket_now.first.next            = prefetch_data[ENTRY_NEXT_LSB +: 8];
      bucket_now.first.error           = prefetch_error;
    end

    ahead             = stage[SECOND].valid ? stage[SECOND] : stage[DECIDE];
    ahead.search_word = word_after(ahead.search_word, search_commit, ahead.bank, ahead.bucket);
    ahead.first       = entry_after(ahead.first, search_commit, ahead.bank);
    head_forward = ahead.valid & ahead.search
                 & (ahead.bank == bucket_now.bank) & (ahead.bucket == bucket_now.bucket)
                 & ahead.first.read & ahead.first.equal
                 & (ahead.first.index == ahead.search_word.head) & (ahead.search_word.count != '0);
    head_address = head_forward ? ahead.first.next : bucket_now.search_word.head;
  end

  // ==========================================================================
  // HEAD: second read after a head miss
  // ==========================================================================
  // The next pointer of the head comes from the word just read, from a
  // commit of this pipe in the same cycle, or from the operation at DECIDE
  // when it is about to unlink that second entry. The pipe only arms the
  // read from its flops. While the head word is still arriving, the queue
  // controller adds the head compare and takes the word's next pointer
  // beside the bank, so that no compare result crosses the bank field to an
  // address.
  op_t         head_now;
  logic        head_link;
  logic        second_forward;
  logic [7:0]  second_address;

  always_comb begin
    head_now = stage[HEAD];
    if (first_due) begin
      head_now.first.equal           = prefetch_key_equal;
      head_now.first.sequence_number = prefetch_data[ENTRY_SEQ_LSB +: SEQ_WIDTH];
      head_now.first.handle          = prefetch_data[ENTRY_HANDLE_LSB +: HANDLE_WIDTH];
      head_now.first.next            = prefetch_data[ENTRY_NEXT_LSB +: 8];
      head_now.first.error           = prefetch_error;
    end
    if (second_stay && second_granted) begin
      head_now.second.read            = 1'b1;
      head_now.second.index           = second_index;
      head_now.second.equal           = prefetch_key_equal;
      head_now.second.sequence_number = prefetch_data[ENTRY_SEQ_LSB +: SEQ_WIDTH];
      head_now.second.handle          = prefetch_data[ENTRY_HANDLE_LSB +: HANDLE_WIDTH];
      head_now.second.next            = prefetch_data[ENTRY_NEXT_LSB +: 8];
      head_now.second.error           = prefetch_error;
    end
    head_now.first = entry_after(head_now.first, search_commit, head_now.bank);

    second_forward = stage[DECIDE].valid & stage[DECIDE].search
                   & (stage[DECIDE].bank == head_now.bank) & (stage[DECIDE].bucket == head_now.bucket)
                   & stage[DECIDE].first.read & (stage[DECIDE].first.index == head_now.first.index)
                   & ~stage[DECIDE].first.equal & stage[DECIDE].second.read & stage[DECIDE].second.equal
                   & (stage[DECIDE].second.index == stage[DECIDE].first.next);
    head_link      = search_commit.link & (search_commit.bank == stage[HEAD].bank)
                   & (search_commit.link_index == stage[HEAD].first.index);
    second_address = second_forward ? stage[DECIDE].second.next
                   : head_link ? search_commit.link_next : stage[HEAD].first.next;

    // A head word in its data cycle has no compare in the flops yet
    second_arm       = stage[HEAD].valid & stage[HEAD].search & head_now.first.read & ~stage[HEAD].first.equal
                     & ~stage[HEAD].second.read
                     & (stage[HEAD].search_word.count >= {8'b0, stage[HEAD].shift} + {8'b0, second_forward} + 9'd2);
    second_live      = first_due;
    second_from_word = first_due & ~second_forward & ~head_link;
  end

  // ==========================================================================
  // SECOND: second word arrives
  // ==========================================================================
  op_t second_now;

  always_comb begin
    second_now = stage[SECOND];
    if (second_due && second_granted) begin
      second_now.second.read            = 1'b1;
      second_now.second.index           = second_index;
      second_now.second.equal           = prefetch_key_equal;
      second_now.second.sequence_number = prefetch_data[ENTRY_SEQ_LSB +: SEQ_WIDTH];
      second_now.second.handle          = prefetch_data[ENTRY_HANDLE_LSB +: HANDLE_WIDTH];
      second_now.second.next            = prefetch_data[ENTRY_NEXT_LSB +: 8];
      second_now.second.error           = prefetch_error;
    end
  end

  // ==========================================================================
  // Prefetch port
  // ==========================================================================
  logic head_turn;
  logic head_read;

  // Reads leave whether or not the stage moves on, so that the stalls stay
  // off the address paths. The word is taken by the stage that the
  // operation is in when it arrives, so a held operation reads only once.
  // BUCKET and HEAD never hold operations together, so the port goes to the
  // stage that is taken, known from flops.
  assign head_turn        = stage[BUCKET].valid;
  assign head_read        = bucket_now.valid & bucket_now.search & ~stage[BUCKET].first.read
                          & (bucket_now.search_word.count > {8'b0, head_forward});
  assign prefetch_request = head_read;

  // Store clock enables, from the stage flops alone. Each covers its read
  // above whatever the word and the commits then show.
  assign head_read_planned   = stage[BUCKET].valid & stage[BUCKET].search & ~stage[BUCKET].first.read;
  assign second_read_planned = stage[HEAD].valid & stage[HEAD].search & stage[HEAD].first.read
                             & ~stage[HEAD].first.equal & ~stage[HEAD].second.read
                             & (stage[HEAD].search_word.count >= 9'd2);
  assign prefetch_bank    = head_turn ? bucket_now.bank : head_now.bank;
  assign prefetch_index   = head_turn ? head_address : second_address;
  assign prefetch_key     = second_due ? stage[SECOND].key
                          : (first_due | second_stay) ? stage[HEAD].key : stage[BUCKET].key;

  // ==========================================================================
  // DECIDE: view check
  // ==========================================================================
  logic         exact_previous_valid;
  logic [7:0]   exact_previous;

  // Entries read ahead stand only while they are still the head and its
  // successor. Otherwise, or when more entries follow, the operation walks
  // the chain. An entry that the other pipe appended after the read is taken
  // without a walk when it is the only one left.
  op_t          now;
  logic         first_ok;
  logic         second_ok;
  logic [8:0]   checked;
  logic [8:0]   left;
  logic         late_ok;
  logic         more_left;
  logic [7:0]   remove_tail;
  logic         exact_at_tail;
  logic         need_walk;
  logic [7:0]   walk_start;
  logic         walk_previous_valid;
  logic [7:0]   walk_previous;
  logic         walker_done;
  logic         walker_found;
  logic [7:0]   walker_index;
  logic         walker_previous_valid;
  logic [7:0]   walker_previous;
  logic [127:0] walker_data;
  logic         walker_error;

  always_comb begin
    now         = op_after(stage[DECIDE], other_search_commit, other_append_commit, 1'b1);
    decide_op   = now;
    decide_hits = hits[DECIDE] & ~shadow_clear;

    first_ok  = now.first.read & (now.search_word.count != '0) & (now.first.index == now.search_word.head);
    second_ok = first_ok & now.second.read & (now.search_word.count >= 9'd2)
              & (now.second.index == now.first.next);
    checked   = second_ok ? 9'd2 : first_ok ? 9'd1 : 9'd0;
    left      = now.search_word.count - checked;

    // The count is compared with each possible number of checked entries, so
    // that the subtraction stays off the decision.
    late_ok   = now.late.read & (now.late.index == now.search_word.tail)
              & (second_ok ? now.search_word.count == 9'd3
                           : first_ok ? now.search_word.count == 9'd2 : now.search_word.count == 9'd1);
    more_left = second_ok ? now.search_word.count != 9'd2
                          : first_ok ? now.search_word.count != 9'd1 : now.search_word.count != 9'd0;

    read_error = now.search_word.error | now.append_word.error
               | (first_ok & now.first.error) | (second_ok & now.second.error);

    exact_valid          = 1'b0;
    exact                = now.first;
    exact_previous_valid = 1'b0;
    exact_previous       = now.first.index;
    remove_tail          = remove_queue ? now.append_word.tail : now.search_word.tail;
    exact_at_tail        = now.first.index == remove_tail;
    rival_older          = sequence_older(rival_sequence, now.first.sequence_number);
    need_walk            = 1'b0;
    walk_start           = now.search_word.head;
    walk_previous_valid  = 1'b0;
    walk_previous        = now.first.index;

    if (walker_done) begin
      exact_valid           = walker_found;
      exact.read            = 1'b1;
      exact.index           = walker_index;
      exact.equal           = 1'b1;
      exact.sequence_number = walker_data[ENTRY_SEQ_LSB +: SEQ_WIDTH];
      exact.handle          = walker_data[ENTRY_HANDLE_LSB +: HANDLE_WIDTH];
      exact.next            = walker_data[ENTRY_NEXT_LSB +: 8];
      exact.error           = walker_error;
      exact_previous_valid  = walker_previous_valid;
      exact_previous        = walker_previous;
      exact_at_tail         = walker_index == remove_tail;
      rival_older           = sequence_older(rival_sequence, walker_data[ENTRY_SEQ_LSB +: SEQ_WIDTH]);
      read_error            = read_error | walker_error;
    end else if (first_ok && now.first.equal) begin
      exact_valid = 1'b1;
    end else if (second_ok && now.second.equal) begin
      exact_valid          = 1'b1;
      exact                = now.second;
      exact_previous_valid = 1'b1;
      exact_at_tail        = now.second.index == remove_tail;
      rival_older          = sequence_older(rival_sequence, now.second.sequence_number);
    end else if (late_ok) begin
      exact_valid          = now.late.equal;
      exact                = now.late;
      exact_previous_valid = first_ok;
      exact_previous       = second_ok ? now.second.index : now.first.index;
      exact_at_tail        = now.late.index == remove_tail;
      rival_older          = sequence_older(rival_sequence, now.late.sequence_number);
    end else if (more_left) begin
      need_walk           = now.search & ~read_error;
      walk_start          = second_ok ? now.second.next : first_ok ? now.first.next : now.search_word.head;
      walk_previous_valid = first_ok;
      walk_previous       = second_ok ? now.second.index : now.first.index;
    end
  end

  // A wildcard inserted in this cycle joins the oldest selection of the
  // shadow list, by its post sequence number.
  assign decide_insert   = shadow_insert & insert_equal[DECIDE];

  assign walk_done       = walker_done;
  assign walk_found      = walker_done & walker_found;
  assign walk_error      = walker_done & walker_error;
  assign walk_found_data = walker_data;

  // ==========================================================================
  // Walker
  // ==========================================================================
  logic walk_begin;
  logic walker_read;
  logic walker_queue;

  assign commit_hold = commit_valid & ~result_ready;
  assign walk_begin  = stage[DECIDE].valid & ~hold_last & ~walker_done & (need_walk | config_walk);

  chain_walker u_walker (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .start                (walk_begin),
    .start_mode           (config_walk ? config_walk_mode : 2'd0),
    .start_queue          (config_walk & config_walk_queue),
    .start_index          (config_walk ? config_walk_index : walk_start),
    .start_previous_valid (~config_walk & walk_previous_valid),
    .start_previous       (walk_previous),
    .start_remaining      (config_walk ? config_walk_remaining : left),
    .start_target         (config_walk_target),
    .read                 (walker_read),
    .read_queue           (walker_queue),
    .read_index           (walk_index),
    .read_data            (walk_data[walker_queue]),
    .read_key_equal       (walk_key_equal[walker_queue]),
    .read_error           (walk_read_error[walker_queue]),
    .clear                (decide),
    .busy                 (walker_busy),
    .done                 (walker_done),
    .found                (walker_found),
    .found_index          (walker_index),
    .found_previous_valid (walker_previous_valid),
    .found_previous       (walker_previous),
    .found_data           (walker_data),
    .found_error          (walker_error)
  );

  assign walk_request[0] = walker_read & ~walker_queue;
  assign walk_request[1] = walker_read & walker_queue;
  assign walk_active[0]  = walker_busy & ~walker_queue;
  assign walk_active[1]  = walker_busy & walker_queue;
  assign walk_bank       = stage[DECIDE].bank;

  // ==========================================================================
  // Holds
  // ==========================================================================
  // A stall holds every stage behind it too, so that the operations of one
  // pipe stay two stages apart. The stages behind DECIDE see only the stalls
  // known from flops. An operation that finds it must walk stays at DECIDE
  // alone, and the operation behind it may close up to SECOND; it then waits
  // out the walk there, and one more cycle at DECIDE so that it sees the
  // commit of the one ahead.
  logic take_decide;

  assign hold_last   = commit_hold | ~room
                     | (stage[DECIDE].valid & (order_wait | walker_busy | commit_fresh));
  assign hold_second = hold_last;
  assign hold_head   = hold_second | (stage[HEAD].valid & stage[HEAD].search & prefetch_busy[stage[HEAD].bank]);
  assign hold_bucket = hold_head | (stage[BUCKET].valid & stage[BUCKET].search & prefetch_busy[stage[BUCKET].bank]);
  assign hold_hash   = hold_bucket | (stage[HASH].valid & (bucket_conflict[0] | bucket_conflict[1]));
  assign decide      = stage[DECIDE].valid & ~hold_last & ~walk_begin;
  assign take_decide = ~stage[DECIDE].valid | decide;
  assign hold        = {hold_last, hold_second, hold_head, hold_bucket, hold_hash};

  assign decide_key = stage[DECIDE].key;

  // ==========================================================================
  // Skid and entry
  // ==========================================================================
  // The bank and bucket of a header are made as it enters the skid and kept
  // with it, for the order wait of the other pipe.
  logic         skid_valid;
  logic [3:0]   hold_history;
  logic [3:0]   match_history;
  logic [127:0] capture_word;
  logic [9:0]   capture_key_place;
  logic [9:0]   capture_place;
  logic [127:0] queue_data [SKID_DEPTH];

  key_hash u_hash (
    .key    (capture_word[KEY_WIDTH-1:0]),
    .bank   (capture_key_place[9:8]),
    .bucket (capture_key_place[7:0])
  );

  assign capture_place = ARRIVAL ? capture_key_place : post_place(capture_word, capture_key_place);

  input_skid #(
    .DEPTH (SKID_DEPTH),
    .LAG   (SKID_LAG),
    .SIDE  (4),
    .LABEL (10)
  ) u_skid (
    .clk           (clk),
    .reset         (reset),
    .rst_n         (rst_n),
    .running       (running),
    .scan_en       (scan_en),
    .port_valid    (port_valid),
    .port_data     (port_data),
    .port_ready    (port_ready),
    .phase         (ready_phase),
    .capture_side  (capture_older),
    .side_lower    (other_decide),
    .capture_word  (capture_word),
    .capture_label (capture_place),
    .take          (enter),
    .settled       (~|hold_history & |match_history),
    .head_valid    (skid_valid),
    .head_data     (head_data),
    .head_side     (head_older),
    .queued        (queued),
    .captured      (captured),
    .entry_data    (queue_data),
    .entry_label   (queue_place),
    .entry_ahead   (queue_valid)
  );

  // Packet bits 72:71 are the wildcard flags
  always_comb begin
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      queue_comm[entry] = queue_data[entry][6:0];
      queue_kind[entry] = kind_of(queue_data[entry][127:124], ~|queue_data[entry][72:71]);
    end
  end

  assign enter = skid_valid & ~stage[HASH].valid & ~hold_hash;

  // Holds and taken entries of the last four cycles, for the skid's ready
  // A fall back in step costs the port an acceptance slot. It is made only
  // while the pipe takes entries, whose reads meet the other pipe's appends
  // in the same banks; a pipe that only appends keeps its slots.
  always_ff @(posedge clk) begin
    hold_history  <= reset ? '0 : {hold_history[2:0], hold_last};
    match_history <= reset ? '0 : {match_history[2:0], decide & remove_entry};
  end

  // ==========================================================================
  // Next state of the stages
  // ==========================================================================
  op_t              current       [5];
  op_t              stage_next    [5];
  logic [DEPTH-1:0] hits_current  [5];
  logic [DEPTH-1:0] hits_next     [5];
  logic             equal_current [5];
  logic             equal_next    [5];
  logic             other_current [5];

  always_comb begin
    current[HASH]   = stage[HASH];
    current[BUCKET] = bucket_now;
    current[HEAD]   = head_now;
    current[SECOND] = second_now;
    current[DECIDE] = now;

    for (int index = HASH; index <= DECIDE; index++) begin
      hits_current[index]  = (index == HASH) ? lookup_hit
                           : (hits[index] & ~shadow_clear)
                             | ((shadow_insert & insert_equal[index]) ? shadow_insert_select : '0);
      equal_current[index] = receive_matches(pattern_key, pattern_any_source, pattern_any_tag,
                                             stage[index].key);
      other_current[index] = other_decide_key == stage[index].key;
      current[index]       = op_after(current[index], search_commit, append_commit, index != HASH);
      if (index != DECIDE) begin
        current[index] = op_after(current[index], other_search_commit, other_append_commit, index != HASH);
      end
      current[index].other_equal = other_current[index];
      if (other_decide && current[index].older != '0) begin
        current[index].older = current[index].older - 1'b1;
      end
    end

    // Words from the cache are taken at the end of HASH
    for (int queue = 0; queue < 2; queue++) begin
      if (bucket_hit[queue]) begin
        if (queue == 0) begin
          current[HASH].search_word = word_after(bucket_view(bucket_cached[0]), search_commit,
                                                 stage[HASH].bank, stage[HASH].bucket);
          current[HASH].search_word = word_after(current[HASH].search_word, other_search_commit,
                                                 stage[HASH].bank, stage[HASH].bucket);
        end else begin
          current[HASH].append_word = word_after(bucket_view(bucket_cached[1]), append_commit,
                                                 stage[HASH].bank, stage[HASH].bucket);
          current[HASH].append_word = word_after(current[HASH].append_word, other_append_commit,
                                                 stage[HASH].bank, stage[HASH].bucket);
        end
      end
    end

    for (int index = HASH; index <= DECIDE; index++) begin
      stage_next[index]       = current[index];
      hits_next[index]        = hits_current[index];
      equal_next[index]       = equal_current[index];
      if (index != DECIDE && !hold[index]) begin
        stage_next[index].valid = 1'b0;
      end
    end
    for (int index = BUCKET; index < DECIDE; index++) begin
      if (!hold[index - 1]) begin
        stage_next[index] = current[index - 1];
        hits_next[index]  = hits_current[index - 1];
        equal_next[index] = equal_current[index - 1];
      end
    end

    // DECIDE loads whatever SECOND hands on, and only its valid flop waits
    // for the decision. SECOND is empty whenever DECIDE keeps its operation.
    stage_next[DECIDE].valid = current[DECIDE].valid & ~decide;
    if (!hold_second && stage[SECOND].valid) begin
      stage_next[DECIDE] = current[SECOND];
      hits_next[DECIDE]  = hits_current[SECOND];
      equal_next[DECIDE] = equal_current[SECOND];
    end

    // An operation enters BUCKET with no entry read
    if (!hold[HASH]) begin
      stage_next[BUCKET].first  = '0;
      stage_next[BUCKET].second = '0;
      stage_next[BUCKET].late   = '0;
      stage_next[BUCKET].shift  = 1'b0;
    end

    // Reads served now belong to the stage that the operation is in next
    if (head_read && prefetch_grant) begin
      if (hold[BUCKET]) begin
        stage_next[BUCKET].first.read  = 1'b1;
        stage_next[BUCKET].first.index = head_address;
        stage_next[BUCKET].shift       = head_forward;
      end else begin
        stage_next[HEAD].first.read  = 1'b1;
        stage_next[HEAD].first.index = head_address;
        stage_next[HEAD].shift       = head_forward;
      end
    end

    if (enter) begin
      stage_next[HASH]       = enter_op;
      stage_next[HASH].valid = 1'b1;
      stage_next[HASH].older = head_older - {3'b0, other_decide & (head_older != '0)};
      hits_next[HASH]        = '0;
      equal_next[HASH]       = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = HASH; index <= DECIDE; index++) begin
      stage_moving[index] <= {stage_next[index].valid, stage_next[index][FIXED_LSB-1:0]};
      hits[index]         <= hits_next[index];
      insert_equal[index] <= equal_next[index];
      if (reset) begin
        stage_moving[index][MOVING_WIDTH-1] <= 1'b0;
      end
    end
  end

  // Sure match at DECIDE
  // The flag is made a cycle ahead from the stage's next contents, so that
  // the order wait reads it from a flop. It holds for the cycle's entries
  // and enable while the other pipe commits nothing, which a walking POST
  // ensures. The second entry's word arrives late in SECOND, so an operation
  // moving in is judged by its first entry alone, and the order wait checks
  // the second entry's parity from the DECIDE flops.
  function automatic logic sure_match(input op_t op, input logic second_allowed);
    logic at_head;
    logic after_head;
    logic clean;
    at_head    = op.first.read & (op.search_word.count != '0) & (op.first.index == op.search_word.head);
    after_head = second_allowed & at_head & op.second.read & (op.search_word.count >= 9'd2)
               & (op.second.index == op.first.next);
    clean      = ~op.search_word.error & ~op.append_word.error & ~(at_head & op.first.error);
    return op.valid & op.search & clean & ((at_head & op.first.equal) | (after_head & op.second.equal));
  endfunction

  always_ff @(posedge clk) begin
    if (reset || !ARRIVAL) begin
      decide_match <= 1'b0;
      head_match   <= 1'b0;
    end else if (!hold_second && stage[SECOND].valid) begin
      decide_match <= sure_match(current[SECOND], 1'b0) & second_enable;
      head_match   <= sure_match(current[SECOND], 1'b0) & second_enable;
    end else begin
      decide_match <= sure_match(current[DECIDE], 1'b1) & decide_enable;
      head_match   <= sure_match(current[DECIDE], 1'b0) & decide_enable;
    end
  end

  // Fixed part, which a stage loads from the stage behind it
  logic [FIXED_WIDTH-1:0] fixed_next [5];
  logic [4:0]             fixed_load;

  always_comb begin
    fixed_load[HASH] = enter;
    fixed_next[HASH] = enter_op[FIXED_MSB:FIXED_LSB];
    for (int index = BUCKET; index < DECIDE; index++) begin
      fixed_load[index] = ~hold[index - 1];
      fixed_next[index] = stage_fixed[index - 1];
    end
    fixed_load[DECIDE] = ~hold_second & stage[SECOND].valid;
    fixed_next[DECIDE] = stage_fixed[SECOND];
  end

  // The walk key goes to the key compare of all four banks, so it has a copy
  // of the DECIDE key register of its own, which keeps that fan-out off the
  // decision paths.
  logic [KEY_WIDTH-1:0] walk_key_copy;

  for (genvar index = HASH; index <= DECIDE; index++) begin : g_fixed
    logic                   fixed_clk;
    logic [FIXED_WIDTH-1:0] fixed;

    clock_gate u_fixed_gate (
      .clk         (clk),
      .enable      (fixed_load[index]),
      .test_enable (scan_en),
      .gated_clk   (fixed_clk)
    );

    always_ff @(posedge fixed_clk) begin
      fixed <= fixed_next[index];
    end

    assign stage_fixed[index] = fixed;

    if (index == DECIDE) begin : g_walk_key
      always_ff @(posedge fixed_clk) begin
        walk_key_copy <= fixed_next[index][FIXED_WIDTH-1 -: KEY_WIDTH];
      end
    end
  end

  assign walk_key = walk_key_copy;

  // Words read from the tables, and commits on them in the cycle of the read.
  // The second read's flags mark where its word would arrive, and the queue
  // controller's registered grant says whether it was read.
  always_ff @(posedge clk) begin
    if (reset) begin
      first_due   <= 1'b0;
      second_due  <= 1'b0;
      first_stay  <= 1'b0;
      second_stay <= 1'b0;
    end else begin
      first_due   <= head_read & prefetch_grant & ~hold_bucket;
      second_due  <= second_arm & ~hold_head;
      first_stay  <= head_read & prefetch_grant & hold_bucket;
      second_stay <= second_arm & hold_head;
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < 2; queue++) begin
      queue_commit_t own;
      queue_commit_t other;
      logic          moving;
      own    = queue == 0 ? search_commit : append_commit;
      other  = queue == 0 ? other_search_commit : other_append_commit;
      moving = stage[HASH].valid & stage[HASH].words & ~hold[HASH] & ~reset;
      table_pending[queue] <= moving & ~bucket_hit[queue];
      snoop_pending[queue] <= moving & ~bucket_hit[queue]
                            & ((own.bucket_write & (own.bank == stage[HASH].bank) & (own.bucket == stage[HASH].bucket))
                               | (other.bucket_write & (other.bank == stage[HASH].bank)
                                  & (other.bucket == stage[HASH].bucket)));
      snoop_view[queue]    <= (own.bucket_write & (own.bank == stage[HASH].bank) & (own.bucket == stage[HASH].bucket))
                            ? bucket_view(own.word) : bucket_view(other.word);
    end
  end

  // ==========================================================================
  // Free entry of the append bank
  // ==========================================================================
  // An entry that the other pipe frees in this cycle counts already, so an
  // append right behind the removal that it waited for finds it.
  logic freed_now;

  assign freed_now          = other_append_commit.remove & (other_append_commit.bank == stage[DECIDE].bank);
  assign append_free        = free_valid[stage[DECIDE].bank] | freed_now;
  assign append_entry_index = free_valid[stage[DECIDE].bank] ? free_index[stage[DECIDE].bank]
                                                             : other_append_commit.remove_index;

  // ==========================================================================
  // COMMIT
  // ==========================================================================
  queue_commit_t change;
  logic          change_queue;
  queue_commit_t commit_change;
  logic          search_fresh;
  logic          append_fresh;

  always_comb begin
    bucket_view_t word;
    logic [7:0]   free;
    logic [126:0] image;

    change        = '0;
    change.bank   = now.bank;
    change.bucket = now.bucket;
    change_queue  = append_entry | remove_queue;
    free          = append_entry_index;
    image         = {8'b0, now.handle, decide_sequence, now.key};

    if (remove_entry) begin
      word                = remove_queue ? now.append_word : now.search_word;
      change.bucket_write = 1'b1;
      change.word         = bucket_fields(exact_previous_valid ? word.head : exact.next,
                                          exact_at_tail ? exact_previous : word.tail,
                                          word.count - 1'b1);
      change.link         = exact_previous_valid;
      change.link_index   = exact_previous;
      change.link_next    = exact.next;
      change.remove       = 1'b1;
      change.remove_index = exact.index;
    end else if (append_entry) begin
      word                = now.append_word;
      change.bucket_write = 1'b1;
      change.word         = bucket_fields((word.count == '0) ? free : word.head, free, word.count + 1'b1);
      change.link         = word.count != '0;
      change.link_index   = word.tail;
      change.link_next    = free;
      change.create       = 1'b1;
      change.create_index = free;
      change.create_data  = {^image, image};
    end
  end

  // The commit registers load whenever they are free, so that only the valid
  // flops wait for the decision. Each queue's commit has its own fresh flop,
  // which splits the fan-out of the fresh flag.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
      commit_fresh <= 1'b0;
      search_fresh <= 1'b0;
      append_fresh <= 1'b0;
    end else begin
      commit_valid <= decide | commit_hold;
      commit_fresh <= decide;
      search_fresh <= decide & ~change_queue;
      append_fresh <= decide & change_queue;
    end
  end

  logic commit_clk;

  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (~commit_hold),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_change <= change;
    commit_extra  <= extra;
    result_data   <= result_word;
  end

  // Only the valid flags of a commit are gated, so that the fresh flop does
  // not fan out to every field.
  function automatic queue_commit_t gated(input queue_commit_t commit, input logic enable);
    queue_commit_t result;
    result              = commit;
    result.bucket_write = commit.bucket_write & enable;
    result.create       = commit.create & enable;
    result.link         = commit.link & enable;
    result.remove       = commit.remove & enable;
    return result;
  endfunction

  // The parity of a new bucket word is formed behind the commit register,
  // off the decision path.
  queue_commit_t commit_out;

  always_comb begin
    commit_out      = commit_change;
    commit_out.word = bucket_word(commit_change.word[7:0], commit_change.word[BUCKET_TAIL_LSB +: 8],
                                  commit_change.word[BUCKET_COUNT_LSB +: 9]);
  end

  assign search_commit = gated(commit_out, search_fresh);
  assign append_commit = gated(commit_out, append_fresh);
  assign result_valid  = commit_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The fixed part is cut out of op_t by position, so it is held to the
  // fields from key to words. A field moved into that range or widened there
  // fails here instead of moving the gate onto forwarded fields.
  localparam logic [$bits(op_t)-1:0] FIXED_MASK = {{($bits(op_t) - FIXED_WIDTH){1'b0}}, {FIXED_WIDTH{1'b1}}}
                                                  << FIXED_LSB;

  function automatic op_t fixed_fields();
    op_t fields;
    fields         = '0;
    fields.key     = '1;
    fields.handle  = '1;
    fields.bank    = '1;
    fields.bucket  = '1;
    fields.opcode  = '1;
    fields.fields  = '1;
    fields.search  = '1;
    fields.barrier = '1;
    fields.words   = '1;
    return fields;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (fixed_fields() == FIXED_MASK)
        else $error("stage fixed part is not the fields from key to words of op_t");
      assert (!(stage[SECOND].valid && !hold_second && !take_decide))
        else $error("operation moved into a DECIDE stage that stays taken");
      assert (!(stage[BUCKET].valid && stage[HEAD].valid))
        else $error("operations in BUCKET and HEAD together");
      assert (!(remove_entry && append_entry && decide))
        else $error("operation both removes and appends");
      assert (!(append_entry && decide) || append_free)
        else $error("append into a full bank");
      assert (!(remove_entry && decide) || exact_valid)
        else $error("removal without a found entry");
      assert (!(decide && passing) || (exact_valid && !read_error && decide_enable))
        else $error("arrival passed a walking POST without a sure match");
    end
  end

endmodule
