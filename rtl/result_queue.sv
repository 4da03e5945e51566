// ============================================================================
// result_queue.sv : result words waiting for the output register
// ============================================================================
module result_queue #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        push,
  input  logic [95:0] push_data,
  output logic        room_next,

  input  logic        pop,
  output logic        head_valid,
  output logic [95:0] head_data,
  output logic [$clog2(DEPTH):0] fill,
  output logic [DEPTH-1:0]  entry_valid,
  output logic [95:0]       entries [DEPTH]
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   count_next;
  logic [95:0]              entry_data [DEPTH];

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [95:0] data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry_data[entry] = data;
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  // Room for the next cycle ignores a pop in this one, so that the result
  // port's ready reaches only the pointers and the count.
  assign count_next = count + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(pop);
  assign room_next  = count + (POINTER_WIDTH+1)'(push) < (POINTER_WIDTH+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  assign head_valid = count != '0;
  assign fill       = count;
  assign head_data  = entry_data[read_pointer];

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_valid[entry] = (entry + DEPTH - int'(read_pointer)) % DEPTH < int'(count);
      entries[entry]     = entry_data[entry];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!push || count < (POINTER_WIDTH+1)'(DEPTH))
        else $error("push into a full result queue");
      assert (!pop || head_valid)
        else $error("pop from an empty result queue");
    end
  end

endmodule
