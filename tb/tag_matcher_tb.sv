// ============================================================================
// tag_matcher_tb.sv : self-checking top-level testbench of the tag matcher
// ============================================================================
module tag_matcher_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tag_matcher_tb_pkg::*;
  import reference_model_pkg::*;
  import scoreboard_pkg::*;
  import stimulus_pkg::*;
  import tag_matcher_pkg::SHADOW_DEPTH;

  localparam int INIT_MIN_CYCLES   = 256;
  localparam int INIT_MAX_CYCLES   = 400;
  localparam int STALL_LIMIT       = 4000;
  // Outputs are judged from this edge of the power-on reset on, because a
  // netlist from a random start still holds its reset pin flops before it
  localparam int POWER_ON_SETTLE   = 4;
  localparam int LATENCY_LIMIT     = 9;
  localparam real THROUGHPUT_LIMIT = 2.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         arr_valid;
  logic [127:0] arr_data;
  logic         arr_ready;
  logic         post_valid;
  logic [127:0] post_data;
  logic         post_ready;
  logic         res_valid;
  logic [95:0]  res_data;
  logic         res_ready;

  tag_matcher dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .arr_valid  (arr_valid),
    .arr_data   (arr_data),
    .arr_ready  (arr_ready),
    .post_valid (post_valid),
    .post_data  (post_data),
    .post_ready (post_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready)
  );

  // ==========================================================================
  // Run settings and clock
  // ==========================================================================
  string          test_name;
  int unsigned    seed;
  real            period_ns;
  longint         cycle_limit;
  bit             trace;
  int             parity_bucket;
  int             parity_handle;
  scoreboard      board;
  stimulus_source source;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    cycle_limit = 60000;
    void'($value$plusargs("cycles=%d", cycle_limit));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("parity_flip_bucket=%d", parity_bucket)) begin
      parity_bucket = -1;
    end
    if (!$value$plusargs("parity_flip_handle=%d", parity_handle)) begin
      parity_handle = -1;
    end
    board = new(test_name, seed);
    void'($value$plusargs("error_limit=%d", board.error_limit));
    source = new(board, parity_bucket, parity_handle);

    clk = 1'b0;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // ==========================================================================
  // Monitor state
  // ==========================================================================
  longint      cycle;
  bit          in_reset;
  int          reset_edges;
  bit          power_on;
  bit          walking;
  bit          ready_seen [2];
  longint      release_cycle;
  longint      first_ready_cycle [2];
  int          init_cycles;
  int          accepted_since_reset;
  bit          taken [2];
  stimulus_t   current [2];
  bit          busy [2];
  int          idle_count [2];
  int          last_accepted_id [2];
  longint      last_accept_cycle [2];
  longint      total_accepted [2];
  longint      accept_cycle_of [2][int];
  int          discarded [2];
  longint      last_activity;
  bit          case_running;
  bit          result_held;
  logic [95:0] result_held_data;

  // Firmware's count of COMM_DISABLED results taken, of all communicators,
  // and its value on each of the last edges
  localparam int RETURNS_HISTORY = 2048;
  logic [15:0] firmware_returns;
  logic [15:0] returns_history [RETURNS_HISTORY];

  // Throughput windows, [window][stream]
  localparam int WINDOWS = 21;
  longint      window_first [WINDOWS][2];
  longint      window_last  [WINDOWS][2];
  longint      window_count [WINDOWS][2];

  // Result port pacing
  bit          res_hold;
  int          res_block;
  int          res_low_percent;
  bit          res_seeded;

  initial begin
    cycle = 0;
    in_reset = 0;
    reset_edges = 0;
    power_on = 1;
    walking = 0;
    init_cycles = 0;
    accepted_since_reset = 0;
    last_activity = 0;
    result_held = 0;
    res_hold = 0;
    res_block = 0;
    res_low_percent = 0;
    res_seeded = 0;
    case_running = 0;
    random_fill_percent = 0;
    firmware_returns = '0;
    foreach (returns_history[index]) begin
      returns_history[index] = '0;
    end
    for (int stream = 0; stream < 2; stream++) begin
      taken[stream] = 0;
      busy[stream] = 0;
      idle_count[stream] = 0;
      last_accepted_id[stream] = -1;
      last_accept_cycle[stream] = 0;
      total_accepted[stream] = 0;
      discarded[stream] = 0;
      ready_seen[stream] = 0;
      first_ready_cycle[stream] = 0;
      for (int window = 0; window < WINDOWS; window++) begin
        window_first[window][stream] = -1;
        window_last[window][stream] = -1;
        window_count[window][stream] = 0;
      end
    end
  end

  // ==========================================================================
  // Failure and end of run
  // ==========================================================================
  function automatic void fail_now(string message);
    board.error(cycle, message);
    $display("BENCH FAIL run %s seed %0d: %0d errors", test_name, seed, board.errors);
    $finish;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  always @(posedge clk) begin
    bit arr_fire;
    bit post_fire;
    bit res_fire;

    cycle++;
    reset_edges++;
    if (trace) begin
      $display("TRACE %0d rst_n %b arrival %b/%b %032h post %b/%b %032h result %b/%b %024h", cycle, rst_n,
               arr_valid, arr_ready, arr_data, post_valid, post_ready, post_data, res_valid, res_ready,
               res_data);
    end
    arr_fire = arr_valid && arr_ready === 1'b1;
    post_fire = post_valid && post_ready === 1'b1;
    res_fire = res_valid === 1'b1 && res_ready;
    taken[STREAM_ARRIVAL] = arr_fire;
    taken[STREAM_POST] = post_fire;

    if (!rst_n) begin
      if (!in_reset) begin
        // First edge that samples reset: transfers in are discarded
        in_reset = 1;
        reset_edges = 0;
        discarded[STREAM_ARRIVAL] += arr_fire;
        discarded[STREAM_POST] += post_fire;
        if (res_fire && !power_on) begin
          board.result(res_data, cycle);
        end
        board.reset_block();
        firmware_returns = '0;
        result_held = 0;
      end else if ((!power_on || reset_edges >= POWER_ON_SETTLE)
                   && (arr_ready !== 1'b0 || post_ready !== 1'b0 || res_valid !== 1'b0)) begin
        board.error(cycle, $sformatf("during reset arr_ready %b post_ready %b res_valid %b",
                                     arr_ready, post_ready, res_valid));
      end
    end else begin
      if (in_reset) begin
        in_reset = 0;
        power_on = 0;
        walking = 1;
        release_cycle = cycle;
        ready_seen[STREAM_ARRIVAL] = 0;
        ready_seen[STREAM_POST] = 0;
        accepted_since_reset = 0;
        last_activity = cycle;
      end

      // Init walk
      if (walking) begin
        check_ready_rise(STREAM_ARRIVAL, arr_ready);
        check_ready_rise(STREAM_POST, post_ready);
        if (accepted_since_reset == 0 && res_valid !== 1'b0) begin
          board.error(cycle, $sformatf("res_valid %b before any operation after reset", res_valid));
        end
        if (ready_seen[STREAM_ARRIVAL] && ready_seen[STREAM_POST]) begin
          walking = 0;
          init_cycles = first_ready_cycle[STREAM_POST] - release_cycle;
        end else if (cycle - release_cycle > INIT_MAX_CYCLES) begin
          fail_now($sformatf("ready not high %0d cycles after reset ended", INIT_MAX_CYCLES));
        end
      end else if (!power_on) begin
        if ($isunknown({arr_ready, post_ready, res_valid})) begin
          board.error(cycle, $sformatf("unknown control output: arr_ready %b post_ready %b res_valid %b",
                                       arr_ready, post_ready, res_valid));
        end
      end

      // Result must hold while the DMA engine stalls it
      if (result_held && (res_valid !== 1'b1 || res_data !== result_held_data)) begin
        board.error(cycle, $sformatf("result withdrawn or changed before acceptance: held %s, now valid %b %s",
                                     describe_result(result_held_data), res_valid,
                                     describe_result(res_data)));
      end
      result_held = res_valid === 1'b1 && !res_ready;
      result_held_data = res_data;

      // Transfers, arrival first on a shared edge
      if (arr_fire) begin
        record_accept(STREAM_ARRIVAL, arr_data);
      end
      if (post_fire) begin
        record_accept(STREAM_POST, post_data);
      end
      if (res_fire) begin
        last_activity = cycle;
        board.result(res_data, cycle);
        count_return(res_data);
      end
    end

    // Count as firmware holds it after this edge
    returns_history[cycle % RETURNS_HISTORY] = firmware_returns;

    // Watchdogs
    if (board.errors_since_mark() > board.error_limit && !case_running) begin
      fail_now("too many errors");
    end
    if (cycle > cycle_limit) begin
      fail_now($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
    end
    if (!in_reset && !walking && (!board.idle() || busy[0] || busy[1])
        && cycle - last_activity > STALL_LIMIT) begin
      fail_now($sformatf("no transfer for %0d cycles with %0d operations outstanding", STALL_LIMIT,
                         board.outstanding()));
    end
  end

  function automatic void check_ready_rise(int stream, logic ready);
    if (ready_seen[stream]) begin
      return;
    end
    if (ready === 1'b1) begin
      ready_seen[stream] = 1;
      first_ready_cycle[stream] = cycle;
      if (cycle - release_cycle < INIT_MIN_CYCLES) begin
        board.error(cycle, $sformatf("%s ready rose %0d cycles after reset ended, before the bucket walk",
                                     stream == STREAM_ARRIVAL ? "arrival" : "post",
                                     cycle - release_cycle));
      end
    end else if (ready !== 1'b0) begin
      board.error(cycle, $sformatf("%s ready is %b during the init walk",
                                   stream == STREAM_ARRIVAL ? "arrival" : "post", ready));
    end
  endfunction

  function automatic void count_return(logic [95:0] word);
    if (is_return(word)) begin
      firmware_returns++;
    end
  endfunction

  function automatic void record_accept(int stream, logic [127:0] data);
    stimulus_t item;
    int window;
    item = current[stream];
    board.accept(stream, data, cycle, item);
    last_accepted_id[stream] = item.id;
    last_accept_cycle[stream] = cycle;
    accept_cycle_of[stream][item.id] = cycle;
    total_accepted[stream]++;
    accepted_since_reset++;
    last_activity = cycle;
    window = item.window;
    if (window > 0) begin
      if (window_first[window][stream] < 0) begin
        window_first[window][stream] = cycle;
      end
      window_last[window][stream] = cycle;
      window_count[window][stream]++;
    end
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================
  function automatic bit eligible(int stream, stimulus_t item);
    int other;
    other = 1 - stream;
    if (idle_count[stream] < item.gap) begin
      return 0;
    end
    if (item.quiet && (!board.idle() || busy[other])) begin
      return 0;
    end
    if (item.after_result >= 0 && !board.post_results.exists(item.after_result)) begin
      return 0;
    end
    if (item.after_other >= 0) begin
      if (last_accepted_id[other] < item.after_other) begin
        return 0;
      end
      if (cycle - last_accept_cycle[other] < item.after_delay) begin
        return 0;
      end
    end
    return 1;
  endfunction

  always @(negedge clk) begin
    bit arr_ok;
    bit post_ok;
    bit both_ready;
    bit present_arr;
    bit present_post;

    // Result port
    if (!res_seeded) begin
      res_seeded = 1;
      void'($urandom(seed * 7 + 3));
    end
    if (res_hold) begin
      res_ready = 1'b0;
    end else if (res_block > 0) begin
      res_ready = 1'b0;
      res_block--;
    end else if (res_low_percent > 0) begin
      res_ready = $urandom_range(99) >= res_low_percent;
    end else begin
      res_ready = 1'b1;
    end

    // Retire taken headers
    if (busy[STREAM_ARRIVAL] && taken[STREAM_ARRIVAL]) begin
      busy[STREAM_ARRIVAL] = 0;
      arr_valid = 1'b0;
      idle_count[STREAM_ARRIVAL] = 0;
    end
    if (busy[STREAM_POST] && taken[STREAM_POST]) begin
      busy[STREAM_POST] = 0;
      post_valid = 1'b0;
      idle_count[STREAM_POST] = 0;
    end
    taken[STREAM_ARRIVAL] = 0;
    taken[STREAM_POST] = 0;

    // Present the next ones
    arr_ok = !busy[STREAM_ARRIVAL] && source.pending(STREAM_ARRIVAL) > 0
             && eligible(STREAM_ARRIVAL, source.head(STREAM_ARRIVAL));
    post_ok = !busy[STREAM_POST] && source.pending(STREAM_POST) > 0
              && eligible(STREAM_POST, source.head(STREAM_POST));
    both_ready = arr_ready === 1'b1 && post_ready === 1'b1;
    present_arr = arr_ok && (!source.head(STREAM_ARRIVAL).sync
                             || (post_ok && source.head(STREAM_POST).sync && both_ready));
    present_post = post_ok && (!source.head(STREAM_POST).sync
                               || (arr_ok && source.head(STREAM_ARRIVAL).sync && both_ready));
    if (present_arr) begin
      current[STREAM_ARRIVAL] = source.pop(STREAM_ARRIVAL);
      arr_data = current[STREAM_ARRIVAL].data;
      arr_valid = 1'b1;
      busy[STREAM_ARRIVAL] = 1;
    end else if (!busy[STREAM_ARRIVAL]) begin
      idle_count[STREAM_ARRIVAL]++;
    end
    if (present_post) begin
      current[STREAM_POST] = source.pop(STREAM_POST);

      // Firmware writes its count into an enable as it sends it, or the
      // count that it had taken the given number of cycles before
      if (current[STREAM_POST].data[127:124] == OPCODE_SET_COMM && !current[STREAM_POST].returns_given) begin
        current[STREAM_POST].data[101:86] = returns_history[(cycle - current[STREAM_POST].returns_age)
                                                            % RETURNS_HISTORY]
                                            + current[STREAM_POST].returns_skew;
      end
      post_data = current[STREAM_POST].data;
      post_valid = 1'b1;
      busy[STREAM_POST] = 1;
    end else if (!busy[STREAM_POST]) begin
      idle_count[STREAM_POST]++;
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  // Accept cycle distance of two items, b minus a
  function automatic longint accept_distance(int stream_a, int id_a, int stream_b, int id_b);
    return accept_cycle_of[stream_b][id_b] - accept_cycle_of[stream_a][id_a];
  endfunction

  function automatic void report_distance(string label, int stream_a, int id_a, int stream_b, int id_b);
    $display("INFO %s: accepted %0d cycles apart", label, accept_distance(stream_a, id_a, stream_b, id_b));
  endfunction

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  task automatic settle();
    @(negedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit stimulus_done();
    return source.pending(STREAM_ARRIVAL) == 0 && source.pending(STREAM_POST) == 0 && !busy[0] && !busy[1];
  endfunction

  task automatic drain();
    do begin
      @(posedge clk);
    end while (!(stimulus_done() && board.idle()));
  endtask

  task automatic reset_block(int cycles);
    settle();
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    do begin
      @(posedge clk);
    end while (in_reset || walking);
  endtask

  task automatic finish_run();
    drain();
    idle_cycles(40);
    if (!board.idle()) begin
      board.error(cycle, $sformatf("%0d operations without a result at the end", board.outstanding()));
    end
    if (board.model.outstanding_borrows() > 0) begin
      board.error(cycle, $sformatf("%0d entries or slots were taken without a later release",
                                   board.model.outstanding_borrows()));
    end
    $display("INFO run %s seed %0d: %0d arrivals and %0d posts accepted, %0d results checked, %0d cycles",
             test_name, seed, total_accepted[STREAM_ARRIVAL], total_accepted[STREAM_POST], board.checked,
             cycle);
    $display("INFO init walk %0d cycles, largest arrival latency %0d", init_cycles, board.max_latency);
    if (board.errors > 0) begin
      $display("BENCH FAIL run %s seed %0d: %0d errors", test_name, seed, board.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  logic [58:0] pool_keys[$];
  logic [6:0]  pool_comms[$];
  logic [47:0] generated_sequence;
  bit          random_config;
  bit          random_sequence_writes;
  int          random_wildcard_permille;
  int          random_max_gap;
  int          random_fill_percent;
  logic [1:0]  random_fill_bank;

  function automatic void build_pool(int comm_base, int comm_count, int bucket_count, int key_count);
    logic [1:0] banks[$];
    logic [7:0] buckets[$];
    int pick;
    pool_keys.delete();
    pool_comms.delete();
    for (int comm = 0; comm < comm_count; comm++) begin
      pool_comms.push_back(comm_base + comm);
    end
    for (int bucket = 0; bucket < bucket_count; bucket++) begin
      banks.push_back($urandom_range(3));
      buckets.push_back($urandom_range(255));
    end
    for (int key = 0; key < key_count; key++) begin
      pick = $urandom_range(bucket_count - 1);
      pool_keys.push_back(key_in_bucket(pool_comms[$urandom_range(comm_count - 1)], $urandom_range(3),
                                        $urandom_range(3) | 32'h7000_0000, banks[pick], buckets[pick]));
    end
  endfunction

  function automatic logic [58:0] pool_key();
    return pool_keys[$urandom_range(pool_keys.size() - 1)];
  endfunction

  // Some arrivals may carry fresh keys of one bank, so that its UMQ fills up
  function automatic logic [127:0] random_arrival_header();
    if ($urandom_range(99) < random_fill_percent) begin
      return arrival_header(key_in_bucket(7'd120, $urandom, $urandom, random_fill_bank, $urandom_range(255)),
                            source.fresh_handle());
    end
    return arrival_header(pool_key(), source.fresh_handle());
  endfunction

  function automatic logic [127:0] random_post_packet();
    int pick;
    logic [58:0] key;
    entry_reference_t entry;
    logic [127:0] data;
    pick = $urandom_range(999);
    key = pool_key();
    if (pick < random_wildcard_permille) begin
      data = post_packet(key, source.fresh_handle(), $urandom_range(1), 0);
      data[72] = !data[71] || $urandom_range(1);
      generated_sequence++;
      return data;
    end
    if (!random_config || pick < 600) begin
      generated_sequence++;
      return post_packet(key, source.fresh_handle());
    end
    if (pick < 640) begin
      return read_bucket_packet($urandom_range(1), key_bank(key), key_bucket(key));
    end
    if (pick < 680) begin
      return read_comm_packet(key_comm(key));
    end
    if (pick < 730 && board.recent_entries.size() > 0) begin
      entry = board.recent_entries[$urandom_range(board.recent_entries.size() - 1)];
      return read_entry_packet(entry.queue, key_bank(entry.key), entry.index,
                               $urandom_range(1));
    end
    if (pick < 750) begin
      return read_shadow_packet($urandom_range(SHADOW_DEPTH - 1), $urandom_range(1));
    end
    if (pick < 830 && board.recent_entries.size() > 0) begin
      entry = board.recent_entries[$urandom_range(board.recent_entries.size() - 1)];
      return remove_entry_packet(entry.key, entry.queue, key_bank(entry.key),
                                 entry.index);
    end
    if (pick < 850) begin
      if (board.recent_slots.size() > 0 && $urandom_range(3) != 0) begin
        return remove_shadow_packet(board.recent_slots[$urandom_range(board.recent_slots.size() - 1)]);
      end
      return remove_shadow_packet($urandom_range(SHADOW_DEPTH - 1));
    end
    if (pick < 940) begin
      return set_comm_packet(key_comm(key), 1);
    end
    if (pick < 950) begin
      return set_comm_packet(key_comm(key), 0);
    end
    if (pick < 975 && random_sequence_writes) begin
      generated_sequence += $urandom_range(1, 500);
      return write_seq_packet(generated_sequence);
    end
    if (pick < 985) begin
      data = post_packet(key, source.fresh_handle());
      data[127:124] = $urandom_range(9, 15);
      return data;
    end
    generated_sequence++;
    return post_packet(key, source.fresh_handle());
  endfunction

  // Keeps both streams fed a few items ahead
  function automatic void top_up_random(bit arrivals_on, bit posts_on);
    stimulus_t item;
    if (arrivals_on && source.pending(STREAM_ARRIVAL) < 2) begin
      item = source.make_item(random_arrival_header());
      item.gap = random_max_gap > 0 ? $urandom_range(random_max_gap) : 0;
      void'(source.push_item(STREAM_ARRIVAL, item));
    end
    if (posts_on && source.pending(STREAM_POST) < 2) begin
      item = source.make_item(random_post_packet());
      item.gap = random_max_gap > 0 ? $urandom_range(random_max_gap) : 0;
      void'(source.push_item(STREAM_POST, item));
    end
  endfunction

  task automatic run_random(longint operations, bit arrivals_on = 1, bit posts_on = 1);
    longint target;
    target = total_accepted[0] + total_accepted[1] + operations;
    while (total_accepted[0] + total_accepted[1] < target) begin
      top_up_random(arrivals_on, posts_on);
      settle();
    end
  endtask

  // Reads every row that the pool can have touched
  function automatic void read_pool_state();
    for (int index = 0; index < pool_keys.size(); index++) begin
      void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, key_bank(pool_keys[index]),
                                           key_bucket(pool_keys[index]))));
      void'(source.send_packet(read_bucket_packet(QUEUE_UMQ, key_bank(pool_keys[index]),
                                           key_bucket(pool_keys[index]))));
    end
    for (int index = 0; index < pool_comms.size(); index++) begin
      void'(source.send_packet(read_comm_packet(pool_comms[index])));
    end
    for (int slot = 0; slot < SHADOW_DEPTH; slot++) begin
      void'(source.send_packet(read_shadow_packet(slot, 1)));
    end
  endfunction

  // ==========================================================================
  // Directed helpers
  // ==========================================================================
  function automatic void expect_pair(string label, int arrival_id, int post_id);
    if (accept_distance(STREAM_ARRIVAL, arrival_id, STREAM_POST, post_id) != 0) begin
      board.error(cycle, $sformatf("%s: pair presented together was not accepted on one edge", label));
    end
  endfunction

  // A directed case reports its verdict, and a failed one raises an error
  function automatic void case_verdict(string name);
    if (board.errors_since_mark() == 0) begin
      $display("CASE %s PASS", name);
    end else begin
      $display("CASE %s FAIL %s", name, board.first_error);
      $error("case %s: %0d errors", name, board.errors_since_mark());
    end
  endfunction

  task automatic wait_accepted(int stream, int id);
    while (last_accepted_id[stream] < id) begin
      @(posedge clk);
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
  endtask

  // ==========================================================================
  // workload: sustained rate of both pipes
  // ==========================================================================

  // Header or packet of one key for either stream
  function automatic stimulus_t flow_item(int stream, logic [58:0] key, int window);
    stimulus_t item;
    if (stream == STREAM_POST) begin
      item = source.make_item(post_packet(key, source.fresh_handle()));
    end else begin
      item = source.make_item(arrival_header(key, source.fresh_handle()));
    end
    item.window = window;
    return item;
  endfunction

  // Operations of one key queued ahead on one stream (receives posted or
  // messages queued), then those of the other stream that take them,
  // optionally behind waiting heads of other keys in the same bucket
  task automatic flow_ahead_phase(int window, int ahead, logic [58:0] head_keys[$], logic [58:0] flow_key,
                                  int count, int lead);
    stimulus_t item;
    int lead_id;
    int id;
    for (int index = 0; index < head_keys.size(); index++) begin
      item = flow_item(ahead, head_keys[index], window);
      item.expect_code = ahead == STREAM_POST ? CODE_POST_QUEUED : CODE_ARR_QUEUED;
      void'(source.push_item(ahead, item));
    end
    for (int index = 0; index < count; index++) begin
      id = source.push_item(ahead, flow_item(ahead, flow_key, window));
      if (index == lead - 1) begin
        lead_id = id;
      end
    end
    for (int index = 0; index < count; index++) begin
      item = flow_item(1 - ahead, flow_key, window);
      if (index == 0) begin
        item.after_other = lead_id;
      end
      void'(source.push_item(1 - ahead, item));
    end
    drain();
  endtask

  typedef struct {
    logic [58:0] key;
    int          due;
  } flow_half_t;

  function automatic logic [58:0] fresh_flow_key(ref int live[int], input logic [9:0] avoid[$]);
    logic [58:0] key;
    logic [9:0] hash;
    bit clash;
    forever begin
      key = make_key($urandom_range(127), $urandom, $urandom);
      hash = key_hash(key);
      clash = live.exists(hash) && live[hash] >= 2;
      foreach (avoid[index]) begin
        clash |= avoid[index] == hash;
      end
      if (!clash) begin
        live[hash] = live.exists(hash) ? live[hash] + 1 : 1;
        return key;
      end
    end
  endfunction

  // One slot of a stream: the second half of a flow that is due, else a new flow
  function automatic void flow_slot(int stream, int window, int step, int flows, ref int started,
                                    ref flow_half_t due_here[$], ref flow_half_t due_there[$],
                                    ref int live[int], input logic [9:0] avoid[$]);
    flow_half_t half;
    if (due_here.size() > 0 && due_here[0].due <= step) begin
      half = due_here.pop_front();
      live[key_hash(half.key)]--;
    end else if (started < flows) begin
      half.key = fresh_flow_key(live, avoid);
      half.due = step + $urandom_range(6, 12);
      due_there.push_back(half);
      started++;
    end else begin
      return;
    end
    void'(source.push_item(stream, flow_item(stream, half.key, window)));
  endfunction

  // Flows of random keys, half expected and half unexpected, at most two
  // live flows a bucket so that every match is at the head or second entry
  task automatic mixed_flow_phase(int window, int flows, logic [9:0] avoid[$]);
    flow_half_t pending_arrivals[$];
    flow_half_t pending_posts[$];
    int live[int];
    int started;
    int step;
    started = 0;
    step = 0;
    while (started < flows || pending_arrivals.size() > 0 || pending_posts.size() > 0) begin
      flow_slot(STREAM_POST, window, step, flows, started, pending_posts, pending_arrivals, live, avoid);
      flow_slot(STREAM_ARRIVAL, window, step, flows, started, pending_arrivals, pending_posts, live, avoid);
      step++;
    end
    drain();
  endtask

  function automatic real cycles_per_operation(int stream, int first_window, int last_window);
    longint cycles;
    longint operations;
    cycles = 0;
    operations = 0;
    for (int window = first_window; window <= last_window; window++) begin
      if (window_count[window][stream] > 1) begin
        cycles += window_last[window][stream] - window_first[window][stream];
        operations += window_count[window][stream] - 1;
      end
    end
    if (operations == 0) begin
      return 1.0e9;
    end
    return real'(cycles) / real'(operations);
  endfunction

  // Buckets of two receives, a head that no arrival takes and a second
  // entry. Each bucket then gets an arrival that misses both entries and is
  // queued, and right behind it one that matches the second entry. Every
  // search ends within two entries and only the arrival pipe runs, so the
  // pipe keeps one operation every two cycles.
  localparam int MISS_PAIRS = 64;

  task automatic miss_then_second_phase(int window);
    stimulus_t item;
    logic [58:0] second_keys[$];
    logic [11:0] second_handles[$];
    logic [58:0] key;
    logic [1:0] bank;
    logic [7:0] bucket;

    for (int pair = 0; pair < MISS_PAIRS; pair++) begin
      bank = 2'(pair);
      bucket = 8'd40 + 8'(pair / 4);
      void'(source.post_receive(key_in_bucket(7'd3, 20'd1, 32'h0000_0300 + pair, bank, bucket), source.fresh_handle(), 0, 0,
                                CODE_POST_QUEUED));
      second_keys.push_back(key_in_bucket(7'd3, 20'd2, 32'h0000_0300 + pair, bank, bucket));
      second_handles.push_back(source.fresh_handle());
      void'(source.post_receive(second_keys[pair], second_handles[pair], 0, 0, CODE_POST_QUEUED));
    end
    drain();
    idle_cycles(20);

    for (int pair = 0; pair < MISS_PAIRS; pair++) begin
      key = key_in_bucket(7'd3, 20'd3, 32'h0000_0300 + pair, 2'(pair), 8'd40 + 8'(pair / 4));
      item = source.make_item(arrival_header(key, source.fresh_handle()));
      item.window = window;
      item.expect_code = CODE_ARR_QUEUED;
      void'(source.push_item(STREAM_ARRIVAL, item));
      item = source.make_item(arrival_header(second_keys[pair], source.fresh_handle()));
      item.window = window;
      item.expect_code = CODE_ARR_MATCH;
      item.expect_partner = second_handles[pair];
      void'(source.push_item(STREAM_ARRIVAL, item));
    end
    drain();
  endtask

  // Phases with messages queued ahead of the posts
  localparam int MIRROR_COUNT = 100;
  localparam int MIRROR_LEAD  = 16;

  // Rate of both pipes over one phase
  function automatic void check_window_rate(int window, string label);
    real figure;
    for (int stream = 0; stream < 2; stream++) begin
      figure = cycles_per_operation(stream, window, window);
      $display("INFO workload phase %0d: %s %0d at %0.3f cycles each", window,
               stream == STREAM_ARRIVAL ? "arrivals" : "posts", window_count[window][stream], figure);
      if (figure > THROUGHPUT_LIMIT) begin
        board.error(cycle, $sformatf("%s pipe took %0.3f cycles per operation with %s, limit %0.1f",
                                     stream == STREAM_ARRIVAL ? "arrival" : "post", figure, label,
                                     THROUGHPUT_LIMIT));
      end
    end
  endfunction

  // Second-entry windows over many buckets. Every bucket gets an older entry
  // that no operation of the window takes, then one entry queued ahead
  // behind it and taken by the other stream at the second entry. The lead
  // exceeds the ten words of the entry write buffer, so that each word is
  // written back between its updates.
  localparam int RATE_COUNT    = 192;
  localparam int RATE_LEAD     = 16;
  localparam int RATE_SEED     = 14;
  localparam int RATE_ONE_BANK = 2;
  // Both entries of every bucket and the 17 that earlier phases leave in
  // the bank must fit its 256
  localparam int ONE_BANK_COUNT = 112;

  typedef enum {BANKS_ALTERNATE, BANKS_ONE, BANKS_UNIFORM} bank_order_t;

  // The draw has its own generator, so that a simulator's seed of $urandom
  // leaves the windows and their stated figures as they are
  int unsigned rate_state = RATE_SEED;

  function automatic int rate_draw(int top);
    rate_state ^= rate_state << 13;
    rate_state ^= rate_state >> 17;
    rate_state ^= rate_state << 5;
    return rate_state % (top + 1);
  endfunction

  // Buckets that earlier phases use or leave entries in
  function automatic bit rate_reserved(logic [7:0] bucket);
    return bucket == 8'd10 || bucket == 8'd20 || bucket == 8'd30 || bucket == 8'd31
           || (bucket >= 8'd40 && bucket <= 8'd55);
  endfunction

  function automatic void draw_places(bank_order_t order, int count, ref logic [9:0] places[$]);
    bit used[logic [9:0]];
    logic [1:0] bank;
    logic [7:0] bucket;
    places.delete();
    while (places.size() < count) begin
      case (order)
        BANKS_ONE:     bank = 2'(RATE_ONE_BANK);
        BANKS_UNIFORM: bank = 2'(rate_draw(3));
        default: begin
          do begin
            bank = 2'(rate_draw(3));
          end while (places.size() > 0 && bank == places[places.size() - 1][9:8]);
        end
      endcase
      do begin
        bucket = 8'(rate_draw(255));
      end while (rate_reserved(bucket) || used.exists({bank, bucket}));
      used[{bank, bucket}] = 1;
      places.push_back({bank, bucket});
    end
  endfunction

  // Fewest operations that the leading stream was ahead at an acceptance,
  // while it still had operations to offer
  function automatic int smallest_lead(int ahead, int ahead_ids[$], int behind_ids[$]);
    int lead;
    int taken;
    lead = ahead_ids.size();
    taken = 0;
    foreach (behind_ids[index]) begin
      while (taken < ahead_ids.size()
             && accept_cycle_of[ahead][ahead_ids[taken]] <= accept_cycle_of[1 - ahead][behind_ids[index]]) begin
        taken++;
      end
      if (taken < ahead_ids.size() && taken - index < lead) begin
        lead = taken - index;
      end
    end
    return lead;
  endfunction

  // ahead is the stream that queues: posts for the PRQ, arrivals for the UMQ.
  // Each operation of the other stream waits until the lead is queued ahead
  // of it, because a pipe that closed up on the queueing one would find its
  // words still merged in the buffer. With middle set, every bucket holds a
  // second older entry, which the other stream takes at the second entry
  // while the entry queued in the window stands behind it, so the matched
  // entry is never the tail.
  task automatic second_entry_window(int window, int ahead, bank_order_t order, logic [6:0] comm,
                                     bit middle = 0);
    logic [9:0] places[$];
    logic [58:0] old_keys[$];
    logic [58:0] middle_keys[$];
    logic [58:0] keys[$];
    int ahead_ids[$];
    int behind_ids[$];
    stimulus_t item;
    logic [3:0] queued_code;
    logic [3:0] match_code;

    queued_code = ahead == STREAM_POST ? CODE_POST_QUEUED : CODE_ARR_QUEUED;
    match_code = ahead == STREAM_POST ? CODE_ARR_MATCH : CODE_POST_MATCH;
    draw_places(order, order == BANKS_ONE ? ONE_BANK_COUNT : RATE_COUNT, places);
    foreach (places[index]) begin
      old_keys.push_back(key_in_bucket(comm, 20'd1, 32'h0000_0900 + index, places[index][9:8], places[index][7:0]));
      keys.push_back(key_in_bucket(comm, 20'd2, 32'h0000_0900 + index, places[index][9:8], places[index][7:0]));
      if (middle) begin
        middle_keys.push_back(key_in_bucket(comm, 20'd3, 32'h0000_0900 + index, places[index][9:8],
                                            places[index][7:0]));
      end
    end

    // Older entries, written back before the window
    foreach (old_keys[index]) begin
      item = flow_item(ahead, old_keys[index], 0);
      item.expect_code = queued_code;
      void'(source.push_item(ahead, item));
    end
    foreach (middle_keys[index]) begin
      item = flow_item(ahead, middle_keys[index], 0);
      item.expect_code = queued_code;
      void'(source.push_item(ahead, item));
    end
    drain();
    idle_cycles(20);

    // Window
    foreach (keys[index]) begin
      item = flow_item(ahead, keys[index], window);
      item.expect_code = queued_code;
      ahead_ids.push_back(source.push_item(ahead, item));
    end
    foreach (keys[index]) begin
      item = flow_item(1 - ahead, middle ? middle_keys[index] : keys[index], window);
      item.expect_code = match_code;
      item.after_other = ahead_ids[index + RATE_LEAD - 1 < keys.size() ? index + RATE_LEAD - 1 : keys.size() - 1];
      behind_ids.push_back(source.push_item(1 - ahead, item));
    end
    drain();
    $display("INFO workload phase %0d: %s led by at least %0d, cycles %0d to %0d", window,
             ahead == STREAM_POST ? "arrivals" : "posts", smallest_lead(ahead, ahead_ids, behind_ids),
             window_first[window][ahead], window_last[window][1 - ahead]);

    // Older entries taken at the head, then the entries queued behind the
    // middle ones
    foreach (old_keys[index]) begin
      item = flow_item(1 - ahead, old_keys[index], 0);
      item.expect_code = match_code;
      void'(source.push_item(1 - ahead, item));
    end
    if (middle) begin
      foreach (keys[index]) begin
        item = flow_item(1 - ahead, keys[index], 0);
        item.expect_code = match_code;
        void'(source.push_item(1 - ahead, item));
      end
    end
    drain();
    idle_cycles(20);
  endtask

  // Rate of each pipe in one window, held to the figure measured on the RTL
  function automatic void check_stated_rate(int window, string label, real arrival_bound, real post_bound);
    real figure;
    real bound;
    for (int stream = 0; stream < 2; stream++) begin
      figure = cycles_per_operation(stream, window, window);
      bound = stream == STREAM_ARRIVAL ? arrival_bound : post_bound;
      $display("INFO workload phase %0d, %s: %s %0d at %0.3f cycles each, stated %0.3f", window, label,
               stream == STREAM_ARRIVAL ? "arrivals" : "posts", window_count[window][stream], figure, bound);
      // The stated figures are rounded to three decimals
      if (figure > bound + 0.0005) begin
        board.error(cycle, $sformatf("%s pipe took %0.3f cycles per operation with %s, stated %0.3f",
                                     stream == STREAM_ARRIVAL ? "arrival" : "post", figure, label, bound));
      end
    end
  endfunction

  task automatic test_workload();
    logic [58:0] no_heads[$];
    logic [58:0] waiting_heads[$];
    logic [9:0] avoid[$];
    logic [58:0] flow_key;
    real arrival_figure;
    real post_figure;

    power_up();

    // Single flow posted ahead
    flow_key = key_in_bucket(7'd1, 20'd5, 32'h0000_0100, 2'd0, 8'd10);
    flow_ahead_phase(1, STREAM_POST, no_heads, flow_key, 300, 8);

    // Second-entry stream behind a waiting head
    waiting_heads.push_back(key_in_bucket(7'd2, 20'd1, 32'h0000_0007, 2'd1, 8'd20));
    flow_key = key_in_bucket(7'd2, 20'd2, 32'h0000_0008, 2'd1, 8'd20);
    flow_ahead_phase(2, STREAM_POST, waiting_heads, flow_key, 300, 8);

    // Random flows, expected and unexpected
    avoid.push_back({2'd0, 8'd10});
    avoid.push_back({2'd1, 8'd20});
    mixed_flow_phase(3, 700, avoid);

    // Second-entry matches behind misses of one bucket, outside the figures
    miss_then_second_phase(4);
    arrival_figure = cycles_per_operation(STREAM_ARRIVAL, 4, 4);
    $display("INFO workload phase 4: arrivals %0d at %0.3f cycles each", window_count[4][STREAM_ARRIVAL],
             arrival_figure);
    if (arrival_figure > THROUGHPUT_LIMIT) begin
      board.error(cycle, $sformatf("arrival pipe took %0.3f cycles per operation behind misses, limit %0.1f",
                                   arrival_figure, THROUGHPUT_LIMIT));
    end

    // Second-entry streams of posts behind a waiting UMQ head, one bank at
    // a time
    for (int bank = 0; bank < 4; bank++) begin
      waiting_heads.delete();
      waiting_heads.push_back(key_in_bucket(7'd7, 20'd1, 32'h0000_0070, 2'(bank), 8'd30));
      flow_key = key_in_bucket(7'd7, 20'd2, 32'h0000_0071, 2'(bank), 8'd30);
      flow_ahead_phase(5 + bank, STREAM_ARRIVAL, waiting_heads, flow_key, MIRROR_COUNT, 8);
    end

    // Posts taking UMQ heads while arrivals append to the same bucket, one
    // bank at a time. The long lead keeps the heads in the entry store, so
    // that a needless second read would take the port from the deferred
    // writes.
    for (int bank = 0; bank < 4; bank++) begin
      flow_key = key_in_bucket(7'd8, 20'd2, 32'h0000_0081, 2'(bank), 8'd31);
      flow_ahead_phase(9 + bank, STREAM_ARRIVAL, no_heads, flow_key, MIRROR_COUNT, MIRROR_LEAD);
    end

    for (int bank = 0; bank < 4; bank++) begin
      check_window_rate(5 + bank, $sformatf("second-entry posts behind a waiting head of UMQ bank %0d", bank));
    end
    for (int bank = 0; bank < 4; bank++) begin
      check_window_rate(9 + bank, $sformatf("posts at the head of UMQ bank %0d behind queued messages", bank));
    end

    for (int window = 1; window <= 3; window++) begin
      $display("INFO workload phase %0d: arrivals %0d at %0.3f cycles each, posts %0d at %0.3f cycles each",
               window, window_count[window][STREAM_ARRIVAL],
               cycles_per_operation(STREAM_ARRIVAL, window, window), window_count[window][STREAM_POST],
               cycles_per_operation(STREAM_POST, window, window));
    end
    arrival_figure = cycles_per_operation(STREAM_ARRIVAL, 1, 3);
    post_figure = cycles_per_operation(STREAM_POST, 1, 3);
    $display("FIGURE arrival_cycles_per_op %0.3f", arrival_figure);
    $display("FIGURE post_cycles_per_op %0.3f", post_figure);
    if (arrival_figure > THROUGHPUT_LIMIT) begin
      board.error(cycle, $sformatf("arrival pipe took %0.3f cycles per operation, limit %0.1f",
                                   arrival_figure, THROUGHPUT_LIMIT));
    end
    if (post_figure > THROUGHPUT_LIMIT) begin
      board.error(cycle, $sformatf("post pipe took %0.3f cycles per operation, limit %0.1f",
                                   post_figure, THROUGHPUT_LIMIT));
    end

    // Second entries of many buckets, no bank twice in a row on one pipe
    second_entry_window(13, STREAM_POST, BANKS_ALTERNATE, 7'd11);
    second_entry_window(14, STREAM_ARRIVAL, BANKS_ALTERNATE, 7'd12);
    $display("FIGURE prq_second_arrival_cycles_per_op %0.3f", cycles_per_operation(STREAM_ARRIVAL, 13, 13));
    $display("FIGURE prq_second_post_cycles_per_op %0.3f", cycles_per_operation(STREAM_POST, 13, 13));
    $display("FIGURE umq_second_arrival_cycles_per_op %0.3f", cycles_per_operation(STREAM_ARRIVAL, 14, 14));
    $display("FIGURE umq_second_post_cycles_per_op %0.3f", cycles_per_operation(STREAM_POST, 14, 14));
    // Figures of run F15
    check_stated_rate(13, "PRQ second entries, buckets of two", 2.503, 2.188);
    check_stated_rate(14, "UMQ second entries, buckets of two", 2.471, 2.471);

    // Bank conflicts: one bank, then a uniform bank draw
    second_entry_window(15, STREAM_POST, BANKS_ONE, 7'd13);
    second_entry_window(16, STREAM_POST, BANKS_UNIFORM, 7'd14);
    second_entry_window(17, STREAM_ARRIVAL, BANKS_ONE, 7'd15);
    second_entry_window(18, STREAM_ARRIVAL, BANKS_UNIFORM, 7'd16);
    // Figures of run F15
    check_stated_rate(15, "PRQ second entries in one bank", 7.081, 5.784);
    check_stated_rate(16, "PRQ second entries, uniform bank draw", 2.628, 2.304);
    check_stated_rate(17, "UMQ second entries in one bank", 6.595, 6.919);
    check_stated_rate(18, "UMQ second entries, uniform bank draw", 2.754, 2.754);

    // Second entries of three-entry buckets, no bank twice in a row on one pipe
    second_entry_window(19, STREAM_POST, BANKS_ALTERNATE, 7'd17, 1);
    second_entry_window(20, STREAM_ARRIVAL, BANKS_ALTERNATE, 7'd18, 1);
    $display("FIGURE prq_middle_arrival_cycles_per_op %0.3f", cycles_per_operation(STREAM_ARRIVAL, 19, 19));
    $display("FIGURE prq_middle_post_cycles_per_op %0.3f", cycles_per_operation(STREAM_POST, 19, 19));
    $display("FIGURE umq_middle_arrival_cycles_per_op %0.3f", cycles_per_operation(STREAM_ARRIVAL, 20, 20));
    $display("FIGURE umq_middle_post_cycles_per_op %0.3f", cycles_per_operation(STREAM_POST, 20, 20));
    // Figures of run F15
    check_stated_rate(19, "PRQ second entries, buckets of three", 2.513, 2.262);
    check_stated_rate(20, "UMQ second entries, buckets of three", 2.398, 2.398);
  endtask

  // ==========================================================================
  // latency: head matches with posts on other banks
  // ==========================================================================

  // Arrival in flight, wildcard of its communicator, then a head-matching
  // arrival: the wildcard must not hold the second arrival
  task automatic head_match_behind_wildcard(logic [6:0] comm, int variant, bit measure);
    logic [58:0] first_key;
    logic [58:0] second_key;
    logic [11:0] first_receive;
    logic [11:0] second_receive;
    logic [11:0] wildcard_handle;
    stimulus_t first_item;
    stimulus_t wildcard_item;
    stimulus_t second_item;
    int first_id;
    int wildcard_id;
    int second_id;

    first_key = key_in_bucket(comm, 20'd100 + variant, 32'h0000_4100 + variant, 2'd0, 8'd200 + variant);
    second_key = key_in_bucket(comm, 20'd200 + variant, 32'h0000_4200 + variant, 2'd1, 8'd210 + variant);
    first_receive = source.fresh_handle();
    second_receive = source.fresh_handle();
    void'(source.post_receive(first_key, first_receive, 0, 0, CODE_POST_QUEUED));
    void'(source.post_receive(second_key, second_receive, 0, 0, CODE_POST_QUEUED));
    drain();

    wildcard_handle = source.fresh_handle();
    first_item = source.make_item(arrival_header(first_key, source.fresh_handle()));
    first_item.expect_code = CODE_ARR_MATCH;
    first_item.expect_partner = first_receive;
    first_item.measure = measure;
    second_item = source.make_item(arrival_header(second_key, source.fresh_handle()));
    second_item.expect_code = CODE_ARR_MATCH;
    second_item.expect_partner = second_receive;
    second_item.measure = measure;
    wildcard_item = source.make_item(post_packet(make_key(comm, 20'd0, 32'h0000_4f00 + variant),
                                          wildcard_handle, 1, 0));
    wildcard_item.expect_code = CODE_POST_WILD_QUEUED;

    case (variant)
      0: begin
        first_id = source.push_item(STREAM_ARRIVAL, first_item);
        wildcard_item.after_other = first_id;
        wildcard_id = source.push_item(STREAM_POST, wildcard_item);
        second_item.after_other = wildcard_id;
        second_id = source.push_item(STREAM_ARRIVAL, second_item);
      end
      1: begin
        first_item.sync = 1;
        wildcard_item.sync = 1;
        first_id = source.push_item(STREAM_ARRIVAL, first_item);
        second_id = source.push_item(STREAM_ARRIVAL, second_item);
        wildcard_id = source.push_item(STREAM_POST, wildcard_item);
      end
      default: begin
        wildcard_id = source.push_item(STREAM_POST, wildcard_item);
        first_item.after_other = wildcard_id;
        first_id = source.push_item(STREAM_ARRIVAL, first_item);
        second_id = source.push_item(STREAM_ARRIVAL, second_item);
      end
    endcase
    drain();
    report_distance($sformatf("head match behind wildcard %0d, arrival to wildcard", variant), STREAM_ARRIVAL,
                    first_id, STREAM_POST, wildcard_id);
    report_distance($sformatf("head match behind wildcard %0d, wildcard to second arrival", variant), STREAM_POST,
                    wildcard_id, STREAM_ARRIVAL, second_id);
  endtask

  task automatic test_latency();
    logic [58:0] receive_keys[$];
    logic [11:0] receive_handles[$];
    logic [58:0] chain_keys[$];
    logic [58:0] key;
    logic [11:0] handle;
    stimulus_t item;
    int first_id;
    int id;

    power_up();

    // Receives at their bucket heads in PRQ banks 0 and 1
    for (int index = 0; index < 120; index++) begin
      key = key_in_bucket(7'd3, index, 32'h0000_3000 + index, index % 2, 8'd8 + index / 2);
      handle = source.fresh_handle();
      receive_keys.push_back(key);
      receive_handles.push_back(handle);
      void'(source.post_receive(key, handle, 0, 0, CODE_POST_QUEUED));
    end

    // Long UMQ chain in bank 2 to stall posts
    for (int index = 0; index < 24; index++) begin
      key = key_in_bucket(7'd5, index, 32'h0000_5000 + index, 2'd2, 8'd5);
      chain_keys.push_back(key);
      void'(source.arrive(key, source.fresh_handle(), CODE_ARR_QUEUED));
    end
    drain();

    // Posts: two chain walks, then receives on banks 2 and 3
    void'(source.post_receive(chain_keys[23], source.fresh_handle(), 0, 0, CODE_POST_MATCH));
    void'(source.post_receive(key_in_bucket(7'd5, 20'd999, 32'h0000_5999, 2'd2, 8'd5), source.fresh_handle(), 0, 0,
                       CODE_POST_QUEUED));
    for (int index = 0; index < 110; index++) begin
      key = key_in_bucket(7'd6, index, 32'h0000_6000 + index, 2'd2 + index % 2, 8'd100 + index / 2);
      void'(source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
    end

    // Arrivals: the first 40 see the stalls, the other 80 are measured
    for (int index = 0; index < 120; index++) begin
      item = source.make_item(arrival_header(receive_keys[index], source.fresh_handle()));
      item.expect_code = CODE_ARR_MATCH;
      item.expect_partner = receive_handles[index];
      item.measure = index >= 40;
      id = source.push_item(STREAM_ARRIVAL, item);
      if (index == 0) begin
        first_id = id;
      end
    end
    wait_accepted(STREAM_ARRIVAL, first_id + 10);
    res_block = 1;
    wait_accepted(STREAM_ARRIVAL, first_id + 20);
    res_block = 4;
    drain();

    // Wildcard barrier with head matches of its communicator
    for (int variant = 0; variant < 3; variant++) begin
      head_match_behind_wildcard(7'd4, variant, 1);
    end

    $display("FIGURE head_match_latency %0d", board.max_measured_latency);
    if (board.measured_count != 86) begin
      board.error(cycle, $sformatf("%0d head matches measured instead of 86", board.measured_count));
    end
    if (board.max_measured_latency > LATENCY_LIMIT) begin
      board.error(cycle, $sformatf("head match latency %0d edges, limit %0d", board.max_measured_latency,
                                   LATENCY_LIMIT));
    end

    // Head matches behind a second-entry match that meets a relink
    for (int variant = 0; variant < 3; variant++) begin
      head_matches_behind_relink(3 + 2 * variant, variant);
    end

    // The same in the post pipe, in one bucket and in two
    for (int variant = 0; variant < 6; variant++) begin
      second_read_behind_post_relink(3 + 2 * (variant / 2), variant, variant % 2 == 0);
    end

    // Head matches behind a walking post of their communicator
    board.mark();
    foreach (walk_lengths[variant]) begin
      head_match_behind_walk(walk_lengths[variant], variant, 0);
    end
    head_match_behind_walk(0, walk_lengths.size(), 1);
    case_verdict("head_match_behind_walk");

    // Head matches that pass a walk and the packets held behind it
    board.mark();
    clean_start();
    for (int variant = 0; variant < 3; variant++) begin
      foreach (held_walk_lengths[index]) begin
        head_match_behind_held_walk(held_walk_lengths[index], variant, variant * 3 + index);
      end
    end
    fill_bank(QUEUE_PRQ, 2'd0, 0);
    foreach (held_walk_lengths[index]) begin
      head_match_behind_held_walk(held_walk_lengths[index], 3, 9 + index);
    end
    case_verdict("head_match_behind_held_walk");

    // Head matches behind packets waiting at the post pipe's input
    board.mark();
    foreach (queued_walk_lengths[length]) begin
      for (int count = 1; count <= 5; count++) begin
        head_match_behind_queued_posts(queued_walk_lengths[length], count, QUEUED_OWN);
        head_match_behind_queued_posts(queued_walk_lengths[length], count, QUEUED_OTHER);
      end
    end
    for (int variant = 0; variant < 4; variant++) begin
      queued_packet_against_head_match(variant);
    end
    case_verdict("head_match_behind_queued_posts");

    // Head matches behind POSTs of their bank and reads at the post pipe's input
    board.mark();
    foreach (queued_walk_lengths[length]) begin
      for (int count = 1; count <= QUEUED_PACKETS; count++) begin
        for (int form = 0; form < QUEUED_FORMS; form++) begin
          head_match_behind_queued_packets(queued_walk_lengths[length], count, form);
        end
      end
    end
    for (int variant = 0; variant < 3; variant++) begin
      for (int position = 2; position < QUEUED_PACKETS; position++) begin
        head_match_held_by_queued_packet(variant, position);
      end
    end
    case_verdict("head_match_behind_queued_packets");

    // Head matches that wait at DECIDE behind a walking arrival
    board.mark();
    for (int chain = HELD_FIRST_CHAIN; chain <= HELD_LAST_CHAIN; chain++) begin
      head_match_behind_walking_arrival(chain);
    end
    case_verdict("head_match_behind_walking_arrival");

    // Head matches behind a removal of another bucket
    board.mark();
    foreach (removal_walk_lengths[length]) begin
      head_match_behind_removal(removal_walk_lengths[length], 0);
      head_match_behind_removal(removal_walk_lengths[length], 1);
    end
    head_match_behind_removal(8, 2);
    head_match_behind_removal(8, 3);
    case_verdict("head_match_behind_removal");

    // Arrivals that are no sure match, beside a walk
    board.mark();
    for (int variant = 0; variant < MISS_VARIANTS; variant++) begin
      miss_beside_walk(variant);
    end
    case_verdict("miss_beside_walk");
  endtask

  // Communicators w, c and x of the cases below. L messages of w sit in a
  // UMQ bucket of bank 0 and a receive K of c at the head of a PRQ bucket of
  // bank 1, in a block fresh from reset.
  localparam logic [6:0] QUEUED_WALKER = 7'd30;
  localparam logic [6:0] QUEUED_OWN    = 7'd31;
  localparam logic [6:0] QUEUED_OTHER  = 7'd32;
  localparam logic [7:0] QUEUED_BUCKET = 8'd100;

  int queued_walk_lengths[$] = '{8, 30};
  int removal_walk_lengths[$] = '{3, 8, 30};

  task automatic queued_setup(int length, output logic [58:0] head_key, output logic [11:0] receive,
                              output int head_id, output int last_message_id);
    clean_start();
    queue_messages(QUEUED_WALKER, 32'h001e_0000, 2'd0, QUEUED_BUCKET, length);
    last_message_id = source.next_id[STREAM_ARRIVAL] - 1;
    head_receive(QUEUED_OWN, 32'h001f_0000, QUEUED_BUCKET, head_key, receive, head_id);
  endtask

  function automatic longint arrival_latency(int arrival_id);
    return board.arrival_result_cycles[arrival_id] - accept_cycle_of[STREAM_ARRIVAL][arrival_id];
  endfunction

  // Walking POST of w on edge 0, then the packets on edges 2, 4 and so on
  function automatic void walk_then_packets(logic [127:0] packets[$], logic [3:0] codes[$], output int walk_id,
                                            ref int packet_ids[$]);
    stimulus_t item;
    walk_id = source.post_receive(key_in_bucket(QUEUED_WALKER, 20'd300, 32'h001e_3000, 2'd0, QUEUED_BUCKET),
                                  source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
    foreach (packets[index]) begin
      item = source.make_item(packets[index]);
      item.gap = 1;
      item.expect_code = codes[index];
      packet_ids.push_back(source.push_item(STREAM_POST, item));
    end
  endfunction

  function automatic string packet_edges(int walk_id, int packet_ids[$]);
    string edges;
    edges = "";
    foreach (packet_ids[index]) begin
      edges = {edges, $sformatf(" %0d", accept_distance(STREAM_POST, walk_id, STREAM_POST, packet_ids[index]))};
    end
    return edges;
  endfunction

  // The walk with exact POSTs of comm to empty buckets of bank 2 behind it
  function automatic void queued_walk(logic [6:0] comm, int count, output int walk_id, ref int post_ids[$]);
    logic [127:0] packets[$];
    logic [3:0] codes[$];
    for (int index = 0; index < count; index++) begin
      packets.push_back(post_packet(key_in_bucket(comm, 20'd400 + index, 32'h001f_4000 + index, 2'd2,
                                                  QUEUED_BUCKET + 8'(index)), source.fresh_handle()));
      codes.push_back(CODE_POST_QUEUED);
    end
    walk_then_packets(packets, codes, walk_id, post_ids);
  endfunction

  // An exact POST of w into the message bucket that matches none of them
  // is accepted on edge 0 and walks the chain, and count exact POSTs of the
  // given communicator, each to an empty bucket of bank 2, are offered on
  // edges 2, 4 and so on. Once the last is accepted, the arrival K follows.
  // None of these packets can change its match or see it, so its result is
  // due within 9 cycles of its header although the POSTs still wait at the
  // post pipe's input behind the walk.
  task automatic head_match_behind_queued_posts(int length, int count, logic [6:0] comm);
    logic [58:0] head_key;
    logic [11:0] receive;
    stimulus_t item;
    string label;
    int head_id;
    int last_message_id;
    int walk_id;
    int post_ids[$];
    int arrival_id;
    longint latency;

    queued_setup(length, head_key, receive, head_id, last_message_id);
    queued_walk(comm, count, walk_id, post_ids);
    arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(head_key, source.fresh_handle()),
                                   post_ids[count - 1], 0, CODE_ARR_MATCH, receive);
    drain();

    label = $sformatf("head match behind a walk of %0d and %0d POST%s of %s", length, count, count > 1 ? "s" : "",
                      comm == QUEUED_OWN ? "its communicator" : "another communicator");
    latency = arrival_latency(arrival_id);
    $display("INFO %s: POSTs on edges%s, arrival on edge %0d, its result %0d cycles after its header, walk result on edge %0d",
             label, packet_edges(walk_id, post_ids), accept_distance(STREAM_POST, walk_id, STREAM_ARRIVAL, arrival_id),
             latency, board.post_result_cycles[walk_id] - accept_cycle_of[STREAM_POST][walk_id]);
    if (latency > LATENCY_LIMIT) begin
      board.error(cycle, $sformatf("%s: latency %0d edges, limit %0d", label, latency, LATENCY_LIMIT));
    end
  endtask

  // The same walk with two POSTs of x on edges 2 and 4, then on edge 6 a
  // packet that does meet the arrival, which is offered once that packet is
  // accepted. The packet still waits at the post pipe's input when the
  // arrival decides, and the outcome of both must follow acceptance order:
  //   0  REMOVE_ENTRY of K, which takes K, so the arrival is queued
  //   1  READ_BUCKET of K's bucket, which still counts K
  //   2  wildcard POST of c while c holds a message, which ends as
  //      WILD_UNEXPECTED, so the arrival is returned
  //   3  exact POST of c into K's bucket with PRQ bank 1 full, which ends as
  //      BANK_FULL, so the arrival is returned
  task automatic queued_packet_against_head_match(int variant);
    logic [58:0] head_key;
    logic [11:0] receive;
    logic [127:0] packet;
    logic [3:0] packet_code;
    logic [3:0] arrival_code;
    stimulus_t item;
    string label;
    int head_id;
    int last_message_id;
    int walk_id;
    int post_ids[$];
    int packet_id;
    int arrival_id;

    queued_setup(30, head_key, receive, head_id, last_message_id);
    case (variant)
      0, 1: packet_on_head(variant, head_key, head_id, packet, packet_code, arrival_code);
      2: begin
        void'(source.arrive(key_in_bucket(QUEUED_OWN, 20'd500, 32'h001f_5000, 2'd3, QUEUED_BUCKET),
                            source.fresh_handle(), CODE_ARR_QUEUED));
        drain();
        packet = post_packet(make_key(QUEUED_OWN, 20'd0, 32'h001f_6000), source.fresh_handle(), 1, 0);
        packet_code = CODE_POST_EXCEPTION;
        arrival_code = CODE_ARR_EXCEPTION;
      end
      default: begin
        fill_bank(QUEUE_PRQ, 2'd1, 0);
        packet = post_packet(key_in_bucket(QUEUED_OWN, 20'd600, 32'h001f_7000, 2'd1, QUEUED_BUCKET),
                             source.fresh_handle());
        packet_code = CODE_POST_EXCEPTION;
        arrival_code = CODE_ARR_EXCEPTION;
      end
    endcase

    queued_walk(QUEUED_OTHER, 2, walk_id, post_ids);
    item = source.make_item(packet);
    item.gap = 1;
    item.expect_code = packet_code;
    packet_id = source.push_item(STREAM_POST, item);
    arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(head_key, source.fresh_handle()), packet_id, 0,
                                   arrival_code, arrival_code == CODE_ARR_MATCH ? receive : -1);
    drain();

    label = $sformatf("%s %0d at the post pipe's input against a head match", opcode_name(packet[127:124]),
                      variant);
    $display("INFO %s: POSTs and packet on edges %0d, %0d and %0d, arrival on edge %0d, results on edges %0d and %0d",
             label, accept_distance(STREAM_POST, walk_id, STREAM_POST, post_ids[0]),
             accept_distance(STREAM_POST, walk_id, STREAM_POST, post_ids[1]),
             accept_distance(STREAM_POST, walk_id, STREAM_POST, packet_id),
             accept_distance(STREAM_POST, walk_id, STREAM_ARRIVAL, arrival_id),
             board.post_result_cycles[packet_id] - accept_cycle_of[STREAM_POST][walk_id],
             board.arrival_result_cycles[arrival_id] - accept_cycle_of[STREAM_POST][walk_id]);
    expect_reached(board.post_result_cycles[walk_id] > accept_cycle_of[STREAM_ARRIVAL][arrival_id] + LATENCY_LIMIT,
                   $sformatf("%s: the walk ended before the arrival's result was due", label));
  endtask

  // The same walk with count packets of one form on edges 2, 4 and so on,
  // none of which can change the arrival's match or see it:
  //   FORM_POSTS_OWN     exact POSTs of c to empty PRQ buckets of bank 1
  //   FORM_POSTS_OTHER   the same with x
  //   FORM_BUCKET_READS  READ_BUCKET of PRQ buckets of bank 2
  //   FORM_ENTRY_READS   READ_ENTRY of PRQ entries of bank 2
  // The POSTs share the arrival's bank and differ in the bucket alone. From
  // the third on the packets wait at the post pipe's input when the arrival
  // is accepted, and behind the walk of 30 they are still there when it
  // decides. Its result is due within 9 cycles of its header.
  localparam int FORM_POSTS_OWN    = 0;
  localparam int FORM_POSTS_OTHER  = 1;
  localparam int FORM_BUCKET_READS = 2;
  localparam int FORM_ENTRY_READS  = 3;
  localparam int QUEUED_FORMS      = 4;
  localparam int QUEUED_PACKETS    = 5;

  function automatic string form_name(int form, int count);
    string plural;
    plural = count > 1 ? "s" : "";
    case (form)
      FORM_POSTS_OWN:    return $sformatf("POST%s of its communicator to its bank", plural);
      FORM_POSTS_OTHER:  return $sformatf("POST%s of another communicator to its bank", plural);
      FORM_BUCKET_READS: return $sformatf("READ_BUCKET%s of bank 2", plural);
      default:           return $sformatf("READ_ENTRY%s of bank 2", plural);
    endcase
  endfunction

  // Receives of x in PRQ bank 2 for the reads to find
  task automatic bank_two_receives(ref int receive_ids[$]);
    for (int index = 0; index < QUEUED_PACKETS; index++) begin
      receive_ids.push_back(source.post_receive(key_in_bucket(QUEUED_OTHER, 20'd700 + index, 32'h0020_7000 + index,
                                                              2'd2, QUEUED_BUCKET + 8'(index)),
                                                source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
    end
    drain();
    idle_cycles(10);
  endtask

  function automatic logic [127:0] form_packet(int form, int index, int receive_ids[$],
                                               output logic [3:0] code);
    code = CODE_CFG_DATA;
    case (form)
      FORM_POSTS_OWN, FORM_POSTS_OTHER: begin
        code = CODE_POST_QUEUED;
        return post_packet(key_in_bucket(form == FORM_POSTS_OWN ? QUEUED_OWN : QUEUED_OTHER, 20'd400 + index,
                                         32'h001f_4000 + index, 2'd1, QUEUED_BUCKET + 8'd1 + 8'(index)),
                           source.fresh_handle());
      end
      FORM_BUCKET_READS: return read_bucket_packet(QUEUE_PRQ, 2'd2, QUEUED_BUCKET + 8'(index));
      default:           return read_entry_packet(QUEUE_PRQ, 2'd2, source.post_index(receive_ids[index]), 0);
    endcase
  endfunction

  task automatic head_match_behind_queued_packets(int length, int count, int form);
    logic [58:0] head_key;
    logic [11:0] receive;
    logic [127:0] packets[$];
    logic [3:0] codes[$];
    logic [3:0] code;
    string label;
    int head_id;
    int last_message_id;
    int receive_ids[$];
    int walk_id;
    int packet_ids[$];
    int arrival_id;
    longint latency;

    queued_setup(length, head_key, receive, head_id, last_message_id);
    bank_two_receives(receive_ids);
    for (int index = 0; index < count; index++) begin
      packets.push_back(form_packet(form, index, receive_ids, code));
      codes.push_back(code);
    end
    walk_then_packets(packets, codes, walk_id, packet_ids);
    arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(head_key, source.fresh_handle()),
                                   packet_ids[count - 1], 0, CODE_ARR_MATCH, receive);
    drain();

    label = $sformatf("head match behind a walk of %0d and %0d %s", length, count, form_name(form, count));
    latency = arrival_latency(arrival_id);
    $display("INFO %s: packets on edges%s, arrival on edge %0d, its result %0d cycles after its header, walk result on edge %0d",
             label, packet_edges(walk_id, packet_ids), accept_distance(STREAM_POST, walk_id, STREAM_ARRIVAL, arrival_id),
             latency, board.post_result_cycles[walk_id] - accept_cycle_of[STREAM_POST][walk_id]);
    expect_reached(board.post_result_cycles[walk_id] > accept_cycle_of[STREAM_ARRIVAL][arrival_id],
                   $sformatf("%s: the walk ended before the arrival was accepted", label));
    if (latency > LATENCY_LIMIT) begin
      board.error(cycle, $sformatf("%s: latency %0d edges, limit %0d", label, latency, LATENCY_LIMIT));
    end
  endtask

  // The walk of 30 with five packets, four of them POSTs of x to empty PRQ
  // buckets of bank 1 and, at the given position from the third on, one
  // that the arrival must not pass:
  //   0  exact POST of x into K's bucket
  //   1  READ_BUCKET of K's bucket, which still counts K
  //   2  READ_ENTRY of K's entry, which still holds K
  // The packet still waits at the post pipe's input when the arrival
  // decides, so the arrival's result comes after the walk's.
  task automatic head_match_held_by_queued_packet(int variant, int position);
    logic [58:0] head_key;
    logic [11:0] receive;
    logic [127:0] packets[$];
    logic [3:0] codes[$];
    logic [3:0] code;
    logic [95:0] word;
    string label;
    int head_id;
    int last_message_id;
    int receive_ids[$];
    int walk_id;
    int packet_ids[$];
    int arrival_id;

    queued_setup(30, head_key, receive, head_id, last_message_id);
    for (int index = 0; index < QUEUED_PACKETS; index++) begin
      if (index != position) begin
        packets.push_back(form_packet(FORM_POSTS_OTHER, index, receive_ids, code));
        codes.push_back(code);
      end else begin
        case (variant)
          0: begin
            packets.push_back(post_packet(key_in_bucket(QUEUED_OTHER, 20'd800, 32'h0020_8000, 2'd1, QUEUED_BUCKET),
                                          source.fresh_handle()));
            codes.push_back(CODE_POST_QUEUED);
          end
          1: begin
            packets.push_back(read_bucket_packet(QUEUE_PRQ, 2'd1, QUEUED_BUCKET));
            codes.push_back(CODE_CFG_DATA);
          end
          default: begin
            packets.push_back(read_entry_packet(QUEUE_PRQ, 2'd1, source.post_index(head_id), 0));
            codes.push_back(CODE_CFG_DATA);
          end
        endcase
      end
    end
    walk_then_packets(packets, codes, walk_id, packet_ids);
    arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(head_key, source.fresh_handle()),
                                   packet_ids[QUEUED_PACKETS - 1], 0, CODE_ARR_MATCH, receive);
    drain();

    label = $sformatf("%s %0d in place %0d at the post pipe's input against a head match",
                      opcode_name(packets[position][127:124]), variant, position + 1);
    $display("INFO %s: packets on edges%s, arrival on edge %0d, its result %0d cycles after its header, packet result on edge %0d, walk result on edge %0d",
             label, packet_edges(walk_id, packet_ids), accept_distance(STREAM_POST, walk_id, STREAM_ARRIVAL, arrival_id),
             arrival_latency(arrival_id),
             board.post_result_cycles[packet_ids[position]] - accept_cycle_of[STREAM_POST][walk_id],
             board.post_result_cycles[walk_id] - accept_cycle_of[STREAM_POST][walk_id]);
    expect_reached(board.arrival_result_cycles[arrival_id] > board.post_result_cycles[walk_id],
                   $sformatf("%s: the arrival waited for the walk", label));
    case (variant)
      1: expect_bucket(label, packet_ids[position], source.post_index(head_id), 1);
      2: begin
        word = source.post_result(packet_ids[position]);
        if (word[3:0] != CODE_CFG_DATA || word[62:4] != head_key) begin
          board.error(cycle, $sformatf("%s: READ_ENTRY gave %s, expected the key of K", label, describe_result(word)));
        end
      end
      default: ;
    endcase
  endtask

  // A POST walks 30 messages of another bucket as in the cases above, and
  // five exact POSTs of one communicator to empty PRQ buckets of K's bank
  // wait behind it. Then an arrival of y walks a chain of receives of y in
  // a PRQ bucket of bank 3 and is queued, and the arrival K follows it, so
  // that K waits out that walk in SECOND and a cycle more at DECIDE. For
  // some chain lengths one of the POSTs commits into K's bank while K
  // stands at DECIDE and the others still wait. K passes them all, so its
  // result must come on the same cycle whether the POSTs are of its
  // communicator or of another.
  localparam logic [6:0] HELD_WALKER = 7'd33;
  localparam int         HELD_FIRST_CHAIN = 19;
  localparam int         HELD_LAST_CHAIN  = 27;

  task automatic held_round(int chain, logic [6:0] comm, output longint latency);
    logic [58:0] head_key;
    logic [11:0] receive;
    logic [127:0] packets[$];
    logic [3:0] codes[$];
    int head_id;
    int last_message_id;
    int walk_id;
    int packet_ids[$];
    int arrival_id;

    queued_setup(30, head_key, receive, head_id, last_message_id);
    for (int index = 0; index < chain; index++) begin
      void'(source.post_receive(key_in_bucket(HELD_WALKER, 20'd10 + index, 32'h0021_0000 + index, 2'd3,
                                              QUEUED_BUCKET), source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
    end
    drain();
    idle_cycles(10);

    for (int index = 0; index < QUEUED_PACKETS; index++) begin
      packets.push_back(post_packet(key_in_bucket(comm, 20'd400 + index, 32'h001f_4000 + index, 2'd1,
                                                  QUEUED_BUCKET + 8'd1 + 8'(index)), source.fresh_handle()));
      codes.push_back(CODE_POST_QUEUED);
    end
    walk_then_packets(packets, codes, walk_id, packet_ids);
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(key_in_bucket(HELD_WALKER, 20'd90, 32'h0021_0100, 2'd3,
                                                                         QUEUED_BUCKET), source.fresh_handle()),
                            packet_ids[QUEUED_PACKETS - 1], 0, CODE_ARR_QUEUED));
    arrival_id = source.arrive(head_key, source.fresh_handle(), CODE_ARR_MATCH, receive);
    drain();

    latency = arrival_latency(arrival_id);
  endtask

  task automatic head_match_behind_walking_arrival(int chain);
    longint own_latency;
    longint other_latency;
    string label;

    held_round(chain, QUEUED_OWN, own_latency);
    held_round(chain, QUEUED_OTHER, other_latency);

    label = $sformatf("head match behind an arrival walking %0d entries", chain);
    $display("INFO %s: result %0d cycles after its header beside POSTs of its communicator, %0d beside POSTs of another",
             label, own_latency, other_latency);
    if (own_latency != other_latency) begin
      board.error(cycle, $sformatf("%s: latency %0d edges beside POSTs of its communicator, %0d beside another's",
                                   label, own_latency, other_latency));
    end
  endtask

  // A REMOVE_ENTRY of the message bucket is accepted on edge 0 and the
  // arrival K on edge 2:
  //   0  the removal names the last message, walks the chain and is done
  //   1  the removal names an index that the chain does not hold and misses
  // The removal cannot change the arrival's match or see it, so the
  // arrival's result is due within 9 cycles of its header. Against them,
  // the removal meets the arrival:
  //   2  REMOVE_ENTRY of K, so the arrival is queued
  //   3  READ_BUCKET of K's bucket, which still counts K
  task automatic head_match_behind_removal(int length, int variant);
    logic [58:0] head_key;
    logic [58:0] last_key;
    logic [11:0] receive;
    logic [127:0] packet;
    logic [3:0] packet_code;
    logic [3:0] arrival_code;
    logic [7:0] index;
    bit held[logic [7:0]];
    string label;
    int head_id;
    int last_message_id;
    int packet_id;
    int arrival_id;
    longint latency;

    queued_setup(length, head_key, receive, head_id, last_message_id);
    last_key = key_in_bucket(QUEUED_WALKER, 20'd100 + length - 1, 32'h001e_0000 + length - 1, 2'd0, QUEUED_BUCKET);
    case (variant)
      0, 1: begin
        arrival_code = CODE_ARR_MATCH;
        index = source.arrival_index(last_message_id);
        if (variant == 1) begin
          for (int id = last_message_id - length + 1; id <= last_message_id; id++) begin
            held[source.arrival_index(id)] = 1;
          end
          index = 0;
          while (held.exists(index)) begin
            index++;
          end
        end
        packet = remove_entry_packet(last_key, QUEUE_UMQ, 2'd0, index);
        packet_code = variant == 0 ? CODE_CFG_DONE : CODE_CFG_MISS;
      end
      default: packet_on_head(variant - 2, head_key, head_id, packet, packet_code, arrival_code);
    endcase
    packet_id = source.send_packet(packet, packet_code);
    arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(head_key, source.fresh_handle()), packet_id, 1,
                                   arrival_code, arrival_code == CODE_ARR_MATCH ? receive : -1);
    drain();

    label = $sformatf("head match behind %s %0d, chain of %0d", opcode_name(packet[127:124]), variant, length);
    expect_reached(accept_distance(STREAM_POST, packet_id, STREAM_ARRIVAL, arrival_id) == 2,
                   $sformatf("%s: arrival accepted 2 cycles after the packet", label));
    latency = arrival_latency(arrival_id);
    $display("INFO %s: %s, arrival result %0d cycles after its header, packet result %0d after", label,
             code_name(packet_code), latency,
             board.post_result_cycles[packet_id] - accept_cycle_of[STREAM_ARRIVAL][arrival_id]);
    if (variant < 2 && latency > LATENCY_LIMIT) begin
      board.error(cycle, $sformatf("%s: latency %0d edges, limit %0d", label, latency, LATENCY_LIMIT));
    end
  endtask

  // Communicators w and a below. L messages of w sit in a UMQ bucket of bank
  // 0, and an exact POST of w that matches none of them walks them from
  // edge 0. An arrival that finds no receive at its bucket's head or second
  // entry follows on edge 2:
  //   0  a of bank 1, appended to the UMQ
  //   1  a of bank 1, matching the third receive of its PRQ bucket
  //   2  w of bank 1, appended to the UMQ without the walk, but returned
  //      behind it, because PRQ bank 0 is full and the walk ends as
  //      BANK_FULL
  //   3  a of the walk's bucket, appended to the UMQ behind the messages
  // Each variant also runs once without the walk, which gives the arrival's
  // own latency. Variants 0 and 1 share nothing with the walk, so their
  // result is due within MISS_MARGIN cycles of that latency, while the walk
  // still runs. Variants 2 and 3 must wait for the walk.
  localparam logic [6:0] MISS_WALKER   = 7'd34;
  localparam logic [6:0] MISS_OTHER    = 7'd35;
  localparam logic [7:0] MISS_BUCKET   = 8'd120;
  localparam int         MISS_MESSAGES = 30;
  localparam int         MISS_MARGIN   = 2;
  localparam int         MISS_VARIANTS = 4;

  task automatic miss_round(int variant, bit walk, output longint latency, output longint walk_after);
    logic [58:0] receive_keys[3];
    logic [11:0] receives[3];
    logic [58:0] key;
    logic [3:0] code;
    int partner;
    int walk_id;
    int arrival_id;
    string label;

    clean_start();
    queue_messages(MISS_WALKER, 32'h0022_0000, 2'd0, MISS_BUCKET, MISS_MESSAGES);
    partner = -1;
    code = CODE_ARR_QUEUED;
    case (variant)
      0: key = key_in_bucket(MISS_OTHER, 20'd500, 32'h0023_0000, 2'd1, MISS_BUCKET + 8'd1);
      1: begin
        foreach (receive_keys[index]) begin
          receive_keys[index] = key_in_bucket(MISS_OTHER, 20'd600 + index, 32'h0023_1000 + index, 2'd1,
                                              MISS_BUCKET + 8'd1);
          receives[index] = source.fresh_handle();
          void'(source.post_receive(receive_keys[index], receives[index], 0, 0, CODE_POST_QUEUED));
        end
        key = receive_keys[2];
        code = CODE_ARR_MATCH;
        partner = receives[2];
      end
      2: begin
        fill_bank(QUEUE_PRQ, 2'd0, 0);
        key = key_in_bucket(MISS_WALKER, 20'd500, 32'h0022_5000, 2'd1, MISS_BUCKET + 8'd1);
        if (walk) begin
          code = CODE_ARR_EXCEPTION;
        end
      end
      default: key = key_in_bucket(MISS_OTHER, 20'd500, 32'h0023_5000, 2'd0, MISS_BUCKET);
    endcase
    drain();
    idle_cycles(10);

    if (walk) begin
      walk_id = source.post_receive(key_in_bucket(MISS_WALKER, 20'd300, 32'h0022_3000, 2'd0, MISS_BUCKET),
                                    source.fresh_handle(), 0, 0,
                                    variant == 2 ? CODE_POST_EXCEPTION : CODE_POST_QUEUED);
      arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(key, source.fresh_handle()), walk_id, 1, code,
                                     partner);
    end else begin
      arrival_id = source.arrive(key, source.fresh_handle(), code, partner);
    end
    drain();
    latency = arrival_latency(arrival_id);
    walk_after = 0;

    if (walk) begin
      label = $sformatf("miss %0d behind a walk of %0d", variant, MISS_MESSAGES);
      walk_after = board.post_result_cycles[walk_id] - accept_cycle_of[STREAM_ARRIVAL][arrival_id];
      expect_reached(accept_distance(STREAM_POST, walk_id, STREAM_ARRIVAL, arrival_id) == 2,
                     $sformatf("%s: arrival accepted 2 cycles after the walking POST", label));
      if (variant < 2) begin
        expect_reached(board.post_result_cycles[walk_id] > board.arrival_result_cycles[arrival_id],
                       $sformatf("%s: the walk ended before the arrival's result", label));
      end
    end
  endtask

  task automatic miss_beside_walk(int variant);
    longint alone;
    longint latency;
    longint walk_after;
    string label;

    miss_round(variant, 0, alone, walk_after);
    miss_round(variant, 1, latency, walk_after);
    label = $sformatf("miss %0d behind a walk of %0d", variant, MISS_MESSAGES);
    $display("INFO %s: result %0d cycles after its header, %0d without the walk, walk result %0d after", label,
             latency, alone, walk_after);
    if (variant < 2 && latency > alone + MISS_MARGIN) begin
      board.error(cycle, $sformatf("%s waited for it: latency %0d edges, %0d without the walk", label, latency,
                                   alone));
    end
    if (variant >= 2 && latency <= alone + MISS_MARGIN) begin
      board.error(cycle, $sformatf("%s did not wait for it: latency %0d edges, %0d without the walk", label,
                                   latency, alone));
    end
  endtask

  // L messages of communicator 11 in a UMQ bucket of bank 0 and a receive K
  // of 11 at a PRQ head of bank 1. A POST into the message bucket walks from
  // edge 0, and the arrival K comes behind it as follows:
  //   0  POST of 11 matching none, then a POST of 11 to an empty bucket of
  //      bank 2 on edge 2, arrival on edge 4
  //   1  POST of 11 matching none, then READ_COMM of 12, arrival on edge 4
  //   2  POST of 13, then READ_COMM of 12, arrival on edge 4
  //   3  POST of 11 taking the L-th message with PRQ bank 0 full, arrival on
  //      edge 2
  int held_walk_lengths[$] = '{3, 8, 30};

  task automatic head_match_behind_held_walk(int length, int variant, int round);
    localparam logic [6:0] COMM = 7'd11;
    logic [7:0] bucket;
    logic [58:0] message_keys[$];
    logic [58:0] head_key;
    logic [11:0] receive;
    logic [127:0] walk_packet;
    string label;
    int walk_id;
    int held_id;
    int arrival_id;
    longint latency;

    bucket = 8'd100 + 8'(round);
    for (int index = 0; index < length; index++) begin
      message_keys.push_back(key_in_bucket(COMM, 20'd1000 + index, 32'h000b_0000 + 32'(round * 256 + index), 2'd0,
                                           bucket));
      void'(source.arrive(message_keys[index], source.fresh_handle(), CODE_ARR_QUEUED));
    end
    head_key = key_in_bucket(COMM, 20'd2000 + round, 32'h000b_2000 + round, 2'd1, bucket);
    receive = source.fresh_handle();
    void'(source.post_receive(head_key, receive, 0, 0, CODE_POST_QUEUED));
    drain();
    idle_cycles(10);

    // Walk and what is held behind it
    case (variant)
      2:       walk_packet = post_packet(key_in_bucket(7'd13, 20'd3000, 32'h000b_3000 + round, 2'd0, bucket),
                                         source.fresh_handle());
      3:       walk_packet = post_packet(message_keys[length - 1], source.fresh_handle());
      default: walk_packet = post_packet(key_in_bucket(COMM, 20'd3000, 32'h000b_3000 + round, 2'd0, bucket),
                                         source.fresh_handle());
    endcase
    walk_id = source.send_packet(walk_packet, variant == 3 ? CODE_POST_MATCH : CODE_POST_QUEUED);
    held_id = walk_id;
    if (variant == 0) begin
      held_id = source.post_receive(key_in_bucket(COMM, 20'd4000, 32'h000b_4000 + round, 2'd2, bucket),
                                    source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
    end else if (variant < 3) begin
      held_id = source.send_packet(read_comm_packet(7'd12), CODE_CFG_DATA);
    end
    arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(head_key, source.fresh_handle()), held_id, 1,
                                   CODE_ARR_MATCH, receive);
    drain();

    label = $sformatf("head match behind held walk %0d of %0d", variant, length);
    expect_reached(accept_distance(STREAM_POST, walk_id, STREAM_ARRIVAL, arrival_id) == (variant == 3 ? 2 : 4)
                   && accept_distance(STREAM_POST, walk_id, STREAM_POST, held_id) == (variant == 3 ? 0 : 2),
                   $sformatf("%s accepted on its edges", label));
    latency = board.arrival_result_cycles[arrival_id] - accept_cycle_of[STREAM_ARRIVAL][arrival_id];
    $display("INFO %s: result %0d cycles after its header, walk result %0d after", label, latency,
             board.post_result_cycles[walk_id] - accept_cycle_of[STREAM_ARRIVAL][arrival_id]);
    if (latency > LATENCY_LIMIT) begin
      board.error(cycle, $sformatf("%s: latency %0d edges, limit %0d", label, latency, LATENCY_LIMIT));
    end
  endtask

  // L messages of communicator 9 in one UMQ bucket of bank 0 and a receive
  // K at a PRQ head of bank 1. A POST of communicator 9 into the UMQ
  // bucket that matches none of them is accepted on edge 0 and walks them,
  // or with wild set a wildcard POST of communicator 10 and its own K,
  // and the arrival K on edge 2 must have its result by edge 9.
  int walk_lengths[$] = '{0, 1, 2, 3, 4, 8, 16, 60};

  task automatic head_match_behind_walk(int length, int variant, bit wild);
    logic [6:0] comm;
    logic [7:0] message_bucket;
    logic [58:0] head_key;
    logic [11:0] receive;
    logic [127:0] packet;
    int post_id;
    int arrival_id;
    longint latency;

    comm = wild ? 7'd10 : 7'd9;
    message_bucket = 8'd230 + 8'(variant);
    for (int index = 0; index < length; index++) begin
      void'(source.arrive(key_in_bucket(comm, 20'd1000 + index, 32'h0009_1000 + 32'(variant * 256 + index), 2'd0,
                                        message_bucket), source.fresh_handle(), CODE_ARR_QUEUED));
    end
    head_key = key_in_bucket(comm, 20'd2000 + variant, 32'h0009_2000 + variant, 2'd1, 8'd230 + 8'(variant));
    receive = source.fresh_handle();
    void'(source.post_receive(head_key, receive, 0, 0, CODE_POST_QUEUED));
    drain();
    idle_cycles(10);

    if (wild) begin
      packet = post_packet(make_key(comm, 20'd0, 32'h0009_3000 + variant), source.fresh_handle(), 1, 0);
    end else begin
      packet = post_packet(key_in_bucket(comm, 20'd3000 + variant, 32'h0009_3000 + variant, 2'd0, message_bucket),
                           source.fresh_handle());
    end
    post_id = source.send_packet(packet, wild ? CODE_POST_WILD_QUEUED : CODE_POST_QUEUED);
    arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(head_key, source.fresh_handle()), post_id, 1,
                                   CODE_ARR_MATCH, receive);
    drain();

    expect_reached(accept_distance(STREAM_POST, post_id, STREAM_ARRIVAL, arrival_id) == 2,
                   $sformatf("head match accepted 2 cycles after the %0s", wild ? "wildcard" : "walking post"));
    latency = board.arrival_result_cycles[arrival_id] - accept_cycle_of[STREAM_ARRIVAL][arrival_id];
    $display("INFO head match behind %0s: result %0d cycles after its header", wild ? "a wildcard post" :
             $sformatf("a walk of %0d", length), latency);
    if (latency > LATENCY_LIMIT) begin
      board.error(cycle, $sformatf("head match behind %0s: latency %0d edges, limit %0d",
                                   wild ? "a wildcard post" : $sformatf("a walk of %0d", length), latency,
                                   LATENCY_LIMIT));
    end
  endtask

  // A post held in HASH behind a walk of the UMQ costs an arrival one cycle
  // of port conflict on the bucket tables of bank 1. That arrival matches the
  // second entry of one bucket, and the next one, accepted four cycles
  // later, the second entry of another bucket of that bank, so it reaches
  // HEAD just as the first one's relink commits. Four head matches in bank 2
  // follow back to back. The conflict is over before the second arrival is
  // accepted, and nothing ahead of the head matches stalls after that, so
  // each of them must meet the head-match bound.
  localparam int RELINK_HEADS = 4;

  task automatic head_matches_behind_relink(int walk, int variant);
    logic [58:0] waiting_keys[2];
    logic [58:0] second_keys[2];
    logic [11:0] second_handles[2];
    logic [58:0] head_keys[RELINK_HEADS];
    logic [11:0] head_handles[RELINK_HEADS];
    logic [58:0] chain_keys[$];
    logic [58:0] held_key;
    stimulus_t item;
    int held_id;
    int first_id;
    int second_id;
    int head_ids[RELINK_HEADS];
    longint latency;

    for (int index = 0; index < 2; index++) begin
      waiting_keys[index] = key_in_bucket(7'd13, 20'd1, 32'h0001_3000 + 16 * variant + index, 2'd1,
                                          8'd80 + 8'(index));
      second_keys[index] = key_in_bucket(7'd13, 20'd2, 32'h0001_3000 + 16 * variant + index, 2'd1,
                                         8'd80 + 8'(index));
      second_handles[index] = source.fresh_handle();
      void'(source.post_receive(waiting_keys[index], source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
      void'(source.post_receive(second_keys[index], second_handles[index], 0, 0, CODE_POST_QUEUED));
    end
    for (int index = 0; index < RELINK_HEADS; index++) begin
      head_keys[index] = key_in_bucket(7'd13, 20'd3, 32'h0001_3000 + 16 * variant + index, 2'd2,
                                       8'd82 + 8'(index));
      head_handles[index] = source.fresh_handle();
      void'(source.post_receive(head_keys[index], head_handles[index], 0, 0, CODE_POST_QUEUED));
    end
    for (int index = 0; index <= walk; index++) begin
      chain_keys.push_back(key_in_bucket(7'd15, 20'd10 + index, 32'h0001_3000 + 16 * variant, 2'd3, 8'd83));
      void'(source.arrive(chain_keys[index], source.fresh_handle(), CODE_ARR_QUEUED));
    end
    drain();
    idle_cycles(20);

    // Walking post, then the post that it holds in HASH
    void'(source.post_receive(chain_keys[walk], source.fresh_handle(), 0, 0, CODE_POST_MATCH));
    held_key = key_in_bucket(7'd14, 20'd7, 32'h0001_3000 + 16 * variant, 2'd1, 8'd90);
    item = source.make_item(post_packet(held_key, source.fresh_handle()));
    item.gap = 4;
    item.expect_code = CODE_POST_QUEUED;
    held_id = source.push_item(STREAM_POST, item);

    // Second-entry matches in two buckets of bank 1, then the head matches
    first_id = source.push_after(STREAM_ARRIVAL, arrival_header(second_keys[0], source.fresh_handle()), held_id,
                                 walk - 1, CODE_ARR_MATCH, second_handles[0]);
    item = source.make_item(arrival_header(second_keys[1], source.fresh_handle()));
    item.gap = 2;
    item.expect_code = CODE_ARR_MATCH;
    item.expect_partner = second_handles[1];
    second_id = source.push_item(STREAM_ARRIVAL, item);
    for (int index = 0; index < RELINK_HEADS; index++) begin
      head_ids[index] = source.arrive(head_keys[index], source.fresh_handle(), CODE_ARR_MATCH, head_handles[index]);
    end
    drain();

    expect_reached(board.arrival_result_cycles[first_id] - accept_cycle_of[STREAM_ARRIVAL][first_id]
                   == LATENCY_LIMIT + 1,
                   $sformatf("arrival behind a held post met one cycle of port conflict (walk %0d)", walk));
    expect_reached(accept_distance(STREAM_ARRIVAL, first_id, STREAM_ARRIVAL, second_id) == 4,
                   $sformatf("second arrival accepted four cycles behind the first (walk %0d)", walk));
    for (int index = 0; index < RELINK_HEADS; index++) begin
      latency = board.arrival_result_cycles[head_ids[index]] - accept_cycle_of[STREAM_ARRIVAL][head_ids[index]];
      if (latency > LATENCY_LIMIT) begin
        board.error(cycle, $sformatf("head match %0d behind a relink in bank 1 (walk %0d) took %0d edges, limit %0d",
                                     index, walk, latency, LATENCY_LIMIT));
      end
    end

    // Remaining entries taken out
    for (int index = 0; index < 2; index++) begin
      void'(source.arrive(waiting_keys[index], source.fresh_handle(), CODE_ARR_MATCH));
    end
    void'(source.arrive(held_key, source.fresh_handle(), CODE_ARR_MATCH));
    for (int index = 0; index < walk; index++) begin
      void'(source.post_receive(chain_keys[index], source.fresh_handle(), 0, 0, CODE_POST_MATCH));
    end
    drain();
  endtask

  // Mirror of the case above in the post pipe. An arrival held back by a
  // PRQ walk enters HASH together with a post and, being older, costs it one
  // cycle of port conflict on the bucket tables of bank 1. That post matches
  // the second message of a UMQ bucket, and the next post, accepted four
  // cycles later, reaches HEAD as the first one's relink commits. In the
  // same bucket the relink gives the younger post the address of its second
  // read, and in the next bucket it must leave that read alone. The
  // interface bounds no post latency, so the latencies are only reported.
  task automatic second_read_behind_post_relink(int walk, int variant, bit same_bucket);
    logic [58:0] waiting_keys[2];
    logic [58:0] second_keys[2];
    logic [11:0] second_handles[2];
    logic [58:0] chain_keys[$];
    logic [58:0] held_key;
    logic [7:0] bucket;
    stimulus_t item;
    int held_id;
    int first_id;
    int second_id;
    int lone_id;
    longint first_latency;
    longint second_latency;
    longint lone_latency;

    for (int index = 0; index < 2; index++) begin
      bucket = same_bucket ? 8'd84 : 8'd84 + 8'(index);
      waiting_keys[index] = key_in_bucket(7'd16, 20'd1 + index, 32'h0001_6000 + 16 * variant, 2'd1, bucket);
      second_keys[index] = key_in_bucket(7'd16, 20'd3 + index, 32'h0001_6000 + 16 * variant, 2'd1, bucket);
      second_handles[index] = source.fresh_handle();
    end
    if (same_bucket) begin
      void'(source.arrive(waiting_keys[0], source.fresh_handle(), CODE_ARR_QUEUED));
    end
    for (int index = 0; index < 2; index++) begin
      if (!same_bucket) begin
        void'(source.arrive(waiting_keys[index], source.fresh_handle(), CODE_ARR_QUEUED));
      end
      void'(source.arrive(second_keys[index], second_handles[index], CODE_ARR_QUEUED));
    end
    for (int index = 0; index <= walk; index++) begin
      chain_keys.push_back(key_in_bucket(7'd18, 20'd10 + index, 32'h0001_6000 + 16 * variant, 2'd3, 8'd87));
      void'(source.post_receive(chain_keys[index], source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
    end
    drain();
    idle_cycles(20);

    // Walking arrival, then the arrival that it holds in HASH
    void'(source.arrive(chain_keys[walk], source.fresh_handle(), CODE_ARR_MATCH));
    held_key = key_in_bucket(7'd17, 20'd7, 32'h0001_6000 + 16 * variant, 2'd1, 8'd94);
    item = source.make_item(arrival_header(held_key, source.fresh_handle()));
    item.gap = 4;
    item.expect_code = CODE_ARR_QUEUED;
    held_id = source.push_item(STREAM_ARRIVAL, item);

    // Second-message matches behind the relink
    first_id = source.push_after(STREAM_POST, post_packet(second_keys[0], source.fresh_handle()), held_id, walk - 2,
                                 CODE_POST_MATCH, second_handles[0]);
    item = source.make_item(post_packet(second_keys[1], source.fresh_handle()));
    item.gap = 2;
    item.expect_code = CODE_POST_MATCH;
    item.expect_partner = second_handles[1];
    second_id = source.push_item(STREAM_POST, item);
    drain();

    // A lone head match gives the latency without the conflict
    lone_id = source.post_receive(held_key, source.fresh_handle(), 0, 0, CODE_POST_MATCH);
    drain();
    lone_latency = board.post_result_cycles[lone_id] - accept_cycle_of[STREAM_POST][lone_id];
    first_latency = board.post_result_cycles[first_id] - accept_cycle_of[STREAM_POST][first_id];
    second_latency = board.post_result_cycles[second_id] - accept_cycle_of[STREAM_POST][second_id];
    $display("INFO post relink in UMQ bank 1, %s bucket (walk %0d): posts answered after %0d and %0d edges, a lone post after %0d",
             same_bucket ? "same" : "next", walk, first_latency, second_latency, lone_latency);
    expect_reached(first_latency == lone_latency + 1,
                   $sformatf("post behind a held arrival met one cycle of port conflict (walk %0d)", walk));
    expect_reached(accept_distance(STREAM_POST, first_id, STREAM_POST, second_id) == 4,
                   $sformatf("second post accepted four cycles behind the first (walk %0d)", walk));

    // Remaining entries taken out
    if (same_bucket) begin
      void'(source.post_receive(waiting_keys[0], source.fresh_handle(), 0, 0, CODE_POST_MATCH));
    end else begin
      for (int index = 0; index < 2; index++) begin
        void'(source.post_receive(waiting_keys[index], source.fresh_handle(), 0, 0, CODE_POST_MATCH));
      end
    end
    for (int index = 0; index < walk; index++) begin
      void'(source.arrive(chain_keys[index], source.fresh_handle(), CODE_ARR_MATCH));
    end
    drain();
  endtask

  // ==========================================================================
  // reset_idle: reset alone
  // ==========================================================================
  function automatic void expect_first_access(string label, int arrival_id, int post_id);
    if (accept_cycle_of[STREAM_ARRIVAL][arrival_id] != first_ready_cycle[STREAM_ARRIVAL]) begin
      board.error(cycle, $sformatf("%s: arrival held high was accepted at cycle %0d, ready first high at %0d",
                                   label, accept_cycle_of[STREAM_ARRIVAL][arrival_id],
                                   first_ready_cycle[STREAM_ARRIVAL]));
    end
    if (accept_cycle_of[STREAM_POST][post_id] != first_ready_cycle[STREAM_POST]) begin
      board.error(cycle, $sformatf("%s: post held high was accepted at cycle %0d, ready first high at %0d",
                                   label, accept_cycle_of[STREAM_POST][post_id],
                                   first_ready_cycle[STREAM_POST]));
    end
  endfunction

  task automatic test_reset_idle();
    logic [58:0] first_key;
    logic [58:0] second_key;
    logic [58:0] third_key;
    logic [58:0] fourth_key;
    int arrival_id;
    int post_id;
    int wildcard_id;

    // Power-on reset with both valids high through the init walk
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    first_key = key_in_bucket(7'd8, 20'd1, 32'h0000_8001, 2'd0, 8'd30);
    second_key = key_in_bucket(7'd8, 20'd2, 32'h0000_8002, 2'd1, 8'd31);
    arrival_id = source.arrive(first_key, source.fresh_handle(), CODE_ARR_QUEUED);
    post_id = source.post_receive(second_key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    drain();
    $display("INFO power-on init walk %0d cycles", init_cycles);
    expect_first_access("power-on reset", arrival_id, post_id);

    // State after reset
    source.read_entry_halves(QUEUE_UMQ, first_key, source.arrival_index(arrival_id));
    source.read_entry_halves(QUEUE_PRQ, second_key, source.post_index(post_id));
    void'(source.send_packet(read_bucket_packet(QUEUE_UMQ, 2'd0, 8'd30), CODE_CFG_DATA));
    void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd1, 8'd31), CODE_CFG_DATA));
    void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd0, 8'd30), CODE_CFG_DATA));
    void'(source.send_packet(read_bucket_packet(QUEUE_UMQ, 2'd3, 8'd255), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd0), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd8), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd127), CODE_CFG_DATA));
    for (int slot = 0; slot < SHADOW_DEPTH; slot++) begin
      void'(source.send_packet(read_shadow_packet(slot, 1), CODE_CFG_DATA));
    end
    drain();

    // Traffic to be cleared by the next reset
    void'(source.post_receive(first_key, source.fresh_handle(), 0, 0, CODE_POST_MATCH));
    void'(source.arrive(second_key, source.fresh_handle(), CODE_ARR_MATCH));
    third_key = key_in_bucket(7'd8, 20'd3, 32'h0000_8003, 2'd2, 8'd32);
    void'(source.post_receive(third_key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
    void'(source.arrive(key_in_bucket(7'd8, 20'd4, 32'h0000_8004, 2'd3, 8'd33), source.fresh_handle(), CODE_ARR_QUEUED));
    wildcard_id = source.post_receive(make_key(7'd9, 20'd0, 32'h0000_0009), source.fresh_handle(), 1, 0,
                               CODE_POST_WILD_QUEUED);
    void'(source.send_packet(set_comm_packet(7'd8, 0), CODE_CFG_DONE));
    void'(source.send_packet(write_seq_packet(48'd1000), CODE_CFG_DONE));
    drain();
    idle_cycles(20);

    // Reset alone, valids raised while it is low
    settle();
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    arrival_id = source.arrive(third_key, source.fresh_handle(), CODE_ARR_QUEUED);
    post_id = source.send_packet(read_comm_packet(7'd8), CODE_CFG_DATA);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    drain();
    $display("INFO second init walk %0d cycles", init_cycles);
    expect_first_access("reset alone", arrival_id, post_id);

    // Queues, shadow list, communicators and counters are cleared
    void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd2, 8'd32), CODE_CFG_DATA));
    void'(source.send_packet(read_bucket_packet(QUEUE_UMQ, 2'd3, 8'd33), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd9), CODE_CFG_DATA));
    source.read_shadow_halves(source.post_slot(wildcard_id));
    fourth_key = key_in_bucket(7'd8, 20'd5, 32'h0000_8005, 2'd0, 8'd34);
    post_id = source.post_receive(fourth_key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
    drain();
    source.read_entry_halves(QUEUE_PRQ, fourth_key, source.post_index(post_id));
    source.read_entry_halves(QUEUE_UMQ, third_key, source.arrival_index(arrival_id));
    void'(source.arrive(fourth_key, source.fresh_handle(), CODE_ARR_MATCH));
  endtask

  // ==========================================================================
  // reset_traffic: reset in mid-traffic with both valids held high
  // ==========================================================================
  task automatic test_reset_traffic();
    int tries;

    power_up();
    build_pool(7'd70, 4, 6, 20);
    random_config = 1;
    random_sequence_writes = 0;
    random_wildcard_permille = 30;
    random_max_gap = 0;
    random_fill_percent = 0;

    for (int round = 0; round < 4; round++) begin
      run_random(100 + 37 * round);
      if (round == 1) begin
        res_block = 150;
        run_random(6);
      end

      // Reset where both pipes transfer on the edge that samples it
      tries = 0;
      do begin
        top_up_random(1, 1);
        settle();
        tries++;
      end while (!(arr_valid && arr_ready === 1'b1 && post_valid && post_ready === 1'b1) && tries < 40);
      rst_n = 1'b0;
      repeat (round + 2) begin
        top_up_random(1, 1);
        settle();
      end
      rst_n = 1'b1;
      read_pool_state();
      wait_ready();
      $display("INFO reset %0d: init walk %0d cycles", round, init_cycles);
    end
    run_random(200);
    read_pool_state();
    drain();
    $display("INFO transfers discarded on reset edges: %0d arrivals, %0d posts", discarded[STREAM_ARRIVAL],
             discarded[STREAM_POST]);
    if (discarded[STREAM_ARRIVAL] == 0 || discarded[STREAM_POST] == 0) begin
      board.error(cycle, "no reset edge carried a transfer of both pipes");
    end
  endtask

  // ==========================================================================
  // wildcard: shadow list and drain barrier
  // ==========================================================================
  task automatic test_wildcard();
    logic [58:0] key;
    logic [11:0] first_wildcard;
    logic [11:0] second_wildcard;
    logic [11:0] third_wildcard;
    logic [11:0] receive;
    logic [11:0] wildcard_handles[$];
    int first_id;
    int wildcard_id;
    int second_id;
    int read_id;

    power_up();

    // Two arrivals in flight against two equal wildcards
    first_wildcard = source.fresh_handle();
    second_wildcard = source.fresh_handle();
    void'(source.post_receive(make_key(7'd10, 20'd0, 32'd5), first_wildcard, 1, 0, CODE_POST_WILD_QUEUED));
    void'(source.post_receive(make_key(7'd10, 20'd0, 32'd5), second_wildcard, 1, 0, CODE_POST_WILD_QUEUED));
    drain();
    void'(source.arrive(make_key(7'd10, 20'd1, 32'd5), source.fresh_handle(), CODE_ARR_MATCH_WILD, first_wildcard));
    void'(source.arrive(make_key(7'd10, 20'd2, 32'd5), source.fresh_handle(), CODE_ARR_MATCH_WILD, second_wildcard));
    first_id = source.arrive(make_key(7'd10, 20'd3, 32'd5), source.fresh_handle(), CODE_ARR_QUEUED);
    void'(source.push_after(STREAM_POST, read_comm_packet(7'd10), first_id, 0, CODE_CFG_DATA));
    drain();

    // Two arrivals against the only wildcard, then a read of its row
    first_wildcard = source.fresh_handle();
    void'(source.post_receive(make_key(7'd11, 20'd0, 32'd6), first_wildcard, 1, 0, CODE_POST_WILD_QUEUED));
    drain();
    void'(source.arrive(make_key(7'd11, 20'd1, 32'd6), source.fresh_handle(), CODE_ARR_MATCH_WILD, first_wildcard));
    first_id = source.arrive(make_key(7'd11, 20'd2, 32'd6), source.fresh_handle(), CODE_ARR_QUEUED);
    void'(source.push_after(STREAM_POST, read_comm_packet(7'd11), first_id, 0, CODE_CFG_DATA));
    drain();

    // Arrival in flight, wildcard, matching arrival
    key = key_in_bucket(7'd12, 20'd100, 32'h0000_1200, 2'd0, 8'd40);
    receive = source.fresh_handle();
    void'(source.post_receive(key, receive, 0, 0, CODE_POST_QUEUED));
    drain();
    first_wildcard = source.fresh_handle();
    first_id = source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH, receive);
    wildcard_id = source.push_after(STREAM_POST, post_packet(make_key(7'd12, 20'd7, 32'd0), first_wildcard, 0, 1),
                             first_id, 0, CODE_POST_WILD_QUEUED);
    second_id = source.push_after(STREAM_ARRIVAL, arrival_header(make_key(7'd12, 20'd7, 32'd9), source.fresh_handle()),
                           wildcard_id, 0, CODE_ARR_MATCH_WILD, first_wildcard);
    drain();
    report_distance("arrival then wildcard", STREAM_ARRIVAL, first_id, STREAM_POST, wildcard_id);
    report_distance("wildcard then matching arrival", STREAM_POST, wildcard_id, STREAM_ARRIVAL, second_id);

    // The same with an unmatched first arrival: the wildcard must count it
    first_id = source.arrive(make_key(7'd13, 20'd1, 32'd9), source.fresh_handle(), CODE_ARR_QUEUED);
    wildcard_id = source.push_after(STREAM_POST, post_packet(make_key(7'd13, 20'd7, 32'd0), source.fresh_handle(), 0, 1),
                             first_id, 0, CODE_POST_EXCEPTION);
    second_id = source.push_after(STREAM_ARRIVAL, arrival_header(make_key(7'd13, 20'd7, 32'd9), source.fresh_handle()),
                           wildcard_id, 0, CODE_ARR_EXCEPTION);
    drain();
    void'(source.enable_after_refusal(7'd13));
    void'(source.send_packet(remove_entry_packet(make_key(7'd13, 20'd1, 32'd9), QUEUE_UMQ,
                                          key_bank(make_key(7'd13, 20'd1, 32'd9)), source.arrival_index(first_id)),
                      CODE_CFG_DONE));
    first_wildcard = source.fresh_handle();
    wildcard_id = source.post_receive(make_key(7'd13, 20'd7, 32'd0), first_wildcard, 0, 1, CODE_POST_WILD_QUEUED);
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(make_key(7'd13, 20'd7, 32'd10), source.fresh_handle()),
                     wildcard_id, 0, CODE_ARR_MATCH_WILD, first_wildcard));
    drain();

    // Same-edge arrival and wildcard: the arrival is older
    source.push_pair(arrival_header(make_key(7'd14, 20'd1, 32'd3), source.fresh_handle()),
              post_packet(make_key(7'd14, 20'd0, 32'd3), source.fresh_handle(), 1, 0),
              CODE_ARR_QUEUED, CODE_POST_EXCEPTION, first_id, wildcard_id);
    void'(source.arrive(make_key(7'd14, 20'd2, 32'd3), source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();
    expect_pair("same-edge unmatched arrival and wildcard", first_id, wildcard_id);

    key = key_in_bucket(7'd15, 20'd1, 32'd3, 2'd2, 8'd41);
    receive = source.fresh_handle();
    void'(source.post_receive(key, receive, 0, 0, CODE_POST_QUEUED));
    drain();
    first_wildcard = source.fresh_handle();
    source.push_pair(arrival_header(key, source.fresh_handle()), post_packet(make_key(7'd15, 20'd0, 32'd3), first_wildcard, 1, 0),
              CODE_ARR_MATCH, CODE_POST_WILD_QUEUED, first_id, wildcard_id);
    void'(source.arrive(make_key(7'd15, 20'd9, 32'd3), source.fresh_handle(), CODE_ARR_MATCH_WILD, first_wildcard));
    drain();
    expect_pair("same-edge matched arrival and wildcard", first_id, wildcard_id);

    // Arrival, wildcard, head-matching arrival of one communicator
    head_match_behind_wildcard(7'd17, 0, 0);

    // Oldest receive wins, exact first
    key = key_in_bucket(7'd18, 20'd4, 32'd44, 2'd3, 8'd42);
    receive = source.fresh_handle();
    first_wildcard = source.fresh_handle();
    void'(source.post_receive(key, receive, 0, 0, CODE_POST_QUEUED));
    void'(source.post_receive(make_key(7'd18, 20'd0, key_tag(key)), first_wildcard, 1, 0, CODE_POST_WILD_QUEUED));
    drain();
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH, receive));
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH_WILD, first_wildcard));
    drain();

    // Oldest receive wins, wildcard first
    key = key_in_bucket(7'd19, 20'd4, 32'd44, 2'd3, 8'd43);
    receive = source.fresh_handle();
    first_wildcard = source.fresh_handle();
    void'(source.post_receive(make_key(7'd19, 20'd4, 32'd0), first_wildcard, 0, 1, CODE_POST_WILD_QUEUED));
    void'(source.post_receive(key, receive, 0, 0, CODE_POST_QUEUED));
    drain();
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH_WILD, first_wildcard));
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH, receive));
    drain();

    // Three wildcard forms, oldest first
    first_wildcard = source.fresh_handle();
    second_wildcard = source.fresh_handle();
    third_wildcard = source.fresh_handle();
    void'(source.post_receive(make_key(7'd20, 20'd0, 32'd1), first_wildcard, 1, 0, CODE_POST_WILD_QUEUED));
    void'(source.post_receive(make_key(7'd20, 20'd2, 32'd0), second_wildcard, 0, 1, CODE_POST_WILD_QUEUED));
    void'(source.post_receive(make_key(7'd20, 20'd0, 32'd0), third_wildcard, 1, 1, CODE_POST_WILD_QUEUED));
    drain();
    void'(source.arrive(make_key(7'd20, 20'd2, 32'd1), source.fresh_handle(), CODE_ARR_MATCH_WILD, first_wildcard));
    void'(source.arrive(make_key(7'd20, 20'd2, 32'd1), source.fresh_handle(), CODE_ARR_MATCH_WILD, second_wildcard));
    void'(source.arrive(make_key(7'd20, 20'd3, 32'd1), source.fresh_handle(), CODE_ARR_MATCH_WILD, third_wildcard));
    void'(source.arrive(make_key(7'd20, 20'd3, 32'd1), source.fresh_handle(), CODE_ARR_QUEUED));
    drain();

    // Exact receive between two wildcards
    key = key_in_bucket(7'd21, 20'd5, 32'd1, 2'd1, 8'd44);
    first_wildcard = source.fresh_handle();
    receive = source.fresh_handle();
    second_wildcard = source.fresh_handle();
    void'(source.post_receive(make_key(7'd21, 20'd0, key_tag(key)), first_wildcard, 1, 0, CODE_POST_WILD_QUEUED));
    void'(source.post_receive(key, receive, 0, 0, CODE_POST_QUEUED));
    void'(source.post_receive(make_key(7'd21, 20'd5, 32'd0), second_wildcard, 0, 1, CODE_POST_WILD_QUEUED));
    drain();
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH_WILD, first_wildcard));
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH, receive));
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH_WILD, second_wildcard));
    drain();

    // Other communicator and other tag do not match
    first_wildcard = source.fresh_handle();
    void'(source.post_receive(make_key(7'd23, 20'd0, 32'd77), first_wildcard, 1, 0, CODE_POST_WILD_QUEUED));
    drain();
    void'(source.arrive(make_key(7'd24, 20'd0, 32'd77), source.fresh_handle(), CODE_ARR_QUEUED));
    void'(source.arrive(make_key(7'd23, 20'd0, 32'd78), source.fresh_handle(), CODE_ARR_QUEUED));
    void'(source.arrive(make_key(7'd23, 20'd6, 32'd77), source.fresh_handle(), CODE_ARR_MATCH_WILD, first_wildcard));
    drain();

    // Pending flag read right after insertion and after the match
    first_wildcard = source.fresh_handle();
    wildcard_id = source.post_receive(make_key(7'd25, 20'd0, 32'd8), first_wildcard, 1, 0, CODE_POST_WILD_QUEUED);
    void'(source.send_packet(read_comm_packet(7'd25), CODE_CFG_DATA));
    first_id = source.push_after(STREAM_ARRIVAL, arrival_header(make_key(7'd25, 20'd1, 32'd8), source.fresh_handle()),
                          wildcard_id, 0, CODE_ARR_MATCH_WILD, first_wildcard);
    void'(source.push_after(STREAM_POST, read_comm_packet(7'd25), first_id, 0, CODE_CFG_DATA));
    drain();

    // Wildcards inserted while arrivals take earlier ones
    wildcard_handles.delete();
    for (int index = 0; index < 6; index++) begin
      wildcard_handles.push_back(source.fresh_handle());
      wildcard_id = source.post_receive(make_key(7'd26, 20'd0, 32'd100 + index), wildcard_handles[index], 1, 0,
                                 CODE_POST_WILD_QUEUED);
      if (index == 2) begin
        read_id = wildcard_id;
      end
    end
    first_id = source.push_after(STREAM_ARRIVAL, arrival_header(make_key(7'd26, 20'd1, 32'd100), source.fresh_handle()),
                          read_id, 0, CODE_ARR_MATCH_WILD, wildcard_handles[0]);
    for (int index = 1; index < 6; index++) begin
      void'(source.arrive(make_key(7'd26, 20'd1, 32'd100 + index), source.fresh_handle(), CODE_ARR_MATCH_WILD,
                   wildcard_handles[index]));
    end
    drain();

    // Every slot at the end
    for (int slot = 0; slot < SHADOW_DEPTH; slot++) begin
      source.read_shadow_halves(slot);
    end
    void'(source.send_packet(read_comm_packet(7'd17), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd26), CODE_CFG_DATA));

    // Shadow list churn
    shadow_churn(7'd27, 40);

    // Slots freed by an older arrival of the wildcard's communicator
    slot_freed_by_older_arrival();

    // Wildcards by sequence number, not by insertion
    wildcards_by_sequence();

    // Wildcards whose numbers have no oldest
    wildcards_without_oldest();
  endtask

  // --------------------------------------------------------------------------
  // Slot freed under a wildcard
  // --------------------------------------------------------------------------
  localparam logic [6:0] FREEING_COMM = 7'd50;

  // Twelve any_tag wildcards of communicator 50, one source each
  function automatic void fill_shadow_by_source(ref int sources[SHADOW_DEPTH]);
    for (int index = 0; index < SHADOW_DEPTH; index++) begin
      sources[index] = index + 1;
      void'(source.post_receive(make_key(FREEING_COMM, 20'(sources[index]), 32'h0005_0000), source.fresh_handle(),
                                0, 1, CODE_POST_WILD_QUEUED));
    end
  endfunction

  // The slot that an arrival took must be the one that the wildcard after it got
  function automatic void expect_slot_reused(string label, int arrival_id, int wildcard_id);
    logic [95:0] taken;
    logic [95:0] inserted;
    taken = source.arrival_result(arrival_id);
    inserted = source.post_result(wildcard_id);
    if (inserted[3:0] != CODE_POST_WILD_QUEUED || inserted[91:87] != taken[91:87]) begin
      board.error(cycle, $sformatf("%s: arrival freed slot %0d, wildcard gave %s", label, taken[91:87],
                                   describe_result(inserted)));
    end
  endfunction

  // An arrival frees a slot of a full list and a wildcard of its
  // communicator follows, on the same edge with res_ready high, then 2 to
  // 16 cycles later behind four arrival results that res_ready holds back.
  // Each round starts from reset.
  task automatic slot_freed_by_older_arrival();
    int sources[SHADOW_DEPTH];
    int delays[$] = '{0, 2, 4, 6, 8, 10, 14};
    int arrival_id;
    int wildcard_id;

    board.mark();
    clean_start();
    fill_shadow_by_source(sources);
    drain();

    // Same edge
    source.push_pair(arrival_header(make_key(FREEING_COMM, 20'(sources[3]), 32'h0005_7777), source.fresh_handle()),
                     post_packet(make_key(FREEING_COMM, 20'd0, 32'h0005_1000), source.fresh_handle(), 1, 0),
                     CODE_ARR_MATCH_WILD, CODE_POST_WILD_QUEUED, arrival_id, wildcard_id);
    void'(source.send_packet(read_comm_packet(FREEING_COMM), CODE_CFG_DATA));
    drain();
    expect_pair("freed slot on the same edge", arrival_id, wildcard_id);
    expect_slot_reused("freed slot on the same edge", arrival_id, wildcard_id);

    // Later, behind held arrival results
    foreach (delays[round]) begin
      clean_start();
      fill_shadow_by_source(sources);
      drain();
      res_hold = 1;
      for (int index = 0; index < 4; index++) begin
        void'(source.arrive(key_in_bucket(7'd51, 20'(16 * round + index), 32'h0005_1100, 2'(index), 8'd70 + 8'(round)),
                            source.fresh_handle(), CODE_ARR_QUEUED));
      end
      arrival_id = source.arrive(make_key(FREEING_COMM, 20'(sources[round]), 32'h0005_7777), source.fresh_handle(),
                                 CODE_ARR_MATCH_WILD);
      wildcard_id = source.push_after(STREAM_POST, post_packet(make_key(FREEING_COMM, 20'd0, 32'h0005_1001 + round),
                                                               source.fresh_handle(), 1, 0),
                                      arrival_id, delays[round], CODE_POST_WILD_QUEUED);
      wait_accepted(STREAM_POST, wildcard_id);
      idle_cycles(24);
      res_hold = 0;
      void'(source.send_packet(read_comm_packet(FREEING_COMM), CODE_CFG_DATA));
      drain();
      report_distance($sformatf("freed slot, round %0d", round), STREAM_ARRIVAL, arrival_id, STREAM_POST, wildcard_id);
      expect_slot_reused($sformatf("freed slot %0d cycles later", delays[round]), arrival_id, wildcard_id);
    end
    case_verdict("slot_freed_by_older_arrival");
  endtask

  // --------------------------------------------------------------------------
  // Wildcard order
  // --------------------------------------------------------------------------
  // Wildcard of tag 52000 that takes the given post sequence number
  function automatic int numbered_wildcard(logic [6:0] comm, logic [47:0] number, logic [11:0] handle);
    void'(source.send_packet(write_seq_packet(number), CODE_CFG_DONE));
    return source.post_receive(make_key(comm, 20'd0, 32'h0005_2000), handle, 1, 0, CODE_POST_WILD_QUEUED);
  endfunction

  // W1 takes number 5000 and W2, inserted after it, 4000, so an arrival
  // that both match takes W2. Then each round from reset holds W1 and
  // inserts W2 while an arrival accepted 2 to 10 cycles after it decides,
  // so that some round decides in the cycle of the insert.
  task automatic wildcards_by_sequence();
    logic [6:0] comm;
    logic [11:0] first_handle;
    logic [11:0] second_handle;
    logic [95:0] word;
    int wildcard_id;
    int arrival_id;

    board.mark();
    clean_start();
    comm = 7'd52;
    first_handle = source.fresh_handle();
    second_handle = source.fresh_handle();
    void'(numbered_wildcard(comm, 48'd5000, first_handle));
    wildcard_id = numbered_wildcard(comm, 48'd4000, second_handle);
    drain();
    arrival_id = source.arrive(make_key(comm, 20'd7, 32'h0005_2000), source.fresh_handle(), CODE_ARR_MATCH_WILD,
                               second_handle);
    drain();
    word = source.arrival_result(arrival_id);
    if (word[91:87] != source.post_slot(wildcard_id) || word[86:75] != second_handle) begin
      board.error(cycle, $sformatf("wildcard order: arrival gave %s, expected slot %0d partner %0h",
                                   describe_result(word), source.post_slot(wildcard_id), second_handle));
    end

    // Older number inserted while the arrival decides
    for (int delay = 1; delay <= 8; delay++) begin
      clean_start();
      void'(numbered_wildcard(comm, 48'd5000, first_handle));
      drain();
      second_handle = source.fresh_handle();
      wildcard_id = numbered_wildcard(comm, 48'd4000, second_handle);
      arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(make_key(comm, 20'd8 + delay, 32'h0005_2000),
                                                                    source.fresh_handle()),
                                     wildcard_id, delay, CODE_ARR_MATCH_WILD, second_handle);
      drain();
      report_distance($sformatf("wildcard order, delay %0d", delay), STREAM_POST, wildcard_id, STREAM_ARRIVAL,
                      arrival_id);
    end
    void'(source.send_packet(read_comm_packet(comm), CODE_CFG_DATA));
    source.read_shadow_halves(source.post_slot(wildcard_id));
    drain();
    case_verdict("wildcards_by_sequence");
  endtask

  // Which of the wildcards an arrival took, by partner and slot, or -1
  function automatic int wildcard_taken(int arrival_id, logic [11:0] handles[3], int wildcard_ids[3]);
    logic [95:0] word;
    word = source.arrival_result(arrival_id);
    foreach (handles[index]) begin
      if (word[3:0] == CODE_ARR_MATCH_WILD && word[86:75] == handles[index]
          && word[91:87] == source.post_slot(wildcard_ids[index])) begin
        return index;
      end
    end
    board.error(cycle, $sformatf("wildcards without an oldest: arrival gave %s, none of the three",
                                 describe_result(word)));
    return -1;
  endfunction

  // Three wildcards of communicator 53 a third of the 2^48 circle apart, so
  // that each is older than the next and the last is older than the first.
  // The first arrival may take any one of them, and the two left must still
  // be held and go to the next two arrivals. Each round starts from reset and
  // turns the numbers one place against the insertion order. Wildcards of
  // communicator 54 hold the low slots in rounds 1 and 2 and are removed
  // between the inserts, so that the slot order need not follow the
  // insertion order either.
  task automatic wildcards_without_oldest();
    localparam logic [6:0] COMM = 7'd53;
    localparam logic [47:0] THIRD = 48'h5555_5555_5555;
    logic [11:0] handles[3];
    int wildcard_ids[3];
    int read_ids[3];
    int arrival_ids[3];
    int taken[3];
    int dummy_ids[$];
    logic [95:0] word;

    board.mark();
    for (int round = 0; round < 3; round++) begin
      clean_start();
      dummy_ids.delete();
      repeat (round) begin
        dummy_ids.push_back(source.post_receive(make_key(7'd54, 20'd0, 32'h0005_4000), source.fresh_handle(), 1, 0,
                                                CODE_POST_WILD_QUEUED));
      end
      foreach (handles[index]) begin
        if (index > 0 && dummy_ids.size() > 0) begin
          drain();
          void'(source.send_packet(remove_shadow_packet(source.post_slot(dummy_ids.pop_back())), CODE_CFG_DONE));
        end
        handles[index] = source.fresh_handle();
        wildcard_ids[index] = numbered_wildcard(COMM, 48'h1000 + THIRD * 48'((index + round) % 3), handles[index]);
      end
      drain();

      // First arrival takes any one
      arrival_ids[0] = source.arrive(make_key(COMM, 20'd60 + round, 32'h0005_2000), source.fresh_handle(),
                                     CODE_ARR_MATCH_WILD);
      drain();
      taken[0] = wildcard_taken(arrival_ids[0], handles, wildcard_ids);
      $display("INFO wildcards without an oldest, round %0d: the first arrival took wildcard %0d", round, taken[0]);

      // The other two still held
      foreach (wildcard_ids[index]) begin
        void'(source.send_packet(read_shadow_packet(source.post_slot(wildcard_ids[index]), 0), CODE_CFG_DATA));
        read_ids[index] = source.send_packet(read_shadow_packet(source.post_slot(wildcard_ids[index]), 1),
                                             CODE_CFG_DATA);
      end
      drain();
      foreach (read_ids[index]) begin
        word = source.post_result(read_ids[index]);
        if (word[61] != (index != taken[0]) || index != taken[0] && word[58:47] != handles[index]) begin
          board.error(cycle, $sformatf("wildcards without an oldest: slot of wildcard %0d reads %s after %0d was taken",
                                       index, describe_result(word), taken[0]));
        end
      end

      // Next two arrivals take the rest
      for (int step = 1; step < 3; step++) begin
        arrival_ids[step] = source.arrive(make_key(COMM, 20'd70 + step, 32'h0005_2000), source.fresh_handle(),
                                          CODE_ARR_MATCH_WILD);
      end
      void'(source.send_packet(read_comm_packet(COMM), CODE_CFG_DATA));
      drain();
      for (int step = 1; step < 3; step++) begin
        taken[step] = wildcard_taken(arrival_ids[step], handles, wildcard_ids);
      end
      if (taken[0] == taken[1] || taken[0] == taken[2] || taken[1] == taken[2]) begin
        board.error(cycle, $sformatf("wildcards without an oldest: arrivals took wildcards %0d, %0d and %0d",
                                     taken[0], taken[1], taken[2]));
      end
    end
    case_verdict("wildcards_without_oldest");
  endtask

  // Slot of the oldest wildcard of a communicator, or -1
  function automatic int oldest_slot(logic [6:0] comm);
    foreach (board.model.wildcards[position]) begin
      if (board.model.wildcards[position].key[6:0] == comm) begin
        return board.model.wildcards[position].slot;
      end
    end
    return -1;
  endfunction

  function automatic int live_wildcards(logic [6:0] comm);
    int count;
    count = 0;
    foreach (board.model.wildcards[position]) begin
      count += board.model.wildcards[position].key[6:0] == comm;
    end
    return count;
  endfunction

  // Removals and refills leave slot ages apart from slot numbers. Every
  // arrival matches every wildcard of the communicator, and no round sends
  // more arrivals and removals than it has wildcards, so none stays unexpected.
  task automatic shadow_churn(logic [6:0] comm, int rounds);
    stimulus_t item;
    int live;
    int arrivals;
    int removals;
    int remove_id;
    int arrival_id;
    int slot;

    drain();
    for (int slot_index = 0; slot_index < SHADOW_DEPTH; slot_index++) begin
      void'(source.send_packet(remove_shadow_packet(slot_index)));
    end

    for (int round = 0; round < rounds; round++) begin
      // Refill
      drain();
      repeat (SHADOW_DEPTH - board.model.wildcards.size()) begin
        void'(source.post_receive(make_key(comm, $urandom_range(15), $urandom), source.fresh_handle(), 1, 1,
                                  CODE_POST_WILD_QUEUED));
      end
      drain();
      live = live_wildcards(comm);

      // Oldest removed, matching arrival right behind
      slot = oldest_slot(comm);
      remove_id = source.send_packet(remove_shadow_packet(slot), CODE_CFG_DONE);
      item = source.make_item(arrival_header(make_key(comm, $urandom_range(15), $urandom), source.fresh_handle()));
      item.after_other = remove_id;
      item.after_delay = $urandom_range(3);
      item.expect_code = CODE_ARR_MATCH_WILD;
      arrival_id = source.push_item(STREAM_ARRIVAL, item);
      live -= 2;

      // Back-to-back arrivals with removals of random slots among them
      removals = $urandom_range(live < 3 ? live : 3);
      arrivals = $urandom_range(live - removals);
      for (int index = 0; index < arrivals; index++) begin
        arrival_id = source.arrive(make_key(comm, $urandom_range(15), $urandom), source.fresh_handle(),
                                   CODE_ARR_MATCH_WILD);
        if (index < removals) begin
          void'(source.push_after(STREAM_POST, remove_shadow_packet($urandom_range(SHADOW_DEPTH - 1)),
                                  arrival_id, $urandom_range(2)));
        end
      end
      for (int index = arrivals; index < removals; index++) begin
        void'(source.send_packet(remove_shadow_packet($urandom_range(SHADOW_DEPTH - 1))));
      end
    end

    drain();
    for (int slot_index = 0; slot_index < SHADOW_DEPTH; slot_index++) begin
      source.read_shadow_halves(slot_index);
    end
    void'(source.send_packet(read_comm_packet(comm), CODE_CFG_DATA));
  endtask

  // ==========================================================================
  // exceptions: every cause and the return to hardware matching
  // ==========================================================================
  // Parity faults come from the macro models: every bucket word read at the
  // flipped bucket index and every entry read with the flipped handle
  task automatic parity_faults();
    logic [58:0] key;
    stimulus_t item;
    int post_id;

    if (source.parity_bucket < 0 || source.parity_handle < 0) begin
      board.error(cycle, "exceptions run needs +parity_flip_bucket and +parity_flip_handle");
      return;
    end

    // Bucket word
    item = source.make_item(arrival_header(key_in_bucket(7'd90, 20'd1, 32'h0009_0001, 2'd0, source.parity_bucket),
                                    source.fresh_handle()));
    item.parity_fault = 1;
    item.expect_code = CODE_ARR_EXCEPTION;
    void'(source.push_item(STREAM_ARRIVAL, item));
    item = source.make_item(post_packet(key_in_bucket(7'd91, 20'd1, 32'h0009_1001, 2'd1, source.parity_bucket),
                                 source.fresh_handle()));
    item.parity_fault = 1;
    item.expect_code = CODE_POST_EXCEPTION;
    void'(source.push_item(STREAM_POST, item));
    void'(source.send_packet(read_comm_packet(7'd90), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd91), CODE_CFG_DATA));
    drain();

    // Entry, read once the write buffer has drained. It stays in its bucket,
    // which the rest of the run leaves alone.
    key = key_in_bucket(7'd92, 20'd1, 32'h0009_2001, 2'd2, 8'd230);
    post_id = source.post_receive(key, source.parity_handle, 0, 0, CODE_POST_QUEUED);
    for (int index = 0; index < 40; index++) begin
      void'(source.post_receive(key_in_bucket(7'd93, index, 32'h0009_3000 + index, 2'd2, 8'd100 + index), source.fresh_handle(),
                         0, 0, CODE_POST_QUEUED));
    end
    drain();
    for (int index = 0; index < 40; index++) begin
      void'(source.arrive(key_in_bucket(7'd93, index, 32'h0009_3000 + index, 2'd2, 8'd100 + index), source.fresh_handle(),
                   CODE_ARR_MATCH));
    end
    drain();
    idle_cycles(50);
    item = source.make_item(arrival_header(key, source.fresh_handle()));
    item.parity_fault = 1;
    item.expect_code = CODE_ARR_EXCEPTION;
    void'(source.push_item(STREAM_ARRIVAL, item));
    source.parity_entry_bucket = key_hash(key);
    void'(source.send_packet(read_comm_packet(7'd92), CODE_CFG_DATA));
    drain();
    void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd2, 8'd230), CODE_CFG_DATA));
    for (int comm = 90; comm < 93; comm++) begin
      void'(source.send_packet(set_comm_packet(comm, 1), CODE_CFG_DONE));
    end
    drain();
  endtask

  task automatic test_exceptions();
    logic [58:0] key;
    logic [58:0] message_key;
    logic [11:0] handle;
    logic [127:0] data;
    int message_id;
    int wildcard_id;
    int arrival_id;
    int post_id;
    int first_id;
    int fill_ids[$];
    logic [58:0] fill_keys[$];
    int fill_count;
    int last_id;

    power_up();
    parity_faults();
    parity_head_linked(QUEUE_PRQ, 2'd1, 8'd150, 7'd110);
    parity_head_linked(QUEUE_UMQ, 2'd1, 8'd151, 7'd116);

    // Wildcard with an unexpected message
    message_key = make_key(7'd30, 20'd1, 32'd9);
    message_id = source.arrive(message_key, source.fresh_handle(), CODE_ARR_QUEUED);
    drain();
    wildcard_id = source.post_receive(make_key(7'd30, 20'd0, 32'd9), source.fresh_handle(), 1, 0, CODE_POST_EXCEPTION);
    arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(make_key(7'd30, 20'd2, 32'd9), source.fresh_handle()),
                            wildcard_id, 0, CODE_ARR_EXCEPTION);
    void'(source.push_after(STREAM_POST, post_packet(make_key(7'd30, 20'd2, 32'd9), source.fresh_handle()), arrival_id, 0,
                     CODE_POST_EXCEPTION));
    void'(source.send_packet(read_comm_packet(7'd30), CODE_CFG_DATA));
    drain();

    // Firmware removal and enable
    void'(source.send_packet(remove_entry_packet(message_key, QUEUE_UMQ, key_bank(message_key),
                                          source.arrival_index(message_id)), CODE_CFG_DONE));
    void'(source.enable_after_refusal(7'd30));
    void'(source.send_packet(read_comm_packet(7'd30), CODE_CFG_DATA));
    handle = source.fresh_handle();
    wildcard_id = source.post_receive(make_key(7'd30, 20'd0, 32'd9), handle, 1, 0, CODE_POST_WILD_QUEUED);
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(make_key(7'd30, 20'd4, 32'd9), source.fresh_handle()),
                     wildcard_id, 0, CODE_ARR_MATCH_WILD, handle));
    drain();

    // Shadow list full, and wildcards beyond its depth
    fill_ids.delete();
    for (int index = 0; index < SHADOW_DEPTH; index++) begin
      fill_ids.push_back(source.post_receive(make_key(7'd31 + index, 20'd1, 32'd0), source.fresh_handle(), 0, 1,
                                      CODE_POST_WILD_QUEUED));
    end
    drain();
    for (int index = 0; index < 4; index++) begin
      void'(source.post_receive(make_key(7'd60 + index, 20'd1, 32'd0), source.fresh_handle(), 0, 1, CODE_POST_EXCEPTION));
    end
    last_id = source.post_receive(make_key(7'd31, 20'd0, 32'd3), source.fresh_handle(), 1, 0, CODE_POST_EXCEPTION);
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(make_key(7'd31, 20'd1, 32'd5), source.fresh_handle()), last_id, 0,
                     CODE_ARR_EXCEPTION));
    drain();
    last_id = source.enable_after_refusal(7'd31);
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(make_key(7'd31, 20'd1, 32'd5), source.fresh_handle()), last_id, 0,
                     CODE_ARR_MATCH_WILD));
    drain();
    void'(source.send_packet(set_comm_packet(7'd60, 1), CODE_CFG_DONE));
    void'(source.post_receive(make_key(7'd60, 20'd1, 32'd0), source.fresh_handle(), 0, 1, CODE_POST_WILD_QUEUED));
    void'(source.post_receive(make_key(7'd64, 20'd1, 32'd0), source.fresh_handle(), 0, 1, CODE_POST_EXCEPTION));
    drain();
    for (int slot = 0; slot < SHADOW_DEPTH; slot++) begin
      void'(source.send_packet(remove_shadow_packet(slot), CODE_CFG_DONE));
    end
    void'(source.send_packet(read_comm_packet(7'd32), CODE_CFG_DATA));
    drain();

    // Unknown opcodes
    for (int opcode = 9; opcode < 16; opcode++) begin
      data = post_packet(make_key(7'd40 + opcode, 20'd3, 32'd3), source.fresh_handle(), opcode % 2, opcode / 8);
      data[127:124] = opcode;
      data[100:90] = 11'h5a5;
      void'(source.send_packet(data, CODE_POST_EXCEPTION));
    end
    void'(source.send_packet(read_comm_packet(7'd49), CODE_CFG_DATA));
    drain();
    void'(source.arrive(make_key(7'd49, 20'd3, 32'd3), source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();
    void'(source.enable_after_refusal(7'd49));
    drain();
    void'(source.arrive(make_key(7'd49, 20'd3, 32'd3), source.fresh_handle(), CODE_ARR_QUEUED));
    drain();

    // Disabled by SET_COMM: posts still take sequence numbers
    void'(source.send_packet(set_comm_packet(7'd70, 0), CODE_CFG_DONE));
    drain();
    void'(source.arrive(make_key(7'd70, 20'd1, 32'd1), source.fresh_handle(), CODE_ARR_EXCEPTION));
    void'(source.post_receive(make_key(7'd70, 20'd1, 32'd1), source.fresh_handle(), 0, 0, CODE_POST_EXCEPTION));
    void'(source.post_receive(make_key(7'd70, 20'd0, 32'd1), source.fresh_handle(), 1, 0, CODE_POST_EXCEPTION));
    void'(source.enable_after_refusal(7'd70));
    key = key_in_bucket(7'd70, 20'd1, 32'd1, 2'd0, 8'd3);
    post_id = source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
    drain();
    source.read_entry_halves(QUEUE_PRQ, key, source.post_index(post_id));
    drain();

    // PRQ bank full once the block is idle
    fill_keys.delete();
    fill_ids.delete();
    fill_count = board.model.free_entries(QUEUE_PRQ, 3);
    for (int index = 0; index < fill_count; index++) begin
      fill_keys.push_back(key_in_bucket(7'd80, index, 32'h0008_0000 + index, 2'd3, index % 200));
      fill_ids.push_back(source.post_receive(fill_keys[index], source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
    end
    drain();
    idle_cycles(20);
    void'(source.post_receive(key_in_bucket(7'd81, 20'd0, 32'h0008_1000, 2'd3, 8'd7), source.fresh_handle(), 0, 0,
                       CODE_POST_EXCEPTION));
    void'(source.post_receive(key_in_bucket(7'd81, 20'd1, 32'h0008_1001, 2'd0, 8'd7), source.fresh_handle(), 0, 0,
                       CODE_POST_EXCEPTION));
    void'(source.post_receive(key_in_bucket(7'd82, 20'd0, 32'h0008_2000, 2'd3, 8'd8), source.fresh_handle(), 0, 0,
                       CODE_POST_EXCEPTION));
    void'(source.arrive(key_in_bucket(7'd83, 20'd0, 32'h0008_3000, 2'd3, 8'd9), source.fresh_handle(), CODE_ARR_QUEUED));
    drain();
    void'(source.arrive(fill_keys[100], source.fresh_handle(), CODE_ARR_MATCH));
    drain();
    idle_cycles(20);
    void'(source.post_receive(key_in_bucket(7'd84, 20'd0, 32'h0008_4000, 2'd3, 8'd200), source.fresh_handle(), 0, 0,
                       CODE_POST_QUEUED));
    drain();

    // UMQ bank full: a bank-full arrival is not overtaken by its flow
    fill_keys.delete();
    fill_ids.delete();
    fill_count = board.model.free_entries(QUEUE_UMQ, 2);
    for (int index = 0; index < fill_count; index++) begin
      fill_keys.push_back(key_in_bucket(7'd85, index, 32'h0008_5000 + index, 2'd2, index % 200));
      fill_ids.push_back(source.arrive(fill_keys[index], source.fresh_handle(), CODE_ARR_QUEUED));
    end
    drain();
    idle_cycles(20);
    key = key_in_bucket(7'd86, 20'd1, 32'h0008_6000, 2'd2, 8'd50);
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_EXCEPTION));
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_EXCEPTION));
    void'(source.arrive(key_in_bucket(7'd87, 20'd1, 32'h0008_7000, 2'd2, 8'd51), source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();
    void'(source.send_packet(remove_entry_packet(fill_keys[17], QUEUE_UMQ, 2'd2, source.arrival_index(fill_ids[17])),
                      CODE_CFG_DONE));
    void'(source.enable_after_refusal(7'd86));
    void'(source.send_packet(read_comm_packet(7'd85), CODE_CFG_DATA));
    drain();
    idle_cycles(20);
    arrival_id = source.arrive(key, source.fresh_handle(), CODE_ARR_QUEUED);
    void'(source.arrive(key_in_bucket(7'd88, 20'd1, 32'h0008_8000, 2'd2, 8'd52), source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();
    void'(source.send_packet(read_comm_packet(7'd86), CODE_CFG_DATA));
    void'(source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_MATCH));
    void'(source.post_receive(fill_keys[200], source.fresh_handle(), 0, 0, CODE_POST_MATCH));
    drain();

    // Release by a walking post, full UMQ bank
    same_bucket_release(QUEUE_UMQ, 2'd0, 8'd60, 7'd96, 7'd89);

    // Release by a walking arrival, full PRQ bank
    same_bucket_release(QUEUE_PRQ, 2'd1, 8'd70, 7'd97, 7'd90);

    // Parity fault found by the walk of a post
    walk_parity_fault();

    // Head match past a walking post that ends as PARITY
    head_match_past_faulty_walk();
  endtask

  // Forty messages queued and taken in buckets 100 to 139 of one bank push
  // its earlier words out of the entry write buffer, so that they are read
  // from the store with their parity
  task automatic flush_write_buffer(logic [1:0] bank, logic [6:0] comm, logic [31:0] tag_base);
    logic [58:0] key;

    for (int index = 0; index < 40; index++) begin
      key = key_in_bucket(comm, index, tag_base + index, bank, 8'd100 + index);
      void'(source.arrive(key, source.fresh_handle(), CODE_ARR_QUEUED));
    end
    drain();
    for (int index = 0; index < 40; index++) begin
      key = key_in_bucket(comm, index, tag_base + index, bank, 8'd100 + index);
      void'(source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_MATCH));
    end
    drain();
    idle_cycles(50);
  endtask

  // The faulty entry is the third and last of its chain, so a post or removal
  // reads it in its walk and not as a head or second word. It is left in its
  // bucket.
  task automatic walk_parity_fault();
    logic [58:0] key;
    logic [58:0] faulty_key;
    int faulty_id;

    for (int index = 0; index < 3; index++) begin
      key = key_in_bucket(7'd98, index, 32'h0009_8000 + index, 2'd3, 8'd232);
      faulty_id = source.arrive(key, index == 2 ? 12'(source.parity_handle) : source.fresh_handle(),
                                CODE_ARR_QUEUED);
    end
    faulty_key = key;
    drain();

    flush_write_buffer(2'd3, 7'd99, 32'h0009_9000);

    faulty_packet(post_packet(key_in_bucket(7'd98, 20'd9, 32'h0009_8009, 2'd3, 8'd232), source.fresh_handle()));
    faulty_packet(remove_entry_packet(faulty_key, QUEUE_UMQ, 2'd3, source.arrival_index(faulty_id)));
  endtask

  // Six messages of communicator 102 in UMQ bucket 240 of bank 0, the fourth
  // with the faulty handle, and a receive at a PRQ head of bank 1. A POST
  // into the UMQ bucket walks the chain from edge 0 and the head match comes
  // on edge 2. The latency bound leaves the arrival no time to wait for the
  // walk, so it must pass the POST and keep its match while the POST ends as
  // PARITY and disables the communicator.
  task automatic head_match_past_faulty_walk();
    localparam logic [6:0] COMM = 7'd102;
    localparam int FAULTY_DEPTH = 4;
    logic [58:0] key;
    logic [58:0] head_key;
    logic [11:0] receive;
    logic [95:0] word;
    stimulus_t item;
    int post_id;
    int arrival_id;
    int read_id;
    longint latency;

    board.mark();
    clean_start();

    // Chain with the faulty entry and the receive
    for (int depth = 1; depth <= 6; depth++) begin
      key = key_in_bucket(COMM, 20'(depth), 32'h000a_2000 + depth, 2'd0, 8'd240);
      void'(source.arrive(key, depth == FAULTY_DEPTH ? 12'(source.parity_handle) : source.fresh_handle(),
                          CODE_ARR_QUEUED));
    end
    head_key = key_in_bucket(COMM, 20'd20, 32'h000a_2020, 2'd1, 8'd240);
    receive = source.fresh_handle();
    void'(source.post_receive(head_key, receive, 0, 0, CODE_POST_QUEUED));
    drain();

    flush_write_buffer(2'd0, 7'd103, 32'h000a_3000);

    // Walking post and the head match behind it
    item = source.make_item(post_packet(key_in_bucket(COMM, 20'd30, 32'h000a_2030, 2'd0, 8'd240),
                                        source.fresh_handle()));
    item.parity_fault = 1;
    item.expect_code = CODE_POST_EXCEPTION;
    post_id = source.push_item(STREAM_POST, item);
    arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(head_key, source.fresh_handle()), post_id, 1,
                                   CODE_ARR_MATCH, receive);
    read_id = source.send_packet(read_comm_packet(COMM), CODE_CFG_DATA);
    drain();

    expect_reached(accept_distance(STREAM_POST, post_id, STREAM_ARRIVAL, arrival_id) == 2,
                   "head match accepted 2 cycles after the walking post");
    word = source.arrival_result(arrival_id);
    if (word[3:0] != CODE_ARR_MATCH || word[86:75] != receive) begin
      board.error(cycle, $sformatf("head match past a faulty walk gave %s, expected ARR_MATCH of %0h",
                                   describe_result(word), receive));
    end
    latency = board.arrival_result_cycles[arrival_id] - accept_cycle_of[STREAM_ARRIVAL][arrival_id];
    $display("INFO head match past a faulty walk: result %0d cycles after its header, post result %0d after",
             latency, board.post_result_cycles[post_id] - accept_cycle_of[STREAM_ARRIVAL][arrival_id]);
    if (latency > LATENCY_LIMIT) begin
      board.error(cycle, $sformatf("head match past a faulty walk: latency %0d edges, limit %0d", latency,
                                   LATENCY_LIMIT));
    end
    word = source.post_result(post_id);
    if (word[3:0] != CODE_POST_EXCEPTION || word[89:87] != CAUSE_PARITY) begin
      board.error(cycle, $sformatf("faulty walk gave %s, expected POST_EXCEPTION PARITY", describe_result(word)));
    end
    if (board.post_result_cycles[post_id] <= board.arrival_result_cycles[arrival_id]) begin
      board.error(cycle, "faulty walk: the PARITY result left ahead of the head match");
    end
    word = source.post_result(read_id);
    if (word[3:0] != CODE_CFG_DATA || word[16] !== 1'b0) begin
      board.error(cycle, $sformatf("faulty walk: READ_COMM gave %s, expected the communicator disabled",
                                   describe_result(word)));
    end

    // The faulty entry stays, and the next case starts from reset. Three
    // idle cycles go before that reset: without them, sign-off's Verilator
    // builds of the netlists (Yosys's reading of the RTL, and the final
    // netlist) keep both ready outputs high on the reset's second edge,
    // with the reset pin low and the ready flops' input still computed from
    // the pin as high. The RTL build clears them as the ready logic says.
    void'(source.send_packet(set_comm_packet(COMM, 1), CODE_CFG_DONE));
    drain();
    idle_cycles(3);
    case_verdict("head_match_past_faulty_walk");
  endtask

  // A head that reads with a parity error. Two searches of other
  // communicators read it back to back, and the second must see the error
  // too, also where the buffer kept the word from the first read. An append
  // then links the head, and a third search reads it while the linked word
  // stands in the entry write buffer, which must keep the error with it.
  // Configuration reads keep the block busy meanwhile, because an idle
  // block drops the buffer's clean words.
  //
  // The head is read back after an idle spell and then left in its bucket.
  // The macro model inverts a bit of every word that it reads, so the word
  // written back from the buffer reads clean, and the next trip through the
  // buffer would bring the error back.
  task automatic parity_head_linked(int queue_select, logic [1:0] bank, logic [7:0] bucket, logic [6:0] comm);
    logic [58:0] keys[$];
    int ids[$];
    stimulus_t item;
    logic [3:0] exception_code;
    int append_id;
    int read_id;
    string label;

    label = $sformatf("%s head with a parity error, linked", queue_select == QUEUE_PRQ ? "PRQ" : "UMQ");
    exception_code = queue_select == QUEUE_PRQ ? CODE_ARR_EXCEPTION : CODE_POST_EXCEPTION;
    drain();
    expect_empty(queue_select, bank, bucket, label);
    keys.push_back(key_in_bucket(comm, 20'd1, 32'h0002_5000, bank, bucket));
    ids.push_back(queue_push(queue_select, 0, keys[0], 12'(source.parity_handle), append_code(queue_select)));
    drain();
    idle_cycles(20);

    for (int index = 1; index <= 2; index++) begin
      item = queue_item(queue_select, 1, key_in_bucket(comm + 7'(index), 20'd2, 32'h0002_5000, bank, bucket),
                        source.fresh_handle(), exception_code);
      item.parity_fault = 1;
      void'(source.push_item(queue_stream(queue_select, 1), item));
    end
    drain();

    keys.push_back(key_in_bucket(comm + 7'd3, 20'd3, 32'h0002_5000, bank, bucket));
    append_id = queue_push(queue_select, 0, keys[1], source.fresh_handle(), append_code(queue_select));
    ids.push_back(append_id);
    for (int index = 0; index < 8; index++) begin
      item = source.make_item(read_comm_packet(comm));
      item.expect_code = CODE_CFG_DATA;
      if (queue_select == QUEUE_UMQ && index == 0) begin
        item.after_other = append_id;
      end
      read_id = source.push_item(STREAM_POST, item);

      // Third search, about ten cycles behind the append
      if (index == 2) begin
        item = queue_item(queue_select, 1, key_in_bucket(comm + 7'd4, 20'd4, 32'h0002_5000, bank, bucket),
                          source.fresh_handle(), exception_code);
        item.parity_fault = 1;
        if (queue_select == QUEUE_PRQ) begin
          item.after_other = read_id;
          item.after_delay = 1;
        end
        void'(source.push_item(queue_stream(queue_select, 1), item));
      end
    end
    drain();
    idle_cycles(20);

    read_bucket_back(queue_select, keys, ids);
    void'(source.send_packet(set_comm_packet(comm + 7'd1, 1), CODE_CFG_DONE));
    void'(source.send_packet(set_comm_packet(comm + 7'd2, 1), CODE_CFG_DONE));
    void'(source.send_packet(set_comm_packet(comm + 7'd4, 1), CODE_CFG_DONE));
    drain();
  endtask

  // A packet that must end as PARITY, then its communicator enabled again
  task automatic faulty_packet(logic [127:0] data);
    stimulus_t item;
    item = source.make_item(data);
    item.parity_fault = 1;
    item.expect_code = CODE_POST_EXCEPTION;
    void'(source.push_item(STREAM_POST, item));
    void'(source.send_packet(read_comm_packet(data[6:0]), CODE_CFG_DATA));
    void'(source.send_packet(set_comm_packet(data[6:0], 1), CODE_CFG_DONE));
    drain();
  endtask

  // A chain of thirty in one bucket of a full bank, its newest entry taken by
  // a walk, and an append to the same bucket right behind: the order wait
  // makes the release visible, so the append must not end as BANK_FULL.
  task automatic same_bucket_release(int queue_select, logic [1:0] bank, logic [7:0] bucket, logic [6:0] comm,
                                     logic [6:0] probe_comm);
    logic [58:0] chain_keys[$];
    logic [58:0] key;
    int fill_count;
    int walker_id;

    for (int index = 0; index < 30; index++) begin
      chain_keys.push_back(key_in_bucket(7'd94, index, 32'h0009_4000 + index, bank, bucket));
    end
    drain();
    fill_count = board.model.free_entries(queue_select, bank) - 30;
    for (int index = 0; index < fill_count; index++) begin
      key = key_in_bucket(7'd95, index, 32'h0009_5000 + index, bank, bucket + 8'd1 + index % 100);
      queue_entry(queue_select, key);
    end
    foreach (chain_keys[index]) begin
      queue_entry(queue_select, chain_keys[index]);
    end
    drain();
    idle_cycles(20);

    // One more append to the full bank
    key = key_in_bucket(probe_comm, 20'd1, 32'h0009_6002, bank, bucket + 8'd120);
    if (queue_select == QUEUE_UMQ) begin
      void'(source.arrive(key, source.fresh_handle(), CODE_ARR_EXCEPTION));
    end else begin
      void'(source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_EXCEPTION));
    end
    void'(source.send_packet(read_comm_packet(probe_comm), CODE_CFG_DATA));
    drain();
    void'(source.send_packet(set_comm_packet(probe_comm, 1), CODE_CFG_DONE));
    drain();
    idle_cycles(20);

    key = key_in_bucket(comm, 20'd1, 32'h0009_6001, bank, bucket);
    if (queue_select == QUEUE_UMQ) begin
      walker_id = source.post_receive(chain_keys[29], source.fresh_handle(), 0, 0, CODE_POST_MATCH);
      void'(source.push_after(STREAM_ARRIVAL, arrival_header(key, source.fresh_handle()), walker_id, 0,
                              CODE_ARR_QUEUED));
    end else begin
      walker_id = source.arrive(chain_keys[29], source.fresh_handle(), CODE_ARR_MATCH);
      void'(source.push_after(STREAM_POST, post_packet(key, source.fresh_handle()), walker_id, 0,
                              CODE_POST_QUEUED));
    end
    drain();
  endtask

  // The block goes idle after every append, so that each new entry is linked
  // to an old tail that is only in the entry store. The read-back covers the
  // next field and the parity of every linked word, and the matches read
  // every entry again from its head.
  task automatic link_after_write_back(int queue_select, logic [1:0] bank, logic [7:0] bucket, logic [6:0] comm);
    logic [58:0] keys[$];
    int ids[$];
    logic [7:0] index_of[$];

    for (int index = 0; index < 4; index++) begin
      keys.push_back(key_in_bucket(comm, index, 32'h0000_4600 + index, bank, bucket));
      if (queue_select == QUEUE_UMQ) begin
        ids.push_back(source.arrive(keys[index], source.fresh_handle(), CODE_ARR_QUEUED));
      end else begin
        ids.push_back(source.post_receive(keys[index], source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
      end
      drain();
      idle_cycles(20);
    end
    foreach (keys[index]) begin
      index_of.push_back(queue_select == QUEUE_UMQ ? source.arrival_index(ids[index]) : source.post_index(ids[index]));
      source.read_entry_halves(queue_select, keys[index], index_of[index]);
    end
    void'(source.send_packet(read_bucket_packet(queue_select, bank, bucket), CODE_CFG_DATA));
    drain();
    idle_cycles(20);

    foreach (keys[index]) begin
      if (queue_select == QUEUE_UMQ) begin
        void'(source.post_receive(keys[index], source.fresh_handle(), 0, 0, CODE_POST_MATCH));
      end else begin
        void'(source.arrive(keys[index], source.fresh_handle(), CODE_ARR_MATCH));
      end
      drain();
    end
  endtask

  // An arrival links an old UMQ tail that only the entry store holds, so the
  // link waits in the write buffer until the old tail is read and completed
  // there. Arrivals to another bank run just ahead of it without an idle
  // cycle, one more in each round, so that the completed word lands in each
  // slot of the buffer in turn and, in the last rounds, in a reused clean
  // slot. The completed word is read back with its parity, and after an idle
  // spell every entry is matched again from the store.
  task automatic link_completion_in_every_slot(logic [1:0] bank, logic [6:0] comm, int rounds);
    logic [58:0] old_key;
    logic [58:0] new_key;
    logic [58:0] ahead_keys[$];
    int old_id;
    int new_id;

    for (int round = 0; round < rounds; round++) begin
      old_key = key_in_bucket(comm, 20'd1, 32'h0000_4800 + round, bank, 8'd100 + 8'(round));
      new_key = key_in_bucket(comm, 20'd2, 32'h0000_4800 + round, bank, 8'd100 + 8'(round));
      old_id = source.arrive(old_key, source.fresh_handle(), CODE_ARR_QUEUED);
      drain();
      idle_cycles(20);

      ahead_keys.delete();
      for (int index = 0; index < round; index++) begin
        ahead_keys.push_back(key_in_bucket(comm, 20'd3 + index, 32'h0000_4900 + round, bank + 2'd1,
                                           8'd120 + 8'(index)));
        void'(source.arrive(ahead_keys[index], source.fresh_handle(), CODE_ARR_QUEUED));
      end
      new_id = source.arrive(new_key, source.fresh_handle(), CODE_ARR_QUEUED);
      drain();
      source.read_entry_halves(QUEUE_UMQ, old_key, source.arrival_index(old_id));
      drain();
      idle_cycles(20);

      void'(source.post_receive(old_key, source.fresh_handle(), 0, 0, CODE_POST_MATCH));
      void'(source.post_receive(new_key, source.fresh_handle(), 0, 0, CODE_POST_MATCH));
      foreach (ahead_keys[index]) begin
        void'(source.post_receive(ahead_keys[index], source.fresh_handle(), 0, 0, CODE_POST_MATCH));
      end
      drain();
    end
  endtask

  // Rows of a communicator and the eight around it
  task automatic read_rows_around(logic [6:0] comm);
    for (int offset = -4; offset <= 4; offset++) begin
      void'(source.send_packet(read_comm_packet(comm + 7'(offset)), CODE_CFG_DATA));
    end
  endtask

  // The returned flags share one clock gate, so a flag write of one
  // communicator clocks the flags of all others. Each arrival exception
  // follows a post of another communicator, so that the post pipe's commit
  // register holds something else then. The rows around are read before
  // their own flags change.
  task automatic returned_flags_around(logic [6:0] comm);
    logic [6:0] lower;
    logic [6:0] upper;
    logic [58:0] receive_key;
    int post_id;

    lower = comm - 7'd1;
    upper = comm + 7'd1;
    receive_key = key_in_bucket(comm ^ 7'h40, 20'd1, 32'h0000_4a00 + 32'(comm), 2'd3, 8'd200 + 8'(comm[4:0]));

    // Neighbours returned while the flag of comm stays
    void'(source.send_packet(set_comm_packet(lower, 0), CODE_CFG_DONE));
    void'(source.send_packet(set_comm_packet(upper, 0), CODE_CFG_DONE));
    post_id = source.post_receive(receive_key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(make_key(lower, 20'd1, 32'd1), source.fresh_handle()),
                            post_id, 0, CODE_ARR_EXCEPTION));
    drain();
    read_rows_around(comm);
    void'(source.post_receive(make_key(upper, 20'd2, 32'd2), source.fresh_handle(), 0, 0, CODE_POST_EXCEPTION));
    read_rows_around(comm);
    drain();

    // Own flag set right behind its disable, and again behind a read
    post_id = source.send_packet(set_comm_packet(comm, 0), CODE_CFG_DONE);
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(make_key(comm, 20'd3, 32'd3), source.fresh_handle()),
                            post_id, 0, CODE_ARR_EXCEPTION));
    drain();
    read_rows_around(comm);
    drain();
    void'(source.arrive(make_key(comm, 20'd4, 32'd4), source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();

    // Neighbours' stale enables are refused and change no flag. The last
    // four returns are those of lower, upper and comm twice.
    void'(source.enable_stale(lower, 4));
    read_rows_around(comm);
    void'(source.enable_stale(upper, 3));
    read_rows_around(comm);
    void'(source.enable_after_refusal(comm));
    void'(source.send_packet(set_comm_packet(lower, 1), CODE_CFG_DONE));
    void'(source.send_packet(set_comm_packet(upper, 1), CODE_CFG_DONE));
    read_rows_around(comm);
    void'(source.arrive(receive_key, source.fresh_handle(), CODE_ARR_MATCH));
    drain();
  endtask

  // An item whose unlisted bits come from the fill
  function automatic int send_unlisted(int stream, logic [127:0] data, logic [127:0] fill,
                                       logic [3:0] expect_code, int returns_skew = 0);
    stimulus_t item;
    item = source.make_item(with_unlisted(stream, data, fill));
    item.expect_code = expect_code;
    item.returns_skew = returns_skew;
    return source.push_item(stream, item);
  endfunction

  // The arrival header and every post packet with the bits that its format
  // does not list set to the fill (interface, sections Arrival header and
  // Post packet), in forms that find their entry, slot or row and forms
  // that miss. The reference model reads only the listed fields, so each
  // result must be the one that the packet gives without the fill: a
  // CFG_MISS of a removal has a handle of 0 whatever packet bits 70:59 hold.
  task automatic unlisted_bits(logic [6:0] comm, logic [127:0] fill);
    logic [6:0] wild_comm;
    logic [58:0] receive_key;
    logic [58:0] message_key;
    logic [58:0] key;
    int receive_id;
    int message_id;
    int wildcard_id;
    int refused_id;
    logic [4:0] slot;

    wild_comm = comm + 7'd1;
    receive_key = key_in_bucket(comm, 20'd1, 32'h0000_6001, 2'd1, 8'd110);
    message_key = key_in_bucket(comm, 20'd2, 32'h0000_6002, 2'd2, 8'd111);

    // One PRQ entry, one UMQ entry and one wildcard
    wildcard_id = send_unlisted(STREAM_POST, post_packet(make_key(wild_comm, 20'd3, 32'd3), source.fresh_handle(), 1, 0),
                                fill, CODE_POST_WILD_QUEUED);
    receive_id = send_unlisted(STREAM_POST, post_packet(receive_key, source.fresh_handle()), fill, CODE_POST_QUEUED);
    message_id = send_unlisted(STREAM_ARRIVAL, arrival_header(message_key, source.fresh_handle()), fill,
                               CODE_ARR_QUEUED);
    drain();
    slot = source.post_slot(wildcard_id);

    // Every read, of those entries, that slot and that row and of empty ones
    void'(send_unlisted(STREAM_POST, read_bucket_packet(QUEUE_PRQ, 2'd1, 8'd110), fill, CODE_CFG_DATA));
    void'(send_unlisted(STREAM_POST, read_bucket_packet(QUEUE_UMQ, 2'd2, 8'd111), fill, CODE_CFG_DATA));
    void'(send_unlisted(STREAM_POST, read_bucket_packet(QUEUE_UMQ, 2'd1, 8'd110), fill, CODE_CFG_DATA));
    for (int half = 0; half < 2; half++) begin
      void'(send_unlisted(STREAM_POST, read_entry_packet(QUEUE_PRQ, 2'd1, source.post_index(receive_id), half), fill,
                          CODE_CFG_DATA));
      void'(send_unlisted(STREAM_POST, read_entry_packet(QUEUE_UMQ, 2'd2, source.arrival_index(message_id), half),
                          fill, CODE_CFG_DATA));
      void'(send_unlisted(STREAM_POST, read_shadow_packet(slot, half), fill, CODE_CFG_DATA));
      void'(send_unlisted(STREAM_POST, read_shadow_packet(5'd31, half), fill, CODE_CFG_DATA));
    end
    void'(send_unlisted(STREAM_POST, read_comm_packet(comm), fill, CODE_CFG_DATA));
    void'(send_unlisted(STREAM_POST, read_comm_packet(wild_comm), fill, CODE_CFG_DATA));
    drain();

    // Removals that find their entry or slot, then the same ones again,
    // which miss, and a slot above the shadow depth
    void'(send_unlisted(STREAM_POST, remove_shadow_packet(slot), fill, CODE_CFG_DONE));
    void'(send_unlisted(STREAM_POST, remove_shadow_packet(slot), fill, CODE_CFG_MISS));
    void'(send_unlisted(STREAM_POST, remove_shadow_packet(5'd31), fill, CODE_CFG_MISS));
    void'(send_unlisted(STREAM_POST, remove_entry_packet(receive_key, QUEUE_PRQ, 2'd1, source.post_index(receive_id)),
                        fill, CODE_CFG_DONE));
    void'(send_unlisted(STREAM_POST, remove_entry_packet(receive_key, QUEUE_PRQ, 2'd1, source.post_index(receive_id)),
                        fill, CODE_CFG_MISS));
    void'(send_unlisted(STREAM_POST, remove_entry_packet(message_key, QUEUE_UMQ, 2'd2,
                                                         source.arrival_index(message_id)), fill, CODE_CFG_DONE));
    void'(send_unlisted(STREAM_POST, remove_entry_packet(message_key, QUEUE_UMQ, 2'd2,
                                                         source.arrival_index(message_id)), fill, CODE_CFG_MISS));
    void'(send_unlisted(STREAM_POST, read_comm_packet(comm), fill, CODE_CFG_DATA));
    void'(send_unlisted(STREAM_POST, read_comm_packet(wild_comm), fill, CODE_CFG_DATA));
    drain();

    // Matches in both directions
    key = key_in_bucket(comm, 20'd4, 32'h0000_6004, 2'd3, 8'd112);
    void'(send_unlisted(STREAM_POST, post_packet(key, source.fresh_handle()), fill, CODE_POST_QUEUED));
    drain();
    void'(send_unlisted(STREAM_ARRIVAL, arrival_header(key, source.fresh_handle()), fill, CODE_ARR_MATCH));
    key = key_in_bucket(comm, 20'd5, 32'h0000_6005, 2'd0, 8'd113);
    void'(send_unlisted(STREAM_ARRIVAL, arrival_header(key, source.fresh_handle()), fill, CODE_ARR_QUEUED));
    drain();
    void'(send_unlisted(STREAM_POST, post_packet(key, source.fresh_handle()), fill, CODE_POST_MATCH));
    drain();

    // Disable, a return, a refused enable one return behind and the enable
    // that follows its answer
    void'(send_unlisted(STREAM_POST, set_comm_packet(comm, 0), fill, CODE_CFG_DONE));
    drain();
    void'(send_unlisted(STREAM_ARRIVAL, arrival_header(make_key(comm, 20'd6, 32'd6), source.fresh_handle()), fill,
                        CODE_ARR_EXCEPTION));
    drain();
    refused_id = send_unlisted(STREAM_POST, set_comm_packet(comm, 1), fill, CODE_CFG_MISS, -1);
    drain();
    void'(source.enable_after(comm, refused_id));
    void'(send_unlisted(STREAM_POST, read_comm_packet(comm), fill, CODE_CFG_DATA));

    // A preset sequence number, read back from the entry of the next post
    void'(send_unlisted(STREAM_POST, write_seq_packet(48'h0000_7654_3210), fill, CODE_CFG_DONE));
    key = key_in_bucket(comm, 20'd7, 32'h0000_6007, 2'd1, 8'd114);
    receive_id = send_unlisted(STREAM_POST, post_packet(key, source.fresh_handle()), fill, CODE_POST_QUEUED);
    drain();
    for (int half = 0; half < 2; half++) begin
      void'(send_unlisted(STREAM_POST, read_entry_packet(QUEUE_PRQ, 2'd1, source.post_index(receive_id), half), fill,
                          CODE_CFG_DATA));
    end
    void'(send_unlisted(STREAM_ARRIVAL, arrival_header(key, source.fresh_handle()), fill, CODE_ARR_MATCH));
    drain();
  endtask

  // Fills a PRQ bank, then frees two entries in different groups of sixteen
  // at a time and posts two receives, which must take exactly those two
  task automatic free_pick_spread(logic [1:0] bank);
    logic [58:0] fill_keys[$];
    logic [58:0] key_at[int];
    int fill_ids[$];
    int freed[2];
    int post_ids[2];
    logic [58:0] post_keys[2];
    logic [58:0] key;
    int count;

    drain();
    count = board.model.free_entries(QUEUE_PRQ, bank);
    for (int index = 0; index < count; index++) begin
      key = key_in_bucket(7'd3, index, 32'h0003_0000 + index, bank, 8'(index));
      fill_keys.push_back(key);
      fill_ids.push_back(source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
    end
    drain();
    idle_cycles(20);
    foreach (fill_ids[index]) begin
      key_at[source.post_index(fill_ids[index])] = fill_keys[index];
    end

    for (int round = 0; round < 16; round++) begin
      // Two removals, the second in group 15 down to 0
      freed[0] = -1;
      freed[1] = -1;
      for (int pick = 0; pick < 2; pick++) begin
        int group;
        group = pick == 0 ? (round * 7 + 3) % 16 : 15 - round;
        for (int offset = 0; offset < 16 && freed[pick] < 0; offset++) begin
          int index;
          index = group * 16 + (round * 5 + offset) % 16;
          if (key_at.exists(index) && index != freed[0]) begin
            freed[pick] = index;
          end
        end
        if (freed[pick] >= 0) begin
          void'(source.send_packet(remove_entry_packet(key_at[freed[pick]], QUEUE_PRQ, bank, freed[pick]),
                                   CODE_CFG_DONE));
          key_at.delete(freed[pick]);
          drain();
        end
      end

      // Two receives into the freed entries, read back
      for (int pick = 0; pick < 2; pick++) begin
        post_keys[pick] = key_in_bucket(7'd3, 20'h1000 + round * 2 + pick, 32'h0003_8000 + round * 2 + pick, bank,
                                        8'(round * 2 + pick + 100));
        post_ids[pick] = source.post_receive(post_keys[pick], source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
      end
      drain();
      for (int pick = 0; pick < 2; pick++) begin
        if (freed[0] >= 0 && freed[1] >= 0 && source.post_index(post_ids[pick]) != freed[0]
            && source.post_index(post_ids[pick]) != freed[1]) begin
          board.error(cycle, $sformatf("PRQ bank %0d: receive took entry %0d, freed were %0d and %0d", bank,
                                       source.post_index(post_ids[pick]), freed[0], freed[1]));
        end
        key_at[source.post_index(post_ids[pick])] = post_keys[pick];
        source.read_entry_halves(QUEUE_PRQ, post_keys[pick], source.post_index(post_ids[pick]));
      end
      drain();
    end
  endtask

  // ==========================================================================
  // config: reads, removals, SET_COMM and WRITE_SEQ
  // ==========================================================================
  task automatic test_config();
    logic [58:0] receive_keys[$];
    logic [58:0] message_keys[$];
    int receive_ids[$];
    int message_ids[$];
    logic [58:0] key;
    logic [58:0] other_key;
    int wildcard_id;
    int arrival_id;
    int second_id;
    int post_id;
    logic [4:0] slot;

    power_up();

    // Chains of five in PRQ bank 1 and UMQ bank 2
    for (int index = 0; index < 5; index++) begin
      receive_keys.push_back(key_in_bucket(7'd40, index, 32'h0000_4000 + index, 2'd1, 8'd50));
      receive_ids.push_back(source.post_receive(receive_keys[index], source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
      message_keys.push_back(key_in_bucket(7'd41, index, 32'h0000_4100 + index, 2'd2, 8'd60));
      message_ids.push_back(source.arrive(message_keys[index], source.fresh_handle(), CODE_ARR_QUEUED));
    end
    wildcard_id = source.post_receive(make_key(7'd42, 20'd0, 32'd1), source.fresh_handle(), 1, 0, CODE_POST_WILD_QUEUED);
    drain();

    // Every read
    void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd1, 8'd50), CODE_CFG_DATA));
    void'(source.send_packet(read_bucket_packet(QUEUE_UMQ, 2'd2, 8'd60), CODE_CFG_DATA));
    void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd2, 8'd60), CODE_CFG_DATA));
    void'(source.send_packet(read_bucket_packet(QUEUE_UMQ, 2'd1, 8'd50), CODE_CFG_DATA));
    for (int index = 0; index < 5; index++) begin
      source.read_entry_halves(QUEUE_PRQ, receive_keys[index], source.post_index(receive_ids[index]));
      source.read_entry_halves(QUEUE_UMQ, message_keys[index], source.arrival_index(message_ids[index]));
    end
    void'(source.send_packet(read_comm_packet(7'd40), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd41), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd42), CODE_CFG_DATA));
    slot = source.post_slot(wildcard_id);
    source.read_shadow_halves(slot);
    source.read_shadow_halves(slot + 5'd1 == SHADOW_DEPTH ? 5'd0 : slot + 5'd1);
    drain();

    // PRQ removals: middle, head, tail, then misses
    void'(source.send_packet(remove_entry_packet(receive_keys[2], QUEUE_PRQ, 2'd1, source.post_index(receive_ids[2])),
                      CODE_CFG_DONE));
    void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd1, 8'd50), CODE_CFG_DATA));
    source.read_entry_halves(QUEUE_PRQ, receive_keys[1], source.post_index(receive_ids[1]));
    void'(source.send_packet(remove_entry_packet(receive_keys[0], QUEUE_PRQ, 2'd1, source.post_index(receive_ids[0])),
                      CODE_CFG_DONE));
    void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd1, 8'd50), CODE_CFG_DATA));
    void'(source.send_packet(remove_entry_packet(receive_keys[4], QUEUE_PRQ, 2'd1, source.post_index(receive_ids[4])),
                      CODE_CFG_DONE));
    void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd1, 8'd50), CODE_CFG_DATA));
    void'(source.send_packet(remove_entry_packet(receive_keys[2], QUEUE_PRQ, 2'd1, source.post_index(receive_ids[2])),
                      CODE_CFG_MISS));
    void'(source.send_packet(remove_entry_packet(receive_keys[1], QUEUE_UMQ, 2'd1, source.post_index(receive_ids[1])),
                      CODE_CFG_MISS));
    void'(source.send_packet(remove_entry_packet(receive_keys[1], QUEUE_PRQ, 2'd1,
                                          source.post_index(receive_ids[1]) + 8'd128), CODE_CFG_MISS));
    source.read_entry_halves(QUEUE_PRQ, receive_keys[1], source.post_index(receive_ids[1]));
    drain();
    void'(source.arrive(receive_keys[3], source.fresh_handle(), CODE_ARR_MATCH));
    void'(source.arrive(receive_keys[1], source.fresh_handle(), CODE_ARR_MATCH));
    drain();
    void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd1, 8'd50), CODE_CFG_DATA));

    // UMQ removals lower the unexpected count
    void'(source.send_packet(remove_entry_packet(message_keys[2], QUEUE_UMQ, 2'd2, source.arrival_index(message_ids[2])),
                      CODE_CFG_DONE));
    void'(source.send_packet(remove_entry_packet(message_keys[0], QUEUE_UMQ, 2'd2, source.arrival_index(message_ids[0])),
                      CODE_CFG_DONE));
    void'(source.send_packet(remove_entry_packet(message_keys[4], QUEUE_UMQ, 2'd2, source.arrival_index(message_ids[4])),
                      CODE_CFG_DONE));
    void'(source.send_packet(read_comm_packet(7'd41), CODE_CFG_DATA));
    void'(source.send_packet(read_bucket_packet(QUEUE_UMQ, 2'd2, 8'd60), CODE_CFG_DATA));
    void'(source.send_packet(remove_entry_packet(message_keys[4], QUEUE_UMQ, 2'd2, source.arrival_index(message_ids[4])),
                      CODE_CFG_MISS));

    // The key only names the bucket, the index names the entry
    other_key = key_in_bucket(7'd41, 20'd99, 32'h0000_4199, 2'd2, 8'd60);
    void'(source.send_packet(remove_entry_packet(other_key, QUEUE_UMQ, 2'd2, source.arrival_index(message_ids[1])),
                      CODE_CFG_DONE));
    post_id = source.post_receive(message_keys[3], source.fresh_handle(), 0, 0, CODE_POST_MATCH);
    void'(source.send_packet(read_comm_packet(7'd41), CODE_CFG_DATA));
    drain();

    // Shadow removal
    void'(source.send_packet(remove_shadow_packet(slot), CODE_CFG_DONE));
    void'(source.send_packet(remove_shadow_packet(slot), CODE_CFG_MISS));
    void'(source.send_packet(remove_shadow_packet(5'd31), CODE_CFG_MISS));
    void'(source.send_packet(read_comm_packet(7'd42), CODE_CFG_DATA));
    source.read_shadow_halves(slot);
    drain();

    // SET_COMM and WRITE_SEQ
    post_id = source.send_packet(set_comm_packet(7'd43, 0), CODE_CFG_DONE);
    void'(source.send_packet(read_comm_packet(7'd43), CODE_CFG_DATA));
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(make_key(7'd43, 20'd1, 32'd1), source.fresh_handle()), post_id, 0,
                     CODE_ARR_EXCEPTION));
    drain();
    void'(source.enable_after_refusal(7'd43));
    void'(source.send_packet(read_comm_packet(7'd43), CODE_CFG_DATA));
    void'(source.send_packet(write_seq_packet(48'h1234_5678_9abc), CODE_CFG_DONE));
    key = key_in_bucket(7'd43, 20'd2, 32'd2, 2'd0, 8'd61);
    post_id = source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
    other_key = key_in_bucket(7'd43, 20'd3, 32'd3, 2'd0, 8'd61);
    second_id = source.post_receive(other_key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
    drain();
    source.read_entry_halves(QUEUE_PRQ, key, source.post_index(post_id));
    source.read_entry_halves(QUEUE_PRQ, other_key, source.post_index(second_id));
    drain();

    // Count read right after the last match
    key = key_in_bucket(7'd44, 20'd1, 32'h0000_4401, 2'd0, 8'd70);
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_QUEUED));
    drain();
    void'(source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_MATCH));
    void'(source.send_packet(read_comm_packet(7'd44), CODE_CFG_DATA));
    void'(source.send_packet(read_bucket_packet(QUEUE_UMQ, 2'd0, 8'd70), CODE_CFG_DATA));
    drain();

    // Reads right behind arrivals of the other pipe
    key = key_in_bucket(7'd45, 20'd1, 32'h0000_4501, 2'd3, 8'd71);
    other_key = key_in_bucket(7'd45, 20'd2, 32'h0000_4502, 2'd3, 8'd71);
    arrival_id = source.arrive(key, source.fresh_handle(), CODE_ARR_QUEUED);
    void'(source.push_after(STREAM_POST, read_comm_packet(7'd45), arrival_id, 0, CODE_CFG_DATA));
    void'(source.send_packet(read_bucket_packet(QUEUE_UMQ, 2'd3, 8'd71), CODE_CFG_DATA));
    second_id = source.arrive(other_key, source.fresh_handle(), CODE_ARR_QUEUED);
    void'(source.push_after(STREAM_POST, read_bucket_packet(QUEUE_UMQ, 2'd3, 8'd71), second_id, 0, CODE_CFG_DATA));
    void'(source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_MATCH));
    void'(source.send_packet(read_bucket_packet(QUEUE_UMQ, 2'd3, 8'd71), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd45), CODE_CFG_DATA));
    drain();
    source.read_entry_halves(QUEUE_UMQ, other_key, source.arrival_index(second_id));
    key = key_in_bucket(7'd45, 20'd3, 32'h0000_4503, 2'd3, 8'd72);
    arrival_id = source.arrive(key, source.fresh_handle(), CODE_ARR_QUEUED);
    void'(source.push_after(STREAM_POST, read_bucket_packet(QUEUE_UMQ, 2'd3, 8'd72), arrival_id, 0, CODE_CFG_DATA));
    post_id = source.post_receive(key_in_bucket(7'd45, 20'd4, 32'h0000_4504, 2'd3, 8'd72), source.fresh_handle(), 0, 0,
                           CODE_POST_QUEUED);
    void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd3, 8'd72), CODE_CFG_DATA));
    drain();

    // Appends behind tails that were already written back
    link_after_write_back(QUEUE_UMQ, 2'd0, 8'd90, 7'd46);
    link_after_write_back(QUEUE_PRQ, 2'd1, 8'd91, 7'd47);
    link_completion_in_every_slot(2'd2, 7'd48, 12);

    // Free picks across groups of PRQ bank 2
    free_pick_spread(2'd2);

    // Every communicator row written by the post pipe and read back
    for (int comm = 0; comm < 128; comm++) begin
      void'(source.send_packet(set_comm_packet(comm, 0), CODE_CFG_DONE));
      void'(source.send_packet(read_comm_packet(comm), CODE_CFG_DATA));
      void'(source.send_packet(set_comm_packet(comm, 1), CODE_CFG_DONE));
      void'(source.send_packet(read_comm_packet(comm), CODE_CFG_DATA));
    end
    drain();

    // Returned flags written around communicators 1, 9 and so on to 121,
    // so that every row is read
    for (int comm = 1; comm < 128; comm += 8) begin
      returned_flags_around(comm);
    end

    // Unlisted bits all set, then drawn at random
    board.mark();
    unlisted_bits(7'd100, '1);
    unlisted_bits(7'd102, {$urandom, $urandom, $urandom, $urandom});
    case_verdict("unlisted_bits");
  endtask

  // ==========================================================================
  // order: equal keys in flight and same-edge pairs
  // ==========================================================================
  task automatic test_order();
    logic [58:0] chain_keys[$];
    logic [58:0] key;
    logic [58:0] other_key;
    logic [11:0] handle;
    stimulus_t item;
    int arrival_id;
    int post_id;
    int receive_id;

    power_up();

    // Post walking a UMQ chain while an equal-key arrival follows
    for (int index = 0; index < 12; index++) begin
      chain_keys.push_back(key_in_bucket(7'd50, index, 32'h0000_5000 + index, 2'd0, 8'd7));
      void'(source.arrive(chain_keys[index], source.fresh_handle(), CODE_ARR_QUEUED));
    end
    drain();
    key = key_in_bucket(7'd50, 20'd100, 32'h0000_5100, 2'd0, 8'd7);
    handle = source.fresh_handle();
    post_id = source.post_receive(key, handle, 0, 0, CODE_POST_QUEUED);
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(key, source.fresh_handle()), post_id, 0, CODE_ARR_MATCH, handle));
    drain();
    post_id = source.post_receive(chain_keys[11], source.fresh_handle(), 0, 0, CODE_POST_MATCH);
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(chain_keys[11], source.fresh_handle()), post_id, 0,
                     CODE_ARR_QUEUED));
    drain();
    post_id = source.post_receive(chain_keys[11], source.fresh_handle(), 0, 0, CODE_POST_MATCH);
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(chain_keys[11], source.fresh_handle()), post_id, 1,
                     CODE_ARR_QUEUED));
    drain();

    // Arrival walking a PRQ chain while an equal-key post follows
    chain_keys.delete();
    for (int index = 0; index < 12; index++) begin
      chain_keys.push_back(key_in_bucket(7'd51, index, 32'h0000_5100 + index, 2'd1, 8'd9));
      void'(source.post_receive(chain_keys[index], source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
    end
    drain();
    key = key_in_bucket(7'd51, 20'd100, 32'h0000_5200, 2'd1, 8'd9);
    handle = source.fresh_handle();
    arrival_id = source.arrive(key, handle, CODE_ARR_QUEUED);
    void'(source.push_after(STREAM_POST, post_packet(key, source.fresh_handle()), arrival_id, 0, CODE_POST_MATCH, handle));
    drain();
    arrival_id = source.arrive(chain_keys[11], source.fresh_handle(), CODE_ARR_MATCH);
    void'(source.push_after(STREAM_POST, post_packet(chain_keys[11], source.fresh_handle()), arrival_id, 0, CODE_POST_QUEUED));
    drain();

    // Equal keys in flight, post offset -3 to +3 cycles from the arrival
    for (int offset = -3; offset <= 3; offset++) begin
      key = key_in_bucket(7'd52, 20'd10 + offset, 32'h0000_5200, 2'd2, 8'd20 + offset);
      if (offset == 0) begin
        source.push_pair(arrival_header(key, source.fresh_handle()), post_packet(key, source.fresh_handle()), CODE_ARR_QUEUED,
                  CODE_POST_MATCH, arrival_id, post_id);
      end else if (offset > 0) begin
        arrival_id = source.arrive(key, source.fresh_handle(), CODE_ARR_QUEUED);
        post_id = source.push_after(STREAM_POST, post_packet(key, source.fresh_handle()), arrival_id, offset - 1,
                             CODE_POST_MATCH);
      end else begin
        post_id = source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
        arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(key, source.fresh_handle()), post_id, -offset - 1,
                                CODE_ARR_MATCH);
      end
      drain();
      report_distance($sformatf("equal keys at offset %0d", offset), STREAM_ARRIVAL, arrival_id, STREAM_POST,
                      post_id);
    end

    // The same with an older receive waiting in the bucket
    for (int offset = -2; offset <= 2; offset++) begin
      key = key_in_bucket(7'd53, 20'd10 + offset, 32'h0000_5300, 2'd3, 8'd30 + offset);
      handle = source.fresh_handle();
      void'(source.post_receive(key, handle, 0, 0, CODE_POST_QUEUED));
      drain();
      if (offset == 0) begin
        source.push_pair(arrival_header(key, source.fresh_handle()), post_packet(key, source.fresh_handle()), CODE_ARR_MATCH,
                  CODE_POST_QUEUED, arrival_id, post_id);
      end else if (offset > 0) begin
        arrival_id = source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH, handle);
        post_id = source.push_after(STREAM_POST, post_packet(key, source.fresh_handle()), arrival_id, offset - 1,
                             CODE_POST_QUEUED);
      end else begin
        post_id = source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
        arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(key, source.fresh_handle()), post_id, -offset - 1,
                                CODE_ARR_MATCH, handle);
      end
      drain();
    end

    // Streams of one key on both pipes with random gaps
    key = key_in_bucket(7'd54, 20'd1, 32'h0000_5400, 2'd3, 8'd33);
    other_key = key_in_bucket(7'd54, 20'd2, 32'h0000_5401, 2'd3, 8'd33);
    for (int index = 0; index < 60; index++) begin
      item = source.make_item(arrival_header($urandom_range(3) == 0 ? other_key : key, source.fresh_handle()));
      item.gap = $urandom_range(2);
      void'(source.push_item(STREAM_ARRIVAL, item));
      item = source.make_item(post_packet($urandom_range(3) == 0 ? other_key : key, source.fresh_handle()));
      item.gap = $urandom_range(2);
      void'(source.push_item(STREAM_POST, item));
    end
    drain();

    // Same-edge pairs of other kinds
    key = key_in_bucket(7'd55, 20'd1, 32'h0000_5501, 2'd0, 8'd90);
    receive_id = source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
    drain();
    source.push_pair(arrival_header(key, source.fresh_handle()),
              remove_entry_packet(key, QUEUE_PRQ, key_bank(key), source.post_index(receive_id)),
              CODE_ARR_MATCH, CODE_CFG_MISS, arrival_id, post_id);
    drain();
    expect_pair("arrival and removal of its receive", arrival_id, post_id);

    source.push_pair(arrival_header(key, source.fresh_handle()), read_comm_packet(7'd55), CODE_ARR_QUEUED, CODE_CFG_DATA,
              arrival_id, post_id);
    drain();
    expect_pair("arrival and count read", arrival_id, post_id);

    source.push_pair(arrival_header(key, source.fresh_handle()), read_bucket_packet(QUEUE_UMQ, key_bank(key), key_bucket(key)),
              CODE_ARR_QUEUED, CODE_CFG_DATA, arrival_id, post_id);
    drain();
    expect_pair("arrival and bucket read", arrival_id, post_id);

    other_key = key_in_bucket(7'd55, 20'd2, 32'h0000_5502, 2'd0, 8'd90);
    source.push_pair(arrival_header(other_key, source.fresh_handle()), post_packet(key, source.fresh_handle()), CODE_ARR_QUEUED,
              CODE_POST_MATCH, arrival_id, post_id);
    drain();
    expect_pair("arrival and post of another key in one bucket", arrival_id, post_id);

    source.push_pair(arrival_header(key, source.fresh_handle()), set_comm_packet(7'd55, 0), CODE_ARR_QUEUED, CODE_CFG_DONE,
              arrival_id, post_id);
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();
    expect_pair("arrival and disable of its communicator", arrival_id, post_id);

    // The older arrival is returned, so the enable on its edge is refused
    source.push_pair(arrival_header(key, source.fresh_handle()), set_comm_packet(7'd55, 1), CODE_ARR_EXCEPTION, CODE_CFG_MISS,
              arrival_id, post_id);
    drain();
    expect_pair("arrival and enable of its communicator", arrival_id, post_id);
    post_id = source.send_packet(set_comm_packet(7'd55, 1), CODE_CFG_DONE);
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(key, source.fresh_handle()), post_id, 0, CODE_ARR_QUEUED));
    drain();

    // Bucket word committed by the other pipe in the cycle of the read
    for (int delay = 2; delay <= 8; delay++) begin
      bucket_read_at_commit(QUEUE_UMQ, 8'd100 + 8'(delay), delay);
      bucket_read_at_commit(QUEUE_PRQ, 8'd110 + 8'(delay), delay);
    end

    model_findings();
  endtask

  // A post on one bucket, then an arrival on the same bucket a few cycles
  // later. Posts on ten other buckets run just ahead, with no idle cycle, so
  // that the bucket caches hold other buckets and the arrival's bucket read
  // can meet the post's commit. The chain is read back and emptied after.
  task automatic bucket_read_at_commit(int queue_select, logic [7:0] bucket, int delay);
    logic [58:0] keys[$];
    int ids[$];
    int post_id;

    for (int index = 0; index < 4; index++) begin
      keys.push_back(key_in_bucket(7'd56 + 7'(queue_select), index, 32'h0000_5600 + 32'(bucket), 2'd1, bucket));
    end
    if (queue_select == QUEUE_UMQ) begin
      ids.push_back(source.arrive(keys[0], source.fresh_handle(), CODE_ARR_QUEUED));
      ids.push_back(source.arrive(keys[1], source.fresh_handle(), CODE_ARR_QUEUED));
    end else begin
      ids.push_back(source.post_receive(keys[0], source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
    end
    drain();
    idle_cycles(20);

    for (int index = 0; index < 10; index++) begin
      void'(source.post_receive(key_in_bucket(7'd58, index, 32'h0000_5800 + 32'(bucket), 2'(index), 8'd130 + 8'(index)),
                                source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
    end
    if (queue_select == QUEUE_UMQ) begin
      post_id = source.post_receive(keys[0], source.fresh_handle(), 0, 0, CODE_POST_MATCH);
      ids.push_back(source.push_after(STREAM_ARRIVAL, arrival_header(keys[2], source.fresh_handle()), post_id, delay,
                                      CODE_ARR_QUEUED));
    end else begin
      post_id = source.post_receive(keys[1], source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
      void'(source.push_after(STREAM_ARRIVAL, arrival_header(keys[1], source.fresh_handle()), post_id, delay,
                              CODE_ARR_MATCH));
    end
    drain();

    void'(source.send_packet(read_bucket_packet(queue_select, 2'd1, bucket), CODE_CFG_DATA));
    if (queue_select == QUEUE_UMQ) begin
      source.read_entry_halves(QUEUE_UMQ, keys[1], source.arrival_index(ids[1]));
      void'(source.post_receive(keys[1], source.fresh_handle(), 0, 0, CODE_POST_MATCH));
      void'(source.post_receive(keys[2], source.fresh_handle(), 0, 0, CODE_POST_MATCH));
    end else begin
      void'(source.post_receive(keys[3], source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
      drain();
      source.read_entry_halves(QUEUE_PRQ, keys[0], source.post_index(ids[0]));
      void'(source.arrive(keys[3], source.fresh_handle(), CODE_ARR_MATCH));
      void'(source.arrive(keys[0], source.fresh_handle(), CODE_ARR_MATCH));
    end
    drain();
    for (int index = 0; index < 10; index++) begin
      void'(source.arrive(key_in_bucket(7'd58, index, 32'h0000_5800 + 32'(bucket), 2'(index), 8'd130 + 8'(index)),
                          source.fresh_handle(), CODE_ARR_MATCH));
    end
    drain();
  endtask

  // A message for the UMQ or a receive for the PRQ that nothing matches
  function automatic void queue_entry(int queue_select, logic [58:0] key, logic [11:0] handle = '0);
    if (handle == '0) begin
      handle = source.fresh_handle();
    end
    if (queue_select == QUEUE_UMQ) begin
      void'(source.arrive(key, handle, CODE_ARR_QUEUED));
    end else begin
      void'(source.post_receive(key, handle, 0, 0, CODE_POST_QUEUED));
    end
  endfunction

  // Fills a bank with keys of communicator 2 until only the given entries stay free
  task automatic fill_bank(int queue_select, logic [1:0] bank, int keep_free);
    logic [58:0] key;
    int count;
    drain();
    count = board.model.free_entries(queue_select, bank) - keep_free;
    for (int index = 0; index < count; index++) begin
      key = key_in_bucket(7'd2, index, 32'h0002_0000 + index, bank, 8'd2 + index % 250);
      // A key on the parity fault bucket moves to the spare bucket 252
      if (source.touches_parity_bucket(STREAM_ARRIVAL, {69'b0, key})) begin
        key = key_in_bucket(7'd2, index, 32'h0002_0000 + index, bank, 8'd252);
      end
      queue_entry(queue_select, key);
    end
    drain();
    idle_cycles(20);
  endtask

  task automatic clean_start();
    drain();
    reset_block(4);
    wait_ready();
  endtask

  // Counterexamples of the model checking
  task automatic model_findings();
    logic [58:0] key_a;
    logic [58:0] key_b;
    logic [58:0] key_c;
    logic [58:0] key_d;
    logic [58:0] wildcard_key;
    logic [11:0] handles[$];
    stimulus_t item;
    int arrival_id;
    int post_id;
    int last_id;

    key_a = make_key(7'd1, 20'h0000b, 32'd5);
    key_b = make_key(7'd1, 20'h00003, 32'd5);
    key_c = make_key(7'd0, 20'h0040a, 32'd5);
    key_d = make_key(7'd1, 20'h00402, 32'd5);
    wildcard_key = make_key(7'd1, 20'd0, 32'd5);

    // Counterexample 1: a post must not overtake an older arrival's bank-full exception
    clean_start();
    for (int index = 0; index < 3; index++) begin
      void'(source.post_receive(key_in_bucket(7'd2, 20'h100 + index, 32'd7, 2'd3, 8'd0), source.fresh_handle(), 0, 0,
                         CODE_POST_QUEUED));
    end
    fill_bank(QUEUE_UMQ, 2'd3, 2);
    void'(source.arrive(key_c, source.fresh_handle(), CODE_ARR_QUEUED));
    void'(source.arrive(key_a, source.fresh_handle(), CODE_ARR_QUEUED));
    arrival_id = source.arrive(key_a, source.fresh_handle(), CODE_ARR_EXCEPTION);
    void'(source.push_after(STREAM_POST, post_packet(key_b, source.fresh_handle()), arrival_id, 0, CODE_POST_EXCEPTION));
    void'(source.send_packet(read_comm_packet(7'd1), CODE_CFG_DATA));
    void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd3, 8'd1), CODE_CFG_DATA));
    drain();

    // Counterexample 2: the enable's answer must not pass an older COMM_DISABLED arrival.
    // That arrival makes the answer a refusal, and the enable sent again is taken.
    clean_start();
    fill_bank(QUEUE_PRQ, 2'd3, 0);
    post_id = source.post_receive(key_a, source.fresh_handle(), 0, 0, CODE_POST_EXCEPTION);
    arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(key_a, source.fresh_handle()), post_id, 0,
                            CODE_ARR_EXCEPTION);
    void'(source.push_after(STREAM_POST, set_comm_packet(7'd1, 1), arrival_id, 0, CODE_CFG_MISS));
    wait_accepted(STREAM_POST, post_id);
    res_block = 10;
    drain();
    void'(source.send_packet(set_comm_packet(7'd1, 1), CODE_CFG_DONE));
    void'(source.send_packet(read_comm_packet(7'd1), CODE_CFG_DATA));
    drain();

    // Counterexample 3: a younger post's removal may already make room for an older arrival
    clean_start();
    for (int index = 0; index < 3; index++) begin
      void'(source.post_receive(key_in_bucket(7'd2, 20'h200 + index, 32'd7, 2'd3, 8'd1), source.fresh_handle(), 0, 0,
                         CODE_POST_QUEUED));
    end
    fill_bank(QUEUE_UMQ, 2'd3, 2);
    void'(source.arrive(key_b, source.fresh_handle(), CODE_ARR_QUEUED));
    void'(source.arrive(key_a, source.fresh_handle(), CODE_ARR_QUEUED));
    arrival_id = source.arrive(key_c, source.fresh_handle());
    void'(source.push_after(STREAM_POST, post_packet(key_a, source.fresh_handle()), arrival_id, 0, CODE_POST_MATCH));
    drain();
    $display("INFO counterexample 3 walking arrival ended as %s", code_name(source.arrival_result(arrival_id)));

    // Counterexample 4: a decision on a row that a same-edge wildcard exception changed
    clean_start();
    source.push_pair(arrival_header(key_d, source.fresh_handle()), post_packet(wildcard_key, source.fresh_handle(), 1, 0),
              CODE_ARR_QUEUED, CODE_POST_EXCEPTION, arrival_id, post_id);
    void'(source.arrive(key_b, source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();
    expect_pair("counterexample 4", arrival_id, post_id);

    // Counterexample 5: one entry appended and removed by a same-edge pair
    clean_start();
    handles.delete();
    handles.push_back(source.fresh_handle());
    source.push_pair(arrival_header(key_b, handles[0]), post_packet(key_b, source.fresh_handle()), CODE_ARR_QUEUED,
              CODE_POST_MATCH, arrival_id, post_id);
    drain();
    expect_pair("counterexample 5", arrival_id, post_id);
    void'(source.send_packet(read_bucket_packet(QUEUE_UMQ, 2'd3, 8'd1), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd1), CODE_CFG_DATA));
    drain();
    void'(source.arrive(key_b, source.fresh_handle(), CODE_ARR_QUEUED));
    drain();

    // Counterexample 6: two appends that decide in consecutive cycles after a result stall
    clean_start();
    res_block = 18;
    post_id = source.post_receive(key_b, source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
    item = source.make_item(arrival_header(key_d, source.fresh_handle()));
    item.after_other = post_id;
    item.after_delay = 5;
    item.expect_code = CODE_ARR_QUEUED;
    void'(source.push_item(STREAM_ARRIVAL, item));
    void'(source.arrive(key_b, source.fresh_handle(), CODE_ARR_MATCH));
    handles.delete();
    for (int index = 0; index < 2; index++) begin
      handles.push_back(source.fresh_handle());
      last_id = source.arrive(key_b, handles[index], CODE_ARR_QUEUED);
    end
    drain();
    for (int index = 0; index < 2; index++) begin
      void'(source.post_receive(key_b, source.fresh_handle(), 0, 0, CODE_POST_MATCH, handles[index]));
    end
    drain();

    // Counterexample 7: a full shadow list disables the communicator, and the
    // enable is sent before firmware has the arrival returned in between.
    // The enable is refused, and the receive waits for the enable sent again.
    clean_start();
    handles.delete();
    handles.push_back(source.fresh_handle());
    void'(source.post_receive(key_in_bucket(7'd21, 20'd1, 32'd9, 2'd2, 8'd31), handles[0], 0, 0, CODE_POST_QUEUED));
    for (int slot = 0; slot < SHADOW_DEPTH; slot++) begin
      void'(source.post_receive(make_key(7'd22, 20'd0, 32'd100 + slot), source.fresh_handle(), 1, 0,
                                CODE_POST_WILD_QUEUED));
    end
    drain();
    post_id = source.post_receive(make_key(7'd21, 20'd0, 32'd9), source.fresh_handle(), 1, 0, CODE_POST_EXCEPTION);
    arrival_id = source.push_after(STREAM_ARRIVAL,
                                   arrival_header(key_in_bucket(7'd21, 20'd2, 32'd9, 2'd3, 8'd32), source.fresh_handle()),
                                   post_id, 0, CODE_ARR_EXCEPTION);
    void'(source.push_after(STREAM_POST, set_comm_packet(7'd21, 1), arrival_id, 0, CODE_CFG_MISS));
    wait_accepted(STREAM_POST, post_id);
    res_block = 10;
    drain();
    void'(source.send_packet(set_comm_packet(7'd21, 1), CODE_CFG_DONE));
    drain();
    void'(source.arrive(key_in_bucket(7'd21, 20'd1, 32'd9, 2'd2, 8'd31), source.fresh_handle(), CODE_ARR_MATCH,
                        handles[0]));
    drain();

    // Counterexample 8: a removal right behind an arrival that takes the same
    // receive, with held results backing up the arrival pipe so that the
    // arrival waits at DECIDE. The arrival is older and matches, and the
    // removal finds nothing.
    key_a = key_in_bucket(7'd23, 20'd1, 32'd9, 2'd1, 8'd33);
    key_b = key_in_bucket(7'd23, 20'd2, 32'd9, 2'd1, 8'd33);
    for (int variant = 0; variant < 6; variant++) begin
      clean_start();
      handles.delete();
      handles.push_back(source.fresh_handle());
      post_id = source.post_receive(key_a, handles[0], 0, 0, CODE_POST_QUEUED);
      drain();
      res_block = 40;
      for (int index = 0; index < 3 + variant % 3; index++) begin
        void'(source.arrive(key_b, source.fresh_handle(), CODE_ARR_QUEUED));
      end
      arrival_id = source.arrive(key_a, source.fresh_handle(), CODE_ARR_MATCH, handles[0]);
      void'(source.push_after(STREAM_POST, remove_entry_packet(key_a, QUEUE_PRQ, 2'd1, source.post_index(post_id)),
                              arrival_id, variant / 3 * 2, CODE_CFG_MISS));
      drain();
      void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd1, 8'd33), CODE_CFG_DATA));
      drain();
    end

    // Counterexample 9: a removal of the older of two equal receives and an
    // arrival of their key right behind it. Both release an entry of the PRQ,
    // in different cycles. The bank is then filled up, which needs every
    // entry that the pairs released.
    clean_start();
    key_a = key_in_bucket(7'd24, 20'd1, 32'd9, 2'd1, 8'd34);
    for (int delay = 0; delay < 4; delay++) begin
      handles.delete();
      handles.push_back(source.fresh_handle());
      handles.push_back(source.fresh_handle());
      post_id = source.post_receive(key_a, handles[0], 0, 0, CODE_POST_QUEUED);
      void'(source.post_receive(key_a, handles[1], 0, 0, CODE_POST_QUEUED));
      drain();
      last_id = source.send_packet(remove_entry_packet(key_a, QUEUE_PRQ, 2'd1, source.post_index(post_id)),
                                   CODE_CFG_DONE);
      void'(source.push_after(STREAM_ARRIVAL, arrival_header(key_a, source.fresh_handle()), last_id, delay,
                              CODE_ARR_MATCH, handles[1]));
      drain();
    end
    fill_bank(QUEUE_PRQ, 2'd1, 0);
    void'(source.post_receive(key_a, source.fresh_handle(), 0, 0, CODE_POST_EXCEPTION));
    drain();
  endtask

  // ==========================================================================
  // sequence_wrap: post sequence numbers across 2^48
  // ==========================================================================
  task automatic test_sequence_wrap();
    logic [58:0] key;
    logic [11:0] receives[$];
    logic [11:0] wildcards[$];
    int receive_ids[$];
    int wildcard_ids[$];
    logic [11:0] receive;
    logic [11:0] wildcard_handle;
    int ahead[3];

    power_up();

    // Exact and wildcard receives alternating across the wrap
    key = key_in_bucket(7'd90, 20'd5, 32'h0000_9005, 2'd1, 8'd77);
    void'(source.send_packet(write_seq_packet(48'hffff_ffff_fffd), CODE_CFG_DONE));
    for (int index = 0; index < 3; index++) begin
      receives.push_back(source.fresh_handle());
      receive_ids.push_back(source.post_receive(key, receives[index], 0, 0, CODE_POST_QUEUED));
      wildcards.push_back(source.fresh_handle());
      wildcard_ids.push_back(source.post_receive(make_key(7'd90, 20'd0, key_tag(key)), wildcards[index], 1, 0,
                                          CODE_POST_WILD_QUEUED));
    end
    drain();
    for (int index = 0; index < 3; index++) begin
      source.read_entry_halves(QUEUE_PRQ, key, source.post_index(receive_ids[index]));
      source.read_shadow_halves(source.post_slot(wildcard_ids[index]));
    end
    drain();
    for (int index = 0; index < 3; index++) begin
      void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH, receives[index]));
      void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH_WILD, wildcards[index]));
    end
    drain();

    // Wildcard at the last number, exact receive at 0
    key = key_in_bucket(7'd91, 20'd5, 32'h0000_0011, 2'd2, 8'd78);
    wildcard_handle = source.fresh_handle();
    receive = source.fresh_handle();
    void'(source.send_packet(write_seq_packet(48'hffff_ffff_ffff), CODE_CFG_DONE));
    void'(source.post_receive(make_key(7'd91, 20'd5, 32'd0), wildcard_handle, 0, 1, CODE_POST_WILD_QUEUED));
    void'(source.post_receive(key, receive, 0, 0, CODE_POST_QUEUED));
    drain();
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH_WILD, wildcard_handle));
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH, receive));
    drain();

    // Exact receive at the last number, wildcard at 0
    key = key_in_bucket(7'd92, 20'd5, 32'h0000_0012, 2'd3, 8'd79);
    wildcard_handle = source.fresh_handle();
    receive = source.fresh_handle();
    void'(source.send_packet(write_seq_packet(48'hffff_ffff_ffff), CODE_CFG_DONE));
    void'(source.post_receive(key, receive, 0, 0, CODE_POST_QUEUED));
    void'(source.post_receive(make_key(7'd92, 20'd0, key_tag(key)), wildcard_handle, 1, 0, CODE_POST_WILD_QUEUED));
    drain();
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH, receive));
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH_WILD, wildcard_handle));
    drain();

    // Nearly half the number range apart, across the wrap
    key = key_in_bucket(7'd93, 20'd5, 32'h0000_0013, 2'd0, 8'd80);
    wildcard_handle = source.fresh_handle();
    receive = source.fresh_handle();
    void'(source.send_packet(write_seq_packet(48'hc000_0000_0000), CODE_CFG_DONE));
    void'(source.post_receive(key, receive, 0, 0, CODE_POST_QUEUED));
    void'(source.send_packet(write_seq_packet(48'h3fff_ffff_fff0), CODE_CFG_DONE));
    void'(source.post_receive(make_key(7'd93, 20'd5, 32'd0), wildcard_handle, 0, 1, CODE_POST_WILD_QUEUED));
    drain();
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH, receive));
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH_WILD, wildcard_handle));
    drain();

    // Two wildcards across the wrap
    wildcards.delete();
    void'(source.send_packet(write_seq_packet(48'hffff_ffff_ffff), CODE_CFG_DONE));
    for (int index = 0; index < 2; index++) begin
      wildcards.push_back(source.fresh_handle());
      void'(source.post_receive(make_key(7'd94, 20'd0, 32'd5), wildcards[index], 1, 0, CODE_POST_WILD_QUEUED));
    end
    drain();
    void'(source.arrive(make_key(7'd94, 20'd1, 32'd5), source.fresh_handle(), CODE_ARR_MATCH_WILD, wildcards[0]));
    void'(source.arrive(make_key(7'd94, 20'd2, 32'd5), source.fresh_handle(), CODE_ARR_MATCH_WILD, wildcards[1]));
    drain();

    // Equal numbers after a preset. The exact receive was posted first, so
    // it wins over the wildcard at the head, at the second entry and in a walk.
    ahead = '{0, 1, 3};
    for (int position = 0; position < 3; position++) begin
      key = key_in_bucket(7'd96, 20'd5, 32'h0000_0016 + position, 2'd2, 8'd82 + position);
      for (int index = 0; index < ahead[position]; index++) begin
        void'(source.post_receive(key_in_bucket(7'd96, 20'd6 + index, 32'h0000_0016 + position, 2'd2, 8'd82 + position),
                                  source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
      end
      receive = source.fresh_handle();
      wildcard_handle = source.fresh_handle();
      void'(source.send_packet(write_seq_packet(48'h0000_1234_5678), CODE_CFG_DONE));
      void'(source.post_receive(key, receive, 0, 0, CODE_POST_QUEUED));
      void'(source.send_packet(write_seq_packet(48'h0000_1234_5678), CODE_CFG_DONE));
      void'(source.post_receive(make_key(7'd96, 20'd0, key_tag(key)), wildcard_handle, 1, 0, CODE_POST_WILD_QUEUED));
      drain();
      void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH, receive));
      void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH_WILD, wildcard_handle));
      drain();
    end

    // Counter keeps counting after the wrap
    key = key_in_bucket(7'd95, 20'd5, 32'h0000_0015, 2'd1, 8'd81);
    receive_ids.delete();
    receive_ids.push_back(source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
    drain();
    source.read_entry_halves(QUEUE_PRQ, key, source.post_index(receive_ids[0]));
  endtask

  // ==========================================================================
  // random: constrained-random traffic with valid and res_ready gaps
  // ==========================================================================
  // Plusargs other than the seed only serve runs outside the listed ones
  task automatic test_random();
    int operations;
    int keys;
    int buckets;
    int res_low;
    operations = 3000;
    keys = 40;
    buckets = 8;
    res_low = 25;
    random_wildcard_permille = 60;
    random_max_gap = 2;
    random_fill_percent = 0;
    void'($value$plusargs("operations=%d", operations));
    void'($value$plusargs("keys=%d", keys));
    void'($value$plusargs("buckets=%d", buckets));
    void'($value$plusargs("wildcards=%d", random_wildcard_permille));
    void'($value$plusargs("gap=%d", random_max_gap));
    void'($value$plusargs("res_low=%d", res_low));
    void'($value$plusargs("fill=%d", random_fill_percent));
    random_fill_bank = $urandom_range(3);

    power_up();
    build_pool(7'd100, 4, buckets, keys);
    random_config = 1;
    random_sequence_writes = 1;
    generated_sequence = '0;
    res_low_percent = res_low;
    run_random(operations * 5 / 6);
    res_low_percent = 0;
    random_max_gap = 0;
    run_random(operations / 6);
    drain();
    read_pool_state();

    // Few keys in two buckets, many wildcards, both pipes at full rate
    drain();
    build_pool(7'd104, 3, 2, 10);
    random_wildcard_permille = 200;
    run_random(operations / 2);
    drain();
    read_pool_state();

    // Many buckets with result pulses
    drain();
    build_pool(7'd107, 8, 64, 200);
    random_wildcard_permille = 40;
    random_max_gap = 1;
    res_low_percent = 10;
    run_random(operations / 2);
    res_low_percent = 0;
    drain();
    read_pool_state();
  endtask

  // ==========================================================================
  // chains: long walks, bank conflicts, many keys in one bucket
  // ==========================================================================
  // A leader and a follower of one pipe accepted two cycles apart, while the
  // leader compares the head or the second entry of a two-entry chain. The
  // follower either wants the entry that the leader passes by (the leader
  // is then queued) or lies in another bank (the leader then matches it).
  // A compare of the leader's entry against the follower's key turns one
  // outcome into the other. The chain is read from the store or, with no
  // idle spell after its appends, from the entry write buffer.
  task automatic follower_behind_compare(int pipe, int target, bit leader_matches, bit buffered, int variant);
    logic [58:0] chain_keys[2];
    logic [58:0] leader_key;
    logic [58:0] follower_key;
    logic [11:0] chain_handles[2];
    logic [1:0]  bank;
    logic [7:0]  bucket;
    logic [3:0]  match_code;
    logic [3:0]  queue_code;
    int leader_id;
    int follower_id;

    bank = 2'd3;
    bucket = 8'd200 + 8'(variant);
    for (int index = 0; index < 2; index++) begin
      chain_keys[index] = key_in_bucket(7'd102, 20'd1 + index, 32'h0001_0200 + 4 * variant, bank, bucket);
      chain_handles[index] = source.fresh_handle();
      queue_entry(pipe == STREAM_ARRIVAL ? QUEUE_PRQ : QUEUE_UMQ, chain_keys[index], chain_handles[index]);
    end
    drain();
    if (!buffered) begin
      idle_cycles(20);
    end

    match_code = pipe == STREAM_ARRIVAL ? CODE_ARR_MATCH : CODE_POST_MATCH;
    queue_code = pipe == STREAM_ARRIVAL ? CODE_ARR_QUEUED : CODE_POST_QUEUED;
    if (leader_matches) begin
      leader_key = chain_keys[target];
      follower_key = key_in_bucket(7'd103, 20'd9, 32'h0001_0300 + variant, 2'd0, 8'd210 + 8'(variant));
    end else begin
      leader_key = key_in_bucket(7'd102, 20'd9, 32'h0001_0200 + 4 * variant, bank, bucket);
      follower_key = chain_keys[target];
    end
    if (pipe == STREAM_ARRIVAL) begin
      leader_id = source.arrive(leader_key, source.fresh_handle(), leader_matches ? match_code : queue_code,
                                leader_matches ? int'(chain_handles[target]) : -1);
      follower_id = source.arrive(follower_key, source.fresh_handle(), leader_matches ? queue_code : match_code);
    end else begin
      leader_id = source.post_receive(leader_key, source.fresh_handle(), 0, 0,
                                      leader_matches ? match_code : queue_code,
                                      leader_matches ? int'(chain_handles[target]) : -1);
      follower_id = source.post_receive(follower_key, source.fresh_handle(), 0, 0,
                                        leader_matches ? queue_code : match_code);
    end
    drain();
    expect_reached(accept_distance(pipe, leader_id, pipe, follower_id) == 2,
                   $sformatf("%s follower accepted two cycles behind its leader (variant %0d)",
                             pipe == STREAM_ARRIVAL ? "arrival" : "post", variant));
    void'(source.send_packet(read_bucket_packet(pipe == STREAM_ARRIVAL ? QUEUE_PRQ : QUEUE_UMQ, bank, bucket),
                             CODE_CFG_DATA));
    drain();
  endtask

  // The PRQ bucket cache holds eight words after an idle spell, taken in
  // this order: buckets one to three of a busy bank, four buckets of other
  // banks, and a fourth bucket of the busy bank. Once all eight are written
  // back, with no idle cycle since, arrivals change the first three and a
  // post the fourth, while operations on buckets outside the cache read the
  // busy bank's table in every cycle, so that its deferred writes wait and
  // those four words stay changed in the cache. An arrival then takes a
  // receive of a bucket outside the cache, and its new word must replace one
  // of the other banks' words alone. The changed words are read back after
  // another idle spell.
  task automatic cache_line_behind_busy_bank(logic [1:0] bank, logic [6:0] comm);
    logic [58:0] cached_keys[8];
    logic [58:0] message_keys[$];
    logic [58:0] late_key;
    logic [58:0] key;
    int first_id;

    // Receive behind the cache, messages for the posts, all in the busy bank
    late_key = key_in_bucket(comm, 20'd1, 32'h0001_0500, bank, 8'd240);
    void'(source.post_receive(late_key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
    for (int index = 0; index < 8; index++) begin
      message_keys.push_back(key_in_bucket(comm + 7'd1, 20'd2 + index, 32'h0001_0501, bank, 8'd160 + 8'(index)));
      void'(source.arrive(message_keys[index], source.fresh_handle(), CODE_ARR_QUEUED));
    end
    drain();
    idle_cycles(20);

    // Eight words in order, then written back while arrivals on other banks run
    for (int index = 0; index < 8; index++) begin
      cached_keys[index] = key_in_bucket(comm + 7'd2 + 7'(index / 3), 20'd20 + index, 32'h0001_0502,
                                         (index < 3 || index == 7) ? bank : bank + 2'(1 + index % 3),
                                         8'd230 + 8'(index));
      first_id = source.post_receive(cached_keys[index], source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
      if (index == 0) begin
        void'(source.post_receive(cached_keys[index], source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
      end
    end
    for (int index = 0; index < 10; index++) begin
      key = key_in_bucket(comm + 7'd5, 20'd40 + index, 32'h0001_0503, bank + 2'(1 + index % 3), 8'd200 + 8'(index));
      if (index == 0) begin
        void'(source.push_after(STREAM_ARRIVAL, arrival_header(key, source.fresh_handle()), first_id, 2,
                                CODE_ARR_QUEUED));
      end else begin
        void'(source.arrive(key, source.fresh_handle(), CODE_ARR_QUEUED));
      end
    end

    // Changes of the four busy-bank words among reads that miss the cache.
    // The first change of the first word goes into the bank's write
    // register, which the reads then hold, and a second change follows.
    source.push_pair(arrival_header(cached_keys[0], source.fresh_handle()),
                     post_packet(cached_keys[7], source.fresh_handle()), CODE_ARR_MATCH, CODE_POST_QUEUED,
                     first_id, first_id);
    void'(source.arrive(cached_keys[0], source.fresh_handle(), CODE_ARR_MATCH));
    void'(source.arrive(cached_keys[1], source.fresh_handle(), CODE_ARR_MATCH));
    void'(source.arrive(cached_keys[2], source.fresh_handle(), CODE_ARR_MATCH));
    for (int index = 0; index < 6; index++) begin
      if (index == 1) begin
        void'(source.arrive(late_key, source.fresh_handle(), CODE_ARR_MATCH));
      end
      key = key_in_bucket(comm + 7'd6, 20'd60 + index, 32'h0001_0504, bank, 8'd180 + 8'(index));
      void'(source.arrive(key, source.fresh_handle(), CODE_ARR_QUEUED));
    end
    foreach (message_keys[index]) begin
      void'(source.post_receive(message_keys[index], source.fresh_handle(), 0, 0, CODE_POST_MATCH));
    end
    drain();
    idle_cycles(20);

    for (int index = 0; index < 8; index++) begin
      void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, key_bank(cached_keys[index]), 8'd230 + 8'(index)),
                               CODE_CFG_DATA));
    end
    void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, bank, 8'd240), CODE_CFG_DATA));
    drain();
  endtask

  // Searches that match the second entry of ten buckets of one bank, back
  // to back. Every match rewrites a head that only the entry store holds, so
  // each link waits in the entry write buffer for the fetch that completes
  // it while the next searches want the same store. The rate is not held
  // here, but every search must end with its result.
  localparam int CONFLICT_BUCKETS = 10;
  localparam int CONFLICT_LIMIT   = 1000;

  task automatic drain_within(string label, int limit);
    longint start;
    start = cycle;
    while (!(stimulus_done() && board.idle())) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail_now($sformatf("%s: %0d operations without a result and %0d waiting after %0d cycles", label,
                           board.outstanding(), source.pending(STREAM_ARRIVAL) + source.pending(STREAM_POST),
                           limit));
      end
    end
  endtask

  // The searching pipe of the given queue takes the entry of the key
  function automatic void take_entry(int queue_select, logic [58:0] key, logic [11:0] partner);
    if (queue_select == QUEUE_UMQ) begin
      void'(source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_MATCH, partner));
    end else begin
      void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH, partner));
    end
  endfunction

  task automatic second_entry_in_every_bucket(int queue_select, logic [1:0] bank, logic [6:0] comm, int depth);
    logic [58:0] keys[CONFLICT_BUCKETS][$];
    logic [11:0] handles[CONFLICT_BUCKETS][$];
    int head_ids[CONFLICT_BUCKETS];
    int id;
    string label;

    label = $sformatf("second-entry matches in %0d buckets of %s bank %0d, %0d entries each", CONFLICT_BUCKETS,
                      queue_select == QUEUE_PRQ ? "PRQ" : "UMQ", bank, depth);
    for (int bucket = 0; bucket < CONFLICT_BUCKETS; bucket++) begin
      for (int position = 0; position < depth; position++) begin
        keys[bucket].push_back(key_in_bucket(comm, 20'd1 + position, 32'h0000_0900 + bucket, bank,
                                             8'd60 + 8'(bucket)));
        handles[bucket].push_back(source.fresh_handle());
        if (queue_select == QUEUE_UMQ) begin
          id = source.arrive(keys[bucket][position], handles[bucket][position], CODE_ARR_QUEUED);
        end else begin
          id = source.post_receive(keys[bucket][position], handles[bucket][position], 0, 0, CODE_POST_QUEUED);
        end
        if (position == 0) begin
          head_ids[bucket] = id;
        end
      end
    end
    drain();
    idle_cycles(20);

    // Second entries, back to back
    for (int bucket = 0; bucket < CONFLICT_BUCKETS; bucket++) begin
      take_entry(queue_select, keys[bucket][1], handles[bucket][1]);
    end
    drain_within(label, CONFLICT_LIMIT);

    // Rewritten heads read back, then every bucket emptied
    for (int bucket = 0; bucket < CONFLICT_BUCKETS; bucket++) begin
      void'(source.send_packet(read_bucket_packet(queue_select, bank, 8'd60 + 8'(bucket)), CODE_CFG_DATA));
      source.read_entry_halves(queue_select, keys[bucket][0],
                               queue_select == QUEUE_UMQ ? source.arrival_index(head_ids[bucket])
                                                         : source.post_index(head_ids[bucket]));
    end
    drain();
    for (int bucket = 0; bucket < CONFLICT_BUCKETS; bucket++) begin
      for (int position = 0; position < depth; position++) begin
        if (position != 1) begin
          take_entry(queue_select, keys[bucket][position], handles[bucket][position]);
        end
      end
    end
    drain_within(label, CONFLICT_LIMIT);
  endtask

  // ==========================================================================
  // Head reads that meet a change of the same entry
  // ==========================================================================
  // A head word that the entry write buffer keeps from its read is a copy of
  // the store. It must give way to a create, link or removal of that entry
  // committed in the read's address or data cycle, and it must never take a
  // slot that a commit of the cycle needs. Both pipes accept on one phase,
  // so a commit meets a head read in its address cycle, and in its data
  // cycle only where a wait or a walk has moved one of them by a cycle. Each
  // case reads back the bucket and its entries, so that a stale or lost
  // next field shows.

  // Stream that appends to the queue, or with search set the one that searches it
  function automatic int queue_stream(int queue_select, bit search);
    return (queue_select == QUEUE_PRQ) == search ? STREAM_ARRIVAL : STREAM_POST;
  endfunction

  function automatic logic [3:0] append_code(int queue_select);
    return queue_select == QUEUE_PRQ ? CODE_POST_QUEUED : CODE_ARR_QUEUED;
  endfunction

  function automatic logic [3:0] match_code(int queue_select);
    return queue_select == QUEUE_PRQ ? CODE_ARR_MATCH : CODE_POST_MATCH;
  endfunction

  function automatic stimulus_t queue_item(int queue_select, bit search, logic [58:0] key, logic [11:0] handle,
                                           logic [3:0] expect_code, int partner = -1);
    stimulus_t item;
    if (queue_stream(queue_select, search) == STREAM_ARRIVAL) begin
      item = source.make_item(arrival_header(key, handle));
    end else begin
      item = source.make_item(post_packet(key, handle));
    end
    item.expect_code = expect_code;
    item.expect_partner = partner;
    return item;
  endfunction

  function automatic int queue_push(int queue_select, bit search, logic [58:0] key, logic [11:0] handle,
                                    logic [3:0] expect_code, int partner = -1);
    return source.push_item(queue_stream(queue_select, search),
                            queue_item(queue_select, search, key, handle, expect_code, partner));
  endfunction

  // Index of an entry from the result of the operation that queued it
  function automatic logic [7:0] queued_index(int queue_select, int id);
    return queue_select == QUEUE_UMQ ? source.arrival_index(id) : source.post_index(id);
  endfunction

  // The bucket word and both halves of each live entry, oldest first
  function automatic void read_bucket_back(int queue_select, logic [58:0] keys[$], int ids[$]);
    void'(source.send_packet(read_bucket_packet(queue_select, key_bank(keys[0]), key_bucket(keys[0])),
                             CODE_CFG_DATA));
    foreach (keys[index]) begin
      source.read_entry_halves(queue_select, keys[index], queued_index(queue_select, ids[index]));
    end
  endfunction

  function automatic void expect_distance(string label, int stream_a, int id_a, int stream_b, int id_b,
                                           int distance);
    longint measured;
    measured = accept_distance(stream_a, id_a, stream_b, id_b);
    expect_reached(measured == distance, $sformatf("%s (accepted %0d cycles apart)", label, measured));
  endfunction

  function automatic void expect_empty(int queue_select, logic [1:0] bank, logic [7:0] bucket, string label);
    expect_reached(board.model.chain[queue_select][bank][bucket].size() == 0,
                   $sformatf("%s starts on an empty bucket", label));
  endfunction

  // Entries queued into one bucket and written back
  task automatic stored_chain(int queue_select, logic [1:0] bank, logic [7:0] bucket, logic [6:0] comm,
                              int tag, int count, ref logic [58:0] keys[$], ref logic [11:0] handles[$],
                              ref int ids[$]);
    for (int index = 0; index < count; index++) begin
      keys.push_back(key_in_bucket(comm, 20'd1 + index, tag, bank, bucket));
      handles.push_back(source.fresh_handle());
      ids.push_back(queue_push(queue_select, 0, keys[index], handles[index], append_code(queue_select)));
    end
    drain();
    idle_cycles(20);
  endtask

  // Every entry taken by the searching pipe, oldest first
  task automatic take_chain(int queue_select, logic [58:0] keys[$], logic [11:0] handles[$]);
    foreach (keys[index]) begin
      void'(queue_push(queue_select, 1, keys[index], source.fresh_handle(), match_code(queue_select),
                       handles[index]));
    end
    drain();
  endtask

  // Chain H, X1, X2, R. Two searches take X1 and then X2 at the second
  // entry, the given distance apart, so that the second one reads H around
  // the first one's relink of H. H must then lead to R.
  task automatic head_read_behind_relink(int queue_select, logic [1:0] bank, logic [7:0] bucket,
                                         logic [6:0] comm, int distance);
    logic [58:0] keys[$];
    logic [11:0] handles[$];
    int ids[$];
    stimulus_t item;
    int first_id;
    int second_id;
    int stream;
    string label;

    label = $sformatf("%s head read behind a relink, %0d cycles", queue_select == QUEUE_PRQ ? "PRQ" : "UMQ",
                      distance);
    drain();
    expect_empty(queue_select, bank, bucket, label);
    stored_chain(queue_select, bank, bucket, comm, 32'h0002_0000 + distance, 4, keys, handles, ids);

    first_id = queue_push(queue_select, 1, keys[1], source.fresh_handle(), match_code(queue_select), handles[1]);
    item = queue_item(queue_select, 1, keys[2], source.fresh_handle(), match_code(queue_select), handles[2]);
    item.gap = distance - 1;
    stream = queue_stream(queue_select, 1);
    second_id = source.push_item(stream, item);
    drain();
    expect_distance(label, stream, first_id, stream, second_id, distance);
    for (int index = 2; index > 0; index--) begin
      keys.delete(index);
      handles.delete(index);
      ids.delete(index);
    end
    read_bucket_back(queue_select, keys, ids);
    drain();
    take_chain(queue_select, keys, handles);
  endtask

  // An append and a search of one bucket, the search the given distance
  // behind. With a head, the append links it while the search reads it,
  // and otherwise the new entry is the head that the search reads as it is
  // created. The search takes the new entry or misses it, and a second
  // append then links what is left. An arrival is the older on a shared
  // edge, so in the PRQ at distance 0 the post takes the arrival instead.
  task automatic head_read_against_append(int queue_select, logic [1:0] bank, logic [7:0] bucket,
                                          logic [6:0] comm, int distance, bit with_head, bit take);
    logic [58:0] keys[$];
    logic [11:0] handles[$];
    int ids[$];
    logic [58:0] new_key;
    logic [58:0] miss_key;
    logic [11:0] new_handle;
    stimulus_t item;
    bit search_first;
    int tag;
    int append_id;
    int search_id;
    string label;

    search_first = distance == 0 && queue_select == QUEUE_PRQ;
    tag = 32'h0002_1000 + 16 * distance + 2 * with_head + take;
    label = $sformatf("%s head read against an append, %0d cycles behind, %s head, %s",
                      queue_select == QUEUE_PRQ ? "PRQ" : "UMQ", distance, with_head ? "old" : "no",
                      take ? "taken" : "missed");
    drain();
    expect_empty(queue_select, bank, bucket, label);
    if (with_head) begin
      stored_chain(queue_select, bank, bucket, comm, tag, 1, keys, handles, ids);
    end

    new_key = key_in_bucket(comm, 20'd2, tag, bank, bucket);
    miss_key = key_in_bucket(comm, 20'd3, tag, bank, bucket);
    new_handle = source.fresh_handle();
    item = queue_item(queue_select, 0, new_key, new_handle,
                      take && search_first ? match_code(1 - queue_select) : append_code(queue_select));
    item.sync = distance == 0;
    append_id = source.push_item(queue_stream(queue_select, 0), item);
    item = queue_item(queue_select, 1, take ? new_key : miss_key, source.fresh_handle(),
                      take && !search_first ? match_code(queue_select) : append_code(1 - queue_select));
    item.sync = distance == 0;
    if (distance > 0) begin
      item.after_other = append_id;
      item.after_delay = distance - 1;
    end
    search_id = source.push_item(queue_stream(queue_select, 1), item);
    drain();
    expect_distance(label, queue_stream(queue_select, 0), append_id, queue_stream(queue_select, 1), search_id,
                    distance);
    if (!take) begin
      keys.push_back(new_key);
      handles.push_back(new_handle);
      ids.push_back(append_id);
    end

    // Second append, then the bucket read back
    keys.push_back(key_in_bucket(comm, 20'd4, tag, bank, bucket));
    handles.push_back(source.fresh_handle());
    ids.push_back(queue_push(queue_select, 0, keys[keys.size() - 1], handles[handles.size() - 1],
                             append_code(queue_select)));
    drain();
    read_bucket_back(queue_select, keys, ids);
    drain();
    take_chain(queue_select, keys, handles);
    if (!take) begin
      void'(queue_push(1 - queue_select, 1, miss_key, source.fresh_handle(), match_code(1 - queue_select)));
      drain();
    end
  endtask

  // Chain H, X, R, S in a full bank. The post pipe removes H, or X and so
  // relinks H, by REMOVE_ENTRY, and a search follows at the given distance,
  // so that it reads H as the removal commits. It takes X at the head, or
  // S at the end of a walk, which leaves H as the relink made it. An append
  // right behind the removal takes the entry freed first, which is the
  // removed one unless the search is the older. The head left is read back
  // right behind, before the block goes idle, and the whole bucket once it
  // is.
  task automatic head_read_against_removal(int queue_select, logic [1:0] bank, logic [7:0] bucket,
                                           logic [6:0] comm, int distance, int removed);
    logic [58:0] keys[$];
    logic [11:0] handles[$];
    int ids[$];
    stimulus_t item;
    logic [7:0] freed_first;
    int taken;
    int remove_id;
    int append_id;
    int search_id;
    string label;

    label = $sformatf("%s head read against the removal of entry %0d, %0d cycles behind",
                      queue_select == QUEUE_PRQ ? "PRQ" : "UMQ", removed, distance);
    taken = removed == 0 ? 1 : 3;
    drain();
    expect_empty(queue_select, bank, bucket, label);
    stored_chain(queue_select, bank, bucket, comm, 32'h0002_2000 + 16 * removed + distance, 4, keys, handles,
                 ids);
    expect_reached(board.model.free_entries(queue_select, bank) == 0, $sformatf("%s in a full bank", label));
    freed_first = queued_index(queue_select, ids[distance == 0 && queue_select == QUEUE_PRQ ? taken : removed]);

    item = source.make_item(remove_entry_packet(keys[removed], queue_select, bank,
                                                queued_index(queue_select, ids[removed])));
    item.expect_code = CODE_CFG_DONE;
    item.sync = distance == 0;
    remove_id = source.push_item(STREAM_POST, item);
    item = queue_item(queue_select, 0, key_in_bucket(comm, 20'd5, 32'h0002_2000 + 16 * removed + distance, bank,
                                                     bucket),
                      source.fresh_handle(), append_code(queue_select));
    if (queue_select == QUEUE_UMQ) begin
      item.after_other = remove_id;
    end
    keys.push_back(item.data[58:0]);
    handles.push_back(item.data[70:59]);
    append_id = source.push_item(queue_stream(queue_select, 0), item);
    ids.push_back(append_id);

    // The arrival waits on the last post accepted, which is the append from
    // distance 4 on
    item = queue_item(queue_select, 1, keys[taken], source.fresh_handle(), match_code(queue_select),
                      handles[taken]);
    item.sync = distance == 0;
    if (queue_select == QUEUE_UMQ) begin
      item.gap = distance - 1;
    end else if (distance == 2) begin
      item.after_other = remove_id;
      item.after_delay = 1;
    end else if (distance > 2) begin
      item.after_other = append_id;
      item.after_delay = distance - 3;
    end
    search_id = source.push_item(queue_stream(queue_select, 1), item);
    keys.delete(taken);
    handles.delete(taken);
    ids.delete(taken);
    keys.delete(removed);
    handles.delete(removed);
    ids.delete(removed);
    for (int half = 0; half < 2; half++) begin
      item = source.make_item(read_entry_packet(queue_select, bank, queued_index(queue_select, ids[0]), half));
      item.expect_code = CODE_CFG_DATA;
      if (queue_select == QUEUE_PRQ) begin
        item.after_other = search_id;
      end
      void'(source.push_item(STREAM_POST, item));
    end
    drain();
    expect_distance(label, STREAM_POST, remove_id, queue_stream(queue_select, 1), search_id, distance);
    expect_reached(queued_index(queue_select, append_id) == freed_first,
                   $sformatf("%s, new entry in the place freed first", label));
    read_bucket_back(queue_select, keys, ids);
    drain();
    take_chain(queue_select, keys, handles);
  endtask

  // Removals in a bank kept four entries short of full, so that each
  // case's chain fills it
  task automatic removals_in_full_bank(int queue_select, logic [1:0] bank, logic [7:0] bucket, logic [6:0] comm);
    logic [58:0] fill_keys[$];
    logic [11:0] fill_handles[$];
    int count;

    drain();
    count = board.model.free_entries(queue_select, bank) - 4;
    for (int index = 0; index < count; index++) begin
      fill_keys.push_back(key_in_bucket(comm, 20'h100 + index, 32'h0002_4000 + index, bank, 8'(index % 240)));
      fill_handles.push_back(source.fresh_handle());
      void'(queue_push(queue_select, 0, fill_keys[index], fill_handles[index], append_code(queue_select)));
    end
    for (int removed = 0; removed < 2; removed++) begin
      for (int distance = queue_select == QUEUE_PRQ ? 0 : 2; distance <= 8; distance += 2) begin
        head_read_against_removal(queue_select, bank, bucket, comm, distance, removed);
      end
    end
    take_chain(queue_select, fill_keys, fill_handles);
  endtask

  // Ten buckets of H, X, R, whose X are taken back to back while the
  // appending pipe adds one entry behind the old tail of each of ten other
  // buckets of the bank. Both pipes want the one store, so the buffer runs
  // at its room limit while heads are read and relinked, and a head word
  // kept there must leave the slots that commits need.
  task automatic head_reads_under_pressure(int queue_select, logic [1:0] bank, logic [6:0] comm);
    logic [58:0] first_keys[20];
    logic [58:0] last_keys[20];
    logic [58:0] middle_keys[10];
    logic [11:0] first_handles[20];
    logic [11:0] last_handles[20];
    logic [11:0] middle_handles[10];
    int first_ids[20];
    int last_ids[20];
    logic [58:0] keys[$];
    logic [11:0] handles[$];
    int ids[$];
    string label;

    label = $sformatf("%s head reads with the write buffer at its room limit",
                      queue_select == QUEUE_PRQ ? "PRQ" : "UMQ");
    drain();
    for (int bucket = 0; bucket < 20; bucket++) begin
      expect_empty(queue_select, bank, 8'd100 + 8'(bucket), label);
      first_keys[bucket] = key_in_bucket(comm, 20'd1, 32'h0002_3000 + bucket, bank, 8'd100 + 8'(bucket));
      first_handles[bucket] = source.fresh_handle();
      first_ids[bucket] = queue_push(queue_select, 0, first_keys[bucket], first_handles[bucket],
                                     append_code(queue_select));
      last_keys[bucket] = key_in_bucket(comm, 20'd3, 32'h0002_3000 + bucket, bank, 8'd100 + 8'(bucket));
      last_handles[bucket] = source.fresh_handle();
      if (bucket < 10) begin
        middle_keys[bucket] = key_in_bucket(comm, 20'd2, 32'h0002_3000 + bucket, bank, 8'd100 + 8'(bucket));
        middle_handles[bucket] = source.fresh_handle();
        void'(queue_push(queue_select, 0, middle_keys[bucket], middle_handles[bucket], append_code(queue_select)));
        last_ids[bucket] = queue_push(queue_select, 0, last_keys[bucket], last_handles[bucket],
                                      append_code(queue_select));
      end
    end
    drain();
    idle_cycles(20);

    for (int bucket = 0; bucket < 10; bucket++) begin
      void'(queue_push(queue_select, 1, middle_keys[bucket], source.fresh_handle(), match_code(queue_select),
                       middle_handles[bucket]));
      last_ids[10 + bucket] = queue_push(queue_select, 0, last_keys[10 + bucket], last_handles[10 + bucket],
                                         append_code(queue_select));
    end
    drain_within(label, CONFLICT_LIMIT);
    for (int bucket = 0; bucket < 20; bucket++) begin
      keys = {first_keys[bucket], last_keys[bucket]};
      ids = {first_ids[bucket], last_ids[bucket]};
      read_bucket_back(queue_select, keys, ids);
    end
    drain();
    for (int bucket = 0; bucket < 20; bucket++) begin
      keys = {first_keys[bucket], last_keys[bucket]};
      handles = {first_handles[bucket], last_handles[bucket]};
      take_chain(queue_select, keys, handles);
    end
  endtask

  task automatic test_chains();
    logic [58:0] chain_keys[$];
    logic [11:0] chain_handles[$];
    logic [58:0] key;
    logic [58:0] heads[$];
    logic [11:0] handles[$];
    int chain_ids[$];
    int arrival_id;
    int post_id;
    int free_count;
    int positions[$];

    power_up();

    // Forty receives in one PRQ bucket, matched deep, at the head and missed
    for (int index = 0; index < 40; index++) begin
      chain_keys.push_back(key_in_bucket(7'd95, index, 32'h0000_9500 + index, 2'd0, 8'd100));
      chain_handles.push_back(source.fresh_handle());
      void'(source.post_receive(chain_keys[index], chain_handles[index], 0, 0, CODE_POST_QUEUED));
    end
    drain();
    positions = '{39, 0, 20, 1, 38, 10, 2};
    foreach (positions[index]) begin
      void'(source.arrive(chain_keys[positions[index]], source.fresh_handle(), CODE_ARR_MATCH, chain_handles[positions[index]]));
    end
    void'(source.arrive(key_in_bucket(7'd95, 20'd999, 32'h0000_95ff, 2'd0, 8'd100), source.fresh_handle(), CODE_ARR_QUEUED));
    drain();

    // Forty messages in one UMQ bucket, matched by posts
    chain_keys.delete();
    chain_handles.delete();
    for (int index = 0; index < 40; index++) begin
      chain_keys.push_back(key_in_bucket(7'd96, index, 32'h0000_9600 + index, 2'd1, 8'd200));
      chain_handles.push_back(source.fresh_handle());
      void'(source.arrive(chain_keys[index], chain_handles[index], CODE_ARR_QUEUED));
    end
    drain();
    foreach (positions[index]) begin
      void'(source.post_receive(chain_keys[positions[index]], source.fresh_handle(), 0, 0, CODE_POST_MATCH,
                         chain_handles[positions[index]]));
    end
    void'(source.post_receive(key_in_bucket(7'd96, 20'd999, 32'h0000_96ff, 2'd1, 8'd200), source.fresh_handle(), 0, 0,
                       CODE_POST_QUEUED));
    drain();

    // Walks on both pipes at once in one bank
    for (int index = 0; index < 10; index++) begin
      void'(source.arrive(chain_keys[11 + index], source.fresh_handle(), CODE_ARR_QUEUED));
      void'(source.post_receive(chain_keys[21 + index], source.fresh_handle(), 0, 0, CODE_POST_MATCH));
    end
    drain();

    // Equal keys in one chain leave oldest first
    key = key_in_bucket(7'd97, 20'd1, 32'h0000_9701, 2'd2, 8'd150);
    handles.delete();
    for (int index = 0; index < 5; index++) begin
      handles.push_back(source.fresh_handle());
      void'(source.post_receive(key, handles[index], 0, 0, CODE_POST_QUEUED));
    end
    drain();
    for (int index = 0; index < 5; index++) begin
      void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH, handles[index]));
    end
    drain();

    // Bank conflicts: both pipes in PRQ and UMQ bank 3 at full rate
    chain_keys.delete();
    chain_handles.delete();
    for (int index = 0; index < 60; index++) begin
      chain_keys.push_back(key_in_bucket(7'd98, index, 32'h0000_9800 + index, 2'd3, index));
      chain_handles.push_back(source.fresh_handle());
      void'(source.post_receive(chain_keys[index], chain_handles[index], 0, 0, CODE_POST_QUEUED));
    end
    drain();
    for (int index = 0; index < 60; index++) begin
      void'(source.arrive(chain_keys[index], source.fresh_handle(), CODE_ARR_MATCH, chain_handles[index]));
      void'(source.post_receive(key_in_bucket(7'd98, index, 32'h0000_9900 + index, 2'd3, 60 + index), source.fresh_handle(), 0,
                         0, CODE_POST_QUEUED));
    end
    drain();
    for (int index = 0; index < 60; index++) begin
      key = key_in_bucket(7'd98, index, 32'h0000_9a00 + index, 2'd3, 120 + index);
      arrival_id = source.arrive(key, source.fresh_handle(), CODE_ARR_QUEUED);
      void'(source.push_after(STREAM_POST, post_packet(key, source.fresh_handle()), arrival_id, 3, CODE_POST_MATCH));
    end
    drain();

    // Streams matching the third entry, behind two waiting heads
    heads.delete();
    heads.push_back(key_in_bucket(7'd99, 20'd1, 32'h0000_9901, 2'd2, 8'd160));
    heads.push_back(key_in_bucket(7'd99, 20'd2, 32'h0000_9902, 2'd2, 8'd160));
    flow_ahead_phase(0, STREAM_POST, heads, key_in_bucket(7'd99, 20'd3, 32'h0000_9903, 2'd2, 8'd160), 60, 6);

    // Second-entry stream and single flow with receives posted ahead
    heads.delete();
    heads.push_back(key_in_bucket(7'd99, 20'd4, 32'h0000_9904, 2'd0, 8'd161));
    flow_ahead_phase(0, STREAM_POST, heads, key_in_bucket(7'd99, 20'd5, 32'h0000_9905, 2'd0, 8'd161), 60, 4);
    heads.delete();
    flow_ahead_phase(0, STREAM_POST, heads, key_in_bucket(7'd99, 20'd6, 32'h0000_9906, 2'd1, 8'd162), 60, 2);

    // Second-entry match right behind an arrival that passed the first two.
    // The older arrival removes nothing there, so the younger one must read
    // the second entry itself and not the entry after it.
    for (int variant = 0; variant < 4; variant++) begin
      chain_keys.delete();
      chain_handles.delete();
      for (int index = 0; index < 3 + variant % 2; index++) begin
        chain_keys.push_back(key_in_bucket(7'd101, index, 32'h0001_0100 + 16 * variant + index, 2'd2, 8'd180 + variant));
        chain_handles.push_back(source.fresh_handle());
        void'(source.post_receive(chain_keys[index], chain_handles[index], 0, 0, CODE_POST_QUEUED));
      end
      drain();
      if (variant < 2) begin
        key = chain_keys[chain_keys.size() - 1];
        void'(source.arrive(key, source.fresh_handle(), CODE_ARR_MATCH, chain_handles[chain_keys.size() - 1]));
      end else begin
        key = key_in_bucket(7'd101, 20'd99, 32'h0001_01ff, 2'd2, 8'd180 + variant);
        void'(source.arrive(key, source.fresh_handle(), CODE_ARR_QUEUED));
      end
      void'(source.arrive(chain_keys[1], source.fresh_handle(), CODE_ARR_MATCH, chain_handles[1]));
      void'(source.arrive(chain_keys[0], source.fresh_handle(), CODE_ARR_MATCH, chain_handles[0]));
      void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd2, 8'd180 + variant), CODE_CFG_DATA));
      drain();
    end

    // Leaders whose compare outcome the follower's key would reverse
    for (int variant = 0; variant < 16; variant++) begin
      follower_behind_compare(variant[3] ? STREAM_POST : STREAM_ARRIVAL, variant[0], variant[1], variant[2],
                              variant);
    end

    // Removal inside a chain while an arrival walks it
    chain_keys.delete();
    chain_ids.delete();
    for (int index = 0; index < 10; index++) begin
      chain_keys.push_back(key_in_bucket(7'd100, index, 32'h0001_0000 + index, 2'd1, 8'd170));
      chain_ids.push_back(source.post_receive(chain_keys[index], source.fresh_handle(), 0, 0, CODE_POST_QUEUED));
    end
    drain();
    source.push_pair(arrival_header(chain_keys[9], source.fresh_handle()),
              remove_entry_packet(chain_keys[5], QUEUE_PRQ, 2'd1, source.post_index(chain_ids[5])),
              CODE_ARR_MATCH, CODE_CFG_DONE, arrival_id, post_id);
    void'(source.send_packet(remove_entry_packet(chain_keys[8], QUEUE_PRQ, 2'd1, source.post_index(chain_ids[8])),
                      CODE_CFG_DONE));
    void'(source.arrive(chain_keys[7], source.fresh_handle(), CODE_ARR_MATCH));
    void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd1, 8'd170), CODE_CFG_DATA));
    drain();
    for (int index = 0; index < 10; index++) begin
      if (index != 5 && index != 7 && index != 8 && index != 9) begin
        source.read_entry_halves(QUEUE_PRQ, chain_keys[index], source.post_index(chain_ids[index]));
      end
    end
    drain();

    // Bucket cache lines replaced while a bank's deferred writes wait
    cache_line_behind_busy_bank(2'd1, 7'd104);
    cache_line_behind_busy_bank(2'd3, 7'd112);

    // Second-entry matches in ten buckets of one bank, each queue, with the
    // rewritten head alone and with an entry behind it
    second_entry_in_every_bucket(QUEUE_PRQ, 2'd0, 7'd9, 2);
    second_entry_in_every_bucket(QUEUE_UMQ, 2'd0, 7'd10, 2);
    second_entry_in_every_bucket(QUEUE_PRQ, 2'd2, 7'd9, 3);
    second_entry_in_every_bucket(QUEUE_UMQ, 2'd2, 7'd10, 3);

    // Head reads that meet a change of the same entry, in each queue
    for (int queue_select = 0; queue_select < 2; queue_select++) begin
      for (int distance = 2; distance <= 6; distance += 2) begin
        head_read_behind_relink(queue_select, 2'd1, 8'd241 + 8'(queue_select), 7'd20, distance);
      end
      for (int distance = 0; distance <= 8; distance += 2) begin
        for (int variant = 0; variant < 4; variant++) begin
          head_read_against_append(queue_select, 2'd1, 8'd243 + 8'(queue_select), 7'd21, distance, variant[1],
                                   variant[0]);
        end
      end
      removals_in_full_bank(queue_select, 2'd1, 8'd245 + 8'(queue_select), 7'd22);
      head_reads_under_pressure(queue_select, 2'd2, 7'd23);
    end
  endtask

  // ==========================================================================
  // backpressure: res_ready low for long stretches and pulses
  // ==========================================================================
  // With res_ready low from an idle block, the post pipe keeps six results
  // and the packets behind them wait in the pipe and its input queue. How
  // many are accepted before post_ready stays low depends on their spacing,
  // and the interface gives the number for each spacing.
  task automatic post_results_held(int gap, int spacing, int expected);
    logic [58:0] keys[$];
    int ids[$];
    stimulus_t item;
    longint first_total;
    int accepted;

    drain();
    idle_cycles(10);
    res_hold = 1;
    first_total = total_accepted[STREAM_POST];
    for (int index = 0; index < expected + 3; index++) begin
      keys.push_back(key_in_bucket(7'd61, index, 32'h0006_1000 + 32'(spacing * 16 + index), 2'(index),
                                   8'd140 + 8'(index)));
      item = source.make_item(post_packet(keys[index], source.fresh_handle()));
      item.gap = gap;
      item.expect_code = CODE_POST_QUEUED;
      ids.push_back(source.push_item(STREAM_POST, item));
    end

    // The count ends after 200 cycles without a transfer
    do begin
      @(posedge clk);
    end while (cycle - last_accept_cycle[STREAM_POST] < 200);
    accepted = total_accepted[STREAM_POST] - first_total;
    $display("INFO %0d post-pipe packets accepted %0d cycles apart with res_ready low", accepted, spacing);
    if (accepted != expected) begin
      board.error(cycle, $sformatf("%0d post-pipe packets accepted %0d cycles apart with res_ready low, %0d expected",
                                   accepted, spacing, expected));
    end
    for (int index = 1; index < accepted; index++) begin
      expect_reached(accept_distance(STREAM_POST, ids[index - 1], STREAM_POST, ids[index]) == spacing,
                     $sformatf("post-pipe packets %0d and %0d accepted %0d cycles apart", index - 1, index, spacing));
    end
    if (res_valid !== 1'b1) begin
      board.error(cycle, "no result waiting while res_ready is held low");
    end
    res_hold = 0;
    drain();

    foreach (keys[index]) begin
      void'(source.arrive(keys[index], source.fresh_handle(), CODE_ARR_MATCH));
    end
    drain();
  endtask

  task automatic test_backpressure();
    longint accepted_before;
    longint accepted_after;
    int most_outstanding;

    power_up();
    build_pool(7'd110, 4, 8, 30);
    random_config = 1;
    random_sequence_writes = 0;
    random_wildcard_permille = 40;
    random_max_gap = 0;
    random_fill_percent = 0;
    run_random(300);

    // Long stall: both pipes must stop taking work
    res_block = 400;
    most_outstanding = 0;
    for (int step = 0; step < 390; step++) begin
      top_up_random(1, 1);
      settle();
      if (board.outstanding() > most_outstanding) begin
        most_outstanding = board.outstanding();
      end
      if (step == 150) begin
        accepted_before = total_accepted[0] + total_accepted[1];
      end
    end
    accepted_after = total_accepted[0] + total_accepted[1];
    $display("INFO %0d operations inside the block at most while results were held", most_outstanding);
    if (accepted_after != accepted_before) begin
      board.error(cycle, $sformatf("%0d operations accepted in the last 240 cycles of a 400-cycle result stall",
                                   accepted_after - accepted_before));
    end
    if (res_valid !== 1'b1) begin
      board.error(cycle, "no result waiting during the result stall");
    end

    // Alternating and random pulses
    res_low_percent = 50;
    run_random(400);
    res_low_percent = 90;
    run_random(100);
    res_low_percent = 0;
    for (int pulse = 0; pulse < 20; pulse++) begin
      res_block = pulse % 3 + 1;
      run_random(12);
    end
    for (int stretch = 0; stretch < 3; stretch++) begin
      res_block = 60;
      run_random(40);
    end
    drain();
    read_pool_state();

    // Post-pipe results held at each spacing
    post_results_held(0, 2, 11);
    post_results_held(2, 4, 9);
    post_results_held(4, 6, 8);
    post_results_held(10, 12, 8);
  endtask

  // ==========================================================================
  // firmware: a communicator taken over by firmware and given back
  // ==========================================================================
  localparam int CASE_STALL_LIMIT = 2000;
  localparam int STRESS_CYCLES    = 30000;

  // Firmware's enable once it has taken every result, after the given
  // number of enables with a count one short
  task automatic firmware_enable(logic [6:0] comm, int refusals);
    repeat (refusals) begin
      void'(source.enable_stale(comm));
      drain();
    end
    void'(source.send_packet(set_comm_packet(comm, 1), CODE_CFG_DONE));
    drain();
  endtask

  function automatic void expect_bucket(string label, int read_id, logic [7:0] head, int count);
    logic [95:0] word;
    word = source.post_result(read_id);
    if (word[3:0] != CODE_CFG_DATA || word[11:4] != head || word[28:20] != count) begin
      board.error(cycle, $sformatf("%s: READ_BUCKET gave %s, expected head %0d and count %0d", label,
                                   describe_result(word), head, count));
    end
  endfunction

  // A directed case must build the situation that it is named after
  function automatic void expect_reached(bit reached, string situation);
    if (!reached) begin
      board.error(cycle, $sformatf("scenario not reached: %s", situation));
    end
  endfunction

  // Three receives of one PRQ bucket, the middle one of communicator 5
  function automatic void chain_of_three(logic [1:0] bank, logic [7:0] bucket, int tag_base,
                                         output logic [58:0] keys[3], output int ids[3],
                                         output logic [11:0] handles[3]);
    for (int index = 0; index < 3; index++) begin
      keys[index] = key_in_bucket(index == 1 ? 7'd5 : 7'd6, index + 1, tag_base + index, bank, bucket);
      handles[index] = source.fresh_handle();
      ids[index] = source.post_receive(keys[index], handles[index], 0, 0, CODE_POST_QUEUED);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Case 1: wildcard removed by firmware
  // --------------------------------------------------------------------------
  task automatic firmware_wildcard_removed();
    logic [58:0] full_key;
    logic [11:0] wildcard_handle;
    logic [4:0] slot;
    int wildcard_id;
    int arrival_id;

    // W1 takes a slot
    wildcard_handle = source.fresh_handle();
    wildcard_id = source.post_receive(make_key(7'd5, 20'd0, 32'd7), wildcard_handle, 1, 0, CODE_POST_WILD_QUEUED);
    drain();
    slot = source.post_slot(wildcard_id);

    // Exact post into a full bank disables communicator 5
    fill_bank(QUEUE_PRQ, 2'd1, 0);
    full_key = key_in_bucket(7'd5, 20'd9, 32'h0000_5109, 2'd1, 8'd77);
    void'(source.post_receive(full_key, source.fresh_handle(), 0, 0, CODE_POST_EXCEPTION));
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    drain();

    // A is returned, W1 still pending
    arrival_id = source.arrive(make_key(7'd5, 20'd3, 32'd7), source.fresh_handle(), CODE_ARR_EXCEPTION);
    void'(source.push_after(STREAM_POST, read_comm_packet(7'd5), arrival_id, 0, CODE_CFG_DATA));
    drain();

    // Firmware pairs A with W1 and removes W1
    void'(source.send_packet(remove_shadow_packet(slot), CODE_CFG_DONE));
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    source.read_shadow_halves(slot);
    drain();

    // Enable, refused once on a count without A
    firmware_enable(7'd5, 1);
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    drain();

    // Tag 7 is no longer taken by W1
    arrival_id = source.arrive(make_key(7'd5, 20'd3, 32'd7), source.fresh_handle(), CODE_ARR_QUEUED);
    void'(source.arrive(make_key(7'd5, 20'd4, 32'd7), source.fresh_handle(), CODE_ARR_QUEUED));
    void'(source.push_after(STREAM_POST, read_comm_packet(7'd5), arrival_id, 0, CODE_CFG_DATA));
    drain();
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
  endtask

  // --------------------------------------------------------------------------
  // Case 2: enable against returned arrivals
  // --------------------------------------------------------------------------
  task automatic firmware_enable_against_returned();
    logic [58:0] key;
    logic [58:0] other_key;
    logic [11:0] receive;
    logic [11:0] second_receive;
    int arrival_id;
    int post_id;

    key = key_in_bucket(7'd5, 20'd21, 32'h0000_5221, 2'd2, 8'd40);
    other_key = key_in_bucket(7'd5, 20'd22, 32'h0000_5222, 2'd3, 8'd41);
    receive = source.fresh_handle();
    second_receive = source.fresh_handle();
    void'(source.post_receive(key, receive, 0, 0, CODE_POST_QUEUED));
    void'(source.post_receive(other_key, second_receive, 0, 0, CODE_POST_QUEUED));
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    drain();

    // Disable, then an enable with nothing returned is taken at once
    void'(source.send_packet(set_comm_packet(7'd5, 0), CODE_CFG_DONE));
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    void'(source.send_packet(set_comm_packet(7'd5, 1), CODE_CFG_DONE));
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    void'(source.send_packet(set_comm_packet(7'd5, 0), CODE_CFG_DONE));
    drain();

    // A1 accepted just before the enable
    arrival_id = source.arrive(key, source.fresh_handle(), CODE_ARR_EXCEPTION);
    void'(source.push_after(STREAM_POST, set_comm_packet(7'd5, 1), arrival_id, 0, CODE_CFG_MISS));
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    drain();

    // A2 raises the count again, so an enable without it is refused and one with it taken
    arrival_id = source.arrive(key, source.fresh_handle(), CODE_ARR_EXCEPTION);
    void'(source.push_after(STREAM_POST, read_comm_packet(7'd5), arrival_id, 0, CODE_CFG_DATA));
    drain();
    void'(source.enable_stale(7'd5));
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    drain();
    post_id = source.send_packet(set_comm_packet(7'd5, 1), CODE_CFG_DONE);
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(key, source.fresh_handle()), post_id, 0, CODE_ARR_MATCH,
                            receive));
    drain();

    // Same-edge arrival and enable, with the results held back
    void'(source.send_packet(set_comm_packet(7'd5, 0), CODE_CFG_DONE));
    drain();
    source.push_pair(arrival_header(key, source.fresh_handle()), set_comm_packet(7'd5, 1), CODE_ARR_EXCEPTION,
                     CODE_CFG_MISS, arrival_id, post_id);
    wait_accepted(STREAM_POST, post_id);
    res_block = 30;
    drain();
    expect_pair("arrival and refused enable", arrival_id, post_id);
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    drain();

    // A disable is done whatever the count, and an enable with firmware's count is taken
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    void'(source.send_packet(set_comm_packet(7'd5, 0), CODE_CFG_DONE));
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    void'(source.send_packet(set_comm_packet(7'd5, 1), CODE_CFG_DONE));
    drain();

    // A returned exact post and a returned wildcard count too. Each enable
    // right behind one is sent before its result is taken, and the last one
    // waits for the answer before it.
    void'(source.send_packet(set_comm_packet(7'd5, 0), CODE_CFG_DONE));
    void'(source.post_receive(key_in_bucket(7'd5, 20'd23, 32'h0000_5223, 2'd0, 8'd42), source.fresh_handle(), 0, 0,
                              CODE_POST_EXCEPTION));
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    void'(source.send_packet(set_comm_packet(7'd5, 1), CODE_CFG_MISS));
    void'(source.post_receive(make_key(7'd5, 20'd0, 32'h0000_5224), source.fresh_handle(), 1, 0, CODE_POST_EXCEPTION));
    post_id = source.send_packet(set_comm_packet(7'd5, 1), CODE_CFG_MISS);
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    post_id = source.enable_after(7'd5, post_id);
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(other_key, source.fresh_handle()), post_id, 0,
                            CODE_ARR_MATCH, second_receive));
    drain();
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
  endtask

  // --------------------------------------------------------------------------
  // Case 3: removal in a chain in use
  // --------------------------------------------------------------------------
  task automatic firmware_removal_in_chain();
    logic [58:0] walk_keys[$];
    logic [11:0] walk_handles[$];
    logic [58:0] keys[3];
    logic [11:0] handles[3];
    int ids[3];
    logic [58:0] message_keys[$];
    int message_ids[$];
    logic [58:0] key;
    int walker_id;
    int arrival_id;
    int remove_id;
    int read_id;
    int post_id;
    int target;
    int left;

    // Long PRQ chain in bank 0, communicator 6 and 5 receives in bank 3
    for (int index = 0; index < 80; index++) begin
      walk_keys.push_back(key_in_bucket(7'd7, index, 32'h0007_1000 + index, 2'd0, 8'd10));
      walk_handles.push_back(source.fresh_handle());
      void'(source.post_receive(walk_keys[index], walk_handles[index], 0, 0, CODE_POST_QUEUED));
    end
    drain();

    // A waits behind a walk while the removal of E2 reaches its decision
    for (int variant = 0; variant < 6; variant++) begin
      target = variant % 2 == 0 ? 0 : 2;
      left = 2 - target;
      void'(source.send_packet(set_comm_packet(7'd5, 1), CODE_CFG_DONE));
      chain_of_three(2'd3, 8'd90 + variant, 32'h0006_3000 + variant * 16, keys, ids, handles);
      void'(source.send_packet(set_comm_packet(7'd5, 0), CODE_CFG_DONE));
      drain();
      walker_id = source.arrive(walk_keys[79 - variant], source.fresh_handle(), CODE_ARR_MATCH,
                                walk_handles[79 - variant]);
      arrival_id = source.arrive(keys[target], source.fresh_handle(), CODE_ARR_MATCH, handles[target]);
      remove_id = source.push_after(STREAM_POST, remove_entry_packet(keys[1], QUEUE_PRQ, 2'd3,
                                                                     source.post_index(ids[1])),
                                    arrival_id, variant / 2, CODE_CFG_DONE);
      read_id = source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd3, 8'd90 + variant), CODE_CFG_DATA);
      drain();
      expect_reached(accept_cycle_of[STREAM_POST][remove_id] < board.arrival_result_cycles[walker_id],
                     $sformatf("variant %0d: removal accepted at cycle %0d, after the walk's result at cycle %0d",
                               variant, accept_cycle_of[STREAM_POST][remove_id],
                               board.arrival_result_cycles[walker_id]));
      $display("INFO case 3 variant %0d: removal accepted %0d cycles before the walk's result", variant,
               board.arrival_result_cycles[walker_id] - accept_cycle_of[STREAM_POST][remove_id]);
      expect_bucket($sformatf("removal of E2 behind a waiting arrival, variant %0d", variant), read_id,
                    source.post_index(ids[left]), 1);
      void'(source.arrive(keys[left], source.fresh_handle(), CODE_ARR_MATCH, handles[left]));
      void'(source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd3, 8'd90 + variant), CODE_CFG_DATA));
      drain();
    end
    void'(source.send_packet(set_comm_packet(7'd5, 1), CODE_CFG_DONE));

    // Removal of the head with an arrival of its key right behind
    for (int delay = 0; delay < 3; delay++) begin
      chain_of_three(2'd3, 8'd100 + delay, 32'h0006_3100 + delay * 16, keys, ids, handles);
      drain();
      remove_id = source.send_packet(remove_entry_packet(keys[0], QUEUE_PRQ, 2'd3, source.post_index(ids[0])),
                                     CODE_CFG_DONE);
      void'(source.push_after(STREAM_ARRIVAL, arrival_header(keys[0], source.fresh_handle()), remove_id, delay,
                              CODE_ARR_QUEUED));
      arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(keys[2], source.fresh_handle()), remove_id,
                                     delay, CODE_ARR_MATCH, handles[2]);
      read_id = source.push_after(STREAM_POST, read_bucket_packet(QUEUE_PRQ, 2'd3, 8'd100 + delay), arrival_id, 0,
                                  CODE_CFG_DATA);
      drain();
      expect_bucket($sformatf("removal of the head, delay %0d", delay), read_id, source.post_index(ids[1]), 1);
    end

    // Removal of the tail next to an append to the same bucket
    chain_of_three(2'd3, 8'd110, 32'h0006_3200, keys, ids, handles);
    drain();
    void'(source.send_packet(remove_entry_packet(keys[2], QUEUE_PRQ, 2'd3, source.post_index(ids[2])), CODE_CFG_DONE));
    key = key_in_bucket(7'd6, 20'd4, 32'h0006_3204, 2'd3, 8'd110);
    post_id = source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
    read_id = source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd3, 8'd110), CODE_CFG_DATA);
    drain();
    expect_bucket("removal of the tail before an append", read_id, source.post_index(ids[0]), 3);
    void'(source.post_receive(key_in_bucket(7'd6, 20'd5, 32'h0006_3205, 2'd3, 8'd110), source.fresh_handle(), 0, 0,
                              CODE_POST_QUEUED));
    void'(source.send_packet(remove_entry_packet(key, QUEUE_PRQ, 2'd3, source.post_index(post_id)), CODE_CFG_DONE));
    void'(source.arrive(keys[0], source.fresh_handle(), CODE_ARR_MATCH, handles[0]));
    read_id = source.send_packet(read_bucket_packet(QUEUE_PRQ, 2'd3, 8'd110), CODE_CFG_DATA);
    drain();
    void'(source.arrive(keys[2], source.fresh_handle(), CODE_ARR_QUEUED));
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_QUEUED));
    void'(source.arrive(keys[1], source.fresh_handle(), CODE_ARR_MATCH, handles[1]));
    void'(source.arrive(key_in_bucket(7'd6, 20'd5, 32'h0006_3205, 2'd3, 8'd110), source.fresh_handle(),
                        CODE_ARR_MATCH));
    drain();

    // UMQ removals with arrivals appending around them
    for (int index = 0; index < 3; index++) begin
      message_keys.push_back(key_in_bucket(7'd6, index + 1, 32'h0006_4000 + index, 2'd1, 8'd120));
      message_ids.push_back(source.arrive(message_keys[index], source.fresh_handle(), CODE_ARR_QUEUED));
    end
    drain();
    for (int index = 3; index < 6; index++) begin
      message_keys.push_back(key_in_bucket(7'd6, index + 1, 32'h0006_4000 + index, 2'd1, 8'd120));
    end
    arrival_id = source.arrive(message_keys[3], source.fresh_handle(), CODE_ARR_QUEUED);
    void'(source.arrive(message_keys[4], source.fresh_handle(), CODE_ARR_QUEUED));
    void'(source.push_after(STREAM_POST, remove_entry_packet(message_keys[2], QUEUE_UMQ, 2'd1,
                                                             source.arrival_index(message_ids[2])),
                            arrival_id, 0, CODE_CFG_DONE));
    remove_id = source.send_packet(remove_entry_packet(message_keys[0], QUEUE_UMQ, 2'd1,
                                                       source.arrival_index(message_ids[0])), CODE_CFG_DONE);
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(message_keys[5], source.fresh_handle()), remove_id, 0,
                            CODE_ARR_QUEUED));
    void'(source.send_packet(read_bucket_packet(QUEUE_UMQ, 2'd1, 8'd120), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd6), CODE_CFG_DATA));
    drain();
    void'(source.send_packet(read_bucket_packet(QUEUE_UMQ, 2'd1, 8'd120), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd6), CODE_CFG_DATA));
    for (int index = 0; index < 6; index++) begin
      void'(source.post_receive(message_keys[index], source.fresh_handle(), 0, 0,
                                index == 0 || index == 2 ? CODE_POST_QUEUED : CODE_POST_MATCH));
    end
    void'(source.send_packet(read_comm_packet(7'd6), CODE_CFG_DATA));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Case 4: long walk against appends
  // --------------------------------------------------------------------------
  task automatic long_walk_against_appends(int walk_queue, logic [1:0] bank, logic [7:0] bucket, int appends);
    logic [58:0] chain_keys[$];
    logic [11:0] chain_handles[$];
    logic [58:0] append_keys[$];
    logic [11:0] append_handles[$];
    stimulus_t item;
    int walk_stream;
    int append_stream;
    int walker_id;
    int first_id;
    int last_id;
    int id;
    int during;
    longint walk_end;
    logic [3:0] walk_code;
    logic [3:0] append_code;
    logic [3:0] match_code;

    walk_stream = walk_queue == QUEUE_PRQ ? STREAM_ARRIVAL : STREAM_POST;
    append_stream = 1 - walk_stream;
    walk_code = walk_queue == QUEUE_PRQ ? CODE_ARR_MATCH : CODE_POST_MATCH;
    append_code = walk_queue == QUEUE_PRQ ? CODE_POST_QUEUED : CODE_ARR_QUEUED;
    match_code = walk_queue == QUEUE_PRQ ? CODE_ARR_MATCH : CODE_POST_MATCH;

    // 150 entries of one bucket
    for (int index = 0; index < 150; index++) begin
      chain_keys.push_back(key_in_bucket(7'd7, index, 32'h0007_2000 + index, bank, bucket));
      chain_handles.push_back(source.fresh_handle());
      if (walk_queue == QUEUE_PRQ) begin
        void'(source.post_receive(chain_keys[index], chain_handles[index], 0, 0, CODE_POST_QUEUED));
      end else begin
        void'(source.arrive(chain_keys[index], chain_handles[index], CODE_ARR_QUEUED));
      end
    end
    drain();
    idle_cycles(20);

    // The walk to the last entry, appends to other buckets of its bank behind it
    if (walk_queue == QUEUE_PRQ) begin
      walker_id = source.arrive(chain_keys[149], source.fresh_handle(), walk_code, chain_handles[149]);
    end else begin
      walker_id = source.post_receive(chain_keys[149], source.fresh_handle(), 0, 0, walk_code, chain_handles[149]);
    end
    for (int index = 0; index < appends; index++) begin
      append_keys.push_back(key_in_bucket(7'd8, index, 32'h0008_2000 + index, bank,
                                          bucket + 8'd1 + 8'(index % 200)));
      append_handles.push_back(source.fresh_handle());
      if (walk_queue == QUEUE_PRQ) begin
        item = source.make_item(post_packet(append_keys[index], append_handles[index]));
      end else begin
        item = source.make_item(arrival_header(append_keys[index], append_handles[index]));
      end
      item.expect_code = append_code;
      if (index == 0) begin
        item.after_other = walker_id;
      end
      id = source.push_item(append_stream, item);
      if (index == 0) begin
        first_id = id;
      end
      last_id = id;
    end
    drain();
    walk_end = walk_stream == STREAM_ARRIVAL ? board.arrival_result_cycles[walker_id]
                                             : board.post_result_cycles[walker_id];
    expect_reached(accept_cycle_of[append_stream][first_id] < walk_end,
                   $sformatf("no append to %s bank %0d was accepted during the walk",
                             walk_queue == QUEUE_PRQ ? "PRQ" : "UMQ", bank));
    during = 0;
    for (int index = first_id; index <= last_id; index++) begin
      during += accept_cycle_of[append_stream][index] < walk_end;
    end
    $display("INFO %s walk of 150 in bank %0d: result %0d cycles after acceptance, %0d of %0d appends accepted before it",
             walk_queue == QUEUE_PRQ ? "PRQ" : "UMQ", bank, walk_end - accept_cycle_of[walk_stream][walker_id],
             during, appends);

    // Every append is still there
    for (int index = 0; index < appends; index++) begin
      if (walk_queue == QUEUE_PRQ) begin
        void'(source.arrive(append_keys[index], source.fresh_handle(), match_code, append_handles[index]));
      end else begin
        void'(source.post_receive(append_keys[index], source.fresh_handle(), 0, 0, match_code,
                                  append_handles[index]));
      end
    end
    void'(source.send_packet(read_bucket_packet(walk_queue, bank, bucket), CODE_CFG_DATA));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Case 5: exception order
  // --------------------------------------------------------------------------
  bit stress_on;

  function automatic logic [127:0] stress_arrival();
    if ($urandom_range(99) < 35) begin
      return arrival_header(make_key($urandom_range(1) ? 7'd5 : 7'd9, $urandom_range(7), $urandom_range(7)),
                            source.fresh_handle());
    end
    return arrival_header(pool_key(), source.fresh_handle());
  endfunction

  function automatic logic [127:0] stress_post();
    int pick;
    logic [58:0] key;
    pick = $urandom_range(99);
    key = pool_key();
    if (pick < 25) begin
      return post_packet(make_key($urandom_range(1) ? 7'd5 : 7'd9, $urandom_range(7), $urandom_range(7)),
                         source.fresh_handle(), pick < 5, 0);
    end
    if (pick < 80) begin
      return post_packet(key, source.fresh_handle());
    end
    if (pick < 84) begin
      return post_packet(make_key(key_comm(key), 20'd0, key_tag(key)), source.fresh_handle(), 1, 0);
    end
    if (pick < 91) begin
      return set_comm_packet(key_comm(key), 1);
    end
    if (pick < 97) begin
      return read_comm_packet($urandom_range(3) == 0 ? 7'd5 : key_comm(key));
    end
    return set_comm_packet($urandom_range(1) ? 7'd5 : 7'd9, 0);
  endfunction

  task automatic exception_order_stress(int operations);
    longint target;
    longint start;
    int most_posts_waiting;

    build_pool(7'd60, 4, 6, 24);
    void'(source.send_packet(set_comm_packet(7'd5, 0), CODE_CFG_DONE));
    void'(source.send_packet(set_comm_packet(7'd9, 0), CODE_CFG_DONE));
    drain();

    // Result port low and high in random spans
    stress_on = 1;
    fork
      while (stress_on) begin
        res_block = $urandom_range(1, 40);
        repeat (res_block + $urandom_range(1, 30)) @(posedge clk);
      end
    join_none

    start = cycle;
    most_posts_waiting = 0;
    target = total_accepted[0] + total_accepted[1] + operations;
    while (total_accepted[0] + total_accepted[1] < target && cycle - start < STRESS_CYCLES) begin
      if (source.pending(STREAM_ARRIVAL) < 2) begin
        void'(source.push_item(STREAM_ARRIVAL, source.make_item(stress_arrival())));
      end
      if (source.pending(STREAM_POST) < 2) begin
        void'(source.push_item(STREAM_POST, source.make_item(stress_post())));
      end
      settle();
      if (board.posts.size() - board.posts_answered > most_posts_waiting) begin
        most_posts_waiting = board.posts.size() - board.posts_answered;
      end
    end
    stress_on = 0;
    res_block = 0;
    if (total_accepted[0] + total_accepted[1] < target) begin
      board.error(cycle, $sformatf("stress accepted %0d of %0d operations in %0d cycles",
                                   operations - (target - total_accepted[0] - total_accepted[1]), operations,
                                   STRESS_CYCLES));
    end
    drain();
    $display("INFO exception order stress: %0d operations in %0d cycles, at most %0d post-pipe results waiting",
             operations, cycle - start, most_posts_waiting);
    read_pool_state();
  endtask

  task automatic firmware_exception_order();
    logic [58:0] key;
    logic [58:0] walk_key;
    int first_id;
    int wildcard_id;
    int arrival_id;
    int walker_id;
    bit reached;

    // Shadow list full of other communicators' wildcards
    for (int index = 0; index < SHADOW_DEPTH; index++) begin
      void'(source.post_receive(make_key(7'd40 + index, 20'd1, 32'd0), source.fresh_handle(), 0, 1,
                                CODE_POST_WILD_QUEUED));
    end
    drain();
    idle_cycles(20);

    // P1 queued, P2 beyond the depth, A returned, all behind a low res_ready
    key = key_in_bucket(7'd5, 20'd51, 32'h0000_5551, 2'd1, 8'd51);
    res_hold = 1;
    first_id = source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
    wildcard_id = source.post_receive(make_key(7'd5, 20'd0, key_tag(key)), source.fresh_handle(), 1, 0,
                                      CODE_POST_EXCEPTION);
    arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(key, source.fresh_handle()), wildcard_id, 0,
                                   CODE_ARR_EXCEPTION);
    for (int wait_cycles = 0; wait_cycles < 300 && last_accepted_id[STREAM_ARRIVAL] < arrival_id; wait_cycles++) begin
      @(posedge clk);
    end
    reached = last_accepted_id[STREAM_ARRIVAL] >= arrival_id;
    idle_cycles(40);
    res_hold = 0;
    drain();
    expect_reached(reached, "the arrival was not accepted while res_ready was held low");
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    drain();

    // An older post of the communicator still walking when a younger arrival
    // disables it: both arrival exceptions wait for the post's result
    clean_start();
    fill_bank(QUEUE_UMQ, 2'd3, 0);
    for (int index = 0; index < 100; index++) begin
      void'(source.arrive(key_in_bucket(7'd11, index, 32'h000b_0000 + index, 2'd0, 8'd70), source.fresh_handle(),
                          CODE_ARR_QUEUED));
    end
    drain();
    idle_cycles(20);
    walk_key = key_in_bucket(7'd5, 20'd99, 32'h0005_0099, 2'd0, 8'd70);
    walker_id = source.post_receive(walk_key, source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
    arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(key_in_bucket(7'd5, 20'd98, 32'h0005_0098, 2'd3,
                                                                                8'd71), source.fresh_handle()),
                                   walker_id, 2, CODE_ARR_EXCEPTION);
    void'(source.arrive(walk_key, source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();
    expect_reached(accept_cycle_of[STREAM_ARRIVAL][arrival_id] + 20 < board.post_result_cycles[walker_id],
                   "the bank-full arrival was not accepted well before the walking post's result");
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    drain();

    // Random res_ready with a disabled communicator's exceptions among the traffic
    clean_start();
    exception_order_stress(1500);
  endtask

  // --------------------------------------------------------------------------
  // Case 6: enable under steady traffic
  // --------------------------------------------------------------------------
  localparam int STEADY_ARRIVALS  = 30;
  localparam int STEADY_SPACING   = 100;
  localparam int FIRMWARE_DELAY   = 400;
  localparam int ENABLE_ATTEMPTS  = 3;

  // Firmware's enables with its count, or with the count that it had taken
  // age cycles before, each sent 400 cycles after the answer before it,
  // until one is taken or the limit is reached
  task automatic firmware_enables(logic [6:0] comm, int limit, logic [3:0] expect_code, inout longint answer_cycle,
                                  output int attempts, output bit enabled, input int age = 0);
    logic [95:0] answer;
    stimulus_t item;
    int enable_id;

    attempts = 0;
    enabled = 0;
    while (!enabled && attempts < limit) begin
      while (cycle < answer_cycle + FIRMWARE_DELAY) begin
        @(posedge clk);
      end
      item = source.make_item(set_comm_packet(comm, 1));
      item.expect_code = expect_code;
      item.returns_age = age;
      enable_id = source.push_item(STREAM_POST, item);
      attempts++;
      while (!board.post_results.exists(enable_id)) begin
        @(posedge clk);
      end
      answer = board.post_results[enable_id];
      answer_cycle = board.post_result_cycles[enable_id];
      enabled = answer[3:0] == CODE_CFG_DONE;
    end
  endtask

  // A wildcard refused for an unexpected message disables communicator 90
  // while one of its arrivals comes every 100 cycles. Firmware answers the
  // exception and each CFG_MISS with an enable 400 cycles later, which
  // must be taken within three attempts.
  task automatic enable_under_steady_traffic();
    logic [6:0] comm;
    longint answer_cycle;
    longint start;
    int arrival_id;
    int wildcard_id;
    int attempts;
    bit enabled;

    comm = 7'd90;
    arrival_id = source.arrive(key_in_bucket(comm, 20'd1, 32'h0009_0001, 2'd1, 8'd20), source.fresh_handle(),
                               CODE_ARR_QUEUED);
    wildcard_id = source.push_after(STREAM_POST, post_packet(make_key(comm, 20'd0, 32'h0009_0002),
                                                             source.fresh_handle(), 1, 0),
                                    arrival_id, 30, CODE_POST_EXCEPTION);
    wait_accepted(STREAM_POST, wildcard_id);
    start = cycle;
    attempts = 0;
    enabled = 0;
    fork
      // Steady arrivals of the communicator
      for (int index = 0; index < STEADY_ARRIVALS; index++) begin
        void'(source.arrive(key_in_bucket(comm, 20'd100 + index, 32'h0009_0100 + index, 2'(index), 8'd24 + 8'(index)),
                            source.fresh_handle()));
        idle_cycles(STEADY_SPACING);
      end

      // Firmware
      begin
        while (!board.post_results.exists(wildcard_id)) begin
          @(posedge clk);
        end
        answer_cycle = board.post_result_cycles[wildcard_id];
        firmware_enables(comm, ENABLE_ATTEMPTS + 2, '0, answer_cycle, attempts, enabled);
      end
    join
    void'(source.send_packet(read_comm_packet(comm), CODE_CFG_DATA));
    drain();

    $display("INFO steady traffic: enable %0s on attempt %0d, %0d cycles after the exception",
             enabled ? "taken" : "still refused", attempts, answer_cycle - start);
    if (!enabled || attempts > ENABLE_ATTEMPTS) begin
      board.error(cycle, $sformatf("steady traffic: enable of communicator %0d %0s after %0d attempts, bound %0d",
                                   comm, enabled ? "taken only" : "still refused", attempts, ENABLE_ATTEMPTS));
    end
  endtask


  // Two communicators disabled by SET_COMM, with their flags left as they are
  task automatic disable_pair(logic [6:0] first, logic [6:0] second);
    void'(source.send_packet(set_comm_packet(first, 0), CODE_CFG_DONE));
    void'(source.send_packet(set_comm_packet(second, 0), CODE_CFG_DONE));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Case 7: enable with the returned flag clear
  // --------------------------------------------------------------------------
  // Only a set flag lets the count refuse an enable. Communicator 21
  // returns twice, so that the block's count is 2 while 20 and 22 are
  // disabled without a return, and their enables carry counts that match
  // nothing. An enable 0 of 23 leaves its flag set.
  task automatic enable_with_flag_clear();
    logic [58:0] key;
    int message_id;
    int enable_id;

    disable_pair(7'd20, 7'd21);
    void'(source.arrive(make_key(7'd21, 20'd1, 32'h0002_1001), source.fresh_handle(), CODE_ARR_EXCEPTION));
    void'(source.arrive(make_key(7'd21, 20'd2, 32'h0002_1002), source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();

    // Disabled by SET_COMM, count far off
    void'(source.send_packet(read_comm_packet(7'd20), CODE_CFG_DATA));
    enable_id = source.set_comm_counted(7'd20, 1, 16'h8002, CODE_CFG_DONE);
    void'(source.send_packet(read_comm_packet(7'd20), CODE_CFG_DATA));
    void'(source.push_after(STREAM_ARRIVAL, arrival_header(key_in_bucket(7'd20, 20'd3, 32'h0002_0003, 2'd1, 8'd33),
                                                           source.fresh_handle()),
                            enable_id, 0, CODE_ARR_QUEUED));
    drain();

    // Disabled by a refused wildcard, count one short
    key = key_in_bucket(7'd22, 20'd1, 32'h0002_2001, 2'd2, 8'd34);
    message_id = source.arrive(key, source.fresh_handle(), CODE_ARR_QUEUED);
    drain();
    void'(source.post_receive(make_key(7'd22, 20'd0, 32'h0002_2001), source.fresh_handle(), 1, 0,
                              CODE_POST_EXCEPTION));
    void'(source.send_packet(read_comm_packet(7'd22), CODE_CFG_DATA));
    drain();
    void'(source.send_packet(remove_entry_packet(key, QUEUE_UMQ, 2'd2, source.arrival_index(message_id)),
                             CODE_CFG_DONE));
    void'(source.set_comm_counted(7'd22, 1, 16'd1, CODE_CFG_DONE));
    void'(source.send_packet(read_comm_packet(7'd22), CODE_CFG_DATA));
    drain();

    // Returned: refused until the count is firmware's, then the flag is clear
    void'(source.enable_after_refusal(7'd21));
    void'(source.send_packet(read_comm_packet(7'd21), CODE_CFG_DATA));
    void'(source.send_packet(set_comm_packet(7'd21, 0), CODE_CFG_DONE));
    void'(source.set_comm_counted(7'd21, 1, 16'h0123, CODE_CFG_DONE));
    void'(source.send_packet(read_comm_packet(7'd21), CODE_CFG_DATA));
    drain();

    // An enable 0 keeps a set flag
    void'(source.send_packet(set_comm_packet(7'd23, 0), CODE_CFG_DONE));
    drain();
    void'(source.arrive(make_key(7'd23, 20'd1, 32'h0002_3001), source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();
    void'(source.send_packet(set_comm_packet(7'd23, 0), CODE_CFG_DONE));
    void'(source.send_packet(read_comm_packet(7'd23), CODE_CFG_DATA));
    void'(source.enable_after_refusal(7'd23));
    void'(source.send_packet(read_comm_packet(7'd23), CODE_CFG_DATA));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Case 8: enable beside another communicator's unseen return
  // --------------------------------------------------------------------------
  // Communicator 24 has returned and firmware has taken it. An arrival of
  // 25 then returns while res_ready is held low, so the enable of 24 goes
  // out with a count one short of the block's. Only returns of 24 itself can
  // refuse it, so it is taken. The enable of 25, sent once the first answer
  // is taken, carries its return.
  // An arrival of one communicator returned while res_ready is held low,
  // and an enable of another or the same one decided while that return is
  // still in the block
  task automatic enable_beside_held_return(logic [6:0] enabled, logic [6:0] returning, logic [3:0] expect_code,
                                           output int enable_id);
    int arrival_id;
    int wait_cycles;

    res_hold = 1;
    arrival_id = source.arrive(make_key(returning, 20'd1, 32'h0001_0000 + 32'(returning)), source.fresh_handle(),
                               CODE_ARR_EXCEPTION);
    enable_id = source.push_after(STREAM_POST, set_comm_packet(enabled, 1), arrival_id, 20, expect_code);
    for (wait_cycles = 0; wait_cycles < 200 && last_accepted_id[STREAM_POST] < enable_id; wait_cycles++) begin
      @(posedge clk);
    end
    idle_cycles(20);
    res_hold = 0;
    drain();
  endtask

  task automatic enable_beside_unseen_return();
    int enable_id;

    disable_pair(7'd24, 7'd25);
    void'(source.arrive(make_key(7'd24, 20'd1, 32'h0002_4001), source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();

    enable_beside_held_return(7'd24, 7'd25, CODE_CFG_DONE, enable_id);
    void'(source.send_packet(read_comm_packet(7'd24), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd25), CODE_CFG_DATA));
    void'(source.enable_after(7'd25, enable_id));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Case 9: returns count across 2^16
  // --------------------------------------------------------------------------
  localparam int WRAP_RETURNS = 65536;
  localparam int WRAP_READS   = 6;

  // Key of a disabled communicator that keeps off the parity fault buckets.
  // Each pipe keeps to two banks of its own, to avoid bank conflicts.
  function automatic logic [58:0] wrap_key(logic [6:0] comm, int index);
    logic [58:0] key;
    int shift;
    shift = 0;
    do begin
      key = key_in_bucket(comm, 20'(index), 32'h0003_0000 + 32'(index), {comm[0], 1'(index)},
                          8'((index + 100 * comm[0] + shift) % 200));
      shift++;
    end while (source.touches_parity_bucket(STREAM_ARRIVAL, arrival_header(key, 12'd1)));
    return key;
  endfunction

  // Communicators 100 and 101 are disabled, and their arrivals and POSTs
  // return back to back on both pipes until the count nears 2^16. Single
  // arrivals of 100 then step it across the wrap, each read behind it.
  task automatic returns_count_wrap();
    longint start;
    int bulk;
    int arrival_id;
    int read_ids[$];
    string counts;

    disable_pair(7'd100, 7'd101);
    start = cycle;

    // Both pipes at full rate
    bulk = (WRAP_RETURNS - WRAP_READS + 2) / 2;
    for (int index = 0; index < bulk; index++) begin
      arrival_id = source.arrive(wrap_key(7'd100, index), source.fresh_handle(), CODE_ARR_EXCEPTION);
      void'(source.post_receive(wrap_key(7'd101, index), source.fresh_handle(), 0, 0, CODE_POST_EXCEPTION));
    end
    read_ids.push_back(source.push_after(STREAM_POST, read_comm_packet(7'd100), arrival_id, 0, CODE_CFG_DATA));

    // Across the wrap, one return at a time, each arrival behind the read before
    for (int index = 0; index < WRAP_READS; index++) begin
      arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(wrap_key(7'd100, bulk + index), source.fresh_handle()),
                                     read_ids[index], 0, CODE_ARR_EXCEPTION);
      read_ids.push_back(source.push_after(STREAM_POST, read_comm_packet(7'd100), arrival_id, 0, CODE_CFG_DATA));
    end
    drain();
    counts = "";
    foreach (read_ids[index]) begin
      counts = {counts, $sformatf(" %04h", source.post_result(read_ids[index]) >> 18 & 96'hffff)};
    end
    $display("INFO returns count wrap: %0d returns in %0d cycles, counts read%s", 2 * bulk + WRAP_READS,
             cycle - start, counts);

    // Enables on the wrapped count
    void'(source.enable_after_refusal(7'd100));
    void'(source.send_packet(read_comm_packet(7'd100), CODE_CFG_DATA));
    void'(source.send_packet(set_comm_packet(7'd101, 1), CODE_CFG_DONE));
    void'(source.send_packet(read_comm_packet(7'd101), CODE_CFG_DATA));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Case 10: returned flag of every communicator
  // --------------------------------------------------------------------------
  // Each communicator returns once and is then sent an enable that carries
  // firmware's count from before the round's returns. The block's count has
  // passed it when the enable decides, so only the flag can refuse it. Each
  // round works all communicators at once, half of them returning an arrival
  // and half a POST, and the next round swaps the halves. The enables with
  // firmware's count wait for a drain, so that no return is unseen when they
  // decide.
  localparam int FLAG_COMMS = 128;

  // Every SET_COMM decides after all earlier arrivals, so the arrivals wait
  // for the last disable and run beside the POSTs, ahead of any enable.
  task automatic return_every_communicator(bit round, logic [15:0] returns_before,
                                           output int refused_reads[FLAG_COMMS]);
    int disable_ids[FLAG_COMMS];
    int arrival_ids[FLAG_COMMS];
    logic [58:0] key;
    stimulus_t item;

    for (int comm = 0; comm < FLAG_COMMS; comm++) begin
      disable_ids[comm] = source.send_packet(set_comm_packet(comm, 0), CODE_CFG_DONE);
    end

    // Returns, every second POST a wildcard
    for (int comm = 0; comm < FLAG_COMMS; comm++) begin
      key = key_in_bucket(comm, 20'(round), 32'h000c_0000 + comm, 2'(comm), 8'(comm));
      if (comm % 2 == round) begin
        arrival_ids[comm] = source.push_after(STREAM_ARRIVAL, arrival_header(key, source.fresh_handle()),
                                              disable_ids[FLAG_COMMS - 1], 0, CODE_ARR_EXCEPTION);
      end else begin
        arrival_ids[comm] = -1;
        void'(source.post_receive(key, source.fresh_handle(), comm % 4 > 1, 0, CODE_POST_EXCEPTION));
      end
    end

    // Enables on the stale count
    for (int comm = 0; comm < FLAG_COMMS; comm++) begin
      item = source.make_item(set_comm_packet(comm, 1, returns_before));
      item.returns_given = 1;
      item.after_other = arrival_ids[comm];
      item.expect_code = CODE_CFG_MISS;
      void'(source.push_item(STREAM_POST, item));
      refused_reads[comm] = source.send_packet(read_comm_packet(comm), CODE_CFG_DATA);
    end
  endtask

  task automatic enable_every_communicator(output int enabled_reads[FLAG_COMMS]);
    for (int comm = 0; comm < FLAG_COMMS; comm++) begin
      void'(source.send_packet(set_comm_packet(comm, 1), CODE_CFG_DONE));
      enabled_reads[comm] = source.send_packet(read_comm_packet(comm), CODE_CFG_DATA);
    end
  endtask

  function automatic void expect_flags(string label, int read_ids[FLAG_COMMS], bit returned);
    logic [95:0] word;
    string wrong;
    wrong = "";
    for (int comm = 0; comm < FLAG_COMMS; comm++) begin
      word = source.post_result(read_ids[comm]);
      if (word[3:0] != CODE_CFG_DATA || word[17] !== returned || word[16] !== !returned) begin
        wrong = {wrong, $sformatf(" %0d", comm)};
      end
    end
    if (wrong != "") begin
      board.error(cycle, $sformatf("%s: READ_COMM gave a returned flag other than %0d or an enable other than %0d in communicators%s",
                                   label, returned, !returned, wrong));
    end
  endfunction

  // The second round queues behind the first round's enables, which decide
  // before any of its returns
  task automatic flag_of_every_communicator();
    int refused_reads[2][FLAG_COMMS];
    int enabled_reads[2][FLAG_COMMS];
    longint start;

    start = cycle;
    return_every_communicator(0, '0, refused_reads[0]);
    drain();
    $display("INFO flag of every communicator: first round refused by cycle %0d", cycle - start);
    enable_every_communicator(enabled_reads[0]);
    return_every_communicator(1, 16'(FLAG_COMMS), refused_reads[1]);
    drain();
    $display("INFO flag of every communicator: second round refused by cycle %0d", cycle - start);
    enable_every_communicator(enabled_reads[1]);
    drain();
    $display("INFO flag of every communicator: %0d cycles", cycle - start);

    for (int round = 0; round < 2; round++) begin
      expect_flags($sformatf("round %0d, refused enables", round + 1), refused_reads[round], 1);
      expect_flags($sformatf("round %0d, enables taken", round + 1), enabled_reads[round], 0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Case 11: enable beside other communicators' returns
  // --------------------------------------------------------------------------
  localparam logic [6:0] BESIDE_COMM     = 7'd40;
  localparam int         BESIDE_ATTEMPTS = 3;

  // Communicator 40 and the streams' communicators from 41 on are disabled
  // by a wildcard refused for their unexpected message. 40 returns once and
  // is then quiet, while each stream returns an arrival every spacing
  // cycles, the streams evenly staggered. Firmware sends the enable of 40
  // with the count that it had taken age cycles before, first age + 400
  // cycles after the start and then 400 cycles after each refusal. Its
  // count covers the only return of 40, so the first enable must be taken
  // however many returns of the streams it misses.
  task automatic enable_beside_returns(int streams, int spacing, int age = 0);
    logic [6:0] comm;
    longint answer_cycle;
    int attempts;
    bit enabled;
    bit done;

    // Unexpected message and refused wildcard of each
    for (int index = 0; index <= streams; index++) begin
      void'(source.arrive(wrap_key(BESIDE_COMM + 7'(index), 0), source.fresh_handle(), CODE_ARR_QUEUED));
    end
    drain();
    for (int index = 0; index <= streams; index++) begin
      comm = BESIDE_COMM + 7'(index);
      void'(source.post_receive(make_key(comm, 20'd0, 32'h0004_0000), source.fresh_handle(), 1, 0,
                                CODE_POST_EXCEPTION));
    end
    drain();
    void'(source.arrive(wrap_key(BESIDE_COMM, 1), source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();

    answer_cycle = cycle + age;
    attempts = 0;
    enabled = 0;
    done = 0;
    fork
      // Streams
      for (int tick = 0; !done; tick++) begin
        for (int index = 0; index < streams; index++) begin
          if (tick % spacing == index * spacing / streams) begin
            void'(source.arrive(wrap_key(BESIDE_COMM + 7'(index + 1), 2 + tick / spacing), source.fresh_handle(),
                                CODE_ARR_EXCEPTION));
          end
        end
        @(posedge clk);
      end

      // Firmware
      begin
        firmware_enables(BESIDE_COMM, BESIDE_ATTEMPTS, CODE_CFG_DONE, answer_cycle, attempts, enabled, age);
        idle_cycles(2 * spacing);
        done = 1;
      end
    join
    void'(source.send_packet(read_comm_packet(BESIDE_COMM), CODE_CFG_DATA));
    drain();

    $display("INFO enable beside %0d streams every %0d cycles, count %0d cycles old: %0s on attempt %0d", streams,
             spacing, age, enabled ? "taken" : "refused", attempts);
    if (!enabled || attempts > 1) begin
      board.error(cycle, $sformatf("enable beside %0d streams every %0d cycles, count %0d cycles old, refused %0d times",
                                   streams, spacing, age, enabled ? attempts - 1 : attempts));
    end
  endtask

  task automatic enable_beside_stream_sets();
    enable_beside_returns(1, 8);
    clean_start();
    enable_beside_returns(1, 12);
    clean_start();
    enable_beside_returns(4, 40);
    clean_start();
    enable_beside_returns(16, 100);
  endtask

  // Firmware's count taken 300 cycles and one host turnaround of 1,063
  // cycles before the enable, beside one stream every 8, 24 or 100 cycles,
  // four every 100 and sixteen every 400
  int late_ages[2] = '{300, 1063};
  int late_streams[5] = '{1, 1, 1, 4, 16};
  int late_spacings[5] = '{8, 24, 100, 100, 400};

  task automatic enable_beside_late_counts();
    foreach (late_ages[age]) begin
      foreach (late_streams[set]) begin
        if (age > 0 || set > 0) begin
          clean_start();
        end
        enable_beside_returns(late_streams[set], late_spacings[set], late_ages[age]);
      end
    end
  endtask

  // Enables with firmware's count less the given numbers of returns, the
  // first refused and the second taken, in an idle block
  task automatic enable_refused_then_taken(logic [6:0] comm, int refused_behind, int taken_behind);
    drain();
    void'(source.enable_behind(comm, refused_behind, CODE_CFG_MISS));
    drain();
    void'(source.enable_behind(comm, taken_behind, CODE_CFG_DONE));
    void'(source.send_packet(read_comm_packet(comm), CODE_CFG_DATA));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Case 12: the lag bound of 61,440 returns
  // --------------------------------------------------------------------------
  // Communicators 60, 62, 63 and 65 return once right after reset. 61 and
  // 66 are disabled and return back to back, 61 on the arrival pipe and 66
  // on the post pipe, until 61,500 returns were taken. With the block idle, an
  // enable of 60 whose count lags the taken returns by 61,440 is taken and
  // one of 62 that lags by 61,441 is refused, although both counts cover
  // the communicator's own return. 64 then returns once, 1,000 returns
  // ahead of an enable that lags by 61,000 and so misses that return, which
  // is refused. An enable of 63 goes out 61,439 behind while 61 returns an
  // arrival every other cycle, so the count passes the bound before it
  // decides and it is refused. Once more than 65,536 returns were taken
  // after those of 62 and 63, the enable of 62 with firmware's count is
  // taken, and so are those of 63 and 65 with a lag 10 above their own
  // return's distance modulo 2^16.
  localparam int BOUND_LAG      = 61440;
  localparam int BOUND_BULK     = 61500;
  localparam int BOUND_OWN_LAG  = 61000;
  localparam int BOUND_OWN_GAP  = 1000;
  localparam int BOUND_PAST     = 20;

  // Returns of two disabled communicators, alternately an arrival of one
  // and a POST of the other
  task automatic bulk_returns(logic [6:0] arrival_comm, logic [6:0] post_comm, int first, int count);
    for (int index = first; index < first + count; index++) begin
      if (index % 2 == 0) begin
        void'(source.arrive(wrap_key(arrival_comm, index), source.fresh_handle(), CODE_ARR_EXCEPTION));
      end else begin
        void'(source.post_receive(wrap_key(post_comm, index), source.fresh_handle(), 0, 0, CODE_POST_EXCEPTION));
      end
    end
    drain();
  endtask

  task automatic enable_return_bound();
    logic [6:0] own_comms[4] = '{7'd60, 7'd62, 7'd63, 7'd65};
    longint own_takes[4];
    logic [95:0] answer;
    stimulus_t item;
    int arrival_ids[$];
    int enable_id;
    int first;
    longint missing;

    disable_pair(7'd60, 7'd61);
    disable_pair(7'd62, 7'd63);
    void'(source.send_packet(set_comm_packet(7'd66, 0), CODE_CFG_DONE));
    disable_pair(7'd64, 7'd65);
    foreach (own_comms[index]) begin
      void'(source.arrive(wrap_key(own_comms[index], 0), source.fresh_handle(), CODE_ARR_EXCEPTION));
      drain();
      own_takes[index] = board.taken_returns;
    end
    first = 0;
    bulk_returns(7'd61, 7'd66, first, BOUND_BULK - $size(own_comms));
    first += BOUND_BULK;

    // Idle block, own returns covered
    void'(source.enable_behind(7'd60, BOUND_LAG, CODE_CFG_DONE));
    void'(source.enable_behind(7'd62, BOUND_LAG + 1, CODE_CFG_MISS));
    void'(source.send_packet(read_comm_packet(7'd60), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd62), CODE_CFG_DATA));
    drain();

    // Own return missed beside a long lag
    void'(source.arrive(wrap_key(7'd64, 1), source.fresh_handle(), CODE_ARR_EXCEPTION));
    bulk_returns(7'd61, 7'd66, first, BOUND_OWN_GAP);
    first += BOUND_OWN_GAP;
    void'(source.enable_behind(7'd64, BOUND_OWN_LAG, CODE_CFG_MISS));
    drain();

    // Count moving across the bound during the enable
    for (int index = 0; index < 24; index++) begin
      arrival_ids.push_back(source.arrive(wrap_key(7'd61, first + 2 * index), source.fresh_handle(),
                                          CODE_ARR_EXCEPTION));
    end
    first += 48;
    item = source.make_item(set_comm_packet(7'd63, 1));
    item.returns_skew = -(BOUND_LAG - 1);
    item.after_other = arrival_ids[8];
    enable_id = source.push_item(STREAM_POST, item);
    drain();
    answer = source.post_result(enable_id);
    expect_reached(answer[3:0] == CODE_CFG_MISS, "returns taken past the bound while the enable decided");

    // Own returns more than 65,536 returns back
    missing = 65536 + BOUND_PAST - (board.taken_returns - own_takes[1]);
    if (missing > 0) begin
      bulk_returns(7'd61, 7'd66, first, int'(missing));
    end
    void'(source.enable_behind(7'd62, 0, CODE_CFG_DONE));
    if (answer[3:0] == CODE_CFG_MISS) begin
      void'(source.enable_behind(7'd63, int'((board.taken_returns - own_takes[2]) % 65536) + 10, CODE_CFG_DONE));
    end
    void'(source.enable_behind(7'd65, int'((board.taken_returns - own_takes[3]) % 65536) + 10, CODE_CFG_DONE));
    void'(source.send_packet(read_comm_packet(7'd62), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd63), CODE_CFG_DATA));
    void'(source.send_packet(read_comm_packet(7'd65), CODE_CFG_DATA));
    drain();
    $display("INFO lag bound: %0d returns taken, the last of 62 and 63 %0d and %0d returns before the last enables",
             board.taken_returns, board.taken_returns - own_takes[1], board.taken_returns - own_takes[2]);
  endtask

  // --------------------------------------------------------------------------
  // Case 13: own return unseen
  // --------------------------------------------------------------------------
  // The return of communicator 70 is held in the block by res_ready low
  // while its enable decides, so the enable is refused. Two returns of 71
  // follow it. An enable whose count misses 70's return is refused, and one
  // that covers it, two short of the block's, is taken.
  task automatic enable_against_own_unseen_return();
    int enable_id;

    disable_pair(7'd70, 7'd71);
    enable_beside_held_return(7'd70, 7'd70, CODE_CFG_MISS, enable_id);

    void'(source.arrive(make_key(7'd71, 20'd1, 32'h0007_1001), source.fresh_handle(), CODE_ARR_EXCEPTION));
    void'(source.arrive(make_key(7'd71, 20'd2, 32'h0007_1002), source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();
    enable_refused_then_taken(7'd70, 3, 2);
    void'(source.arrive(make_key(7'd70, 20'd2, 32'h0007_0002), source.fresh_handle(), CODE_ARR_QUEUED));
  endtask

  // --------------------------------------------------------------------------
  // Case 14: outcomes of a sure match that passes a POST
  // --------------------------------------------------------------------------
  // PRQ bank 0 is full. Each round has its own communicator with a receive
  // K at a PRQ head of bank 1, eight messages in one UMQ bucket to walk, and
  // the arrival K behind the walk:
  //   0  walk of its own ending as BANK_FULL, which the arrival passes
  //   1  walk of communicator 76, then an exact POST of its own to bank 0,
  //      BANK_FULL, which the arrival passes too
  //   2  walk of its own ending as BANK_FULL, then an exact POST of its own
  //      in the bucket of K, which the arrival may not pass
  //   3  walk of communicator 76, then a SET_COMM of its own with enable 0,
  //      which the arrival may not pass
  //   4  walk of its own ending as BANK_FULL, then a READ_COMM of its own,
  //      which the arrival may not pass
  // Rounds 0 and 1 end with a later arrival of the communicator returned.
  localparam int PASS_ROUNDS   = 5;
  localparam int PASS_MESSAGES = 8;

  // Messages of one communicator in a UMQ bucket, for a POST to walk
  function automatic void queue_messages(logic [6:0] comm, logic [31:0] tag_base, logic [1:0] bank, logic [7:0] bucket,
                                         int count);
    for (int index = 0; index < count; index++) begin
      void'(source.arrive(key_in_bucket(comm, 20'd100 + index, tag_base + index, bank, bucket), source.fresh_handle(),
                          CODE_ARR_QUEUED));
    end
  endfunction

  // Receive K at a PRQ head of bank 1, queued in an idle block
  task automatic head_receive(logic [6:0] comm, logic [31:0] tag, logic [7:0] bucket, output logic [58:0] head_key,
                              output logic [11:0] receive, output int post_id);
    head_key = key_in_bucket(comm, 20'd200, tag, 2'd1, bucket);
    receive = source.fresh_handle();
    post_id = source.post_receive(head_key, receive, 0, 0, CODE_POST_QUEUED);
    drain();
    idle_cycles(10);
  endtask

  // Packet that meets an arrival K with its receive at the head: 0 removes
  // K, so the arrival is queued, and 1 reads K's bucket, which must still
  // count K
  function automatic void packet_on_head(int variant, logic [58:0] head_key, int head_id,
                                         output logic [127:0] packet, output logic [3:0] packet_code,
                                         output logic [3:0] arrival_code);
    if (variant == 0) begin
      packet = remove_entry_packet(head_key, QUEUE_PRQ, key_bank(head_key), source.post_index(head_id));
      packet_code = CODE_CFG_DONE;
      arrival_code = CODE_ARR_QUEUED;
    end else begin
      packet = read_bucket_packet(QUEUE_PRQ, key_bank(head_key), key_bucket(head_key));
      packet_code = CODE_CFG_DATA;
      arrival_code = CODE_ARR_MATCH;
    end
  endfunction

  // Receive K of the round's communicator
  task automatic pass_receive(int round, output logic [58:0] head_key, output logic [11:0] receive);
    int post_id;
    head_receive(7'd80 + 7'(round), 32'h0008_2000 + round, 8'd60 + 8'(round), head_key, receive, post_id);
  endtask

  // Later arrival of the round's communicator, which must be returned
  task automatic pass_later_return(int round);
    void'(source.arrive(key_in_bucket(7'd80 + 7'(round), 20'd500, 32'h0008_5000, 2'd1, 8'd70 + 8'(round)),
                        source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();
  endtask

  task automatic pass_round(int round, bit held = 0);
    logic [6:0] comm;
    logic [6:0] walk_comm;
    logic [1:0] walk_bank;
    logic [7:0] bucket;
    logic [58:0] head_key;
    logic [11:0] receive;
    bit passes;
    int walk_id;
    int held_id;
    int arrival_id;

    comm = 7'd80 + 7'(round);
    walk_comm = round % 2 == 0 ? comm : 7'd76;
    walk_bank = round % 2 == 0 ? 2'd0 : 2'd2;
    bucket = 8'd60 + 8'(round);
    passes = round < 2 || held;
    queue_messages(walk_comm, 32'h0008_0000 + 32'(round * 256), walk_bank, bucket, PASS_MESSAGES);
    pass_receive(round, head_key, receive);

    // A held round keeps res_ready low, with a read's result in the output
    // register, until both results wait in the queues, so that the output's
    // order alone puts the arrival first
    if (held) begin
      res_hold = 1;
      void'(source.send_packet(read_comm_packet(7'd1), CODE_CFG_DATA));
      fork
        begin
          repeat (80) @(posedge clk);
          res_hold = 0;
        end
      join_none
    end
    walk_id = source.post_receive(key_in_bucket(walk_comm, 20'd300, 32'h0008_3000 + round, walk_bank, bucket),
                                  source.fresh_handle(), 0, 0,
                                  round % 2 == 0 ? CODE_POST_EXCEPTION : CODE_POST_QUEUED);
    case (held ? 0 : round)
      0:       held_id = walk_id;
      1:       held_id = source.post_receive(key_in_bucket(comm, 20'd400, 32'h0008_4000, 2'd0, bucket),
                                             source.fresh_handle(), 0, 0, CODE_POST_EXCEPTION);
      2:       held_id = source.post_receive(key_in_bucket(comm, 20'd400, 32'h0008_4000, 2'd1, bucket),
                                             source.fresh_handle(), 0, 0, CODE_POST_EXCEPTION);
      3:       held_id = source.send_packet(set_comm_packet(comm, 0), CODE_CFG_DONE);
      default: held_id = source.send_packet(read_comm_packet(comm), CODE_CFG_DATA);
    endcase
    arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(head_key, source.fresh_handle()), held_id, 1,
                                   passes ? CODE_ARR_MATCH : CODE_ARR_EXCEPTION, passes ? receive : -1);
    drain();
    expect_reached(accept_cycle_of[STREAM_ARRIVAL][arrival_id] < board.post_result_cycles[walk_id],
                   $sformatf("pass round %0d: arrival accepted during the walk", round));
    $display("INFO pass round %0d: arrival result %0d cycles after its header, walk result %0d after", round,
             board.arrival_result_cycles[arrival_id] - accept_cycle_of[STREAM_ARRIVAL][arrival_id],
             board.post_result_cycles[walk_id] - accept_cycle_of[STREAM_ARRIVAL][arrival_id]);

    if (passes) begin
      pass_later_return(round);
    end
  endtask

  // Pass without a walk. An exact POST into an empty UMQ bucket of the full
  // bank 0 ends as BANK_FULL at once, and the arrival K of the same
  // communicator follows it by the given delay. The arrival may keep its
  // match or be returned, as the model judges. A kept match answers within
  // the latency limit. A returned arrival has no match, and its exception
  // leaves after the POST's result by the order rules, so it has no limit.
  // A later arrival of the communicator is returned.
  task automatic pass_without_walk(int round, int delay);
    logic [58:0] head_key;
    logic [11:0] receive;
    logic [95:0] answer;
    int post_id;
    int arrival_id;
    longint latency;
    string label;

    pass_receive(round, head_key, receive);
    post_id = source.post_receive(key_in_bucket(7'd80 + 7'(round), 20'd300, 32'h0008_3000 + round, 2'd0,
                                                8'd60 + 8'(round)),
                                  source.fresh_handle(), 0, 0, CODE_POST_EXCEPTION);
    arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(head_key, source.fresh_handle()), post_id, delay);
    drain();

    label = $sformatf("pass round %0d without a walk", round);
    expect_reached(accept_distance(STREAM_POST, post_id, STREAM_ARRIVAL, arrival_id) > 0,
                   $sformatf("%s: arrival accepted after the POST", label));
    answer = source.arrival_result(arrival_id);
    latency = board.arrival_result_cycles[arrival_id] - accept_cycle_of[STREAM_ARRIVAL][arrival_id];
    $display("INFO %s: arrival %0d cycles after the POST, %s %0d cycles after its header, POST result %0d after",
             label, accept_distance(STREAM_POST, post_id, STREAM_ARRIVAL, arrival_id), code_name(answer[3:0]),
             latency, board.post_result_cycles[post_id] - accept_cycle_of[STREAM_ARRIVAL][arrival_id]);
    if (answer[3:0] == CODE_ARR_MATCH && latency > LATENCY_LIMIT) begin
      board.error(cycle, $sformatf("%s: latency %0d edges, limit %0d", label, latency, LATENCY_LIMIT));
    end

    pass_later_return(round);
  endtask

  task automatic pass_outcomes();
    fill_bank(QUEUE_PRQ, 2'd0, 0);
    for (int round = 0; round < PASS_ROUNDS; round++) begin
      pass_round(round);
    end
    for (int step = 0; step < 3; step++) begin
      pass_without_walk(PASS_ROUNDS + step, 2 * step);
    end
    pass_round(PASS_ROUNDS + 3, 1);
  endtask

  // --------------------------------------------------------------------------
  // Case 15: enable after a return has left its result queue
  // --------------------------------------------------------------------------
  // A taken result stays in its queue slot until the slot is written again,
  // so an empty queue still holds old words. A disabled communicator returns
  // one POST, or one arrival, behind a lead of other results of that pipe and
  // ahead of a trail of more. Once the block has drained, firmware's enable
  // covers the return and must be taken. Every lead and trail below the
  // queue depth is played, and each round is padded to a whole number of
  // passes round the queue, so that the return is left in every slot at
  // every distance from the read pointer.
  localparam int POST_RESULT_SLOTS    = 4;
  localparam int ARRIVAL_RESULT_SLOTS = 2;

  // Result of the pipe that no other operation of the case touches
  function automatic int filler_result(int stream, logic [6:0] comm, int index);
    if (stream == STREAM_POST) begin
      return source.send_packet(read_comm_packet(7'd1), CODE_CFG_DATA);
    end
    return source.arrive(key_in_bucket(7'd1, 20'(index), 32'h000f_1000 + 32'(comm), 2'd3, 8'd20 + 8'(comm)),
                         source.fresh_handle(), CODE_ARR_QUEUED);
  endfunction

  task automatic enable_after_left_return(int stream, int depth, int lead, int trail, logic [6:0] comm,
                                          output bit taken);
    logic [58:0] key;
    logic [95:0] answer;
    int enable_id;
    int results;

    void'(source.send_packet(set_comm_packet(comm, 0), CODE_CFG_DONE));
    drain();

    key = key_in_bucket(comm, 20'd1, 32'h000f_0000 + 32'(comm), 2'd1, 8'd20 + 8'(comm));
    for (int index = 0; index < lead; index++) begin
      void'(filler_result(stream, comm, index));
    end
    if (stream == STREAM_POST) begin
      void'(source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_EXCEPTION));
    end else begin
      void'(source.arrive(key, source.fresh_handle(), CODE_ARR_EXCEPTION));
    end
    for (int index = lead; index < lead + trail; index++) begin
      void'(filler_result(stream, comm, index));
    end
    drain();
    idle_cycles(4);

    enable_id = source.send_packet(set_comm_packet(comm, 1), CODE_CFG_DONE);
    void'(source.send_packet(read_comm_packet(comm), CODE_CFG_DATA));
    drain();
    answer = source.post_result(enable_id);
    taken = answer[3:0] == CODE_CFG_DONE;

    // Padding, counted with the disable, the enable and the read
    results = lead + 1 + trail + (stream == STREAM_POST ? 3 : 0);
    for (int index = lead + trail; results % depth != 0; index++) begin
      void'(filler_result(stream, comm, index));
      results++;
    end
    drain();
  endtask

  task automatic enable_after_left_returns();
    logic [6:0] comm;
    int depth;
    int rounds;
    int enabled;
    bit taken;
    string kind;

    comm = 7'd30;
    for (int stream = STREAM_ARRIVAL; stream <= STREAM_POST; stream++) begin
      depth = stream == STREAM_POST ? POST_RESULT_SLOTS : ARRIVAL_RESULT_SLOTS;
      kind = stream == STREAM_POST ? "POST" : "arrival";
      rounds = 0;
      enabled = 0;
      for (int trail = 0; trail < depth; trail++) begin
        for (int lead = 0; lead < depth; lead++) begin
          enable_after_left_return(stream, depth, lead, trail, comm, taken);
          comm++;
          rounds++;
          enabled += taken;
        end
      end
      $display("INFO case 15: %0d of %0d enables taken after %s returns", enabled, rounds, kind);
    end
  endtask

  // --------------------------------------------------------------------------
  // Case 16: packet at BUCKET behind a walk that a sure match passes
  // --------------------------------------------------------------------------
  // A receive K at a PRQ head of bank 1 and a UMQ bucket of bank 0 holding
  // messages of K's communicator. An exact POST into that bucket walks from
  // edge 0, an exact POST of communicator 2 to bank 3 follows on edge 2 and
  // the packet under test on edge 4, and the arrival K comes on edge 6. The
  // walk stays at DECIDE, the post pipe closes up behind it to SECOND and
  // BUCKET, and the arrival reaches DECIDE while all three wait there. It
  // passes the walk and the POST behind it, and passes the third packet only
  // where the two cannot interact:
  //   0  REMOVE_ENTRY of K, which takes K, so the arrival is queued
  //   1  READ_BUCKET of K's bucket, which still counts K
  //   2  wildcard POST of K's communicator, which holds messages, so the
  //      wildcard ends as WILD_UNEXPECTED and the arrival is returned
  //   3  wildcard POST of communicator 3 with its key in bank 2, which the
  //      arrival passes within the latency limit
  localparam int BUCKET_PASS_VARIANTS = 4;
  localparam int BUCKET_PASS_MESSAGES = 16;

  task automatic pass_at_bucket(int variant);
    logic [6:0] comm;
    logic [7:0] bucket;
    logic [58:0] head_key;
    logic [58:0] other_key;
    logic [11:0] receive;
    logic [127:0] packet;
    logic [3:0] packet_code;
    logic [3:0] arrival_code;
    int head_id;
    int walk_id;
    int behind_id;
    int packet_id;
    int arrival_id;
    longint walk_edge;
    longint latency;
    string label;

    comm = 7'd50 + 7'(variant);
    bucket = 8'd110 + 8'(variant);
    queue_messages(comm, 32'h0010_0000 + 32'(variant * 256), 2'd0, bucket, BUCKET_PASS_MESSAGES);
    head_receive(comm, 32'h0010_2000 + variant, bucket, head_key, receive, head_id);

    case (variant)
      0, 1: packet_on_head(variant, head_key, head_id, packet, packet_code, arrival_code);
      default: begin
        other_key = key_in_bucket(variant == 2 ? comm : 7'd3, 20'd0, 32'h0010_3000 + variant, 2'd2, bucket);
        packet = post_packet(other_key, source.fresh_handle(), 1, 0);
        packet_code = variant == 2 ? CODE_POST_EXCEPTION : CODE_POST_WILD_QUEUED;
        arrival_code = variant == 2 ? CODE_ARR_EXCEPTION : CODE_ARR_MATCH;
      end
    endcase

    walk_id = source.post_receive(key_in_bucket(comm, 20'd300, 32'h0010_4000 + variant, 2'd0, bucket),
                                  source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
    behind_id = source.post_receive(key_in_bucket(7'd2, 20'd400, 32'h0010_5000 + variant, 2'd3, bucket),
                                    source.fresh_handle(), 0, 0, CODE_POST_QUEUED);
    packet_id = source.send_packet(packet, packet_code);
    arrival_id = source.push_after(STREAM_ARRIVAL, arrival_header(head_key, source.fresh_handle()), packet_id, 1,
                                   arrival_code, arrival_code == CODE_ARR_MATCH ? receive : -1);
    drain();

    label = $sformatf("pass at BUCKET, variant %0d", variant);
    walk_edge = accept_cycle_of[STREAM_POST][walk_id];
    expect_reached(accept_distance(STREAM_POST, walk_id, STREAM_POST, behind_id) == 2
                   && accept_distance(STREAM_POST, walk_id, STREAM_POST, packet_id) == 4
                   && accept_distance(STREAM_POST, walk_id, STREAM_ARRIVAL, arrival_id) == 6,
                   $sformatf("%s: accepted on edges 0, 2, 4 and 6", label));
    expect_reached(board.post_result_cycles[walk_id] - accept_cycle_of[STREAM_ARRIVAL][arrival_id] > LATENCY_LIMIT,
                   $sformatf("%s: the walk ended before the arrival's result was due", label));
    latency = board.arrival_result_cycles[arrival_id] - accept_cycle_of[STREAM_ARRIVAL][arrival_id];
    $display("INFO %s: walk, POST, %s and arrival on edges 0, %0d, %0d and %0d, results on edges %0d, %0d, %0d and %0d",
             label, opcode_name(packet[127:124]),
             accept_distance(STREAM_POST, walk_id, STREAM_POST, behind_id),
             accept_distance(STREAM_POST, walk_id, STREAM_POST, packet_id),
             accept_distance(STREAM_POST, walk_id, STREAM_ARRIVAL, arrival_id),
             board.post_result_cycles[walk_id] - walk_edge, board.post_result_cycles[behind_id] - walk_edge,
             board.post_result_cycles[packet_id] - walk_edge, board.arrival_result_cycles[arrival_id] - walk_edge);
    if (variant == BUCKET_PASS_VARIANTS - 1 && latency > LATENCY_LIMIT) begin
      board.error(cycle, $sformatf("%s: latency %0d edges, limit %0d", label, latency, LATENCY_LIMIT));
    end
  endtask

  task automatic passes_at_bucket();
    for (int variant = 0; variant < BUCKET_PASS_VARIANTS; variant++) begin
      pass_at_bucket(variant);
    end
  endtask

  // --------------------------------------------------------------------------
  // Case 18: taken count of every communicator
  // --------------------------------------------------------------------------
  // Every communicator returns once and is enabled again on firmware's count.
  // Then, one communicator c at a time in an idle block, c returns again and
  // an enable one return short is refused, because it misses that return.
  // Once c + 1 has returned too, an enable of c one return short covers c's
  // own return and misses only that of c + 1, and is taken. A row that takes
  // another communicator's counts holds an older count than c's second
  // return, so it takes the refused enable, and a row that takes every count
  // holds that of c + 1, so it refuses the one that must be taken.
  //
  // The post pipe keeps the row of its last packet's communicator and
  // follows only that communicator's takes, which would hide a row that
  // takes other counts. The returns are therefore arrivals, and no enable
  // follows a packet of its own communicator.
  task automatic disable_every_communicator();
    for (int comm = 0; comm < FLAG_COMMS; comm++) begin
      void'(source.send_packet(set_comm_packet(comm, 0), CODE_CFG_DONE));
    end
    drain();
  endtask

  task automatic taken_count_of_every_communicator();
    logic [6:0] last;

    // First returns, all taken before the enables
    disable_every_communicator();
    for (int comm = 0; comm < FLAG_COMMS; comm++) begin
      void'(source.arrive(wrap_key(comm, 0), source.fresh_handle(), CODE_ARR_EXCEPTION));
    end
    drain();
    for (int comm = 0; comm < FLAG_COMMS; comm++) begin
      void'(source.enable_behind(comm, 0, CODE_CFG_DONE));
    end
    drain();

    // Second returns in turn
    disable_every_communicator();
    for (int comm = 0; comm < FLAG_COMMS; comm++) begin
      void'(source.arrive(wrap_key(comm, 1), source.fresh_handle(), CODE_ARR_EXCEPTION));
      drain();
      void'(source.enable_behind(comm, 1, CODE_CFG_MISS));
      if (comm > 0) begin
        void'(source.enable_behind(7'(comm - 1), 1, CODE_CFG_DONE));
      end
      drain();
    end

    // A later return for the last one
    last = 7'(FLAG_COMMS - 1);
    void'(source.send_packet(set_comm_packet(7'd0, 0), CODE_CFG_DONE));
    drain();
    void'(source.arrive(wrap_key(7'd0, 2), source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();
    void'(source.enable_behind(last, 1, CODE_CFG_DONE));
    void'(source.enable_behind(7'd0, 0, CODE_CFG_DONE));
    void'(source.send_packet(read_comm_packet(last), CODE_CFG_DATA));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Case 19: forgotten return of every communicator
  // --------------------------------------------------------------------------
  // Every communicator returns once, and 63 and 65 then return back to back
  // until 65,556 more returns were taken. Every other row must have
  // forgotten its return by then, so an enable whose lag is 10 above the
  // distance of its own return modulo 2^16 is taken. A row that still held
  // the count would take that short distance for the return's age and
  // refuse it. Rows 63 and 65 are tested the same way in case 12.
  localparam logic [6:0] FORGET_ARRIVALS = 7'd63;
  localparam logic [6:0] FORGET_POSTS    = 7'd65;
  localparam int         FORGET_PAST     = 20;

  // An arrival or a POST, in turn by communicator
  task automatic return_of(logic [6:0] comm, int index);
    if ((comm + index) % 2 == 0) begin
      void'(source.arrive(wrap_key(comm, index), source.fresh_handle(), CODE_ARR_EXCEPTION));
    end else begin
      void'(source.post_receive(wrap_key(comm, index), source.fresh_handle(), 0, 0, CODE_POST_EXCEPTION));
    end
  endtask

  task automatic forgotten_return_of_every_communicator();
    longint distance;
    longint start;

    start = cycle;
    disable_every_communicator();
    for (int comm = 0; comm < FLAG_COMMS; comm++) begin
      return_of(comm, 0);
    end
    drain();
    bulk_returns(FORGET_ARRIVALS, FORGET_POSTS, 2, 65536 + FORGET_PAST);

    for (int comm = 0; comm < FLAG_COMMS; comm++) begin
      if (comm == FORGET_ARRIVALS || comm == FORGET_POSTS) begin
        void'(source.enable_behind(comm, 0, CODE_CFG_DONE));
      end else begin
        distance = (board.taken_returns - board.model.last_take[comm] - 1) % 65536;
        void'(source.enable_behind(comm, int'(distance) + 10, CODE_CFG_DONE));
      end
    end
    drain();
    $display("INFO forgotten returns: %0d returns taken in %0d cycles", board.taken_returns, cycle - start);
  endtask

  // --------------------------------------------------------------------------
  // Cases in turn, each from reset
  // --------------------------------------------------------------------------
  task automatic play_case(int number, string name, longint limit);
    longint start;
    bit hung;

    reset_block(4);
    wait_ready();
    board.mark();
    case_running = 1;
    start = cycle;
    hung = 0;
    fork
      begin
        case (number)
          1: firmware_wildcard_removed();
          2: firmware_enable_against_returned();
          3: firmware_removal_in_chain();
          4: begin
            long_walk_against_appends(QUEUE_PRQ, 2'd0, 8'd30, 100);
            long_walk_against_appends(QUEUE_UMQ, 2'd2, 8'd60, 100);
          end
          5: firmware_exception_order();
          6: enable_under_steady_traffic();
          7: enable_with_flag_clear();
          8: enable_beside_unseen_return();
          9: returns_count_wrap();
          10: flag_of_every_communicator();
          11: enable_beside_stream_sets();
          12: enable_return_bound();
          13: enable_against_own_unseen_return();
          15: enable_after_left_returns();
          16: passes_at_bucket();
          17: enable_beside_late_counts();
          18: taken_count_of_every_communicator();
          19: forgotten_return_of_every_communicator();
          default: pass_outcomes();
        endcase
        drain();
      end
      begin
        do begin
          @(posedge clk);
        end while (cycle - start < limit && board.errors_since_mark() <= board.error_limit
                   && (stimulus_done() && board.idle() || cycle - last_activity <= CASE_STALL_LIMIT));
        hung = 1;
      end
    join_any
    disable fork;

    // A stopped case leaves its stimulus behind and the block in reset
    if (hung) begin
      if (board.errors_since_mark() <= board.error_limit) begin
        board.error(cycle, $sformatf("case stopped after %0d cycles, %0d operations without a result, %0d waiting",
                                     cycle - start, board.outstanding(),
                                     source.pending(STREAM_ARRIVAL) + source.pending(STREAM_POST)));
      end
      stress_on = 0;
      res_hold = 0;
      res_block = 0;
      source.items[STREAM_ARRIVAL].delete();
      source.items[STREAM_POST].delete();
      settle();
      arr_valid = 1'b0;
      post_valid = 1'b0;
      busy[STREAM_ARRIVAL] = 0;
      busy[STREAM_POST] = 0;
      reset_block(4);
      wait_ready();
    end
    case_running = 0;
    $display("INFO case %0d took %0d cycles", number, cycle - start);
    case_verdict($sformatf("%0d %s", number, name));
  endtask

  task automatic test_firmware();
    if (!$test$plusargs("cycles=")) begin
      cycle_limit = 400000;
    end
    power_up();
    play_case(1, "wildcard_removed_by_firmware", 8000);
    play_case(2, "enable_against_returned_arrivals", 8000);
    play_case(3, "removal_in_chain_in_use", 12000);
    play_case(4, "long_walk_against_appends", 12000);
    play_case(5, "exception_order", 60000);
    play_case(6, "enable_under_steady_traffic", 8000);
    play_case(7, "enable_with_flag_clear", 8000);
    play_case(8, "enable_beside_unseen_return", 8000);
    play_case(9, "returns_count_wrap", 140000);
    play_case(10, "flag_of_every_communicator", 8000);
    play_case(11, "enable_beside_other_returns", 12000);
    play_case(12, "enable_return_bound", 160000);
    play_case(13, "enable_against_own_unseen_return", 4000);
    play_case(14, "pass_outcomes", 6000);
    play_case(15, "enable_after_left_returns", 8000);
    play_case(16, "passes_at_bucket", 4000);
    play_case(17, "enable_beside_late_counts", 80000);
    play_case(18, "taken_count_of_every_communicator", 20000);
    play_case(19, "forgotten_return_of_every_communicator", 120000);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    arr_valid = 1'b0;
    arr_data = '0;
    post_valid = 1'b0;
    post_data = '0;
    res_ready = 1'b1;
    #0;
    void'($urandom(seed));
    $display("INFO run %s seed %0d period %0.3f ns shadow depth %0d", test_name, seed, period_ns,
             SHADOW_DEPTH);
    case (test_name)
      "workload":      test_workload();
      "latency":       test_latency();
      "reset_idle":    test_reset_idle();
      "reset_traffic": test_reset_traffic();
      "wildcard":      test_wildcard();
      "exceptions":    begin
        test_exceptions();
        test_firmware();
      end
      "config":        test_config();
      "order":         test_order();
      "sequence_wrap": test_sequence_wrap();
      "random":        test_random();
      "chains":        test_chains();
      "backpressure":  test_backpressure();
      default:         fail_now($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
