// ============================================================================
// input_skid.sv : port capture register and skid queue
// ============================================================================
module input_skid #(
  parameter int DEPTH         = 2,
  parameter int LAG           = 0,
  parameter int SIDE          = 4,
  parameter int LABEL         = 2,
  parameter int POINTER_WIDTH = $clog2(DEPTH)
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_n,
  input  logic         running,
  input  logic         scan_en,

  input  logic         port_valid,
  input  logic [127:0] port_data,
  output logic         port_ready,
  input  logic         phase,

  // Count carried with each header, lowered by one on request
  input  logic [SIDE-1:0] capture_side,
  input  logic            side_lower,

  // Label made from the captured header and kept with it
  output logic [127:0]     capture_word,
  input  logic [LABEL-1:0] capture_label,

  input  logic             take,
  input  logic             settled,
  output logic             head_valid,
  output logic [127:0]     head_data,
  output logic [SIDE-1:0]  head_side,
  output logic [POINTER_WIDTH:0] queued,
  output logic             captured,

  // Queued headers, and those whose count is down to zero
  output logic [127:0]     entry_data  [DEPTH],
  output logic [LABEL-1:0] entry_label [DEPTH],
  output logic [DEPTH-1:0] entry_ahead
);

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------
  // The port goes straight into flops every cycle. A header counts only if
  // ready was high on the edge that captured it.
  logic [127:0] capture_data;
  logic         capture_valid;
  logic         capture_ready;
  logic         capture_live;

  always_ff @(posedge clk) begin
    capture_data  <= port_data;
    capture_valid <= port_valid;
    capture_ready <= port_ready;
  end

  assign capture_live = capture_valid & capture_ready & running;

  // --------------------------------------------------------------------------
  // Skid queue
  // --------------------------------------------------------------------------
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   count_next;
  logic [SIDE-1:0]          entry_side [DEPTH];
  logic [DEPTH-1:0]         entry_valid;
  logic                     queue_empty;
  logic                     push;
  logic                     pop;

  // With a lag of one, every header waits a cycle in the queue before the
  // pipe takes it.
  assign queue_empty = count == '0;
  assign pop         = take & ~queue_empty;
  assign push        = capture_live & ~(take & queue_empty & (LAG == 0));

  assign capture_word = capture_data;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [127:0]     data;
    logic [LABEL-1:0] label;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data  <= capture_data;
      label <= capture_label;
    end

    assign entry_data[entry]  = data;
    assign entry_label[entry] = label;
    assign entry_ahead[entry] = entry_valid[entry] & (entry_side[entry] == '0);
  end

  assign count_next = count + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(pop);

  // Counts of the queued headers
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && write_pointer == POINTER_WIDTH'(entry)) begin
        entry_side[entry] <= capture_side - SIDE'(side_lower && capture_side != '0);
      end else if (side_lower && entry_side[entry] != '0) begin
        entry_side[entry] <= entry_side[entry] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      entry_valid   <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push && write_pointer == POINTER_WIDTH'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end else if (pop && read_pointer == POINTER_WIDTH'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // Queue head. A pointer value past the last entry, which the pointers
  // never take, reads zeros rather than beyond the queue.
  logic [127:0]    stored_data;
  logic [SIDE-1:0] stored_side;

  always_comb begin
    stored_data = '0;
    stored_side = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        stored_data = entry_data[entry];
        stored_side = entry_side[entry];
      end
    end
  end

  assign head_valid = ~queue_empty | (capture_live & (LAG == 0));
  assign head_data  = queue_empty ? capture_data : stored_data;
  assign head_side  = queue_empty ? capture_side : stored_side;
  assign queued     = count;
  assign captured   = capture_live;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // Ready is high only in the cycles of one phase, which both pipes share,
  // so that an arrival and a post can be taken on one edge. It rises only
  // while no header waits beyond its lag, so that a stall costs one
  // acceptance and not the latency of every later header. It is computed
  // from flops alone and never looks at the port's valid, so one header more
  // than the lag can still arrive behind a stall, and the queue is sized for
  // it. The flop clears on the first edge that samples the reset pin low.
  // Without a lag, a stall of an odd number of cycles leaves the pipe taking
  // each header from the queue a cycle after its capture, which the count
  // never shows in the ready phase, so at the full rate every later header
  // waits that cycle too. Once the pipe has run a while without a hold, a
  // header captured behind such a take makes ready skip a phase, so that
  // the pipe falls back in step. In busy traffic the holds recur and the
  // acceptance is kept.
  logic popped;
  logic late;

  always_ff @(posedge clk) begin
    popped <= pop & ~reset;
  end

  assign late = (LAG == 0) & capture_live & popped & settled;

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= phase & (count <= (POINTER_WIDTH+1)'(LAG)) & ~late;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!take || head_valid)
        else $error("take from an empty skid");
      assert (!(push && count == (POINTER_WIDTH+1)'(DEPTH)))
        else $error("skid overrun");
      assert ($countones(entry_valid) == int'(count))
        else $error("skid entries out of step with the count");
    end
  end

endmodule
