// ============================================================================
// buffer_trace.sv : per-cycle trace of queue ports and pipe holds
// ============================================================================
module queue_trace (
  input logic       clk,
  input logic       reset,
  input logic       room,
  input logic       cache_room,
  input logic       pressure,
  input logic [3:0] spare_count,
  input logic [3:0] write_candidates,
  input logic [3:0] entry_write,
  input logic [3:0] entry_write_ready,
  input logic       fetch,
  input logic       fetch_served,
  input logic [1:0] fetch_bank,
  input logic [7:0] fetch_index,
  input logic       create,
  input logic [1:0] link,
  input logic [1:0] drop,
  input logic       prefetch_request,
  input logic       prefetch_grant,
  input logic       second_request,
  input logic       second_grant,
  input logic       walk_request,
  input logic [3:0] store_read
);

  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (reset === 1'b0) begin
      $display("QTRACE %m %0d room=%b cache_room=%b pressure=%b spare=%0d waiting=%0d write=%b write_ready=%b fetch=%b fetch_served=%b fetch_word=%0d create=%b link=%0d drop=%0d head=%b%b second=%b%b walk=%b read=%b",
               cycle, room, cache_room, pressure, spare_count, write_candidates, entry_write, entry_write_ready,
               fetch, fetch_served, {fetch_bank, fetch_index}, create, $countones(link), $countones(drop),
               prefetch_request, prefetch_grant, second_request, second_grant, walk_request, store_read);
    end
  end

endmodule

module stage_trace (
  input logic       clk,
  input logic       reset,
  input logic       port_valid,
  input logic       port_ready,
  input logic       enter,
  input logic       decide_valid,
  input logic       hold_last,
  input logic       room,
  input logic       commit_hold,
  input logic       order_wait,
  input logic       walker_busy,
  input logic       commit_fresh
);

  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (reset === 1'b0) begin
      $display("STRACE %m %0d port=%b%b enter=%b decide_valid=%b hold=%b room=%b commit_hold=%b order=%b walk=%b fresh=%b",
               cycle, port_valid, port_ready, enter, decide_valid, hold_last, room, commit_hold, order_wait,
               walker_busy, commit_fresh);
    end
  end

endmodule

bind queue_controller queue_trace u_queue_trace (
  .clk               (clk),
  .reset             (reset),
  .room              (room),
  .cache_room        (cache_room),
  .pressure          (u_entry_buffer.pressure),
  .spare_count       (u_entry_buffer.spare_count),
  .write_candidates  (4'($countones(u_entry_buffer.write_candidates))),
  .entry_write       (entry_write),
  .entry_write_ready (entry_write_ready),
  .fetch             (fetch),
  .fetch_served      (port_store[2]),
  .fetch_bank        (fetch_bank),
  .fetch_index       (fetch_index),
  .create            (create),
  .link              ({link[1], link[0]}),
  .drop              ({drop[1], drop[0]}),
  .prefetch_request  (prefetch_request),
  .prefetch_grant    (prefetch_grant),
  .second_request    (|second_request),
  .second_grant      (second_grant),
  .walk_request      (walk_request),
  .store_read        (store_read)
);

bind op_stages stage_trace u_stage_trace (
  .clk          (clk),
  .reset        (reset),
  .port_valid   (port_valid),
  .port_ready   (port_ready),
  .enter        (enter),
  .decide_valid (stage_valid[4]),
  .hold_last    (hold_last),
  .room         (room),
  .commit_hold  (commit_hold),
  .order_wait   (order_wait),
  .walker_busy  (walker_busy),
  .commit_fresh (commit_fresh)
);
