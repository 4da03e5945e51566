// ============================================================================
// chain_walker.sv : one-entry-a-cycle walk of a bucket chain
// ============================================================================
module chain_walker
  import tag_matcher_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Start
  input  logic                 start,
  input  logic [1:0]           start_mode,
  input  logic                 start_queue,
  input  logic [7:0]           start_index,
  input  logic                 start_previous_valid,
  input  logic [7:0]           start_previous,
  input  logic [8:0]           start_remaining,
  input  logic [7:0]           start_target,

  // Reads
  output logic                 read,
  output logic                 read_queue,
  output logic [7:0]           read_index,
  input  logic [127:0]         read_data,
  input  logic                 read_error,
  input  logic                 read_key_equal,

  // Result
  input  logic                 clear,
  output logic                 busy,
  output logic                 done,
  output logic                 found,
  output logic [7:0]           found_index,
  output logic                 found_previous_valid,
  output logic [7:0]           found_previous,
  output logic [127:0]         found_data,
  output logic                 found_error
);

  localparam logic [1:0] MODE_KEY    = 2'd0;
  localparam logic [1:0] MODE_INDEX  = 2'd1;
  localparam logic [1:0] MODE_SINGLE = 2'd2;

  logic       active;
  logic       pending;
  logic [1:0] mode;
  logic       queue;
  logic [7:0] index;
  logic       previous_valid;
  logic [7:0] previous;
  logic [8:0] remaining;
  logic [7:0] target;

  // --------------------------------------------------------------------------
  // Check of the word read
  // --------------------------------------------------------------------------
  logic hit;
  logic error;
  logic errors;
  logic last;
  logic stop;

  always_comb begin
    case (mode)
      MODE_KEY:   hit = read_key_equal;
      MODE_INDEX: hit = index == target;
      default:    hit = 1'b1;
    endcase
  end

  assign error = pending & read_error;
  assign last  = remaining == 9'd1;
  assign stop  = pending & (hit | last);

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------
  // The next read leaves in the cycle that the word arrives, so the chain is
  // walked at one entry a cycle. It leaves before the word is checked, which
  // keeps the compare off the address path; the read after a hit is wasted.
  assign read       = active & ~(pending & last);
  assign read_queue = queue;
  assign read_index = pending ? read_data[ENTRY_NEXT_LSB +: 8] : index;
  assign busy       = active;

  always_ff @(posedge clk) begin
    if (reset) begin
      active  <= 1'b0;
      pending <= 1'b0;
      done    <= 1'b0;
      errors  <= 1'b0;
    end else if (start) begin
      active  <= 1'b1;
      pending <= 1'b0;
      done    <= 1'b0;
      errors  <= 1'b0;
    end else if (stop) begin
      active  <= 1'b0;
      pending <= 1'b0;
      done    <= 1'b1;
    end else begin
      pending <= read;
      done    <= done & ~clear;
      errors  <= errors | error;
    end
  end

  // The step gate opens on every arrival, and the stop keeps its hold
  // inside, so that the key compare stays off the gate's enable.
  logic start_clk;
  logic step_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start | pending),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge start_clk) begin
    mode   <= start_mode;
    queue  <= start_queue;
    target <= start_target;
  end

  always_ff @(posedge step_clk) begin
    if (start) begin
      index          <= start_index;
      previous_valid <= start_previous_valid;
      previous       <= start_previous;
      remaining      <= start_remaining;
    end else if (!stop) begin
      index          <= read_data[ENTRY_NEXT_LSB +: 8];
      previous_valid <= 1'b1;
      previous       <= index;
      remaining      <= remaining - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  // The word and its place load on every arrival, so that the compare does
  // not steer 145 enables. They are read only once the walk is done, and
  // the last arrival is then the one that stopped it.
  logic found_clk;

  clock_gate u_found_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (found_clk)
  );

  always_ff @(posedge found_clk) begin
    found_index          <= index;
    found_previous_valid <= previous_valid;
    found_previous       <= previous;
    found_data           <= read_data;
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      found       <= hit & ~error & ~errors;
      found_error <= error | errors;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(start && active))
        else $error("walk started while one is running");
      assert (!start || start_remaining != '0)
        else $error("walk of an empty chain");
    end
  end

endmodule
