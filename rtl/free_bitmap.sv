// ============================================================================
// free_bitmap.sv : free entries of one bank
// ============================================================================
module free_bitmap (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       allocate,
  input  logic       free,
  input  logic [7:0] free_entry,

  output logic       free_valid,
  output logic [7:0] free_index
);

  // --------------------------------------------------------------------------
  // Bitmap
  // --------------------------------------------------------------------------
  logic [255:0] free_bits;
  logic [255:0] free_bits_next;
  logic         bitmap_enable;
  logic         bitmap_clk;

  assign bitmap_enable = reset | allocate | free;

  clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (bitmap_enable),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clk)
  );

  always_comb begin
    free_bits_next = free_bits;
    if (allocate) begin
      free_bits_next[free_index] = 1'b0;
    end
    if (free) begin
      free_bits_next[free_entry] = 1'b1;
    end
  end

  always_ff @(posedge bitmap_clk) begin
    if (reset) begin
      free_bits <= '1;
    end else begin
      free_bits <= free_bits_next;
    end
  end

  // --------------------------------------------------------------------------
  // Next free index
  // --------------------------------------------------------------------------
  // The search runs on the bitmap without the current pick, so that an
  // allocation only steers the final mux.
  logic [255:0] other_bits;
  logic [15:0]  group_any;
  logic [3:0]   group_low [16];
  logic [3:0]   group_first;
  logic         other_valid;
  logic [7:0]   other_index;

  always_comb begin
    other_bits             = free_bits;
    other_bits[free_index] = 1'b0;
  end

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |other_bits[group*16 +: 16];
      group_low[group] = '0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (other_bits[group*16 + bit_index]) begin
          group_low[group] = 4'(bit_index);
        end
      end
    end
  end

  always_comb begin
    group_first = '0;
    for (int group = 15; group >= 0; group--) begin
      if (group_any[group]) begin
        group_first = 4'(group);
      end
    end
  end

  assign other_valid = |group_any;
  assign other_index = {group_first, group_low[group_first]};

  // --------------------------------------------------------------------------
  // Pick register
  // --------------------------------------------------------------------------
  logic       keep_valid;
  logic [7:0] keep_index;

  assign keep_valid = allocate ? other_valid : free_valid;
  assign keep_index = allocate ? other_index : free_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b1;
      free_index <= '0;
    end else if (keep_valid) begin
      free_valid <= 1'b1;
      free_index <= keep_index;
    end else if (free) begin
      free_valid <= 1'b1;
      free_index <= free_entry;
    end else begin
      free_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!allocate || free_valid)
        else $error("allocation from an empty bank");
      assert (!free || !free_bits[free_entry])
        else $error("release of a free entry");
      assert (free_valid == |free_bits)
        else $error("free pick out of step with the bitmap");
    end
  end

endmodule
