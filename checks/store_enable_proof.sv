// ============================================================================
// store_enable_proof.sv : bank against its entry store enable held at 1
// ============================================================================
module store_enable_proof
  import tag_matcher_pkg::*;
(
  input logic                 next_reset,
  input logic                 next_planned,
  input logic                 next_read,
  input logic [7:0]           next_read_address,
  input logic                 next_write,
  input logic [7:0]           next_write_address,
  input logic [127:0]         next_write_data,
  input logic [KEY_WIDTH-1:0] next_compare_key
);

  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  // Entry store inputs, registered so that each holds for a whole cycle. The
  // run starts in reset.
  logic                 reset = 1'b1;
  logic                 planned;
  logic                 read;
  logic [7:0]           read_address;
  logic                 write;
  logic [7:0]           write_address;
  logic [127:0]         write_data;
  logic [KEY_WIDTH-1:0] compare_key;

  always_ff @(posedge clk) begin
    reset         <= next_reset;
    planned       <= next_planned;
    read          <= next_read;
    read_address  <= next_read_address;
    write         <= next_write;
    write_address <= next_write_address;
    write_data    <= next_write_data;
    compare_key   <= next_compare_key;
  end

  // Copy 0 is the bank as written, copy 1 takes the mutation. The bucket
  // table shares nothing with the entry store and stays idle.
  logic [127:0] read_data   [2];
  logic         write_ready [2];
  logic         key_equal   [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [31:0] bucket_data;
    logic        bucket_ready;

    bank u_bank (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (1'b0),
      .init_write           (1'b0),
      .init_address         (8'd0),
      .bucket_planned       (1'b0),
      .bucket_read          (1'b0),
      .bucket_read_address  (8'd0),
      .bucket_read_data     (bucket_data),
      .bucket_write         (1'b0),
      .bucket_write_address (8'd0),
      .bucket_write_data    (32'd0),
      .bucket_write_ready   (bucket_ready),
      .entry_planned        (planned),
      .entry_read           (read),
      .entry_read_address   (read_address),
      .entry_read_data      (read_data[copy]),
      .entry_write          (write),
      .entry_write_address  (write_address),
      .entry_write_data     (write_data),
      .entry_write_ready    (write_ready[copy]),
      .compare_key          (compare_key),
      .entry_key_equal      (key_equal[copy])
    );
  end

  // What the queue controller keeps to, and the bank asserts: a write only
  // into a free write register, and a read only with its clock enable
  always_comb begin
    assume (!write || write_ready[0]);
    assume (!read || planned || !write_ready[0]);
  end

  // Probe entry. A register with no start value holds an arbitrary entry
  // number, so the proof covers every entry. An entry counts as written once
  // a write to it has entered the register since the last reset, because the
  // word of an entry that no queue holds is not defined.
  logic [7:0] probe;
  logic       probe_written = 1'b0;
  logic       probe_read    = 1'b0;
  logic [1:0] started       = 2'b00;

  always_ff @(posedge clk) begin
    probe         <= probe;
    probe_written <= ~reset & (probe_written | (write & write_address == probe));
    probe_read    <= read & read_address == probe & probe_written;
    started       <= {started[0], 1'b1};
  end

  // Outputs, the read word in the cycle after its read
  always_ff @(posedge clk) begin
    if (started[1]) begin
      assert (write_ready[1] == write_ready[0]);
      if (probe_read) begin
        assert (read_data[1] == read_data[0]);
        assert (key_equal[1] == key_equal[0]);
      end
    end
  end

  // Invariants for the induction. Once a write has entered the register
  // since the reset, both registers hold the same word, both stores agree on
  // the probe entry unless its write still waits, and a word that has left
  // the register is already in the store.
  logic         pending;
  logic [7:0]   pending_address;
  logic [127:0] pending_data;
  logic         probe_waits;

  assign pending         = g_copy[0].u_bank.entry_pending;
  assign pending_address = g_copy[0].u_bank.entry_pending_address;
  assign pending_data    = g_copy[0].u_bank.entry_pending_data;
  assign probe_waits     = pending & (pending_address == probe);

  always_ff @(posedge clk) begin
    if (started[1]) begin
      assert (g_copy[1].u_bank.entry_pending == pending);
      assert (g_copy[1].u_bank.entry_bypass == g_copy[0].u_bank.entry_bypass);
      if (pending || probe_written) begin
        assert (g_copy[1].u_bank.entry_pending_address == pending_address);
        assert (g_copy[1].u_bank.entry_pending_data == pending_data);
      end
      if (probe_written && !probe_waits) begin
        assert (g_copy[1].u_bank.u_entry_ram.u_macro.mem[probe] == g_copy[0].u_bank.u_entry_ram.u_macro.mem[probe]);
      end
      if (probe_written && !pending && pending_address == probe) begin
        assert (g_copy[0].u_bank.u_entry_ram.u_macro.mem[probe] == pending_data);
      end
    end
  end

  // The mutant's idle write is reached, and a compared read follows it
  logic idle_write;
  logic idle_write_seen = 1'b0;

  assign idle_write = g_copy[1].u_bank.entry_clock_enable & ~pending & ~read;

  always_ff @(posedge clk) begin
    idle_write_seen <= ~reset & (idle_write_seen | (idle_write & probe_written & pending_address == probe));
    if (started[1]) begin
      cover (probe_read && idle_write_seen);
    end
  end

endmodule
