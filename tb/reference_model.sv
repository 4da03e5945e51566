// ============================================================================
// reference_model.sv : tag matcher operations applied in acceptance order
// ============================================================================
package reference_model_pkg;

  import tag_matcher_tb_pkg::*;
  import tag_matcher_pkg::SHADOW_DEPTH;

  class reference_model;

    typedef struct {
      int          queue_select;
      int          bank;
      int          bucket;
      int          index;
      logic [58:0] key;
      logic [47:0] sequence_number;
      logic [11:0] handle;
    } stored_entry_t;

    typedef struct {
      int          id;
      int          slot;
      logic [58:0] key;
      logic [47:0] sequence_number;
      logic [11:0] handle;
      bit          any_source;
      bit          any_tag;
    } wildcard_t;

    // Post-pipe packet as a passing sure match sees it
    typedef struct {
      longint order;
      longint result_cycle;
      int     kind;
      int     comm;
      int     place;
    } trail_entry_t;

    // An index or slot taken before the model saw its release, which a
    // younger operation of the other pipe must then make
    typedef struct {
      int     queue_select;
      int     bank;
      int     index;
      int     id;
      longint order;
      int     stream;
    } borrow_t;

    // ========================================================================
    // State
    // ========================================================================

    // Entries by identity, chains oldest first, [queue][bank][bucket or index]
    stored_entry_t entries[int];
    int            next_id;
    int            chain       [2][4][256][$];
    int            occupancy   [2][4][256];
    int            holder      [2][4][256];

    // Last release of each index and slot, for the free order of full judgments
    int            freed_stream [2][4][256];
    int            freed_bucket [2][4][256];
    longint        freed_cycle  [2][4][256];
    int            slot_freed_stream [SHADOW_DEPTH];
    int            slot_freed_comm   [SHADOW_DEPTH];
    longint        slot_freed_cycle  [SHADOW_DEPTH];

    // Shadow list in insertion order
    wildcard_t     wildcards[$];
    int            slot_occupancy [SHADOW_DEPTH];

    borrow_t       borrows[$];

    // Communicators and counters
    bit            comm_enable     [128];
    bit            comm_returned   [128];
    int            comm_unexpected [128];

    // Block's count of COMM_DISABLED results, as decided
    logic [15:0]   returns_count;

    // Place of each communicator's last COMM_DISABLED result among those
    // taken at the port, -1 before its first
    longint        last_take [128];

    // POST whose exception disabled the communicator, while a sure match
    // may still pass it; -1 otherwise
    longint        disabled_by [128];

    // Latest post-pipe packets, oldest first
    localparam int TRAIL_DEPTH = 16;
    localparam int KIND_HELD   = 0;
    localparam int KIND_BUCKET = 1;
    localparam int KIND_ROW    = 2;
    localparam int KIND_APART  = 3;
    localparam int KIND_BANK   = 4;
    trail_entry_t  trail[$];

    logic [47:0]   post_sequence;
    logic [47:0]   arrival_sequence;

    function new();
      reset();
    endfunction

    function void reset();
      entries.delete();
      next_id = 0;
      for (int queue_select = 0; queue_select < 2; queue_select++) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int index = 0; index < 256; index++) begin
            chain[queue_select][bank][index].delete();
            occupancy[queue_select][bank][index] = 0;
            holder[queue_select][bank][index] = -1;
            freed_stream[queue_select][bank][index] = -1;
            freed_bucket[queue_select][bank][index] = -1;
            freed_cycle[queue_select][bank][index] = -1;
          end
        end
      end
      wildcards.delete();
      for (int slot = 0; slot < SHADOW_DEPTH; slot++) begin
        slot_occupancy[slot] = 0;
        slot_freed_stream[slot] = -1;
        slot_freed_comm[slot] = -1;
        slot_freed_cycle[slot] = -1;
      end
      borrows.delete();
      for (int comm = 0; comm < 128; comm++) begin
        comm_enable[comm] = 1;
        comm_returned[comm] = 0;
        comm_unexpected[comm] = 0;
        last_take[comm] = -1;
        disabled_by[comm] = -1;
      end
      trail.delete();
      returns_count = '0;
      post_sequence = '0;
      arrival_sequence = '0;
    endfunction

    // ========================================================================
    // Queries
    // ========================================================================
    function bit comm_pending(input int comm);
      foreach (wildcards[position]) begin
        if (wildcards[position].key[6:0] == comm) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function int free_entries(input int queue_select, input int bank);
      int count;
      count = 0;
      for (int index = 0; index < 256; index++) begin
        if (occupancy[queue_select][bank][index] == 0) begin
          count++;
        end
      end
      return count;
    endfunction

    function int lowest_free_entry(input int queue_select, input int bank);
      for (int index = 0; index < 256; index++) begin
        if (occupancy[queue_select][bank][index] == 0) begin
          return index;
        end
      end
      return -1;
    endfunction

    function int lowest_free_slot();
      for (int slot = 0; slot < SHADOW_DEPTH; slot++) begin
        if (slot_occupancy[slot] == 0) begin
          return slot;
        end
      end
      return -1;
    endfunction

    // Chain position of the oldest entry with this key, or -1
    function int find_key(input int queue_select, input int bank, input int bucket, input logic [58:0] key);
      for (int position = 0; position < chain[queue_select][bank][bucket].size(); position++) begin
        if (entries[chain[queue_select][bank][bucket][position]].key == key) begin
          return position;
        end
      end
      return -1;
    endfunction

    function int find_index(input int queue_select, input int bank, input int bucket, input int index);
      for (int position = 0; position < chain[queue_select][bank][bucket].size(); position++) begin
        if (entries[chain[queue_select][bank][bucket][position]].index == index) begin
          return position;
        end
      end
      return -1;
    endfunction

    function int outstanding_borrows();
      return borrows.size();
    endfunction

    // ========================================================================
    // Chain edits
    // ========================================================================
    function void append_entry(input int queue_select, input int bank, input int bucket, input int index,
                               input logic [58:0] key, input logic [47:0] sequence_number,
                               input logic [11:0] handle, input operation_t op);
      stored_entry_t entry;
      borrow_t borrow;
      entry.queue_select = queue_select;
      entry.bank = bank;
      entry.bucket = bucket;
      entry.index = index;
      entry.key = key;
      entry.sequence_number = sequence_number;
      entry.handle = handle;
      entries[next_id] = entry;
      chain[queue_select][bank][bucket].push_back(next_id);
      occupancy[queue_select][bank][index]++;
      holder[queue_select][bank][index] = next_id;
      if (occupancy[queue_select][bank][index] > 1) begin
        borrow.queue_select = queue_select;
        borrow.bank = bank;
        borrow.index = index;
        borrow.id = next_id;
        borrow.order = op.order;
        borrow.stream = op.stream;
        borrows.push_back(borrow);
      end
      next_id++;
    endfunction

    // Settles a borrow when the old holder of its index or slot leaves
    function void release_borrow(input int queue_select, input int bank, input int index, input int leaving,
                                 input operation_t op, inout expectation_t check);
      foreach (borrows[position]) begin
        if (borrows[position].queue_select == queue_select && borrows[position].bank == bank
            && borrows[position].index == index) begin
          if (borrows[position].id == leaving) begin
            check.note = $sformatf("%s %0d was taken while its old holder was still there",
                                   queue_select < 0 ? "shadow slot" : "entry index", index);
          end else if (op.order < borrows[position].order || op.stream == borrows[position].stream) begin
            check.note = $sformatf("%s %0d was taken before an older operation or one of its own pipe freed it",
                                   queue_select < 0 ? "shadow slot" : "entry index", index);
          end
          if (queue_select >= 0) begin
            holder[queue_select][bank][index] = borrows[position].id;
          end
          borrows.delete(position);
          return;
        end
      end
    endfunction

    function int remove_entry_at(input int queue_select, input int bank, input int bucket, input int position,
                                 input operation_t op, inout expectation_t check);
      int id;
      int index;
      id = chain[queue_select][bank][bucket][position];
      index = entries[id].index;
      chain[queue_select][bank][bucket].delete(position);
      occupancy[queue_select][bank][index]--;
      if (occupancy[queue_select][bank][index] == 0) begin
        holder[queue_select][bank][index] = -1;
        freed_stream[queue_select][bank][index] = op.stream;
        freed_bucket[queue_select][bank][index] = bucket;
        freed_cycle[queue_select][bank][index] = op.result_cycle;
      end else begin
        release_borrow(queue_select, bank, index, id, op, check);
      end
      return id;
    endfunction

    function void insert_wildcard(input int slot, input logic [58:0] key, input logic [47:0] sequence_number,
                                  input logic [11:0] handle, input bit any_source, input bit any_tag,
                                  input operation_t op);
      wildcard_t wildcard_entry;
      borrow_t borrow;
      wildcard_entry.id = next_id++;
      wildcard_entry.slot = slot;
      wildcard_entry.key = key;
      wildcard_entry.sequence_number = sequence_number;
      wildcard_entry.handle = handle;
      wildcard_entry.any_source = any_source;
      wildcard_entry.any_tag = any_tag;
      wildcards.push_back(wildcard_entry);
      slot_occupancy[slot]++;
      if (slot_occupancy[slot] > 1) begin
        borrow.queue_select = -1;
        borrow.bank = 0;
        borrow.index = slot;
        borrow.id = wildcard_entry.id;
        borrow.order = op.order;
        borrow.stream = op.stream;
        borrows.push_back(borrow);
      end
    endfunction

    function void remove_wildcard_at(input int position, input operation_t op, inout expectation_t check);
      wildcard_t wildcard_entry;
      wildcard_entry = wildcards[position];
      wildcards.delete(position);
      slot_occupancy[wildcard_entry.slot]--;
      if (slot_occupancy[wildcard_entry.slot] == 0) begin
        slot_freed_stream[wildcard_entry.slot] = op.stream;
        slot_freed_comm[wildcard_entry.slot] = wildcard_entry.key[6:0];
        slot_freed_cycle[wildcard_entry.slot] = op.result_cycle;
      end else begin
        release_borrow(-1, 0, wildcard_entry.slot, wildcard_entry.id, op, check);
      end
    endfunction

    // The newest wildcard in a slot, or -1
    function int slot_position(input int slot);
      for (int position = wildcards.size() - 1; position >= 0; position--) begin
        if (wildcards[position].slot == slot) begin
          return position;
        end
      end
      return -1;
    endfunction

    // ========================================================================
    // Result words
    // ========================================================================
    function logic [95:0] result_word(input logic [3:0] code, input logic [58:0] key,
                                      input logic [11:0] handle, input logic [11:0] partner,
                                      input logic [7:0] index);
      logic [95:0] word;
      word = '0;
      word[3:0] = code;
      word[62:4] = key;
      word[74:63] = handle;
      word[86:75] = partner;
      word[94:87] = index;
      return word;
    endfunction

    function logic [95:0] exception_word(input int stream, input logic [127:0] data,
                                         input logic [2:0] cause);
      logic [95:0] word;
      word = '0;
      word[62:4] = data[58:0];
      word[74:63] = data[70:59];
      word[89:87] = cause;
      if (stream == STREAM_ARRIVAL) begin
        word[3:0] = CODE_ARR_EXCEPTION;
      end else begin
        word[3:0] = CODE_POST_EXCEPTION;
        word[90] = data[71];
        word[91] = data[72];
        word[95:92] = data[127:124];
      end
      return word;
    endfunction

    function logic [95:0] data_word(input logic [63:0] data);
      logic [95:0] word;
      word = '0;
      word[3:0] = CODE_CFG_DATA;
      word[67:4] = data;
      return word;
    endfunction

    function logic [31:0] bucket_image(input int queue_select, input int bank, input int bucket);
      logic [31:0] image;
      int count;
      image = '0;
      count = chain[queue_select][bank][bucket].size();
      if (count > 0) begin
        image[7:0] = entries[chain[queue_select][bank][bucket][0]].index;
        image[15:8] = entries[chain[queue_select][bank][bucket][count - 1]].index;
      end
      image[24:16] = count;
      image[31] = ^image[30:0];
      return image;
    endfunction

    // ========================================================================
    // Free choices
    // ========================================================================

    // Free entries left while the design reports a full bank are allowed only
    // when an older operation of the other pipe released each of them in
    // another bucket and was still inside the block when this one came in.
    function bit bank_full_allowed(input int queue_select, input int bank, input int bucket,
                                   input operation_t op);
      for (int index = 0; index < 256; index++) begin
        if (occupancy[queue_select][bank][index] == 0) begin
          if (freed_stream[queue_select][bank][index] == op.stream
              || freed_stream[queue_select][bank][index] < 0
              || freed_bucket[queue_select][bank][index] == bucket
              || freed_cycle[queue_select][bank][index] <= op.accept_cycle) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function string free_entry_history(input int queue_select, input int bank);
      string text;
      text = $sformatf("free in %s bank %0d:", queue_select == QUEUE_PRQ ? "PRQ" : "UMQ", bank);
      for (int index = 0; index < 256; index++) begin
        if (occupancy[queue_select][bank][index] == 0) begin
          text = {text, $sformatf(" %0d (released by %s in bucket %0d, result at cycle %0d)", index,
                                  freed_stream[queue_select][bank][index] == STREAM_ARRIVAL ? "arrival" : "post",
                                  freed_bucket[queue_select][bank][index], freed_cycle[queue_select][bank][index])};
        end
      end
      return text;
    endfunction

    function bit shadow_full_allowed(input int comm, input operation_t op);
      for (int slot = 0; slot < SHADOW_DEPTH; slot++) begin
        if (slot_occupancy[slot] == 0) begin
          if (slot_freed_stream[slot] == op.stream || slot_freed_stream[slot] < 0
              || slot_freed_comm[slot] == comm || slot_freed_cycle[slot] <= op.accept_cycle) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // Binds the reported index of an append, or returns 0 for a full bank
    function bit choose_entry(input int queue_select, input int bank, input int bucket, input operation_t op,
                              input logic [3:0] append_code, output int index, inout expectation_t check);
      logic [3:0] seen_code;
      int free;
      seen_code = op.result[3:0];
      free = free_entries(queue_select, bank);
      index = lowest_free_entry(queue_select, bank);
      if (seen_code == append_code) begin
        index = op.result[94:87];
        if (occupancy[queue_select][bank][index] == 0) begin
          return 1;
        end
        if (occupancy[queue_select][bank][index] == 1
            && entries[holder[queue_select][bank][index]].bucket != bucket) begin
          return 1;
        end
        check.note = $sformatf("index %0d of %s bank %0d is not free", index,
                               queue_select == QUEUE_PRQ ? "PRQ" : "UMQ", bank);
        index = lowest_free_entry(queue_select, bank);
        return free > 0;
      end
      if ((seen_code == CODE_ARR_EXCEPTION || seen_code == CODE_POST_EXCEPTION)
          && op.result[89:87] == CAUSE_BANK_FULL) begin
        if (bank_full_allowed(queue_select, bank, bucket, op)) begin
          return 0;
        end
        check.note = free_entry_history(queue_select, bank);
      end
      return free > 0;
    endfunction

    // Binds the reported slot of a wildcard, or returns -1 for a full list
    function int choose_slot(input int comm, input operation_t op, inout expectation_t check);
      int slot;
      int position;
      if (op.result[3:0] == CODE_POST_WILD_QUEUED) begin
        slot = op.result[91:87];
        if (slot < SHADOW_DEPTH && slot_occupancy[slot] == 0) begin
          return slot;
        end
        position = slot < SHADOW_DEPTH ? slot_position(slot) : -1;
        if (position >= 0 && slot_occupancy[slot] == 1 && wildcards[position].key[6:0] != comm) begin
          return slot;
        end
        check.note = $sformatf("shadow slot %0d is not free", slot);
        return lowest_free_slot();
      end
      if (op.result[3:0] == CODE_POST_EXCEPTION && op.result[89:87] == CAUSE_SHADOW_FULL
          && shadow_full_allowed(comm, op)) begin
        return -1;
      end
      return lowest_free_slot();
    endfunction

    // ========================================================================
    // Wildcard order
    // ========================================================================

    // A held wildcard is older than another by its number, and by insertion
    // when the numbers are equal
    function bit wildcard_older(input int position, input int other);
      if (wildcards[position].sequence_number == wildcards[other].sequence_number) begin
        return position < other;
      end
      return sequence_older(wildcards[position].sequence_number, wildcards[other].sequence_number);
    endfunction

    function bit wildcard_matches(input int position, input logic [58:0] key);
      return wildcards[position].key[6:0] == key[6:0]
             && (wildcards[position].any_source || wildcards[position].key[26:7] == key[26:7])
             && (wildcards[position].any_tag || wildcards[position].key[58:27] == key[58:27]);
    endfunction

    // Position of the matching wildcard older than every other match, or -1
    // with free set when their numbers have no oldest and any one may win
    function int oldest_wildcard(input logic [58:0] key, input operation_t op, input int exact,
                                 input logic [47:0] exact_sequence, output bit free);
      int matching[$];
      int chosen;
      bit beaten;
      free = 0;
      foreach (wildcards[position]) begin
        if (wildcard_matches(position, key)) begin
          matching.push_back(position);
        end
      end
      if (matching.size() == 0) begin
        return -1;
      end
      foreach (matching[candidate]) begin
        beaten = 0;
        foreach (matching[other]) begin
          if (other != candidate && !wildcard_older(matching[candidate], matching[other])) begin
            beaten = 1;
          end
        end
        if (!beaten) begin
          return matching[candidate];
        end
      end

      // No oldest: bind the one that the result names, else one the exact receive beats
      free = 1;
      chosen = matching[0];
      foreach (matching[candidate]) begin
        if (op.result[3:0] == CODE_ARR_MATCH_WILD && wildcards[matching[candidate]].slot == op.result[91:87]) begin
          return matching[candidate];
        end
        if (op.result[3:0] == CODE_ARR_MATCH && exact >= 0
            && !sequence_older(wildcards[matching[candidate]].sequence_number, exact_sequence)) begin
          chosen = matching[candidate];
        end
      end
      return chosen;
    endfunction

    // A sure match (an exact receive at the head or second entry) may take
    // effect ahead of the post-pipe packets up to itself that are exact
    // POSTs, removals or bucket reads of another bucket, entry reads of
    // another PRQ bank, READ_COMM or SET_COMM of another communicator, or
    // WRITE_SEQ. The ports show this only where one of them disabled the
    // communicator, and the passing arrival's result then leaves ahead of
    // that POST's.
    function bit may_pass(input operation_t op, input int place, input int exact);
      int comm;
      comm = op.data[6:0];
      if (disabled_by[comm] < 0 || op.parity_fault || exact < 0 || exact > 1) begin
        return 0;
      end
      for (int position = trail.size() - 1; position >= 0 && trail[position].order >= disabled_by[comm];
           position--) begin
        case (trail[position].kind)
          KIND_BUCKET: if (trail[position].place == place) return 0;
          KIND_BANK:   if (trail[position].place == place >> 8) return 0;
          KIND_ROW:    if (trail[position].comm == comm) return 0;
          KIND_APART:  ;
          default:     return 0;
        endcase
        if (trail[position].order == disabled_by[comm]) begin
          return op.result_cycle < trail[position].result_cycle;
        end
      end
      return 0;
    endfunction

    function void record_trail(input operation_t op);
      trail_entry_t entry;
      entry.order = op.order;
      entry.result_cycle = op.result_cycle;
      entry.comm = op.data[6:0];
      entry.place = key_hash(op.data[58:0]);
      case (op.data[127:124])
        OPCODE_POST:         entry.kind = op.data[72:71] == 2'b00 ? KIND_BUCKET : KIND_HELD;
        OPCODE_REMOVE_ENTRY: begin
          entry.kind = KIND_BUCKET;
          entry.place = {op.data[75:74], key_bucket(op.data[58:0])};
        end
        OPCODE_READ_BUCKET: begin
          entry.kind = KIND_BUCKET;
          entry.place = {op.data[75:74], op.data[83:76]};
        end
        OPCODE_READ_ENTRY: begin
          entry.kind = op.data[73] == QUEUE_PRQ ? KIND_BANK : KIND_APART;
          entry.place = op.data[75:74];
        end
        OPCODE_READ_COMM:    entry.kind = KIND_ROW;
        OPCODE_SET_COMM:     entry.kind = KIND_ROW;
        OPCODE_WRITE_SEQ:    entry.kind = KIND_APART;
        default:             entry.kind = KIND_HELD;
      endcase
      trail.push_back(entry);
      if (trail.size() > TRAIL_DEPTH) begin
        void'(trail.pop_front());
      end
    endfunction

    // Exception that clears the enable. by_order names the POST that a sure
    // match may still pass, or is -1.
    function void disable_comm(input int comm, input longint by_order);
      comm_enable[comm] = 0;
      disabled_by[comm] = by_order;
    endfunction

    function void return_disabled(input int stream, input operation_t op, inout expectation_t check);
      int comm;
      comm = op.data[6:0];
      check.expected = exception_word(stream, op.data, CAUSE_COMM_DISABLED);
      comm_returned[comm] = 1;
      returns_count++;
      if (op.take_index > last_take[comm]) begin
        last_take[comm] = op.take_index;
      end

      // A later arrival of the communicator decides after this one
      if (stream == STREAM_ARRIVAL) begin
        disabled_by[comm] = -1;
      end
    endfunction

    // ========================================================================
    // Arrival
    // ========================================================================
    function void arrival(input operation_t op, inout expectation_t check);
      logic [58:0] key;
      logic [11:0] handle;
      logic [47:0] sequence_number;
      logic [47:0] exact_sequence;
      int comm;
      int bank;
      int bucket;
      int exact;
      int wild;
      int index;
      int id;
      bit free;

      key = op.data[58:0];
      handle = op.data[70:59];
      comm = key[6:0];
      bank = key_bank(key);
      bucket = key_bucket(key);
      sequence_number = arrival_sequence;
      arrival_sequence++;

      exact = find_key(QUEUE_PRQ, bank, bucket, key);
      if (!comm_enable[comm]) begin
        if (!may_pass(op, key_hash(key), exact)
            || (op.result[3:0] != CODE_ARR_MATCH && op.result[3:0] != CODE_ARR_MATCH_WILD)) begin
          return_disabled(STREAM_ARRIVAL, op, check);
          return;
        end
      end
      if (op.parity_fault) begin
        check.expected = exception_word(STREAM_ARRIVAL, op.data, CAUSE_PARITY);
        disable_comm(comm, -1);
        return;
      end

      // Oldest exact receive and oldest matching wildcard
      exact_sequence = exact >= 0 ? entries[chain[QUEUE_PRQ][bank][bucket][exact]].sequence_number : '0;
      wild = oldest_wildcard(key, op, exact, exact_sequence, free);
      if (exact >= 0 && wild >= 0) begin
        if (sequence_older(wildcards[wild].sequence_number, exact_sequence)) begin
          exact = -1;
        end else begin
          wild = -1;
        end
      end

      if (exact >= 0) begin
        id = remove_entry_at(QUEUE_PRQ, bank, bucket, exact, op, check);
        check.expected = result_word(CODE_ARR_MATCH, key, handle, entries[id].handle, entries[id].index);
        entries.delete(id);
        return;
      end

      if (wild >= 0) begin
        check.expected = result_word(CODE_ARR_MATCH_WILD, key, handle, wildcards[wild].handle, '0);
        check.expected[91:87] = wildcards[wild].slot;
        remove_wildcard_at(wild, op, check);
        return;
      end

      // No receive: the message becomes unexpected
      if (!choose_entry(QUEUE_UMQ, bank, bucket, op, CODE_ARR_QUEUED, index, check)) begin
        check.expected = exception_word(STREAM_ARRIVAL, op.data, CAUSE_BANK_FULL);
        disable_comm(comm, -1);
        return;
      end
      append_entry(QUEUE_UMQ, bank, bucket, index, key, sequence_number, handle, op);
      comm_unexpected[comm]++;
      check.expected = result_word(CODE_ARR_QUEUED, key, handle, '0, index);
    endfunction

    // ========================================================================
    // Posted receive
    // ========================================================================
    function void post(input operation_t op, inout expectation_t check);
      logic [58:0] key;
      logic [11:0] handle;
      logic [47:0] sequence_number;
      bit any_source;
      bit any_tag;
      int comm;
      int bank;
      int bucket;
      int index;
      int slot;
      int position;
      int id;

      key = op.data[58:0];
      handle = op.data[70:59];
      any_source = op.data[71];
      any_tag = op.data[72];
      comm = key[6:0];
      bank = key_bank(key);
      bucket = key_bucket(key);
      sequence_number = post_sequence;
      post_sequence++;

      if (!comm_enable[comm]) begin
        return_disabled(STREAM_POST, op, check);
        return;
      end

      // Wildcard receive
      if (any_source || any_tag) begin
        if (comm_unexpected[comm] != 0) begin
          check.expected = exception_word(STREAM_POST, op.data, CAUSE_WILD_UNEXPECTED);
          disable_comm(comm, -1);
          return;
        end
        slot = choose_slot(comm, op, check);
        if (slot < 0) begin
          check.expected = exception_word(STREAM_POST, op.data, CAUSE_SHADOW_FULL);
          disable_comm(comm, -1);
          return;
        end
        insert_wildcard(slot, key, sequence_number, handle, any_source, any_tag, op);
        check.expected = result_word(CODE_POST_WILD_QUEUED, key, handle, '0, '0);
        check.expected[91:87] = slot;
        return;
      end

      if (op.parity_fault) begin
        check.expected = exception_word(STREAM_POST, op.data, CAUSE_PARITY);
        disable_comm(comm, op.order);
        return;
      end

      // Exact receive against the unexpected messages
      position = find_key(QUEUE_UMQ, bank, bucket, key);
      if (position >= 0) begin
        id = remove_entry_at(QUEUE_UMQ, bank, bucket, position, op, check);
        check.expected = result_word(CODE_POST_MATCH, key, handle, entries[id].handle, entries[id].index);
        entries.delete(id);
        comm_unexpected[comm]--;
        return;
      end

      if (!choose_entry(QUEUE_PRQ, bank, bucket, op, CODE_POST_QUEUED, index, check)) begin
        check.expected = exception_word(STREAM_POST, op.data, CAUSE_BANK_FULL);
        disable_comm(comm, op.order);
        return;
      end
      append_entry(QUEUE_PRQ, bank, bucket, index, key, sequence_number, handle, op);
      check.expected = result_word(CODE_POST_QUEUED, key, handle, '0, index);
    endfunction

    // ========================================================================
    // Configuration packets
    // ========================================================================
    function void read_bucket(input logic [127:0] data, inout expectation_t check);
      int queue_select;
      int bank;
      int bucket;
      queue_select = data[73];
      bank = data[75:74];
      bucket = data[83:76];
      check.expected = data_word({32'h0, bucket_image(queue_select, bank, bucket)});
      if (chain[queue_select][bank][bucket].size() == 0) begin
        check.care[19:4] = '0;
        check.care[35] = 1'b0;
      end
    endfunction

    function void read_entry(input logic [127:0] data, inout expectation_t check);
      int queue_select;
      int bank;
      int index;
      int id;
      int bucket;
      int position;
      bit half;
      logic [127:0] image;
      queue_select = data[73];
      bank = data[75:74];
      index = data[83:76];
      half = data[84];
      check.expected = data_word('0);
      if (occupancy[queue_select][bank][index] != 1) begin
        check.care[67:4] = '0;
        return;
      end

      id = holder[queue_select][bank][index];
      bucket = entries[id].bucket;
      position = find_index(queue_select, bank, bucket, index);
      image = '0;
      image[58:0] = entries[id].key;
      image[106:59] = entries[id].sequence_number;
      image[118:107] = entries[id].handle;
      if (position + 1 < chain[queue_select][bank][bucket].size()) begin
        image[126:119] = entries[chain[queue_select][bank][bucket][position + 1]].index;
      end
      image[127] = ^image[126:0];
      check.expected = data_word(half ? image[127:64] : image[63:0]);

      // The tail's next field, and so its parity, is undefined
      if (half && position + 1 == chain[queue_select][bank][bucket].size()) begin
        check.care[67:59] = '0;
      end
    endfunction

    function void read_comm(input logic [127:0] data, inout expectation_t check);
      int comm;
      logic [63:0] row;
      comm = data[6:0];
      row = '0;
      row[10:0] = comm_unexpected[comm];
      row[11] = comm_pending(comm);
      row[12] = comm_enable[comm];
      row[13] = comm_returned[comm];
      row[29:14] = returns_count;
      check.expected = data_word(row);
    endfunction

    function void read_shadow(input logic [127:0] data, inout expectation_t check);
      int slot;
      int position;
      bit half;
      logic [127:0] image;
      slot = data[80:76];
      half = data[84];
      image = '0;
      position = slot < SHADOW_DEPTH ? slot_position(slot) : -1;
      if (position >= 0) begin
        image[58:0] = wildcards[position].key;
        image[106:59] = wildcards[position].sequence_number;
        image[118:107] = wildcards[position].handle;
        image[119] = wildcards[position].any_source;
        image[120] = wildcards[position].any_tag;
        image[121] = 1'b1;
      end
      check.expected = data_word(half ? image[127:64] : image[63:0]);

      // A free slot defines only its valid bit and the zero field
      if (position < 0) begin
        check.care[67:4] = '0;
        if (half) begin
          check.care[67:61] = '1;
        end
      end else if (slot_occupancy[slot] > 1) begin
        check.care[67:4] = '0;
      end
    endfunction

    function void remove_entry(input operation_t op, inout expectation_t check);
      logic [58:0] key;
      int queue_select;
      int bank;
      int index;
      int bucket;
      int position;
      int id;
      key = op.data[58:0];
      queue_select = op.data[73];
      bank = op.data[75:74];
      index = op.data[83:76];
      bucket = key_bucket(key);
      if (op.parity_fault) begin
        check.expected = exception_word(STREAM_POST, op.data, CAUSE_PARITY);
        disable_comm(key[6:0], -1);
        return;
      end
      position = bank == key_bank(key) ? find_index(queue_select, bank, bucket, index) : -1;
      if (position < 0) begin
        check.expected = result_word(CODE_CFG_MISS, key, '0, '0, index);
        return;
      end
      id = remove_entry_at(queue_select, bank, bucket, position, op, check);
      check.expected = result_word(CODE_CFG_DONE, entries[id].key, entries[id].handle, '0, index);
      if (queue_select == QUEUE_UMQ) begin
        comm_unexpected[entries[id].key[6:0]]--;
      end
      entries.delete(id);
    endfunction

    function void remove_shadow(input operation_t op, inout expectation_t check);
      int slot;
      int position;
      slot = op.data[80:76];
      position = slot < SHADOW_DEPTH ? slot_position(slot) : -1;
      if (position < 0) begin
        check.expected = result_word(CODE_CFG_MISS, op.data[58:0], '0, '0, slot);
        return;
      end
      check.expected = result_word(CODE_CFG_DONE, wildcards[position].key, wildcards[position].handle, '0,
                                   slot);
      remove_wildcard_at(position, op, check);
    endfunction

    // An enable of a returned communicator is refused while one of its own
    // returns is in the block or was taken after firmware's count n, or while
    // that count lags the block's count t of taken returns by more than
    // 61,440. Every return of the communicator accepted before the SET_COMM
    // leaves ahead of its answer, so the first two tests are exact, and they
    // compare whole counts, so a return taken 65,536 or more returns ago is
    // covered. The ports give t at the decision only between its values at
    // acceptance and at the answer, and where these lie on both sides of the
    // bound the answer decides.
    localparam logic [15:0] LAG_BOUND = 16'd61440;

    function bit enable_refused(input operation_t op);
      logic [15:0] seen;
      longint      first_unseen;
      bit          far_any;
      bit          far_all;

      seen = op.data[101:86];
      first_unseen = op.taken_before_result - longint'(16'(op.taken_before_result[15:0] - seen));
      if (last_take[op.data[6:0]] >= first_unseen) begin
        return 1;
      end

      far_any = 0;
      far_all = 1;
      for (longint taken = op.taken_at_accept; taken <= op.taken_before_result; taken++) begin
        if (16'(taken[15:0] - seen) > LAG_BOUND) begin
          far_any = 1;
        end else begin
          far_all = 0;
        end
      end
      if (far_all || !far_any) begin
        return far_all;
      end
      $display("INFO enable of communicator %0d with the lag of taken returns %0d at acceptance and %0d at the answer: %s",
               op.data[6:0], 16'(op.taken_at_accept[15:0] - seen), 16'(op.taken_before_result[15:0] - seen),
               code_name(op.result[3:0]));
      return op.result[3:0] == CODE_CFG_MISS;
    endfunction

    function void set_comm(input operation_t op, inout expectation_t check);
      int comm;
      comm = op.data[6:0];
      check.expected = result_word(CODE_CFG_DONE, '0, '0, '0, '0);
      disabled_by[comm] = -1;
      if (op.data[85] && comm_returned[comm] && enable_refused(op)) begin
        check.expected[3:0] = CODE_CFG_MISS;
        check.expected[10:4] = comm;
        comm_enable[comm] = 0;
      end else begin
        comm_enable[comm] = op.data[85];
        if (op.data[85]) begin
          comm_returned[comm] = 0;
        end
      end
    endfunction

    // ========================================================================
    // Entry point
    // ========================================================================

    // Applies one operation and returns what its result must be. The observed
    // result binds only the free choices (entry index, shadow slot, a sure
    // match that passed a POST, an enable decided while t crossed the bound).
    function expectation_t execute(input operation_t op);
      expectation_t check;
      logic [127:0] data;
      check.expected = '0;
      check.care = '1;
      check.note = "";
      data = op.data;

      if (op.stream == STREAM_ARRIVAL) begin
        arrival(op, check);
        return check;
      end

      case (data[127:124])
        OPCODE_POST:          post(op, check);
        OPCODE_READ_BUCKET:   read_bucket(data, check);
        OPCODE_READ_ENTRY:    read_entry(data, check);
        OPCODE_READ_COMM:     read_comm(data, check);
        OPCODE_READ_SHADOW:   read_shadow(data, check);
        OPCODE_REMOVE_ENTRY:  remove_entry(op, check);
        OPCODE_REMOVE_SHADOW: remove_shadow(op, check);
        OPCODE_SET_COMM:      set_comm(op, check);
        OPCODE_WRITE_SEQ: begin
          post_sequence = data[47:0];
          check.expected = result_word(CODE_CFG_DONE, '0, '0, '0, '0);
        end
        default: begin
          check.expected = exception_word(STREAM_POST, data, CAUSE_BAD_OPCODE);
          disable_comm(data[6:0], -1);
        end
      endcase
      record_trail(op);
      return check;
    endfunction

  endclass

endpackage
