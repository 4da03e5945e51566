// ============================================================================
// queue_controller.sv : four banks of one queue and their shared state
// ============================================================================
module queue_controller
  import tag_matcher_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 idle,
  input  logic                 quiet,
  input  logic                 init_write,
  input  logic [7:0]           init_address,

  // Bucket words, one port per pipe (0 arrival, 1 post)
  input  logic                 bucket_request  [2],
  input  logic [1:0]           bucket_bank     [2],
  input  logic [7:0]           bucket_index    [2],
  input  logic                 arrival_older,
  output logic                 bucket_hit      [2],
  output logic [31:0]          bucket_cached   [2],
  output logic                 bucket_conflict [2],
  output logic [31:0]          bucket_read     [2],

  // Entry reads of the searching pipe and of a walk at DECIDE
  input  logic                 prefetch_request,
  input  logic [1:0]           prefetch_bank,
  input  logic [7:0]           prefetch_index,
  input  logic [KEY_WIDTH-1:0] prefetch_key,
  output logic                 prefetch_grant,
  output logic [127:0]         prefetch_data,
  output logic                 prefetch_key_equal,
  output logic                 prefetch_error,
  input  logic                 second_arm,
  input  logic                 second_live,
  input  logic                 second_from_word,
  input  logic                 head_planned,
  input  logic                 second_planned,
  output logic                 second_granted,
  output logic [7:0]           second_index,
  input  logic                 walk_active,
  input  logic                 walk_request,
  input  logic [1:0]           walk_bank,
  input  logic [7:0]           walk_index,
  input  logic [KEY_WIDTH-1:0] walk_key,
  output logic [127:0]         walk_data,
  output logic                 walk_key_equal,
  output logic                 walk_error,
  output logic [3:0]           walk_busy,

  // Commits, one per pipe
  input  queue_commit_t        commit [2],

  // Free entries
  output logic [3:0]           free_valid,
  output logic [7:0]           free_index [4],

  output logic                 room
);

  localparam int PREFETCH = 0;
  localparam int WALK     = 1;
  localparam int FETCH    = 2;

  // --------------------------------------------------------------------------
  // Bucket cache
  // --------------------------------------------------------------------------
  logic        fill      [2];
  logic [1:0]  read_bank [2];
  logic [7:0]  read_index[2];
  logic        update        [2];
  logic [1:0]  update_bank   [2];
  logic [7:0]  update_bucket [2];
  logic [31:0] update_word   [2];
  logic [3:0]  bucket_write_ready;
  logic [3:0]  bucket_write;
  logic [7:0]  bucket_write_index [2];
  logic [31:0] bucket_write_word  [2];
  logic        cache_room;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      update[port]        = commit[port].bucket_write;
      update_bank[port]   = commit[port].bank;
      update_bucket[port] = commit[port].bucket;
      update_word[port]   = commit[port].word;
    end
  end

  bucket_cache u_bucket_cache (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .idle          (idle),
    .lookup_bank   (bucket_bank),
    .lookup_bucket (bucket_index),
    .lookup_hit    (bucket_hit),
    .lookup_word   (bucket_cached),
    .update        (update),
    .update_bank   (update_bank),
    .update_bucket (update_bucket),
    .update_word   (update_word),
    .fill          (fill),
    .fill_bank     (read_bank),
    .fill_bucket   (read_index),
    .fill_word     (bucket_read),
    .write_ready   (bucket_write_ready),
    .write         (bucket_write),
    .write_bucket  (bucket_write_index),
    .write_word    (bucket_write_word),
    .room          (cache_room)
  );

  // --------------------------------------------------------------------------
  // Bucket table arbitration
  // --------------------------------------------------------------------------
  // Two misses on one bank share the read when they name the same bucket;
  // otherwise the older operation wins and the other stalls a cycle.
  logic       bucket_miss  [2];
  logic       bucket_grant [2];
  logic       bucket_clash;
  logic [3:0] table_read;
  logic [7:0] table_address [4];

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      bucket_miss[port] = bucket_request[port] & ~bucket_hit[port];
    end
    bucket_clash    = bucket_miss[0] & bucket_miss[1] & (bucket_bank[0] == bucket_bank[1])
                    & (bucket_index[0] != bucket_index[1]);
    bucket_grant[0] = bucket_miss[0] & ~(bucket_clash & ~arrival_older) & ~quiet;
    bucket_grant[1] = bucket_miss[1] & ~(bucket_clash & arrival_older) & ~quiet;
    for (int port = 0; port < 2; port++) begin
      bucket_conflict[port] = bucket_miss[port] & ~bucket_grant[port];
    end
    for (int bank_index = 0; bank_index < 4; bank_index++) begin
      table_read[bank_index]    = 1'b0;
      table_address[bank_index] = bucket_index[1];
      if (bucket_grant[0] && bucket_bank[0] == 2'(bank_index)) begin
        table_read[bank_index]    = 1'b1;
        table_address[bank_index] = bucket_index[0];
      end else if (bucket_grant[1] && bucket_bank[1] == 2'(bank_index)) begin
        table_read[bank_index] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (reset) begin
        fill[port] <= 1'b0;
      end else begin
        fill[port] <= bucket_grant[port];
      end
      read_bank[port]  <= bucket_bank[port];
      read_index[port] <= bucket_index[port];
    end
  end

  // --------------------------------------------------------------------------
  // Entry buffer
  // --------------------------------------------------------------------------
  logic [7:0]   prefetch_address [4];
  logic [3:0]   store_full;
  logic         find          [3];
  logic [1:0]   probe_bank    [2];
  logic [7:0]   probe_index   [2];
  logic [1:0]   fetch_bank_q;
  logic [7:0]   fetch_index_q;
  logic         find_hit      [3];
  logic         find_full     [3];
  logic [127:0] find_data     [3];
  logic         find_error    [2];
  logic         find_equal;
  logic         complete;
  logic         complete_port;
  logic [127:0] complete_data;
  logic         complete_parity;
  logic         complete_folded;
  logic         link          [2];
  logic [1:0]   link_bank     [2];
  logic [7:0]   link_index    [2];
  logic [7:0]   link_next     [2];
  logic         drop          [2];
  logic [1:0]   drop_bank     [2];
  logic [7:0]   drop_index    [2];
  logic         create;
  logic [1:0]   create_bank;
  logic [7:0]   create_index;
  logic [127:0] create_data;
  logic [3:0]   entry_write_ready;
  logic [3:0]   entry_write;
  logic [7:0]   entry_write_index [2];
  logic [127:0] entry_write_data  [2];
  logic [3:0]   read_banks;
  logic         fetch;
  logic [1:0]   fetch_bank;
  logic [7:0]   fetch_index;
  logic [3:0]   fetch_waiting;
  logic         keep;
  logic [127:0] keep_data;
  logic         keep_error;
  logic         buffer_room;
  logic         removal;
  logic [1:0]   removal_bank;
  logic [7:0]   removal_index;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      link[port]       = commit[port].link;
      link_bank[port]  = commit[port].bank;
      link_index[port] = commit[port].link_index;
      link_next[port]  = commit[port].link_next;
      drop[port]       = commit[port].remove;
      drop_bank[port]  = commit[port].bank;
      drop_index[port] = commit[port].remove_index;
    end
    create       = commit[0].create | commit[1].create;
    create_bank  = commit[0].create ? commit[0].bank : commit[1].bank;
    create_index = commit[0].create ? commit[0].create_index : commit[1].create_index;
    create_data  = commit[0].create ? commit[0].create_data : commit[1].create_data;

  end

  entry_buffer u_entry_buffer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .idle            (idle),
    .quiet           (quiet),
    .probe_bank      (probe_bank),
    .probe_index     (probe_index),
    .store_index     (prefetch_address),
    .store_full      (store_full),
    .find            (find),
    .fetch_bank_q    (fetch_bank_q),
    .fetch_index_q   (fetch_index_q),
    .find_hit        (find_hit),
    .find_full       (find_full),
    .find_data       (find_data),
    .find_error      (find_error),
    .find_key        (prefetch_key),
    .find_equal      (find_equal),
    .complete        (complete),
    .complete_port   (complete_port),
    .complete_data   (complete_data),
    .complete_parity (complete_parity),
    .complete_folded (complete_folded),
    .keep            (keep),
    .keep_bank       (port_bank_q[PREFETCH]),
    .keep_index      (port_index_q[PREFETCH]),
    .keep_data       (keep_data),
    .keep_error      (keep_error),
    .create          (create),
    .create_bank     (create_bank),
    .create_index    (create_index),
    .create_data     (create_data),
    .link            (link),
    .link_bank       (link_bank),
    .link_index      (link_index),
    .link_next       (link_next),
    .drop            (drop),
    .drop_bank       (drop_bank),
    .drop_index      (drop_index),
    .write_ready     (entry_write_ready),
    .write           (entry_write),
    .write_index     (entry_write_index),
    .write_data      (entry_write_data),
    .avoid_banks     (read_banks | ~entry_write_ready),
    .fetch           (fetch),
    .fetch_bank      (fetch_bank),
    .fetch_index     (fetch_index),
    .fetch_waiting   (fetch_waiting),
    .room            (buffer_room)
  );

  assign room = cache_room & buffer_room;

  // --------------------------------------------------------------------------
  // Entry store arbitration
  // --------------------------------------------------------------------------
  // A walk goes first, then the searching pipe's prefetch, then the fetch
  // that completes a buffered link. A prefetch whose word is dirty and
  // complete in the buffer leaves the store free. While the pipes wait for
  // room, their reads give way to the fetch, because a rewritten head leaves
  // the buffer only after the fetch has completed its word. A held read that
  // kept the store would lock the buffer for good. Otherwise the address
  // follows the request alone, because a read that gives way leaves its
  // enable low and the bank then takes the deferred write's address.
  // A fetch waits while its bank's write register holds a word, which then
  // goes to the store, so that a run of fetches cannot keep the register
  // from taking the next word.
  logic       port_request [3];
  logic [1:0] port_bank    [3];
  logic [7:0] port_index   [3];
  logic       port_store   [3];
  logic [3:0] store_read;
  logic [7:0] store_address [4];
  logic [3:0] store_walk;
  logic       walk_here;
  logic       prefetch_served;
  logic [3:0] second_request;
  logic [7:0] second_next;
  logic       second_grant;

  always_comb begin
    port_request[PREFETCH] = prefetch_request | (|second_request);
    port_request[WALK]     = walk_request;
    port_request[FETCH]    = fetch;
    port_bank[PREFETCH]    = prefetch_bank;
    port_bank[WALK]        = walk_bank;
    port_bank[FETCH]       = fetch_bank;
    port_index[PREFETCH]   = second_from_word ? second_next : prefetch_index;
    port_index[WALK]       = walk_index;
    port_index[FETCH]      = fetch_index;
    for (int port = 0; port < 2; port++) begin
      probe_bank[port]  = port_bank[port];
      probe_index[port] = port_index[port];
    end

    for (int bank_index = 0; bank_index < 4; bank_index++) begin
      walk_busy[bank_index] = walk_active & (walk_bank == 2'(bank_index));
    end
    walk_here       = walk_request & (walk_bank == prefetch_bank);
    prefetch_served = (~walk_here & ~store_full[prefetch_bank] & ~quiet)
                    | (store_full[prefetch_bank] & ~walk_busy[prefetch_bank]);

    store_read = '0;
    store_walk = '0;
    for (int port = 0; port < 3; port++) begin
      port_store[port] = 1'b0;
    end
    for (int bank_index = 0; bank_index < 4; bank_index++) begin
      store_address[bank_index] = fetch_index;
      if (walk_request && walk_bank == 2'(bank_index)) begin
        store_walk[bank_index]    = 1'b1;
        store_read[bank_index]    = 1'b1;
        store_address[bank_index] = walk_index;
        port_store[WALK]          = 1'b1;
      end else if (((prefetch_request && prefetch_bank == 2'(bank_index)) || second_request[bank_index]) && !quiet) begin
        store_address[bank_index] = prefetch_address[bank_index];
        if (!store_full[bank_index]) begin
          store_read[bank_index] = 1'b1;
          port_store[PREFETCH]   = 1'b1;
        end
      end else if (fetch && fetch_bank == 2'(bank_index) && entry_write_ready[bank_index]) begin
        store_read[bank_index] = 1'b1;
        port_store[FETCH]      = 1'b1;
      end
    end
  end

  // Data cycle
  logic       port_valid_q [3];
  logic       port_store_q [3];
  logic [1:0] port_bank_q  [3];
  logic [7:0] port_index_q [3];
  logic [3:0] walk_read_q;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 3; port++) begin
      if (reset) begin
        port_valid_q[port] <= 1'b0;
        port_store_q[port] <= 1'b0;
      end else begin
        port_valid_q[port] <= port_request[port] & (port != FETCH || port_store[port]);
        port_store_q[port] <= port_store[port];
      end
      port_bank_q[port]  <= port_bank[port];
      port_index_q[port] <= port_index[port];
    end
    walk_read_q <= store_walk;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_granted <= 1'b0;
    end else begin
      second_granted <= second_grant;
    end
  end

  assign second_index = port_index_q[PREFETCH];

  assign fetch_bank_q  = port_bank_q[FETCH];
  assign fetch_index_q = port_index_q[FETCH];

  // --------------------------------------------------------------------------
  // Macro clock enables
  // --------------------------------------------------------------------------
  // Each enable is decoded from flops of the stages, the walker and the entry
  // buffer, one cycle ahead of the arbitration above. It takes every request
  // that could win its macro, before the bucket cache compare, the read word
  // and the other requests narrow it down.
  logic [3:0] table_planned;
  logic [3:0] store_planned;
  logic       prefetch_planned;

  assign prefetch_planned = head_planned | (second_planned & ~second_granted);

  // Banks that a planned read holds, which the fetch avoids
  always_comb begin
    for (int bank_index = 0; bank_index < 4; bank_index++) begin
      read_banks[bank_index] = (prefetch_planned & (prefetch_bank == 2'(bank_index)))
                             | (walk_request & (walk_bank == 2'(bank_index)));
    end
  end

  always_comb begin
    for (int bank_index = 0; bank_index < 4; bank_index++) begin
      table_planned[bank_index] = (bucket_request[0] & (bucket_bank[0] == 2'(bank_index)))
                                | (bucket_request[1] & (bucket_bank[1] == 2'(bank_index)));
      store_planned[bank_index] = read_banks[bank_index] | fetch_waiting[bank_index];
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [31:0]          bank_bucket_data [4];
  logic [127:0]         bank_entry_data  [4];
  logic [KEY_WIDTH-1:0] bank_compare_key [4];
  logic [3:0]           bank_key_equal;
  logic [3:0]           bank_parity;
  logic [3:0]           bank_folded;

  for (genvar bank_index = 0; bank_index < 4; bank_index++) begin : g_bank
    assign bank_compare_key[bank_index] = walk_read_q[bank_index] ? walk_key : prefetch_key;

    bank u_bank (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .init_write           (init_write),
      .init_address         (init_address),
      .bucket_planned       (table_planned[bank_index]),
      .bucket_read          (table_read[bank_index]),
      .bucket_read_address  (table_address[bank_index]),
      .bucket_read_data     (bank_bucket_data[bank_index]),
      .bucket_write         (bucket_write[bank_index]),
      .bucket_write_address (bucket_write_index[bank_index / 2]),
      .bucket_write_data    (bucket_write_word[bank_index / 2]),
      .bucket_write_ready   (bucket_write_ready[bank_index]),
      .entry_planned        (store_planned[bank_index]),
      .entry_read           (store_read[bank_index]),
      .entry_read_address   (store_address[bank_index]),
      .entry_read_data      (bank_entry_data[bank_index]),
      .entry_write          (entry_write[bank_index]),
      .entry_write_address  (entry_write_index[bank_index / 2]),
      .entry_write_data     (entry_write_data[bank_index / 2]),
      .entry_write_ready    (entry_write_ready[bank_index]),
      .compare_key          (bank_compare_key[bank_index]),
      .entry_key_equal      (bank_key_equal[bank_index])
    );

    assign bank_parity[bank_index] = ^bank_entry_data[bank_index];
    assign bank_folded[bank_index] = bank_entry_data[bank_index][ENTRY_PARITY]
                                   ^ (^bank_entry_data[bank_index][ENTRY_NEXT_LSB +: 8]);
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      bucket_read[port] = bank_bucket_data[read_bank[port]];
    end
  end

  // --------------------------------------------------------------------------
  // Read data with buffered words
  // --------------------------------------------------------------------------
  logic [127:0] port_data  [3];
  logic         port_equal [3];

  // A word read for a buffered link completes it, from the prefetch or else
  // from the fetch; a walk only takes the buffered next field.
  always_comb begin
    for (int port = 0; port < 3; port++) begin
      logic [127:0] stored;
      find[port]       = port_valid_q[port];
      stored           = bank_entry_data[port_bank_q[port]];
      if (find_full[port]) begin
        port_data[port] = find_data[port];
      end else if (find_hit[port]) begin
        port_data[port] = entry_with_next(stored, find_data[port][ENTRY_NEXT_LSB +: 8]);
      end else begin
        port_data[port] = stored;
      end
      port_equal[port] = bank_key_equal[port_bank_q[port]];
    end
  end

  // --------------------------------------------------------------------------
  // Second read beside the banks
  // --------------------------------------------------------------------------
  // The pipe arms the second read from its flops. While the head word is in
  // its data cycle, each bank adds its own compare and takes its own next
  // pointer, so that the compare reaches only the address of the store that
  // it read. The grant returns to the pipe registered, so the pipe still
  // arms the read in the cycle after a grant when it holds the operation in
  // HEAD, and that arm is ignored.
  always_comb begin
    for (int bank_index = 0; bank_index < 4; bank_index++) begin
      logic       head_equal;
      logic [7:0] head_next;
      head_equal = find_full[PREFETCH] ? find_equal : bank_key_equal[bank_index];
      head_next  = find_hit[PREFETCH] ? find_data[PREFETCH][ENTRY_NEXT_LSB +: 8]
                                      : bank_entry_data[bank_index][ENTRY_NEXT_LSB +: 8];
      second_request[bank_index]   = second_arm & ~second_granted & (prefetch_bank == 2'(bank_index))
                                   & ~(second_live & head_equal);
      prefetch_address[bank_index] = second_from_word ? head_next : prefetch_index;
    end
    second_next = port_data[PREFETCH][ENTRY_NEXT_LSB +: 8];
  end

  // The parity bits of a completing word come from the banks' own parity
  // trees, so that no parity tree follows the choice of the word.
  // A head word read from the store that the buffer does not hold is kept
  // there, on a data path of its own beside the completion's. A head
  // removed in the read's address cycle is not kept.
  logic       complete_prefetch;
  logic       removed_q;
  logic [1:0] removed_bank_q;
  logic [7:0] removed_index_q;
  logic       head_removed;

  always_ff @(posedge clk) begin
    if (reset) begin
      removed_q <= 1'b0;
    end else begin
      removed_q <= removal;
    end
    removed_bank_q  <= removal_bank;
    removed_index_q <= removal_index;
  end

  assign head_removed = removed_q & (removed_bank_q == port_bank_q[PREFETCH])
                      & (removed_index_q == port_index_q[PREFETCH]);

  assign complete_prefetch = port_store_q[PREFETCH] & find_hit[PREFETCH] & ~find_full[PREFETCH];
  assign complete_port     = ~complete_prefetch;
  assign complete          = complete_prefetch | port_store_q[FETCH];
  assign complete_data     = complete_prefetch ? bank_entry_data[port_bank_q[PREFETCH]]
                                               : bank_entry_data[port_bank_q[FETCH]];
  assign complete_parity   = complete_prefetch ? bank_parity[port_bank_q[PREFETCH]]
                                               : bank_parity[port_bank_q[FETCH]];
  assign complete_folded   = complete_prefetch ? bank_folded[port_bank_q[PREFETCH]]
                                               : bank_folded[port_bank_q[FETCH]];
  assign keep              = port_store_q[PREFETCH] & ~second_granted & ~find_hit[PREFETCH] & ~head_removed;
  assign keep_data         = bank_entry_data[port_bank_q[PREFETCH]];
  assign keep_error        = bank_parity[port_bank_q[PREFETCH]];

  // A prefetch is served when it reads the store or finds its word dirty
  // and complete in the buffer.
  assign prefetch_grant     = prefetch_request & prefetch_served;
  assign second_grant       = (|second_request) & prefetch_served;
  assign prefetch_data      = port_data[PREFETCH];
  assign walk_data          = port_data[WALK];

  // A buffered next field leaves the parity of the stored word unchanged
  assign prefetch_error = find_full[PREFETCH] ? find_error[PREFETCH] : bank_parity[port_bank_q[PREFETCH]];
  assign walk_error     = find_full[WALK] ? find_error[WALK] : bank_parity[port_bank_q[WALK]];
  assign prefetch_key_equal = find_full[PREFETCH] ? find_equal : port_equal[PREFETCH];
  assign walk_key_equal     = find_full[WALK] ? (find_data[WALK][KEY_WIDTH-1:0] == walk_key)
                                              : port_equal[WALK];

  // --------------------------------------------------------------------------
  // Free bitmaps
  // --------------------------------------------------------------------------
  // Removals by the two pipes never commit in one cycle: a removal by the
  // post pipe is a configuration packet, which no arrival passes.
  assign removal       = commit[0].remove | commit[1].remove;
  assign removal_bank  = commit[0].remove ? commit[0].bank : commit[1].bank;
  assign removal_index = commit[0].remove ? commit[0].remove_index : commit[1].remove_index;

  for (genvar bank_index = 0; bank_index < 4; bank_index++) begin : g_bitmap
    free_bitmap u_free_bitmap (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .allocate   (create && create_bank == 2'(bank_index)),
      .free       (removal && removal_bank == 2'(bank_index)),
      .free_entry (removal_index),
      .free_valid (free_valid[bank_index]),
      .free_index (free_index[bank_index])
    );
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // A gated macro keeps its last word on the read port, so every use of a
  // stored word is checked against a read in the cycle before it. A prefetch
  // served from the buffer is exempt when its entry was removed in its
  // address cycle, because the pipe then drops the word.
  logic [3:0] table_read_done;
  logic [3:0] store_read_done;
  logic       prefetch_removed;

  always_ff @(posedge clk) begin
    table_read_done  <= table_read & ~{4{init_write | scan_en}};
    store_read_done  <= store_read & ~{4{scan_en}};
    prefetch_removed <= (drop[0] && drop_bank[0] == port_bank[PREFETCH] && drop_index[0] == port_index[PREFETCH])
                      | (drop[1] && drop_bank[1] == port_bank[PREFETCH] && drop_index[1] == port_index[PREFETCH]);
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int port = 0; port < 2; port++) begin
        assert (!fill[port] || table_read_done[read_bank[port]])
          else $error("bucket word used later than the cycle after its read");
      end
      assert (!(second_live && !find_full[PREFETCH] && !prefetch_removed) || store_read_done[port_bank_q[PREFETCH]])
        else $error("head entry used later than the cycle after its read");
      assert (!(second_granted && !find_full[PREFETCH] && !prefetch_removed) || store_read_done[port_bank_q[PREFETCH]])
        else $error("second entry used later than the cycle after its read");
      assert (!(port_valid_q[WALK] && !find_full[WALK]) || store_read_done[port_bank_q[WALK]])
        else $error("walked entry used later than the cycle after its read");
      assert (!complete || store_read_done[complete_prefetch ? port_bank_q[PREFETCH] : port_bank_q[FETCH]])
        else $error("fetched entry used later than the cycle after its read");
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(commit[0].create && commit[1].create))
        else $error("two new entries for one queue in one cycle");
      assert (!(commit[0].remove && commit[1].remove))
        else $error("two removals from one queue in one cycle");
      assert (!create || free_index[create_bank] == create_index)
        else $error("new entry is not the bank's free pick");
      assert (!(second_arm && second_live) || (port_valid_q[PREFETCH] && port_bank_q[PREFETCH] == prefetch_bank))
        else $error("second read armed on another bank's head word");
    end
  end

endmodule
