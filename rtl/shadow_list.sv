// ============================================================================
// shadow_list.sv : wildcard receives in flops, oldest first
// ============================================================================
module shadow_list
  import tag_matcher_pkg::*;
#(
  parameter int DEPTH = SHADOW_DEPTH
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Lookup
  input  logic [KEY_WIDTH-1:0]    lookup_key,
  output logic [DEPTH-1:0]        lookup_hit,

  // Insert
  input  logic                    insert,
  input  logic [SLOT_WIDTH-1:0]   insert_slot,
  input  logic [KEY_WIDTH-1:0]    insert_key,
  input  logic [SEQ_WIDTH-1:0]    insert_sequence,
  input  logic [HANDLE_WIDTH-1:0] insert_handle,
  input  logic                    insert_any_source,
  input  logic                    insert_any_tag,
  input  logic [SEQ_WIDTH-1:0]    post_sequence,
  output logic                    free_valid,
  output logic [SLOT_WIDTH-1:0]   free_slot,

  // Removal by an arrival and by firmware
  input  logic                    take,
  input  logic [SLOT_WIDTH-1:0]   take_slot,
  input  logic                    remove,
  input  logic [SLOT_WIDTH-1:0]   remove_slot,

  // Pending flag of a communicator
  input  logic [6:0]              pending_comm,
  output logic                    pending,

  // Oldest of a set of slots
  input  logic [DEPTH-1:0]        select_mask,
  output logic                    select_valid,
  output logic [SLOT_WIDTH-1:0]   select_slot,
  output logic [SEQ_WIDTH-1:0]    select_sequence,
  output logic [HANDLE_WIDTH-1:0] select_handle,

  // Slot image
  input  logic [SLOT_WIDTH-1:0]   read_slot,
  output logic [127:0]            read_image
);

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0]        slot_valid;
  logic [KEY_WIDTH-1:0]    slot_key        [DEPTH];
  logic [SEQ_WIDTH-1:0]    slot_sequence   [DEPTH];
  logic [HANDLE_WIDTH-1:0] slot_handle     [DEPTH];
  logic [DEPTH-1:0]        slot_any_source;
  logic [DEPTH-1:0]        slot_any_tag;
  logic [DEPTH-1:0]        insert_select;
  logic [DEPTH-1:0]        take_select;
  logic [DEPTH-1:0]        remove_select;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      insert_select[slot] = insert & (insert_slot == SLOT_WIDTH'(slot));
      take_select[slot]   = take & (take_slot == SLOT_WIDTH'(slot));
      remove_select[slot] = remove & (remove_slot == SLOT_WIDTH'(slot));
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                    slot_clk;
    logic [KEY_WIDTH-1:0]    key;
    logic [SEQ_WIDTH-1:0]    sequence_number;
    logic [HANDLE_WIDTH-1:0] handle;
    logic                    any_source;
    logic                    any_tag;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (insert_select[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      key             <= insert_key;
      sequence_number <= insert_sequence;
      handle          <= insert_handle;
      any_source      <= insert_any_source;
      any_tag         <= insert_any_tag;
    end

    assign slot_key[slot]        = key;
    assign slot_sequence[slot]   = sequence_number;
    assign slot_handle[slot]     = handle;
    assign slot_any_source[slot] = any_source;
    assign slot_any_tag[slot]    = any_tag;
  end

  logic [DEPTH-1:0] slot_valid_next;

  assign slot_valid_next = (slot_valid | insert_select) & ~take_select & ~remove_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Free slot
  // --------------------------------------------------------------------------
  // A slot that an arrival takes in this cycle counts as free. A wildcard
  // decides only after every older arrival has decided, and those commit one
  // cycle later, so its own insert never meets a take of the same slot.
  always_comb begin
    free_valid = ~&slot_valid_next;
    free_slot  = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (!slot_valid_next[slot]) begin
        free_slot = SLOT_WIDTH'(slot);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Masked compare
  // --------------------------------------------------------------------------
  // A lookup in the cycle of a change sees the change.
  logic insert_hit;

  assign insert_hit = receive_matches(insert_key, insert_any_source, insert_any_tag, lookup_key);

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      lookup_hit[slot] = (slot_valid[slot] & ~take_select[slot] & ~remove_select[slot]
                          & receive_matches(slot_key[slot], slot_any_source[slot], slot_any_tag[slot], lookup_key))
                       | (insert_select[slot] & insert_hit);
    end
  end

  // --------------------------------------------------------------------------
  // Pending flag
  // --------------------------------------------------------------------------
  // A communicator is pending while any slot holds one of its wildcards.
  logic [DEPTH-1:0] pending_slots;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      pending_slots[slot] = ((slot_valid[slot] & ~take_select[slot] & ~remove_select[slot])
                             & (slot_key[slot][6:0] == pending_comm))
                          | (insert_select[slot] & (insert_key[6:0] == pending_comm));
    end
  end

  assign pending = |pending_slots;

  // --------------------------------------------------------------------------
  // Order matrix
  // --------------------------------------------------------------------------
  // The post counter holds a wildcard's number in its decision cycle, and
  // the insert follows one cycle later into the free slot of that cycle.
  // The compare against every held slot and the slot itself are registered
  // there, so that neither the 48-bit compares nor the decode of the insert
  // slot lie on an arrival's decision. No insert falls in a post decision
  // cycle, so the held numbers compared are those of the insert cycle.
  // Without an insert the registered slot is a free one, so it is in no mask.
  logic [DEPTH-1:0] new_older;
  logic [DEPTH-1:0] new_slot;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      new_older[slot] <= sequence_older(post_sequence, slot_sequence[slot]);
    end
    new_slot <= ~slot_valid_next & (slot_valid_next + 1'b1);
  end

  // Only the pairs above the diagonal are stored. A set bit at (row, column)
  // means that the row's slot holds the older number, or the same number
  // and the earlier insert.
  logic [DEPTH-1:0] row_older [DEPTH];
  logic [DEPTH-1:0] row_older_now [DEPTH];
  logic             order_clk;

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (insert),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  for (genvar row = 0; row < DEPTH; row++) begin : g_order_row
    for (genvar column = row + 1; column < DEPTH; column++) begin : g_order_column
      assign row_older_now[row][column] = new_slot[row]    ? new_older[column]
                                        : new_slot[column] ? ~new_older[row]
                                        : row_older[row][column];

      always_ff @(posedge order_clk) begin
        row_older[row][column] <= row_older_now[row][column];
      end
    end
  end

  // Oldest selection
  // Numbers spread over half the circle can leave every slot of the mask
  // beaten. The lowest slot of the mask is then taken, so that exactly one
  // slot is selected.
  logic [DEPTH-1:0] select_onehot;
  logic [DEPTH-1:0] lowest_onehot;
  logic [DEPTH-1:0] final_onehot;

  function automatic logic older_than(
    input logic [DEPTH-1:0] row_bits [DEPTH],
    input int               row,
    input int               column
  );
    return (row < column) ? row_bits[row][column] : ~row_bits[column][row];
  endfunction

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      select_onehot[slot] = select_mask[slot];
      for (int other = 0; other < DEPTH; other++) begin
        if (other != slot && select_mask[other] && older_than(row_older_now, other, slot)) begin
          select_onehot[slot] = 1'b0;
        end
      end
    end
  end

  assign lowest_onehot = select_mask & (~select_mask + 1'b1);
  assign final_onehot  = (select_onehot != '0) ? select_onehot : lowest_onehot;

  // A slot inserted in this cycle gives the insert's number and handle,
  // because its own flops load only at the end of the cycle.
  logic [DEPTH-1:0] held_onehot;
  logic             insert_chosen;

  assign held_onehot   = final_onehot & ~new_slot;
  assign insert_chosen = |(final_onehot & new_slot);

  always_comb begin
    select_valid    = |select_mask;
    select_slot     = '0;
    select_sequence = {SEQ_WIDTH{insert_chosen}} & insert_sequence;
    select_handle   = {HANDLE_WIDTH{insert_chosen}} & insert_handle;
    for (int slot = 0; slot < DEPTH; slot++) begin
      select_slot     = select_slot | ({SLOT_WIDTH{final_onehot[slot]}} & SLOT_WIDTH'(slot));
      select_sequence = select_sequence | ({SEQ_WIDTH{held_onehot[slot]}} & slot_sequence[slot]);
      select_handle   = select_handle | ({HANDLE_WIDTH{held_onehot[slot]}} & slot_handle[slot]);
    end
  end

  // --------------------------------------------------------------------------
  // Slot image
  // --------------------------------------------------------------------------
  always_comb begin
    read_image = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (read_slot == SLOT_WIDTH'(slot)) begin
        read_image = {6'b0, slot_valid[slot] & ~take_select[slot] & ~remove_select[slot],
                      slot_any_tag[slot], slot_any_source[slot],
                      slot_handle[slot], slot_sequence[slot], slot_key[slot]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  logic insert_before;

  always_ff @(posedge clk) begin
    insert_before <= insert;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!insert || post_sequence == insert_sequence + 1'b1)
        else $error("wildcard inserted later than the cycle after its decision");
      assert (!(insert && insert_before))
        else $error("shadow inserts in two cycles in a row");
      assert (!insert || new_slot == insert_select)
        else $error("wildcard inserted into another slot than the free one");
      assert (!insert || |(~slot_valid & insert_select))
        else $error("wildcard inserted into a taken shadow slot");
      assert (!take || |(slot_valid & take_select))
        else $error("take of an empty shadow slot");
      assert (!(take && remove && take_slot == remove_slot))
        else $error("shadow slot removed twice in one cycle");
      assert ($onehot0(select_onehot))
        else $error("order matrix selected more than one slot");
      assert ($countones(select_mask) == 0 || $onehot(final_onehot))
        else $error("no single shadow slot selected");
    end
  end

endmodule
