// ============================================================================
// scoreboard.sv : pairs results with operations and checks them
// ============================================================================
package scoreboard_pkg;

  import tag_matcher_tb_pkg::*;
  import reference_model_pkg::*;

  class scoreboard;

    reference_model model;
    string          run_name;
    int unsigned    seed;

    // Accepted operations not yet applied, oldest first per stream
    operation_t arrivals[$];
    operation_t posts[$];
    int         arrivals_answered;
    int         posts_answered;
    longint     next_order;

    // Results seen, by stimulus item
    logic [95:0] arrival_results[int];
    logic [95:0] post_results[int];
    longint      arrival_result_cycles[int];
    longint      post_result_cycles[int];

    // COMM_DISABLED results taken at the port since reset
    longint      taken_returns;

    // Entries and slots reported by results, for random removals
    entry_reference_t recent_entries[$];
    int               recent_slots[$];

    // Statistics
    int     errors;
    int     errors_at_mark;
    int     error_limit;
    string  first_error;
    int     checked;
    longint last_progress;
    int     max_latency;
    int     max_measured_latency;
    int     measured_count;

    function new(string run_name, int unsigned seed);
      this.run_name = run_name;
      this.seed = seed;
      model = new();
      errors = 0;
      errors_at_mark = 0;
      error_limit = 30;
      first_error = "";
      checked = 0;
      max_latency = 0;
      max_measured_latency = 0;
      measured_count = 0;
      next_order = 0;
      last_progress = 0;
      drop_all();
    endfunction

    function void error(longint cycle, string message);
      errors++;
      if (first_error == "") begin
        first_error = $sformatf("cycle %0d: %s", cycle, message);
      end
      if (errors - errors_at_mark <= error_limit) begin
        $display("ERROR run %s seed %0d cycle %0d: %s", run_name, seed, cycle, message);
      end
    endfunction

    // Errors of one directed case are counted from its mark
    function void mark();
      errors_at_mark = errors;
      first_error = "";
    endfunction

    function int errors_since_mark();
      return errors - errors_at_mark;
    endfunction

    function int outstanding();
      return arrivals.size() + posts.size();
    endfunction

    function bit idle();
      return outstanding() == 0;
    endfunction

    // Reset drops every operation inside the block and the model's state.
    function void drop_all();
      arrivals.delete();
      posts.delete();
      arrivals_answered = 0;
      posts_answered = 0;
      recent_entries.delete();
      recent_slots.delete();
      taken_returns = 0;
    endfunction

    function void reset_block();
      drop_all();
      model.reset();
    endfunction

    // ========================================================================
    // Port events
    // ========================================================================
    function void accept(int stream, logic [127:0] data, longint cycle, stimulus_t item);
      operation_t op;
      op.stream = stream;
      op.data = data;
      op.accept_cycle = cycle;
      op.order = next_order++;
      op.item = item.id;
      op.measure = item.measure;
      op.expect_code = item.expect_code;
      op.expect_partner = item.expect_partner;
      op.parity_fault = item.parity_fault;
      op.has_result = 0;
      op.result = '0;
      op.result_cycle = 0;
      op.take_index = -1;
      op.taken_at_accept = taken_returns;
      op.taken_before_result = 0;
      if (stream == STREAM_ARRIVAL) begin
        arrivals.push_back(op);
      end else begin
        posts.push_back(op);
      end
    endfunction

    function void result(logic [95:0] word, longint cycle);
      int stream;
      longint take_index;
      longint taken_before;
      last_progress = cycle;
      if ($isunknown(word[3:0])) begin
        error(cycle, $sformatf("result code has unknown bits: %024h", word));
        return;
      end
      stream = result_stream(word[3:0]);
      if (stream < 0) begin
        error(cycle, $sformatf("result with undefined code: %s", describe_result(word)));
        return;
      end

      // Returns taken, counted as firmware counts them. A packet accepted on
      // the edge of a take decides after it.
      taken_before = taken_returns;
      take_index = -1;
      if (is_return(word)) begin
        take_index = taken_returns++;
        for (int position = posts.size() - 1; position >= 0 && posts[position].accept_cycle == cycle; position--) begin
          posts[position].taken_at_accept++;
        end
      end

      if (stream == STREAM_ARRIVAL) begin
        if (arrivals_answered >= arrivals.size()) begin
          error(cycle, $sformatf("arrival result without an operation: %s", describe_result(word)));
          return;
        end
        arrivals[arrivals_answered].has_result = 1;
        arrivals[arrivals_answered].result = word;
        arrivals[arrivals_answered].result_cycle = cycle;
        arrivals[arrivals_answered].take_index = take_index;
        arrivals[arrivals_answered].taken_before_result = taken_before;
        check_exception_order(arrivals[arrivals_answered], cycle);
        arrivals_answered++;
      end else begin
        if (posts_answered >= posts.size()) begin
          error(cycle, $sformatf("post result without an operation: %s", describe_result(word)));
          return;
        end
        posts[posts_answered].has_result = 1;
        posts[posts_answered].result = word;
        posts[posts_answered].result_cycle = cycle;
        posts[posts_answered].take_index = take_index;
        posts[posts_answered].taken_before_result = taken_before;
        check_comm_order(posts[posts_answered], cycle);
        posts_answered++;
      end
      process();
    endfunction

    // A post-pipe result must not pass an older arrival of its communicator
    function void check_comm_order(operation_t op, longint cycle);
      int comm;
      comm = packet_comm(op.data);
      if (comm < 0) begin
        return;
      end
      foreach (arrivals[position]) begin
        if (!arrivals[position].has_result && arrivals[position].order < op.order
            && arrivals[position].data[6:0] == comm) begin
          error(cycle, $sformatf("result %s of %s accepted at cycle %0d left ahead of %s accepted at cycle %0d",
                                 describe_result(op.result), describe_operation(op.stream, op.data),
                                 op.accept_cycle, describe_operation(STREAM_ARRIVAL, arrivals[position].data),
                                 arrivals[position].accept_cycle));
          return;
        end
      end
    endfunction

    // An arrival handed to firmware must not pass an older post-pipe packet
    // of its communicator
    function void check_exception_order(operation_t op, longint cycle);
      if (op.result[3:0] != CODE_ARR_EXCEPTION) begin
        return;
      end
      foreach (posts[position]) begin
        if (!posts[position].has_result && posts[position].order < op.order
            && packet_comm(posts[position].data) == op.data[6:0]) begin
          error(cycle, $sformatf("result %s of %s accepted at cycle %0d left ahead of %s accepted at cycle %0d",
                                 describe_result(op.result), describe_operation(op.stream, op.data),
                                 op.accept_cycle, describe_operation(STREAM_POST, posts[position].data),
                                 posts[position].accept_cycle));
          return;
        end
      end
    endfunction

    // ========================================================================
    // Checking in acceptance order
    // ========================================================================
    function void process();
      operation_t op;
      forever begin
        if (arrivals.size() > 0 && (posts.size() == 0 || arrivals[0].order < posts[0].order)) begin
          if (!arrivals[0].has_result) begin
            return;
          end
          op = arrivals.pop_front();
          arrivals_answered--;
        end else if (posts.size() > 0) begin
          if (!posts[0].has_result) begin
            return;
          end
          op = posts.pop_front();
          posts_answered--;
        end else begin
          return;
        end
        check(op);
      end
    endfunction

    function void check(operation_t op);
      expectation_t expectation;
      entry_reference_t entry;
      logic [95:0] difference;
      int latency;

      expectation = model.execute(op);
      checked++;
      difference = (op.result ^ expectation.expected) & expectation.care;
      if ($isunknown(op.result & expectation.care)) begin
        error(op.result_cycle, $sformatf("%s accepted at cycle %0d: defined result bits unknown, got %s",
                                         describe_operation(op.stream, op.data), op.accept_cycle,
                                         describe_result(op.result)));
      end else if (difference != 0 || expectation.note != "") begin
        error(op.result_cycle, $sformatf("%s accepted at cycle %0d: expected %s, got %s, differing bits %024h %s",
                                         describe_operation(op.stream, op.data), op.accept_cycle,
                                         describe_result(expectation.expected),
                                         describe_result(op.result), difference, expectation.note));
      end

      // Scenario annotations of directed tests
      if (op.expect_code != 0 && expectation.expected[3:0] != op.expect_code) begin
        error(op.result_cycle, $sformatf("scenario: %s expected to give %s, model gives %s",
                                         describe_operation(op.stream, op.data),
                                         code_name(op.expect_code),
                                         describe_result(expectation.expected)));
      end
      if (op.expect_partner >= 0 && expectation.expected[86:75] != op.expect_partner) begin
        error(op.result_cycle, $sformatf("scenario: %s expected partner %0h, model gives %s",
                                         describe_operation(op.stream, op.data), op.expect_partner,
                                         describe_result(expectation.expected)));
      end

      if (op.stream == STREAM_ARRIVAL) begin
        arrival_results[op.item] = op.result;
        arrival_result_cycles[op.item] = op.result_cycle;
        latency = op.result_cycle - op.accept_cycle;
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (op.measure) begin
          measured_count++;
          if (latency > max_measured_latency) begin
            max_measured_latency = latency;
          end
        end
      end else begin
        post_results[op.item] = op.result;
        post_result_cycles[op.item] = op.result_cycle;
      end

      // Entries and slots for later removals
      if (op.result[3:0] == CODE_ARR_QUEUED || op.result[3:0] == CODE_POST_QUEUED) begin
        entry.queue = op.result[3:0] == CODE_ARR_QUEUED ? QUEUE_UMQ : QUEUE_PRQ;
        entry.key = op.data[58:0];
        entry.index = op.result[94:87];
        recent_entries.push_back(entry);
      end
      if (op.result[3:0] == CODE_POST_WILD_QUEUED) begin
        recent_slots.push_back(op.result[91:87]);
      end
      if (recent_entries.size() > 32) begin
        void'(recent_entries.pop_front());
      end
      if (recent_slots.size() > 8) begin
        void'(recent_slots.pop_front());
      end
    endfunction

  endclass

endpackage
