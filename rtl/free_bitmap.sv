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
  // allocation only steers the final mux. It is written as a tree of
  // pairwise choices, eight levels deep, so that synthesis does not build
  // it as a chain across the bitmap.
  logic [255:0] other_bits;
  logic         node_valid [9][256];
  logic [7:0]   node_index [9][256];
  logic         other_valid;
  logic [7:0]   other_index;

  always_comb begin
    other_bits             = free_bits;
    other_bits[free_index] = 1'b0;
  end

  always_comb begin
    for (int level = 0; level < 9; level++) begin
      for (int node = 0; node < 256; node++) begin
        node_valid[level][node] = 1'b0;
        node_index[level][node] = '0;
      end
    end
    for (int leaf = 0; leaf < 256; leaf++) begin
      node_valid[0][leaf] = other_bits[leaf];
    end

    for (int level = 0; level < 8; level++) begin
      for (int node = 0; node < (128 >> level); node++) begin
        logic low_valid;
        low_valid                          = node_valid[level][2*node];
        node_valid[level + 1][node]        = low_valid | node_valid[level][2*node + 1];
        node_index[level + 1][node]        = low_valid ? node_index[level][2*node] : node_index[level][2*node + 1];
        node_index[level + 1][node][level] = ~low_valid;
      end
    end
  end

  assign other_valid = node_valid[8][0];
  assign other_index = node_index[8][0];

  // --------------------------------------------------------------------------
  // Pick register
  // --------------------------------------------------------------------------
  logic       keep_valid;
  logic [7:0] keep_index;

  assign keep_valid = allocate ? other_valid : free_valid;
  assign keep_index = allocate ? other_index : free_index;

  // The index changes only in reset, on an allocation and on a free, so it
  // shares the bitmap's clock. In any other cycle the kept index is the
  // index itself.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b1;
    end else begin
      free_valid <= keep_valid | free;
    end
  end

  always_ff @(posedge bitmap_clk) begin
    if (reset) begin
      free_index <= '0;
    end else if (keep_valid) begin
      free_index <= keep_index;
    end else if (free) begin
      free_index <= free_entry;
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
