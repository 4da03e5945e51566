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

  // Throughput windows, [window][stream]
  longint      window_first [8][2];
  longint      window_last  [8][2];
  longint      window_count [8][2];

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
      for (int window = 0; window < 8; window++) begin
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
      end
    end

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

  // Receives of one key posted ahead of its arrivals, optionally behind
  // waiting heads of other keys in the same bucket
  task automatic posted_ahead_phase(int window, logic [58:0] head_keys[$], logic [58:0] flow_key,
                                    int count, int lead);
    stimulus_t item;
    int lead_id;
    int id;
    for (int index = 0; index < head_keys.size(); index++) begin
      item = source.make_item(post_packet(head_keys[index], source.fresh_handle()));
      item.window = window;
      item.expect_code = CODE_POST_QUEUED;
      void'(source.push_item(STREAM_POST, item));
    end
    for (int index = 0; index < count; index++) begin
      item = source.make_item(post_packet(flow_key, source.fresh_handle()));
      item.window = window;
      id = source.push_item(STREAM_POST, item);
      if (index == lead - 1) begin
        lead_id = id;
      end
    end
    for (int index = 0; index < count; index++) begin
      item = source.make_item(arrival_header(flow_key, source.fresh_handle()));
      item.window = window;
      if (index == 0) begin
        item.after_other = lead_id;
      end
      void'(source.push_item(STREAM_ARRIVAL, item));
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
    stimulus_t item;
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
    if (stream == STREAM_POST) begin
      item = source.make_item(post_packet(half.key, source.fresh_handle()));
    end else begin
      item = source.make_item(arrival_header(half.key, source.fresh_handle()));
    end
    item.window = window;
    void'(source.push_item(stream, item));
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
    posted_ahead_phase(1, no_heads, flow_key, 300, 8);

    // Second-entry stream behind a waiting head
    waiting_heads.push_back(key_in_bucket(7'd2, 20'd1, 32'h0000_0007, 2'd1, 8'd20));
    flow_key = key_in_bucket(7'd2, 20'd2, 32'h0000_0008, 2'd1, 8'd20);
    posted_ahead_phase(2, waiting_heads, flow_key, 300, 8);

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

    // Write buffer drained by other entries
    for (int index = 0; index < 40; index++) begin
      key = key_in_bucket(7'd99, index, 32'h0009_9000 + index, 2'd3, 8'd100 + index);
      void'(source.arrive(key, source.fresh_handle(), CODE_ARR_QUEUED));
    end
    drain();
    for (int index = 0; index < 40; index++) begin
      key = key_in_bucket(7'd99, index, 32'h0009_9000 + index, 2'd3, 8'd100 + index);
      void'(source.post_receive(key, source.fresh_handle(), 0, 0, CODE_POST_MATCH));
    end
    drain();
    idle_cycles(50);

    faulty_packet(post_packet(key_in_bucket(7'd98, 20'd9, 32'h0009_8009, 2'd3, 8'd232), source.fresh_handle()));
    faulty_packet(remove_entry_packet(faulty_key, QUEUE_UMQ, 2'd3, source.arrival_index(faulty_id)));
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
  // slot. The old tail's stored next field is that of a new tail. The
  // completed word is read back with its parity, and after an idle spell
  // every entry is matched again from the store.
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
  // back, with no idle cycle since, three arrivals change the first three
  // and a post the fourth, while operations on buckets outside the cache
  // read the busy bank's table in every cycle, so that its deferred writes wait and those four words stay
  // changed in the cache. An arrival then takes a receive of a bucket outside
  // the cache, and its new word must replace one of the other banks' words
  // alone. The changed words are read back after another idle spell.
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
    posted_ahead_phase(0, heads, key_in_bucket(7'd99, 20'd3, 32'h0000_9903, 2'd2, 8'd160), 60, 6);

    // Second-entry stream and single flow with receives posted ahead
    heads.delete();
    heads.push_back(key_in_bucket(7'd99, 20'd4, 32'h0000_9904, 2'd0, 8'd161));
    posted_ahead_phase(0, heads, key_in_bucket(7'd99, 20'd5, 32'h0000_9905, 2'd0, 8'd161), 60, 4);
    heads.delete();
    posted_ahead_phase(0, heads, key_in_bucket(7'd99, 20'd6, 32'h0000_9906, 2'd1, 8'd162), 60, 2);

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
  endtask

  // ==========================================================================
  // backpressure: res_ready low for long stretches and pulses
  // ==========================================================================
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
  endtask

  // ==========================================================================
  // firmware: a communicator taken over by firmware and given back
  // ==========================================================================
  localparam int CASE_STALL_LIMIT = 2000;
  localparam int STRESS_CYCLES    = 30000;

  // Firmware's enable: each SET_COMM after a refusal is sent once the
  // refusal has been seen, as section Exceptions of the interface asks
  task automatic firmware_enable(logic [6:0] comm, int refusals);
    for (int attempt = 0; attempt <= refusals; attempt++) begin
      void'(source.send_packet(set_comm_packet(comm, 1), attempt < refusals ? CODE_CFG_MISS : CODE_CFG_DONE));
      drain();
    end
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

    // Enable, refused once because of A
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

    // A2 sets the flag again, so the second enable is refused and the third taken
    arrival_id = source.arrive(key, source.fresh_handle(), CODE_ARR_EXCEPTION);
    void'(source.push_after(STREAM_POST, read_comm_packet(7'd5), arrival_id, 0, CODE_CFG_DATA));
    drain();
    void'(source.send_packet(set_comm_packet(7'd5, 1), CODE_CFG_MISS));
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

    // Disable with the flag set is done, clears the flag, and the enable is taken
    void'(source.arrive(key, source.fresh_handle(), CODE_ARR_EXCEPTION));
    drain();
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    void'(source.send_packet(set_comm_packet(7'd5, 0), CODE_CFG_DONE));
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    void'(source.send_packet(set_comm_packet(7'd5, 1), CODE_CFG_DONE));
    drain();

    // A returned exact post and a returned wildcard set the flag too
    void'(source.send_packet(set_comm_packet(7'd5, 0), CODE_CFG_DONE));
    void'(source.post_receive(key_in_bucket(7'd5, 20'd23, 32'h0000_5223, 2'd0, 8'd42), source.fresh_handle(), 0, 0,
                              CODE_POST_EXCEPTION));
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    void'(source.send_packet(set_comm_packet(7'd5, 1), CODE_CFG_MISS));
    void'(source.post_receive(make_key(7'd5, 20'd0, 32'h0000_5224), source.fresh_handle(), 1, 0, CODE_POST_EXCEPTION));
    void'(source.send_packet(set_comm_packet(7'd5, 1), CODE_CFG_MISS));
    void'(source.send_packet(read_comm_packet(7'd5), CODE_CFG_DATA));
    post_id = source.send_packet(set_comm_packet(7'd5, 1), CODE_CFG_DONE);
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
          default: firmware_exception_order();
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
    if (board.errors_since_mark() == 0) begin
      $display("CASE %0d %s PASS", number, name);
    end else begin
      $display("CASE %0d %s FAIL %s", number, name, board.first_error);
    end
  endtask

  task automatic test_firmware();
    if (!$test$plusargs("cycles=")) begin
      cycle_limit = 200000;
    end
    power_up();
    play_case(1, "wildcard_removed_by_firmware", 8000);
    play_case(2, "enable_against_returned_arrivals", 8000);
    play_case(3, "removal_in_chain_in_use", 12000);
    play_case(4, "long_walk_against_appends", 12000);
    play_case(5, "exception_order", 60000);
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
