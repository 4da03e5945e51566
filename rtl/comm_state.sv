// ============================================================================
// comm_state.sv : communicator enable, pending flag and unexpected count
// ============================================================================
module comm_state
  import tag_matcher_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Arrival pipe updates
  input  logic                   arrival_update,
  input  logic [6:0]             arrival_update_comm,
  input  logic                   arrival_count_up,
  input  logic                   arrival_disable,
  input  logic                   arrival_pending_clear,

  // Post pipe updates
  input  logic                   post_update,
  input  logic [6:0]             post_update_comm,
  input  logic                   post_count_down,
  input  logic                   post_disable,
  input  logic                   post_enable_write,
  input  logic                   post_enable_value,
  input  logic                   post_pending_set,
  input  logic                   post_pending_clear,

  // Reads, with this cycle's updates applied
  input  logic [6:0]             arrival_comm,
  output logic                   arrival_enable,
  output logic                   arrival_pending,
  output logic [COUNT_WIDTH-1:0] arrival_count,
  input  logic [6:0]             post_comm,
  output logic                   post_enable,
  output logic                   post_pending,
  output logic [COUNT_WIDTH-1:0] post_count
);

  localparam int ROW_WIDTH = COUNT_WIDTH + 2;

  // --------------------------------------------------------------------------
  // Row update
  // --------------------------------------------------------------------------
  function automatic logic [ROW_WIDTH-1:0] row_update(
    input logic [ROW_WIDTH-1:0] row,
    input logic                 arrival_hit,
    input logic                 post_hit
  );
    logic                   enable;
    logic                   pending;
    logic [COUNT_WIDTH-1:0] count;
    {enable, pending, count} = row;
    if (arrival_hit) begin
      count   = count + COUNT_WIDTH'(arrival_count_up);
      enable  = enable & ~arrival_disable;
      pending = pending & ~arrival_pending_clear;
    end
    if (post_hit) begin
      count   = count - COUNT_WIDTH'(post_count_down);
      enable  = (post_enable_write ? post_enable_value : enable) & ~post_disable;
      pending = (pending & ~post_pending_clear) | post_pending_set;
    end
    return {enable, pending, count};
  endfunction

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------
  logic [ROW_WIDTH-1:0] rows [COMM_COUNT];

  always_ff @(posedge clk) begin
    for (int comm = 0; comm < COMM_COUNT; comm++) begin
      if (reset) begin
        rows[comm] <= {1'b1, 1'b0, {COUNT_WIDTH{1'b0}}};
      end else begin
        rows[comm] <= row_update(rows[comm],
                                 arrival_update && arrival_update_comm == 7'(comm),
                                 post_update && post_update_comm == 7'(comm));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------
  assign {arrival_enable, arrival_pending, arrival_count} =
    row_update(rows[arrival_comm],
               arrival_update && arrival_update_comm == arrival_comm,
               post_update && post_update_comm == arrival_comm);

  assign {post_enable, post_pending, post_count} =
    row_update(rows[post_comm],
               arrival_update && arrival_update_comm == post_comm,
               post_update && post_update_comm == post_comm);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(arrival_update && post_update && arrival_update_comm == post_update_comm
                && (arrival_disable || arrival_pending_clear)
                && (post_enable_write || post_pending_set)))
        else $error("conflicting communicator updates in one cycle");
    end
  end

endmodule
