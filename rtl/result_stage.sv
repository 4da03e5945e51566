// ============================================================================
// result_stage.sv : result queues and output register
// ============================================================================
module result_stage
  import tag_matcher_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic        running,
  input  logic        scan_en,

  input  logic        arrival_deciding,
  input  logic        arrival_valid,
  input  logic [95:0] arrival_result,
  output logic        arrival_ready,

  input  logic        post_valid,
  input  logic [95:0] post_result,
  output logic        post_ready,

  output logic        res_valid,
  output logic [95:0] res_data,
  input  logic        res_ready,

  // COMM_DISABLED results taken, and those still held for a communicator
  output logic        taken_return,
  output logic [6:0]  taken_comm,
  input  logic [6:0]  probe_comm,
  output logic        probe_return
);

  localparam int ARRIVAL_DEPTH = 2;
  localparam int POST_DEPTH    = 4;
  localparam int OWED_WIDTH    = $clog2(POST_DEPTH + 2);

  logic        output_take;
  logic        arrival_push;
  logic        post_push;
  logic        arrival_room;
  logic        post_room;
  logic        arrival_pop;
  logic        post_pop;
  logic        arrival_head_valid;
  logic        post_head_valid;
  logic [95:0] arrival_head;
  logic [95:0] post_head;
  logic [$clog2(POST_DEPTH):0] post_fill;
  logic [ARRIVAL_DEPTH-1:0]    arrival_entry_valid;
  logic [95:0]                 arrival_entries [ARRIVAL_DEPTH];
  logic [POST_DEPTH-1:0]       post_entry_valid;
  logic [95:0]                 post_entries [POST_DEPTH];

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------
  result_queue #(
    .DEPTH (ARRIVAL_DEPTH)
  ) u_arrival_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (arrival_push),
    .push_data  (arrival_result),
    .room_next  (arrival_room),
    .pop        (arrival_pop),
    .head_valid (arrival_head_valid),
    .head_data  (arrival_head),
    .fill       (),
    .entry_valid (arrival_entry_valid),
    .entries     (arrival_entries)
  );

  result_queue #(
    .DEPTH (POST_DEPTH)
  ) u_post_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (post_push),
    .push_data  (post_result),
    .room_next  (post_room),
    .pop        (post_pop),
    .head_valid (post_head_valid),
    .head_data  (post_head),
    .fill       (post_fill),
    .entry_valid (post_entry_valid),
    .entries     (post_entries)
  );

  // --------------------------------------------------------------------------
  // Readies
  // --------------------------------------------------------------------------
  // A post result is held back for a cycle in which an arrival result may
  // wait at COMMIT with its queue full. That arrival can be older than the
  // post, and it must be queued no later than the post's result so that
  // arrival priority at the output register keeps the two in order.
  logic arrival_blocked;
  logic arrival_room_ready;
  logic post_room_ready;

  assign arrival_push    = arrival_valid & arrival_ready;
  assign post_push       = post_valid & post_ready;
  assign arrival_blocked = (arrival_deciding | (arrival_valid & ~arrival_room_ready)) & ~arrival_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_room_ready <= 1'b0;
      post_room_ready    <= 1'b0;
    end else begin
      arrival_room_ready <= arrival_room;
      post_room_ready    <= post_room & ~arrival_blocked;
    end
  end

  // --------------------------------------------------------------------------
  // Exception order
  // --------------------------------------------------------------------------
  // An arrival exception waits until the post-pipe results decided before it
  // have entered the output register, so that firmware sees the receives
  // posted ahead of the arrival first. The count is taken when the result
  // reaches COMMIT, from the post result there and in the queue. Later post
  // results queue behind those, so counting pops suffices. The pop of the
  // same cycle is left out of the wait, to keep res_ready off the pipe hold.
  // Post results decided after the arrival are not queued while it waits,
  // because they must not leave ahead of it.
  logic                  arrival_waited;
  logic                  arrival_fresh;
  logic                  arrival_exception;
  logic                  exception_wait;
  logic [OWED_WIDTH-1:0] owed;
  logic [OWED_WIDTH-1:0] owed_now;
  logic                  owed_at_commit;
  logic                  owed_at_commit_now;

  assign arrival_fresh      = arrival_valid & ~arrival_waited;
  assign arrival_exception  = arrival_result[3:0] == RES_ARR_EXCEPTION;
  assign owed_now           = arrival_fresh ? OWED_WIDTH'(post_fill) + OWED_WIDTH'(post_valid) : owed;
  assign owed_at_commit_now = arrival_fresh ? post_valid : owed_at_commit;
  assign exception_wait     = arrival_valid & arrival_exception & (owed_now != '0);
  assign arrival_ready      = arrival_room_ready & ~exception_wait;
  assign post_ready         = post_room_ready & ~(exception_wait & ~owed_at_commit_now);

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_waited <= 1'b0;
      owed           <= '0;
      owed_at_commit <= 1'b0;
    end else begin
      arrival_waited <= arrival_valid & ~arrival_push;
      owed           <= owed_now - OWED_WIDTH'(post_pop && owed_now != '0);
      owed_at_commit <= owed_at_commit_now & ~post_push;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // Arrival results go first, so a post result never delays one.
  logic output_clk;
  logic output_load;

  assign output_take = ~res_valid | res_ready;
  assign arrival_pop = output_take & arrival_head_valid;
  assign post_pop    = output_take & ~arrival_head_valid & post_head_valid;
  assign output_load = arrival_pop | post_pop;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= arrival_head_valid ? arrival_head : post_head;
  end

  // The valid flop clears on the first edge that samples the reset pin low,
  // ahead of the reset tree.
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      res_valid <= 1'b0;
    end else if (output_take) begin
      res_valid <= output_load;
    end
  end

  // --------------------------------------------------------------------------
  // Returns
  // --------------------------------------------------------------------------
  function automatic logic return_of(input logic [95:0] word, input logic [6:0] comm);
    return (word[3:0] == RES_ARR_EXCEPTION || word[3:0] == RES_POST_EXCEPTION)
         && word[89:87] == CAUSE_COMM_DISABLED && word[10:4] == comm;
  endfunction

  assign taken_return = res_valid & res_ready & return_of(res_data, res_data[10:4]);
  assign taken_comm   = res_data[10:4];

  // A result in the output register counts as held until the edge that
  // takes it, as firmware's count was made before it.
  always_comb begin
    probe_return = (arrival_valid & return_of(arrival_result, probe_comm))
                 | (post_valid & return_of(post_result, probe_comm))
                 | (res_valid & return_of(res_data, probe_comm));
    for (int entry = 0; entry < ARRIVAL_DEPTH; entry++) begin
      probe_return |= arrival_entry_valid[entry] & return_of(arrival_entries[entry], probe_comm);
    end
    for (int entry = 0; entry < POST_DEPTH; entry++) begin
      probe_return |= post_entry_valid[entry] & return_of(post_entries[entry], probe_comm);
    end
  end

endmodule
