// ============================================================================
// comm_state.sv : communicator enable, counts and returns
// ============================================================================
module comm_state
  import tag_matcher_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // Rows written by each pipe's commit
  input  logic                     arrival_write,
  input  logic [6:0]               arrival_write_comm,
  input  logic                     arrival_write_enable,
  input  logic [COUNT_WIDTH-1:0]   arrival_write_count,
  input  logic                     post_write,
  input  logic [6:0]               post_write_comm,
  input  logic                     post_write_enable,
  input  logic [COUNT_WIDTH-1:0]   post_write_count,

  // COMM_DISABLED exceptions committed by each pipe, and enables taken
  input  logic                     arrival_return,
  input  logic                     post_return,
  input  logic                     post_return_clear,

  // COMM_DISABLED results taken from the result port
  input  logic                     taken_return,
  input  logic [6:0]               taken_comm,

  // Reads, which see a write of the same cycle
  input  logic [6:0]               arrival_comm,
  output logic                     arrival_enable,
  output logic [COUNT_WIDTH-1:0]   arrival_count,
  input  logic [6:0]               arrival_second_comm,
  output logic                     arrival_second_enable,
  input  logic [6:0]               post_comm,
  output logic                     post_enable,
  output logic [COUNT_WIDTH-1:0]   post_count,
  output logic                     post_returned,
  output logic [RETURNS_WIDTH-1:0] post_returns,
  input  logic [6:0]               post_second_comm,
  input  logic [6:0]               post_seen_comm,
  input  logic [RETURNS_WIDTH-1:0] post_seen,
  output logic                     post_unseen,
  output logic                     post_seen_ready
);

  localparam int ROW_WIDTH = COUNT_WIDTH + 1;

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------
  logic [ROW_WIDTH-1:0] rows [COMM_COUNT];

  // Each row takes a clock edge only in reset and on a commit to its
  // communicator
  for (genvar comm = 0; comm < COMM_COUNT; comm++) begin : g_row
    logic                 row_clk;
    logic                 post_hit;
    logic                 arrival_hit;
    logic [ROW_WIDTH-1:0] row;

    assign post_hit    = post_write && post_write_comm == 7'(comm);
    assign arrival_hit = arrival_write && arrival_write_comm == 7'(comm);

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (reset | post_hit | arrival_hit),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset) begin
        row <= {1'b1, {COUNT_WIDTH{1'b0}}};
      end else if (post_hit) begin
        row <= {post_write_enable, post_write_count};
      end else begin
        row <= {arrival_write_enable, arrival_write_count};
      end
    end

    assign rows[comm] = row;
  end

  // --------------------------------------------------------------------------
  // Returned flags and returns count
  // --------------------------------------------------------------------------
  // Every flag has an enable of its own, so the flags share one gate that
  // opens on any write of a flag. The count of the block steps by up to two,
  // because the pipes can return two communicators in one cycle, and loads
  // itself when an enable alone opens the gate.
  logic                     returned_clk;
  logic [COMM_COUNT-1:0]    returned;
  logic [RETURNS_WIDTH-1:0] returns;
  logic [RETURNS_WIDTH-1:0] returns_next;

  assign returns_next = returns + RETURNS_WIDTH'(arrival_return) + RETURNS_WIDTH'(post_return);

  clock_gate u_returned_gate (
    .clk         (clk),
    .enable      (reset | arrival_return | post_return | post_return_clear),
    .test_enable (scan_en),
    .gated_clk   (returned_clk)
  );

  always_ff @(posedge returned_clk) begin
    if (reset) begin
      returns <= '0;
    end else begin
      returns <= returns_next;
    end

    for (int comm = 0; comm < COMM_COUNT; comm++) begin
      if (reset) begin
        returned[comm] <= 1'b0;
      end else if (post_return_clear && post_write_comm == 7'(comm)) begin
        returned[comm] <= 1'b0;
      end else if (post_return && post_write_comm == 7'(comm)) begin
        returned[comm] <= 1'b1;
      end else if (arrival_return && arrival_write_comm == 7'(comm)) begin
        returned[comm] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Taken returns
  // --------------------------------------------------------------------------
  // Firmware counts the returns it has taken, so the refusal of an enable
  // counts them at the result port too, where the two counts name the same
  // results. Each row keeps the count just after its communicator's last
  // return was taken, and a recent flag that is cleared when the count
  // enters the same 4,096-result epoch again, so that a kept count is never
  // older than the 16 bits can tell. The counts need no reset.
  logic                     taken_clk;
  logic [RETURNS_WIDTH-1:0] taken;
  logic [RETURNS_WIDTH-1:0] taken_next;
  logic                     epoch_start;
  logic [COMM_COUNT-1:0]    recent;
  logic [RETURNS_WIDTH-1:0] taken_rows [COMM_COUNT];

  assign taken_next  = taken + 1'b1;
  assign epoch_start = taken_next[EPOCH_LSB-1:0] == '0;

  clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (reset | taken_return),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    if (reset) begin
      taken  <= '0;
      recent <= '0;
    end else begin
      taken <= taken_next;
      for (int comm = 0; comm < COMM_COUNT; comm++) begin
        if (taken_comm == 7'(comm)) begin
          recent[comm] <= 1'b1;
        end else if (epoch_start && taken_rows[comm][RETURNS_WIDTH-1:EPOCH_LSB] == taken_next[RETURNS_WIDTH-1:EPOCH_LSB]) begin
          recent[comm] <= 1'b0;
        end
      end
    end
  end

  for (genvar comm = 0; comm < COMM_COUNT; comm++) begin : g_taken_row
    logic                     row_clk;
    logic [RETURNS_WIDTH-1:0] row;

    clock_gate u_taken_row_gate (
      .clk         (clk),
      .enable      (taken_return && taken_comm == 7'(comm)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= taken_next;
    end

    assign taken_rows[comm] = row;
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------
  logic [ROW_WIDTH-1:0] arrival_row;
  logic [ROW_WIDTH-1:0] post_row;

  always_comb begin
    arrival_row = rows[arrival_comm];
    if (post_write && post_write_comm == arrival_comm) begin
      arrival_row = {post_write_enable, post_write_count};
    end else if (arrival_write && arrival_write_comm == arrival_comm) begin
      arrival_row = {arrival_write_enable, arrival_write_count};
    end
  end

  always_comb begin
    post_row = rows[post_comm];
    if (post_write && post_write_comm == post_comm) begin
      post_row = {post_write_enable, post_write_count};
    end else if (arrival_write && arrival_write_comm == post_comm) begin
      post_row = {arrival_write_enable, arrival_write_count};
    end
  end

  assign {arrival_enable, arrival_count} = arrival_row;
  assign {post_enable, post_count}       = post_row;

  // Enable of the arrival at SECOND
  always_comb begin
    arrival_second_enable = rows[arrival_second_comm][ROW_WIDTH-1];
    if (post_write && post_write_comm == arrival_second_comm) begin
      arrival_second_enable = post_write_enable;
    end else if (arrival_write && arrival_write_comm == arrival_second_comm) begin
      arrival_second_enable = arrival_write_enable;
    end
  end

  // Flag and count of the post, with the returns committing in this cycle
  always_comb begin
    post_returned = returned[post_comm];
    if (post_return_clear && post_write_comm == post_comm) begin
      post_returned = 1'b0;
    end else if (post_return && post_write_comm == post_comm) begin
      post_returned = 1'b1;
    end else if (arrival_return && arrival_write_comm == post_comm) begin
      post_returned = 1'b1;
    end
  end

  assign post_returns = returns_next;

  // Row of the post's communicator
  // The row is read for the operation at SECOND and kept for the one at
  // DECIDE, so that the decision starts from flops. Both copies follow the
  // writes and epoch clears of their row.
  typedef struct packed {
    logic [6:0]               comm;
    logic                     recent;
    logic [RETURNS_WIDTH-1:0] count;
  } seen_row_t;

  function automatic seen_row_t follow(input seen_row_t row);
    seen_row_t next;
    next = row;
    if (taken_return && taken_comm == row.comm) begin
      next.recent = 1'b1;
      next.count  = taken_next;
    end else if (taken_return && epoch_start
                 && row.count[RETURNS_WIDTH-1:EPOCH_LSB] == taken_next[RETURNS_WIDTH-1:EPOCH_LSB]) begin
      next.recent = 1'b0;
    end
    return next;
  endfunction

  seen_row_t second_row;
  seen_row_t second_row_q;
  seen_row_t decide_row;
  seen_row_t decide_row_q;

  assign second_row = '{comm: post_second_comm, recent: recent[post_second_comm],
                        count: taken_rows[post_second_comm]};
  assign decide_row = (decide_row_q.comm == post_seen_comm) ? decide_row_q : second_row_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_row_q <= '0;
      decide_row_q <= '0;
    end else begin
      second_row_q <= follow(second_row);
      decide_row_q <= follow(decide_row);
    end
  end

  // Return of the post's communicator taken after firmware's count, or a
  // count too far behind to tell
  logic [RETURNS_WIDTH-1:0] seen_lag;
  logic [RETURNS_WIDTH-1:0] return_age;

  assign post_seen_ready = decide_row.comm == post_seen_comm;

  assign seen_lag    = taken - post_seen;
  assign return_age  = taken - decide_row.count;
  assign post_unseen = (seen_lag > LAG_LIMIT) | (decide_row.recent & (seen_lag > return_age));

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(arrival_write && post_write && arrival_write_comm == post_write_comm))
        else $error("two commits to one communicator row in one cycle");
      assert (!(arrival_return && post_return && arrival_write_comm == post_write_comm))
        else $error("two returns of one communicator in one cycle");
      assert (!(arrival_return && post_return_clear && arrival_write_comm == post_write_comm))
        else $error("returned flag set and cleared in one cycle");
      assert (!(post_return && post_return_clear))
        else $error("one commit both returns and enables");
      assert (!taken_return || returned[taken_comm])
        else $error("return taken from a communicator without its flag");

    end
  end

endmodule
