// ============================================================================
// entry_buffer.sv : entries written but not yet in the entry store
// ============================================================================
module entry_buffer
  import tag_matcher_pkg::*;
#(
  parameter int ENTRIES = 10
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 idle,
  input  logic                 quiet,

  // Lookups in the address cycle of the prefetch (0) and walk (1) reads,
  // and of each bank's prefetch address
  input  logic [1:0]           probe_bank  [2],
  input  logic [7:0]           probe_index [2],
  input  logic [7:0]           store_index [4],
  output logic [3:0]           store_full,

  // Lookups in the data cycle of a read, which may complete an entry
  input  logic                 find        [3],
  input  logic [1:0]           fetch_bank_q,
  input  logic [7:0]           fetch_index_q,
  output logic                 find_hit    [3],
  output logic                 find_full   [3],
  output logic [127:0]         find_data   [3],
  input  logic [KEY_WIDTH-1:0] find_key,
  output logic                 find_equal,
  output logic                 find_error  [2],
  input  logic                 complete,
  input  logic                 complete_port,
  input  logic [127:0]         complete_data,
  input  logic                 complete_parity,
  input  logic                 complete_folded,

  // Head word read from the store, kept as a clean complete entry
  input  logic                 keep,
  input  logic [1:0]           keep_bank,
  input  logic [7:0]           keep_index,
  input  logic [127:0]         keep_data,
  input  logic                 keep_error,

  // Commits
  input  logic                 create,
  input  logic [1:0]           create_bank,
  input  logic [7:0]           create_index,
  input  logic [127:0]         create_data,
  input  logic                 link        [2],
  input  logic [1:0]           link_bank   [2],
  input  logic [7:0]           link_index  [2],
  input  logic [7:0]           link_next   [2],
  input  logic                 drop        [2],
  input  logic [1:0]           drop_bank   [2],
  input  logic [7:0]           drop_index  [2],

  // Write-back of complete entries, one bus per channel (banks 0-1, 2-3)
  input  logic [3:0]           write_ready,
  output logic [3:0]           write,
  output logic [7:0]           write_index [2],
  output logic [127:0]         write_data  [2],

  // Read of the store for an incomplete entry
  input  logic [3:0]           avoid_banks,
  output logic                 fetch,
  output logic [1:0]           fetch_bank,
  output logic [7:0]           fetch_index,
  output logic [3:0]           fetch_waiting,

  output logic                 room
);

  localparam int FETCH_PORT = 2;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] slot_valid;
  logic [ENTRIES-1:0] slot_dirty;
  logic [ENTRIES-1:0] slot_full;
  logic [ENTRIES-1:0] slot_tail;
  logic [ENTRIES-1:0] slot_recent;
  logic [ENTRIES-1:0] slot_kept;
  logic [ENTRIES-1:0] slot_touched;
  logic [ENTRIES-1:0] slot_parity;
  logic [9:0]         slot_tag  [ENTRIES];
  logic [127:0]       slot_data [ENTRIES];
  logic [$clog2(ENTRIES+1)-1:0] spare_count;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] mask);
    logic [ENTRIES-1:0] onehot;
    onehot = '0;
    for (int slot = ENTRIES - 1; slot >= 0; slot--) begin
      if (mask[slot]) begin
        onehot = '0;
        onehot[slot] = 1'b1;
      end
    end
    return onehot;
  endfunction

  function automatic logic [ENTRIES-1:0] highest(input logic [ENTRIES-1:0] mask);
    logic [ENTRIES-1:0] reversed;
    logic [ENTRIES-1:0] onehot;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      reversed[slot] = mask[ENTRIES - 1 - slot];
    end
    reversed = lowest(reversed);
    for (int slot = 0; slot < ENTRIES; slot++) begin
      onehot[slot] = reversed[ENTRIES - 1 - slot];
    end
    return onehot;
  endfunction

  function automatic logic [ENTRIES-1:0] tag_hits(input logic [ENTRIES-1:0] valid,
                                                  input logic [9:0]         tags [ENTRIES],
                                                  input logic [9:0]         tag);
    logic [ENTRIES-1:0] hits;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      hits[slot] = valid[slot] & (tags[slot] == tag);
    end
    return hits;
  endfunction

  always_comb begin
    spare_count = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      spare_count = spare_count + {{($clog2(ENTRIES+1)-1){1'b0}}, ~(slot_valid[slot] & slot_dirty[slot])};
    end
  end

  // --------------------------------------------------------------------------
  // Lookups
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] find_hits  [3];
  logic [ENTRIES-1:0] probe_hits [2];

  // Only a dirty complete entry spares the read of the store. A clean one
  // matches the store, so it may be replaced while its read is in flight.
  // Each bank looks up its own address, because a second read's address is
  // the next pointer of that bank's word, which must steer no other enable.
  always_comb begin
    for (int bank_index = 0; bank_index < 4; bank_index++) begin
      store_full[bank_index] = |(tag_hits(slot_valid, slot_tag, {2'(bank_index), store_index[bank_index]})
                                 & slot_full & slot_dirty);
    end
  end

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      find_hits[port] = find[port] ? ((port == FETCH_PORT)
                                      ? tag_hits(slot_valid, slot_tag, {fetch_bank_q, fetch_index_q})
                                      : probe_hits[port])
                                   : '0;
      find_hit[port]  = |find_hits[port];
      find_full[port] = |(find_hits[port] & slot_full);
      find_data[port] = '0;
      for (int slot = 0; slot < ENTRIES; slot++) begin
        find_data[port] = find_data[port] | ({128{find_hits[port][slot]}} & slot_data[slot]);
      end
    end
    for (int port = 0; port < 2; port++) begin
      find_error[port] = |(find_hits[port] & slot_parity);
    end
  end

  // Every slot is compared with the prefetch key beside the lookup, so that
  // the key compare does not wait for the data mux.
  logic [ENTRIES-1:0] slot_key_equal;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      slot_key_equal[slot] = slot_data[slot][KEY_WIDTH-1:0] == find_key;
    end
  end

  assign find_equal = |(find_hits[0] & slot_key_equal);

  // --------------------------------------------------------------------------
  // Placement of commits
  // --------------------------------------------------------------------------
  // A commit goes to the entry that holds its index, or else to the lowest
  // free slot, or else to the lowest clean one.
  logic [ENTRIES-1:0] create_select;
  logic [ENTRIES-1:0] link_select [2];
  logic [ENTRIES-1:0] drop_select;
  logic [ENTRIES-1:0] keep_select;
  logic [ENTRIES-1:0] commit_hits;
  logic [ENTRIES-1:0] placed;

  function automatic logic [ENTRIES-1:0] spare(input logic [ENTRIES-1:0] valid,
                                               input logic [ENTRIES-1:0] dirty,
                                               input logic [ENTRIES-1:0] taken);
    logic [ENTRIES-1:0] free_slots;
    logic [ENTRIES-1:0] clean_slots;
    free_slots  = ~valid & ~taken;
    clean_slots = valid & ~dirty & ~taken;
    return lowest(|free_slots ? free_slots : clean_slots);
  endfunction

  // Kept head word
  // A head word read from the store goes to the highest free slot, or else
  // to the highest clean slot that holds no kept word and was not placed in
  // the last two cycles, so that a relink of it needs no fetch. Commits take
  // spare slots from the other end and never the one that the word takes,
  // so a kept word stays until the commits of a few cycles have used the
  // spare slots below it. The word gives way to a commit that names its
  // slot's entry or its own, and it waits unless a spare slot is left for
  // every commit of the cycle besides its own.
  logic               keep_wanted;
  logic [ENTRIES-1:0] keep_slot;
  logic [ENTRIES-1:0] keep_held;

  always_comb begin
    logic [9:0]         keep_tag;
    logic [ENTRIES-1:0] free_slots;
    logic [ENTRIES-1:0] old_slots;
    logic               keep_clash;
    logic [1:0]         placements;

    keep_tag   = {keep_bank, keep_index};
    keep_clash = (create && {create_bank, create_index} == keep_tag);
    for (int port = 0; port < 2; port++) begin
      keep_clash = keep_clash
                 | (link[port] && {link_bank[port], link_index[port]} == keep_tag)
                 | (drop[port] && {drop_bank[port], drop_index[port]} == keep_tag);
    end
    placements  = {1'b0, create} + {1'b0, link[0]} + {1'b0, link[1]};
    free_slots  = ~slot_valid;
    old_slots   = slot_valid & ~slot_dirty & ~slot_recent & ~slot_kept;
    keep_slot   = highest(|free_slots ? free_slots : old_slots);
    keep_wanted = keep & ~keep_clash & (|keep_slot)
                & (spare_count > ($clog2(ENTRIES+1))'(placements));
  end

  always_comb begin
    logic [ENTRIES-1:0] taken;

    drop_select = '0;
    for (int port = 0; port < 2; port++) begin
      if (drop[port]) begin
        drop_select = drop_select | tag_hits(slot_valid, slot_tag, {drop_bank[port], drop_index[port]});
      end
    end

    taken         = '0;
    create_select = '0;
    if (create) begin
      create_select = tag_hits(slot_valid, slot_tag, {create_bank, create_index});
      taken         = create_select;
    end
    for (int port = 0; port < 2; port++) begin
      link_select[port] = '0;
      if (link[port]) begin
        link_select[port] = tag_hits(slot_valid, slot_tag, {link_bank[port], link_index[port]});
        taken             = taken | link_select[port];
      end
    end
    commit_hits = taken;
    keep_held   = keep_wanted ? keep_slot & ~commit_hits : '0;
    keep_select = keep_held & ~drop_select;
    taken       = taken | keep_held;

    if (create && create_select == '0) begin
      create_select = spare(slot_valid, slot_dirty, taken);
      taken         = taken | create_select;
    end
    for (int port = 0; port < 2; port++) begin
      if (link[port] && link_select[port] == '0) begin
        link_select[port] = spare(slot_valid, slot_dirty, taken);
        taken             = taken | link_select[port];
      end
    end
    placed = taken & ~keep_held;
  end

  // --------------------------------------------------------------------------
  // Write-back and fetch
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] write_candidates;
  logic [ENTRIES-1:0] write_select [2];
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] fetch_select;
  logic [ENTRIES-1:0] fetch_busy;
  logic [ENTRIES-1:0] complete_select;

  // A new tail waits for its link and a word changed in the last two cycles
  // waits for its next change, so that each is written once. They go only
  // when nothing else of their channel waits, when the buffer runs short, or
  // when the block is idle.
  logic [ENTRIES-1:0] write_settled;
  logic [ENTRIES-1:0] upper_slots;
  logic               pressure;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      write_candidates[slot] = slot_valid[slot] & slot_dirty[slot] & slot_full[slot]
                             & write_ready[slot_tag[slot][9:8]];
    end
    write_settled = write_candidates & ~slot_tail & ~slot_recent;

    for (int slot = 0; slot < ENTRIES; slot++) begin
      upper_slots[slot] = slot_tag[slot][9];
    end

    write   = '0;
    written = '0;
    for (int channel = 0; channel < 2; channel++) begin
      logic [ENTRIES-1:0] channel_slots;
      logic [ENTRIES-1:0] settled;

      channel_slots         = (channel == 1) ? upper_slots : ~upper_slots;
      settled               = write_settled & channel_slots;
      write_select[channel] = lowest((|settled && !pressure && !idle) ? settled : write_candidates & channel_slots);
      written               = written | write_select[channel];

      write_index[channel] = '0;
      write_data[channel]  = '0;
      for (int slot = 0; slot < ENTRIES; slot++) begin
        if (write_select[channel][slot]) begin
          write[slot_tag[slot][9:8]] = 1'b1;
          write_index[channel]       = slot_tag[slot][7:0];
          write_data[channel]        = slot_data[slot];
        end
      end
    end
  end

  // A slot whose fetch or completing read is in its data cycle is not
  // fetched again, and a slot of a bank that no planned read or pending
  // write holds goes first. The preference is dropped while the pipes wait
  // for room, because their held reads then give way and must not steer the
  // fetch off every waiting slot.
  always_comb begin
    logic [ENTRIES-1:0] waiting;
    logic [ENTRIES-1:0] candidates;
    logic [ENTRIES-1:0] preferred;

    waiting    = slot_valid & slot_dirty & ~slot_full;
    fetch_busy = find_hits[FETCH_PORT] | find_hits[0];
    candidates = waiting & ~fetch_busy;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      preferred[slot] = candidates[slot] & ~avoid_banks[slot_tag[slot][9:8]];
    end
    fetch_select = lowest((|preferred && !quiet) ? preferred : candidates);

    fetch         = |fetch_select;
    fetch_bank    = '0;
    fetch_index   = '0;
    fetch_waiting = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (fetch_select[slot]) begin
        fetch_bank  = slot_tag[slot][9:8];
        fetch_index = slot_tag[slot][7:0];
      end
      if (waiting[slot]) begin
        fetch_waiting[slot_tag[slot][9:8]] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] dirty_next;
  logic [ENTRIES-1:0] full_next;
  logic [1:0]                   writes;
  logic [1:0]                   cleaned;

  assign complete_select = complete ? (find_hits[complete_port ? FETCH_PORT : 0] & ~slot_full) : '0;

  always_comb begin
    valid_next = slot_valid;
    dirty_next = slot_dirty & ~written;
    full_next  = slot_full | complete_select;
    if (idle) begin
      valid_next = slot_valid & slot_dirty;
    end
    valid_next = (valid_next & ~drop_select) | placed | keep_select;
    dirty_next = (dirty_next | placed) & ~keep_select;
    for (int port = 0; port < 2; port++) begin
      full_next = full_next
                & ~(link_select[port] & ~tag_hits(slot_valid, slot_tag, {link_bank[port], link_index[port]}));
    end
    full_next = full_next | create_select | keep_select;

    writes = {1'b0, create}
           + {1'b0, link[0] & ~|(tag_hits(slot_valid, slot_tag, {link_bank[0], link_index[0]}) & slot_dirty)}
           + {1'b0, link[1] & ~|(tag_hits(slot_valid, slot_tag, {link_bank[1], link_index[1]}) & slot_dirty)};
    cleaned = {1'b0, |(write_select[0] & ~commit_hits)} + {1'b0, |(write_select[1] & ~commit_hits)};
  end

  assign pressure = spare_count < ($clog2(ENTRIES+1))'(4);

  // Prefetch and walk lookups
  // The slots that a read finds in its data cycle are taken at the end of
  // its address cycle, with the commits of that cycle applied, so that the
  // read word leaves its data cycle through muxes steered from flops. The
  // commit indices are compared with the lookup ahead of the placement,
  // which then only picks one result per slot.
  logic [ENTRIES-1:0] probe_next [2];

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic [9:0] probe_tag;
      logic       create_equal;
      logic       keep_equal;
      logic       link_equal [2];

      probe_tag    = {probe_bank[port], probe_index[port]};
      create_equal = {create_bank, create_index} == probe_tag;
      keep_equal   = {keep_bank, keep_index} == probe_tag;
      for (int link_port = 0; link_port < 2; link_port++) begin
        link_equal[link_port] = {link_bank[link_port], link_index[link_port]} == probe_tag;
      end

      for (int slot = 0; slot < ENTRIES; slot++) begin
        logic equal;
        equal = slot_tag[slot] == probe_tag;
        if (keep_select[slot]) begin
          equal = keep_equal;
        end
        if (create_select[slot]) begin
          equal = create_equal;
        end
        for (int link_port = 0; link_port < 2; link_port++) begin
          if (link_select[link_port][slot]) begin
            equal = link_equal[link_port];
          end
        end
        probe_next[port][slot] = valid_next[slot] & equal;
      end
    end
  end

  always_ff @(posedge clk) begin
    probe_hits <= probe_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid   <= '0;
      slot_dirty   <= '0;
      slot_full    <= '0;
      slot_tail    <= '0;
      slot_touched <= '0;
      slot_recent  <= '0;
      slot_kept    <= '0;
      room         <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      slot_dirty <= dirty_next;
      slot_full  <= full_next;
      slot_tail    <= (slot_tail & ~link_select[0] & ~link_select[1] & ~keep_select) | create_select;
      slot_touched <= placed | keep_select;
      slot_recent  <= placed | keep_select | slot_touched;
      slot_kept    <= (slot_kept & ~placed & ~drop_select) | keep_select;
      room       <= spare_count + ($clog2(ENTRIES+1))'(cleaned)
                    >= ($clog2(ENTRIES+1))'(writes) + ($clog2(ENTRIES+1))'(3);
    end
  end

  // --------------------------------------------------------------------------
  // Slot contents
  // --------------------------------------------------------------------------
  // The parity of every word is kept beside it, so that a lookup gives the
  // parity check without an XOR tree behind the data mux. A new next field
  // leaves the parity of the word unchanged (entry_with_next corrects the
  // parity bit), so the parity bit is formed from the word's parity bit
  // folded with its next field, which no link changes, and the new next field.
  // A new entry is built with its parity, so its parity check is clean.
  function automatic logic folded(input logic [127:0] data);
    return data[ENTRY_PARITY] ^ (^data[ENTRY_NEXT_LSB +: 8]);
  endfunction

  logic create_folded;
  logic link_parity [2];

  assign create_folded  = folded(create_data);
  assign link_parity[0] = ^link_next[0];
  assign link_parity[1] = ^link_next[1];

  // A slot's key, sequence number and handle change only when a commit or a
  // completion is placed in it, and its tag and next field only on a commit.
  // The word's parity bit changes on all three and stays on the free clock.
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_slot
    logic                      body_clk;
    logic                      tag_clk;
    logic                      tag_load;
    logic [ENTRY_NEXT_LSB-1:0] body;
    logic [7:0]                next;
    logic                      word_parity;
    logic                      parity;
    logic [9:0]                tag;

    assign tag_load = create_select[slot] | link_select[0][slot] | link_select[1][slot] | keep_select[slot];

    clock_gate u_body_gate (
      .clk         (clk),
      .enable      (create_select[slot] | complete_select[slot] | keep_select[slot]),
      .test_enable (scan_en),
      .gated_clk   (body_clk)
    );

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge body_clk) begin
      if (create_select[slot]) begin
        body   <= create_data[ENTRY_NEXT_LSB-1:0];
        parity <= 1'b0;
      end else if (keep_select[slot]) begin
        body   <= keep_data[ENTRY_NEXT_LSB-1:0];
        parity <= keep_error;
      end else begin
        body   <= complete_data[ENTRY_NEXT_LSB-1:0];
        parity <= complete_parity;
      end
    end

    always_ff @(posedge tag_clk) begin
      if (link_select[1][slot]) begin
        tag  <= {link_bank[1], link_index[1]};
        next <= link_next[1];
      end else if (link_select[0][slot]) begin
        tag  <= {link_bank[0], link_index[0]};
        next <= link_next[0];
      end else if (create_select[slot]) begin
        tag  <= {create_bank, create_index};
        next <= create_data[ENTRY_NEXT_LSB +: 8];
      end else begin
        tag  <= {keep_bank, keep_index};
        next <= keep_data[ENTRY_NEXT_LSB +: 8];
      end
    end

    always_ff @(posedge clk) begin
      logic [127:0] completed;
      logic         parity_next;
      logic         fold;
      completed   = entry_with_next(complete_data, next);
      parity_next = word_parity;
      fold        = folded(slot_data[slot]);
      if (complete_select[slot]) begin
        parity_next = completed[ENTRY_PARITY];
        fold        = complete_folded;
      end
      if (keep_select[slot]) begin
        parity_next = keep_data[ENTRY_PARITY];
      end
      if (create_select[slot]) begin
        parity_next = create_data[ENTRY_PARITY];
        fold        = create_folded;
      end
      for (int port = 0; port < 2; port++) begin
        if (link_select[port][slot]) begin
          parity_next = fold ^ link_parity[port];
        end
      end
      word_parity <= parity_next;
    end

    assign slot_data[slot]   = {word_parity, next, body};
    assign slot_parity[slot] = parity;
    assign slot_tag[slot]    = tag;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!create || create_select != '0)
        else $error("entry buffer has no slot for a new entry");
      assert (!link[0] || link_select[0] != '0)
        else $error("entry buffer has no slot for a link");
      assert (!link[1] || link_select[1] != '0)
        else $error("entry buffer has no slot for a link");
      assert (!(|(fetch_select & fetch_busy)))
        else $error("fetch of an entry whose read is in its data cycle");
      assert (!(|(write_select[0] & upper_slots)) && !(|(write_select[1] & ~upper_slots)))
        else $error("write-back on the bus of the other channel");
      for (int slot = 0; slot < ENTRIES; slot++) begin
        assert (!(|(tag_hits(slot_valid, slot_tag, slot_tag[slot]) & ~(ENTRIES'(1) << slot))) || !slot_valid[slot])
          else $error("two entry buffer slots hold one entry");
      end
    end
  end

endmodule
