// ============================================================================
// bucket_gate_proof.sv : post pipe against its BUCKET gate held open
// ============================================================================
module bucket_gate_proof
  import tag_matcher_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    rst_n,
  input  logic                    running,
  input  logic                    ready_phase,
  input  logic                    post_valid,
  input  logic [127:0]            post_data,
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
  input  logic                    bucket_hit      [2],
  input  logic [31:0]             bucket_cached   [2],
  input  logic                    bucket_conflict [2],
  input  logic [31:0]             bucket_read     [2],
  input  logic                    prefetch_grant,
  input  logic [127:0]            prefetch_data,
  input  logic                    prefetch_key_equal,
  input  logic                    prefetch_error,
  input  logic [3:0]              prefetch_busy,
  input  logic                    second_granted,
  input  logic [7:0]              second_index,
  input  logic [127:0]            walk_data       [2],
  input  logic                    walk_key_equal  [2],
  input  logic                    walk_read_error [2],
  input  queue_commit_t           other_search_commit,
  input  queue_commit_t           other_append_commit,
  input  logic                    room,
  input  logic [3:0]              free_valid,
  input  logic [7:0]              free_index [4],
  input  logic                    slot_free,
  input  logic [SLOT_WIDTH-1:0]   free_slot,
  input  logic [127:0]            read_image,
  input  logic                    comm_pending,
  input  logic                    comm_enable,
  input  logic [COUNT_WIDTH-1:0]  comm_count,
  input  logic                    comm_returned,
  input  logic [RETURNS_WIDTH-1:0] comm_returns,
  input  logic                    comm_unseen,
  input  logic                    comm_seen_ready,
  input  logic                    comm_held,
  input  logic                    result_ready
);

  logic scan_en;

  assign scan_en = 1'b0;

  // Copy 0 is the pipe as written, copy 1 takes the mutation. Every input is
  // free, so the copies see whatever the rest of the block could send.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                    post_ready;
    logic [4:0]              stage_valid;
    logic [6:0]              stage_comm  [5];
    logic [9:0]              stage_place [5];
    logic [2:0]              stage_kind  [5];
    logic [2:0]              queue_valid;
    logic [6:0]              queue_comm  [3];
    logic [9:0]              queue_place [3];
    logic [2:0]              queue_kind  [3];
    logic [3:0]              hash_older;
    logic                    decide;
    logic [KEY_WIDTH-1:0]    decide_key;
    logic                    busy;
    logic [2:0]              pending;
    logic                    captured;
    logic                    bucket_request  [2];
    logic [1:0]              bucket_bank;
    logic [7:0]              bucket_index;
    logic                    prefetch_request;
    logic [1:0]              prefetch_bank;
    logic [7:0]              prefetch_index;
    logic [KEY_WIDTH-1:0]    prefetch_key;
    logic                    second_arm;
    logic                    second_live;
    logic                    second_from_word;
    logic                    head_read_planned;
    logic                    second_read_planned;
    logic                    walk_request [2];
    logic                    walk_active  [2];
    logic [1:0]              walk_bank;
    logic [7:0]              walk_index;
    logic [KEY_WIDTH-1:0]    walk_key;
    queue_commit_t           search_commit;
    queue_commit_t           append_commit;
    logic [KEY_WIDTH-1:0]    pattern_key;
    logic                    pattern_any_source;
    logic                    pattern_any_tag;
    logic [SLOT_WIDTH-1:0]   read_slot;
    logic                    insert;
    logic [SLOT_WIDTH-1:0]   insert_slot;
    logic [KEY_WIDTH-1:0]    insert_key;
    logic [SEQ_WIDTH-1:0]    insert_sequence;
    logic [HANDLE_WIDTH-1:0] insert_handle;
    logic                    insert_any_source;
    logic                    insert_any_tag;
    logic                    remove;
    logic [SLOT_WIDTH-1:0]   remove_slot;
    logic [6:0]              pending_comm;
    logic [6:0]              comm;
    logic                    comm_write;
    logic [6:0]              comm_write_comm;
    logic                    comm_write_enable;
    logic [COUNT_WIDTH-1:0]  comm_write_count;
    logic                    comm_return;
    logic                    comm_return_clear;
    logic [RETURNS_WIDTH-1:0] comm_seen;
    logic [SEQ_WIDTH-1:0]    post_sequence;
    logic                    result_valid;
    logic [95:0]             result_data;

    post_pipe u_pipe (.*);
  end

  // The prefetch key is compared only in the data cycle of a granted read:
  // the head word after prefetch_grant, and the second word after an armed
  // read that second_granted answers. A reset ends both.
  logic head_data_cycle   = 1'b0;
  logic second_data_cycle = 1'b0;

  always_ff @(posedge clk) begin
    head_data_cycle   <= g_copy[0].prefetch_request & prefetch_grant & ~reset;
    second_data_cycle <= g_copy[0].second_arm & ~reset;
  end

  // Outputs
  always_ff @(posedge clk) begin
    assert (g_copy[1].post_ready == g_copy[0].post_ready);
    assert (g_copy[1].stage_valid == g_copy[0].stage_valid);
    // The other pipe reads a stage's communicator, place and kind with its
    // valid bit
    for (int stage = 0; stage < 5; stage++) begin
      if (g_copy[0].stage_valid[stage]) begin
        assert (g_copy[1].stage_comm[stage] == g_copy[0].stage_comm[stage]);
        assert (g_copy[1].stage_place[stage] == g_copy[0].stage_place[stage]);
        assert (g_copy[1].stage_kind[stage] == g_copy[0].stage_kind[stage]);
      end
    end
    // and a skid entry's with its own
    assert (g_copy[1].queue_valid == g_copy[0].queue_valid);
    for (int entry = 0; entry < 3; entry++) begin
      if (g_copy[0].queue_valid[entry]) begin
        assert (g_copy[1].queue_comm[entry] == g_copy[0].queue_comm[entry]);
        assert (g_copy[1].queue_place[entry] == g_copy[0].queue_place[entry]);
        assert (g_copy[1].queue_kind[entry] == g_copy[0].queue_kind[entry]);
      end
    end
    assert (g_copy[1].hash_older == g_copy[0].hash_older);
    assert (g_copy[1].decide == g_copy[0].decide);
    assert (g_copy[1].decide_key == g_copy[0].decide_key);
    assert (g_copy[1].busy == g_copy[0].busy);
    assert (g_copy[1].pending == g_copy[0].pending);
    assert (g_copy[1].captured == g_copy[0].captured);
    for (int queue = 0; queue < 2; queue++) begin
      assert (g_copy[1].bucket_request[queue] == g_copy[0].bucket_request[queue]);
      assert (g_copy[1].walk_request[queue] == g_copy[0].walk_request[queue]);
      assert (g_copy[1].walk_active[queue] == g_copy[0].walk_active[queue]);
    end
    assert (g_copy[1].bucket_bank == g_copy[0].bucket_bank);
    assert (g_copy[1].bucket_index == g_copy[0].bucket_index);
    assert (g_copy[1].prefetch_request == g_copy[0].prefetch_request);
    // The queue controller takes the prefetch address with a read or a planned read
    if (g_copy[0].prefetch_request || g_copy[0].second_arm || g_copy[0].head_read_planned
        || g_copy[0].second_read_planned) begin
      assert (g_copy[1].prefetch_bank == g_copy[0].prefetch_bank);
      assert (g_copy[1].prefetch_index == g_copy[0].prefetch_index);
    end
    if (head_data_cycle || (second_data_cycle && second_granted)) begin
      assert (g_copy[1].prefetch_key == g_copy[0].prefetch_key);
    end
    assert (g_copy[1].second_arm == g_copy[0].second_arm);
    assert (g_copy[1].second_live == g_copy[0].second_live);
    assert (g_copy[1].second_from_word == g_copy[0].second_from_word);
    assert (g_copy[1].head_read_planned == g_copy[0].head_read_planned);
    assert (g_copy[1].second_read_planned == g_copy[0].second_read_planned);
    assert (g_copy[1].walk_bank == g_copy[0].walk_bank);
    assert (g_copy[1].walk_index == g_copy[0].walk_index);
    assert (g_copy[1].walk_key == g_copy[0].walk_key);
    assert (g_copy[1].search_commit == g_copy[0].search_commit);
    assert (g_copy[1].append_commit == g_copy[0].append_commit);
    assert (g_copy[1].pattern_key == g_copy[0].pattern_key);
    assert (g_copy[1].pattern_any_source == g_copy[0].pattern_any_source);
    assert (g_copy[1].pattern_any_tag == g_copy[0].pattern_any_tag);
    assert (g_copy[1].read_slot == g_copy[0].read_slot);
    assert (g_copy[1].insert == g_copy[0].insert);
    assert (g_copy[1].insert_slot == g_copy[0].insert_slot);
    assert (g_copy[1].insert_key == g_copy[0].insert_key);
    assert (g_copy[1].insert_sequence == g_copy[0].insert_sequence);
    assert (g_copy[1].insert_handle == g_copy[0].insert_handle);
    assert (g_copy[1].insert_any_source == g_copy[0].insert_any_source);
    assert (g_copy[1].insert_any_tag == g_copy[0].insert_any_tag);
    assert (g_copy[1].remove == g_copy[0].remove);
    assert (g_copy[1].remove_slot == g_copy[0].remove_slot);
    assert (g_copy[1].pending_comm == g_copy[0].pending_comm);
    assert (g_copy[1].comm == g_copy[0].comm);
    assert (g_copy[1].comm_write == g_copy[0].comm_write);
    assert (g_copy[1].comm_write_comm == g_copy[0].comm_write_comm);
    assert (g_copy[1].comm_write_enable == g_copy[0].comm_write_enable);
    assert (g_copy[1].comm_write_count == g_copy[0].comm_write_count);
    assert (g_copy[1].comm_return == g_copy[0].comm_return);
    assert (g_copy[1].comm_return_clear == g_copy[0].comm_return_clear);
    assert (g_copy[1].comm_seen == g_copy[0].comm_seen);
    assert (g_copy[1].post_sequence == g_copy[0].post_sequence);
    assert (g_copy[1].result_valid == g_copy[0].result_valid);
    assert (g_copy[1].result_data == g_copy[0].result_data);
  end

  // Invariants for the induction. Both copies hold the same state but for
  // the fields of an empty BUCKET, HEAD or SECOND stage. While BUCKET holds
  // an operation, HASH is empty and keeps that operation's fixed part, which
  // is all that the mutant loads again.
  always_ff @(posedge clk) begin
    if (g_copy[1].u_pipe.u_stages.stage[1].valid) begin
      assert (!g_copy[1].u_pipe.u_stages.stage[0].valid);
      assert (g_copy[1].u_pipe.u_stages.stage_fixed[0] == g_copy[1].u_pipe.u_stages.stage_fixed[1]);
    end

    for (int stage = 0; stage < 5; stage++) begin
      assert (g_copy[1].u_pipe.u_stages.stage[stage].valid == g_copy[0].u_pipe.u_stages.stage[stage].valid);
      assert (g_copy[1].u_pipe.u_stages.hits[stage] == g_copy[0].u_pipe.u_stages.hits[stage]);
      if (stage == 0 || stage == 4 || g_copy[0].u_pipe.u_stages.stage[stage].valid) begin
        assert (g_copy[1].u_pipe.u_stages.stage[stage] == g_copy[0].u_pipe.u_stages.stage[stage]);
        assert (g_copy[1].u_pipe.u_stages.insert_equal[stage] == g_copy[0].u_pipe.u_stages.insert_equal[stage]);
      end
    end

    // Stage logic
    assert (g_copy[1].u_pipe.u_stages.walk_key_copy == g_copy[0].u_pipe.u_stages.walk_key_copy);
    assert (g_copy[1].u_pipe.u_stages.first_due == g_copy[0].u_pipe.u_stages.first_due);
    assert (g_copy[1].u_pipe.u_stages.second_due == g_copy[0].u_pipe.u_stages.second_due);
    assert (g_copy[1].u_pipe.u_stages.first_stay == g_copy[0].u_pipe.u_stages.first_stay);
    assert (g_copy[1].u_pipe.u_stages.second_stay == g_copy[0].u_pipe.u_stages.second_stay);
    for (int queue = 0; queue < 2; queue++) begin
      assert (g_copy[1].u_pipe.u_stages.table_pending[queue] == g_copy[0].u_pipe.u_stages.table_pending[queue]);
      assert (g_copy[1].u_pipe.u_stages.snoop_pending[queue] == g_copy[0].u_pipe.u_stages.snoop_pending[queue]);
      assert (g_copy[1].u_pipe.u_stages.snoop_view[queue] == g_copy[0].u_pipe.u_stages.snoop_view[queue]);
    end
    assert (g_copy[1].u_pipe.u_stages.commit_valid == g_copy[0].u_pipe.u_stages.commit_valid);
    assert (g_copy[1].u_pipe.u_stages.commit_fresh == g_copy[0].u_pipe.u_stages.commit_fresh);
    assert (g_copy[1].u_pipe.u_stages.search_fresh == g_copy[0].u_pipe.u_stages.search_fresh);
    assert (g_copy[1].u_pipe.u_stages.append_fresh == g_copy[0].u_pipe.u_stages.append_fresh);
    assert (g_copy[1].u_pipe.u_stages.commit_change == g_copy[0].u_pipe.u_stages.commit_change);
    assert (g_copy[1].u_pipe.u_stages.commit_extra == g_copy[0].u_pipe.u_stages.commit_extra);
    assert (g_copy[1].u_pipe.u_stages.result_data == g_copy[0].u_pipe.u_stages.result_data);
    assert (g_copy[1].u_pipe.post_sequence == g_copy[0].u_pipe.post_sequence);

    // Skid
    assert (g_copy[1].u_pipe.u_stages.u_skid.capture_data == g_copy[0].u_pipe.u_stages.u_skid.capture_data);
    assert (g_copy[1].u_pipe.u_stages.u_skid.capture_valid == g_copy[0].u_pipe.u_stages.u_skid.capture_valid);
    assert (g_copy[1].u_pipe.u_stages.u_skid.capture_ready == g_copy[0].u_pipe.u_stages.u_skid.capture_ready);
    assert (g_copy[1].u_pipe.u_stages.u_skid.write_pointer == g_copy[0].u_pipe.u_stages.u_skid.write_pointer);
    assert (g_copy[1].u_pipe.u_stages.u_skid.read_pointer == g_copy[0].u_pipe.u_stages.u_skid.read_pointer);
    assert (g_copy[1].u_pipe.u_stages.u_skid.count == g_copy[0].u_pipe.u_stages.u_skid.count);
    assert (g_copy[1].u_pipe.u_stages.u_skid.port_ready == g_copy[0].u_pipe.u_stages.u_skid.port_ready);
    assert (g_copy[1].u_pipe.u_stages.u_skid.entry_valid == g_copy[0].u_pipe.u_stages.u_skid.entry_valid);
    assert (g_copy[1].u_pipe.u_stages.u_skid.popped == g_copy[0].u_pipe.u_stages.u_skid.popped);
    assert (g_copy[1].u_pipe.u_stages.hold_history == g_copy[0].u_pipe.u_stages.hold_history);
    assert (g_copy[1].u_pipe.u_stages.match_history == g_copy[0].u_pipe.u_stages.match_history);
    for (int entry = 0; entry < 3; entry++) begin
      assert (g_copy[1].u_pipe.u_stages.u_skid.entry_data[entry] == g_copy[0].u_pipe.u_stages.u_skid.entry_data[entry]);
      assert (g_copy[1].u_pipe.u_stages.u_skid.entry_label[entry] == g_copy[0].u_pipe.u_stages.u_skid.entry_label[entry]);
      assert (g_copy[1].u_pipe.u_stages.u_skid.entry_side[entry] == g_copy[0].u_pipe.u_stages.u_skid.entry_side[entry]);
    end

    // Walker
    assert (g_copy[1].u_pipe.u_stages.u_walker.active == g_copy[0].u_pipe.u_stages.u_walker.active);
    assert (g_copy[1].u_pipe.u_stages.u_walker.pending == g_copy[0].u_pipe.u_stages.u_walker.pending);
    assert (g_copy[1].u_pipe.u_stages.u_walker.done == g_copy[0].u_pipe.u_stages.u_walker.done);
    assert (g_copy[1].u_pipe.u_stages.u_walker.errors == g_copy[0].u_pipe.u_stages.u_walker.errors);
    assert (g_copy[1].u_pipe.u_stages.u_walker.mode == g_copy[0].u_pipe.u_stages.u_walker.mode);
    assert (g_copy[1].u_pipe.u_stages.u_walker.queue == g_copy[0].u_pipe.u_stages.u_walker.queue);
    assert (g_copy[1].u_pipe.u_stages.u_walker.target == g_copy[0].u_pipe.u_stages.u_walker.target);
    assert (g_copy[1].u_pipe.u_stages.u_walker.index == g_copy[0].u_pipe.u_stages.u_walker.index);
    assert (g_copy[1].u_pipe.u_stages.u_walker.previous_valid == g_copy[0].u_pipe.u_stages.u_walker.previous_valid);
    assert (g_copy[1].u_pipe.u_stages.u_walker.previous == g_copy[0].u_pipe.u_stages.u_walker.previous);
    assert (g_copy[1].u_pipe.u_stages.u_walker.remaining == g_copy[0].u_pipe.u_stages.u_walker.remaining);
    assert (g_copy[1].u_pipe.u_stages.u_walker.found_index == g_copy[0].u_pipe.u_stages.u_walker.found_index);
    assert (g_copy[1].u_pipe.u_stages.u_walker.found_previous_valid == g_copy[0].u_pipe.u_stages.u_walker.found_previous_valid);
    assert (g_copy[1].u_pipe.u_stages.u_walker.found_previous == g_copy[0].u_pipe.u_stages.u_walker.found_previous);
    assert (g_copy[1].u_pipe.u_stages.u_walker.found_data == g_copy[0].u_pipe.u_stages.u_walker.found_data);
    assert (g_copy[1].u_pipe.u_stages.u_walker.found == g_copy[0].u_pipe.u_stages.u_walker.found);
    assert (g_copy[1].u_pipe.u_stages.u_walker.found_error == g_copy[0].u_pipe.u_stages.u_walker.found_error);
  end

  // The mutation is reached: it reloads an operation held in BUCKET, and it
  // leaves an empty BUCKET with other fields than the pipe as written.
  always_ff @(posedge clk) begin
    cover (g_copy[1].u_pipe.u_stages.stage[1].valid && g_copy[0].u_pipe.u_stages.hold[0]);
    cover (g_copy[1].u_pipe.u_stages.stage_fixed[1] != g_copy[0].u_pipe.u_stages.stage_fixed[1]);
  end

endmodule
