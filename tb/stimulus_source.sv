// ============================================================================
// stimulus_source.sv : headers and packets waiting for the drivers
// ============================================================================
package stimulus_pkg;

  import tag_matcher_tb_pkg::*;
  import scoreboard_pkg::*;

  class stimulus_source;

    stimulus_t   items [2][$];
    int          next_id [2];
    int unsigned handle_counter;
    scoreboard   board;

    // Parity fault plusargs of the macro models, -1 when absent
    int          parity_bucket;
    int          parity_handle;
    int          parity_entry_bucket;

    function new(scoreboard board, int parity_bucket, int parity_handle);
      this.board = board;
      this.parity_bucket = parity_bucket;
      this.parity_handle = parity_handle;
      parity_entry_bucket = -1;
      handle_counter = 0;
      next_id[STREAM_ARRIVAL] = 0;
      next_id[STREAM_POST] = 0;
    endfunction

    // ========================================================================
    // Queues
    // ========================================================================
    function stimulus_t make_item(logic [127:0] data);
      stimulus_t item;
      item.data = data;
      item.id = -1;
      item.gap = 0;
      item.sync = 0;
      item.quiet = 0;
      item.after_other = -1;
      item.after_delay = 0;
      item.measure = 0;
      item.window = 0;
      item.expect_code = '0;
      item.expect_partner = -1;
      item.parity_fault = 0;
      item.after_result = -1;
      item.returns_given = 0;
      item.returns_skew = 0;
      item.returns_age = 0;
      return item;
    endfunction

    // Keys on a parity fault bucket would fail where no fault is expected
    function bit touches_parity_bucket(int stream, logic [127:0] data);
      if (parity_bucket < 0) begin
        return 0;
      end
      if (stream == STREAM_ARRIVAL || data[127:124] == OPCODE_REMOVE_ENTRY
          || (data[127:124] == OPCODE_POST && !data[71] && !data[72])) begin
        return key_bucket(data[58:0]) == parity_bucket || key_hash(data[58:0]) == parity_entry_bucket;
      end
      return data[127:124] == OPCODE_READ_BUCKET && data[83:76] == parity_bucket;
    endfunction

    function int push_item(int stream, stimulus_t item);
      if (!item.parity_fault && touches_parity_bucket(stream, item.data)) begin
        $display("BENCH FAIL stimulus on a parity fault bucket: %s", describe_operation(stream, item.data));
        $finish;
      end
      item.id = next_id[stream]++;
      items[stream].push_back(item);
      return item.id;
    endfunction

    function int pending(int stream);
      return items[stream].size();
    endfunction

    function stimulus_t head(int stream);
      return items[stream][0];
    endfunction

    function stimulus_t pop(int stream);
      return items[stream].pop_front();
    endfunction

    function logic [11:0] fresh_handle();
      do begin
        handle_counter++;
      end while (handle_counter[11:0] == 0 || handle_counter[11:0] == parity_handle);
      return handle_counter[11:0];
    endfunction

    // ========================================================================
    // Headers and packets
    // ========================================================================
    function int arrive(logic [58:0] key, logic [11:0] handle, logic [3:0] expect_code = '0,
                        int expect_partner = -1);
      stimulus_t item;
      item = make_item(arrival_header(key, handle));
      item.expect_code = expect_code;
      item.expect_partner = expect_partner;
      return push_item(STREAM_ARRIVAL, item);
    endfunction

    function int post_receive(logic [58:0] key, logic [11:0] handle, bit any_source = 0, bit any_tag = 0,
                              logic [3:0] expect_code = '0, int expect_partner = -1);
      stimulus_t item;
      item = make_item(post_packet(key, handle, any_source, any_tag));
      item.expect_code = expect_code;
      item.expect_partner = expect_partner;
      return push_item(STREAM_POST, item);
    endfunction

    function int send_packet(logic [127:0] data, logic [3:0] expect_code = '0);
      stimulus_t item;
      item = make_item(data);
      item.expect_code = expect_code;
      return push_item(STREAM_POST, item);
    endfunction

    // Presented once the given item of the other stream has been accepted
    function int push_after(int stream, logic [127:0] data, int other_id, int delay,
                            logic [3:0] expect_code = '0, int expect_partner = -1);
      stimulus_t item;
      item = make_item(data);
      item.after_other = other_id;
      item.after_delay = delay;
      item.expect_code = expect_code;
      item.expect_partner = expect_partner;
      return push_item(stream, item);
    endfunction

    // Arrival and post presented together, so that both transfer on one edge
    function void push_pair(logic [127:0] arrival_data, logic [127:0] post_data, logic [3:0] arrival_code,
                            logic [3:0] post_code, output int arrival_id, output int post_id);
      stimulus_t item;
      item = make_item(arrival_data);
      item.sync = 1;
      item.expect_code = arrival_code;
      arrival_id = push_item(STREAM_ARRIVAL, item);
      item = make_item(post_data);
      item.sync = 1;
      item.expect_code = post_code;
      post_id = push_item(STREAM_POST, item);
    endfunction

    function void read_entry_halves(int queue_select, logic [58:0] key, logic [7:0] index);
      void'(send_packet(read_entry_packet(queue_select, key_bank(key), index, 0), CODE_CFG_DATA));
      void'(send_packet(read_entry_packet(queue_select, key_bank(key), index, 1), CODE_CFG_DATA));
    endfunction

    // Enable with firmware's count less the given number of returns
    function int enable_behind(logic [6:0] comm, int behind, logic [3:0] expect_code);
      stimulus_t item;
      item = make_item(set_comm_packet(comm, 1));
      item.expect_code = expect_code;
      item.returns_skew = -behind;
      return push_item(STREAM_POST, item);
    endfunction

    // An enable whose count misses the communicator's own return, the given
    // number of returns back, is refused and changes nothing
    function int enable_stale(logic [6:0] comm, int behind = 1);
      return enable_behind(comm, behind, CODE_CFG_MISS);
    endfunction

    // Enable sent once the given packet's answer is in, so that firmware's
    // count holds every return that left ahead of that answer
    function int enable_after(logic [6:0] comm, int answered_id, logic [3:0] expect_code = CODE_CFG_DONE);
      stimulus_t item;
      item = make_item(set_comm_packet(comm, 1));
      item.expect_code = expect_code;
      item.after_result = answered_id;
      return push_item(STREAM_POST, item);
    endfunction

    function int enable_after_refusal(logic [6:0] comm);
      return enable_after(comm, enable_stale(comm));
    endfunction

    // SET_COMM with a count of its own rather than firmware's
    function int set_comm_counted(logic [6:0] comm, bit enable, logic [15:0] returns, logic [3:0] expect_code);
      stimulus_t item;
      item = make_item(set_comm_packet(comm, enable, returns));
      item.expect_code = expect_code;
      item.returns_given = 1;
      return push_item(STREAM_POST, item);
    endfunction

    function void read_shadow_halves(logic [4:0] slot);
      void'(send_packet(read_shadow_packet(slot, 0), CODE_CFG_DATA));
      void'(send_packet(read_shadow_packet(slot, 1), CODE_CFG_DATA));
    endfunction

    // ========================================================================
    // Results of earlier items
    // ========================================================================
    function logic [95:0] arrival_result(int id);
      if (!board.arrival_results.exists(id)) begin
        board.error(-1, $sformatf("no result recorded for arrival item %0d", id));
        return '0;
      end
      return board.arrival_results[id];
    endfunction

    function logic [95:0] post_result(int id);
      if (!board.post_results.exists(id)) begin
        board.error(-1, $sformatf("no result recorded for post item %0d", id));
        return '0;
      end
      return board.post_results[id];
    endfunction

    function logic [7:0] arrival_index(int id);
      logic [95:0] word;
      word = arrival_result(id);
      return word[94:87];
    endfunction

    function logic [7:0] post_index(int id);
      logic [95:0] word;
      word = post_result(id);
      return word[94:87];
    endfunction

    function logic [4:0] post_slot(int id);
      logic [95:0] word;
      word = post_result(id);
      return word[91:87];
    endfunction

  endclass

endpackage
