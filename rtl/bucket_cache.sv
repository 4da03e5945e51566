// ============================================================================
// bucket_cache.sv : write-back cache of recently used bucket words
// ============================================================================
module bucket_cache #(
  parameter int LINES = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        idle,

  // Lookups, one per pipe
  input  logic [1:0]  lookup_bank   [2],
  input  logic [7:0]  lookup_bucket [2],
  output logic        lookup_hit    [2],
  output logic [31:0] lookup_word   [2],

  // Committed words, one per pipe
  input  logic        update        [2],
  input  logic [1:0]  update_bank   [2],
  input  logic [7:0]  update_bucket [2],
  input  logic [31:0] update_word   [2],

  // Words read from the tables, one per pipe
  input  logic        fill          [2],
  input  logic [1:0]  fill_bank     [2],
  input  logic [7:0]  fill_bucket   [2],
  input  logic [31:0] fill_word     [2],

  // Write-back, one bus per channel (banks 0-1, 2-3)
  input  logic [3:0]  write_ready,
  output logic [3:0]  write,
  output logic [7:0]  write_bucket [2],
  output logic [31:0] write_word   [2],

  output logic        room
);

  // --------------------------------------------------------------------------
  // Lines
  // --------------------------------------------------------------------------
  logic [LINES-1:0] line_valid;
  logic [LINES-1:0] line_dirty;
  logic [9:0]       line_tag  [LINES];
  logic [31:0]      line_word [LINES];

  function automatic logic [LINES-1:0] lowest(input logic [LINES-1:0] mask);
    logic [LINES-1:0] onehot;
    onehot = '0;
    for (int line = LINES - 1; line >= 0; line--) begin
      if (mask[line]) begin
        onehot = '0;
        onehot[line] = 1'b1;
      end
    end
    return onehot;
  endfunction

  function automatic logic [LINES-1:0] tag_hits(input logic [LINES-1:0] valid,
                                                input logic [9:0]       tags [LINES],
                                                input logic [9:0]       tag);
    logic [LINES-1:0] hits;
    for (int line = 0; line < LINES; line++) begin
      hits[line] = valid[line] & (tags[line] == tag);
    end
    return hits;
  endfunction

  // --------------------------------------------------------------------------
  // Lookups
  // --------------------------------------------------------------------------
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic [LINES-1:0] hits;
      hits              = tag_hits(line_valid, line_tag, {lookup_bank[port], lookup_bucket[port]});
      lookup_hit[port]  = |hits;
      lookup_word[port] = '0;
      for (int line = 0; line < LINES; line++) begin
        lookup_word[port] = lookup_word[port] | ({32{hits[line]}} & line_word[line]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Placement of updates and fills
  // --------------------------------------------------------------------------
  // An update goes to the line that holds its bucket, or else to a free line,
  // or else to a clean one. A fill takes a line only when no line holds the
  // bucket and no update writes it in the same cycle.
  logic [LINES-1:0] update_select [2];
  logic [LINES-1:0] fill_select;
  logic [31:0]      fill_data;
  logic [9:0]       fill_tag;

  always_comb begin
    logic [LINES-1:0] taken;
    logic [LINES-1:0] spare;
    logic [LINES-1:0] hits;
    logic             fill_wanted;

    taken = '0;
    for (int port = 0; port < 2; port++) begin
      update_select[port] = '0;
      if (update[port]) begin
        hits                = tag_hits(line_valid, line_tag, {update_bank[port], update_bucket[port]});
        update_select[port] = hits;
        taken               = taken | hits;
      end
    end

    for (int port = 0; port < 2; port++) begin
      if (update[port] && update_select[port] == '0) begin
        spare               = (|(~line_valid & ~taken)) ? (~line_valid & ~taken) : (~line_dirty & ~taken);
        update_select[port] = lowest(spare);
        taken               = taken | update_select[port];
      end
    end

    fill_wanted = 1'b0;
    fill_tag    = {fill_bank[0], fill_bucket[0]};
    fill_data   = fill_word[0];
    if (fill[0]) begin
      fill_wanted = 1'b1;
    end else if (fill[1]) begin
      fill_wanted = 1'b1;
      fill_tag    = {fill_bank[1], fill_bucket[1]};
      fill_data   = fill_word[1];
    end
    for (int port = 0; port < 2; port++) begin
      if (update[port] && {update_bank[port], update_bucket[port]} == fill_tag) begin
        fill_wanted = 1'b0;
      end
    end
    if (|tag_hits(line_valid, line_tag, fill_tag)) begin
      fill_wanted = 1'b0;
    end
    fill_select = fill_wanted ? lowest(~line_valid & ~taken) : '0;
  end

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------
  logic [LINES-1:0] ready_lines;
  logic [LINES-1:0] upper_lines;
  logic [LINES-1:0] write_select [2];
  logic [LINES-1:0] written;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      ready_lines[line] = line_valid[line] & line_dirty[line] & write_ready[line_tag[line][9:8]];
      upper_lines[line] = line_tag[line][9];
    end

    write   = '0;
    written = '0;
    for (int channel = 0; channel < 2; channel++) begin
      write_select[channel] = lowest(ready_lines & ((channel == 1) ? upper_lines : ~upper_lines));
      written               = written | write_select[channel];
      write_bucket[channel] = '0;
      write_word[channel]   = '0;
      for (int line = 0; line < LINES; line++) begin
        if (write_select[channel][line]) begin
          write[line_tag[line][9:8]] = 1'b1;
          write_bucket[channel]      = line_tag[line][7:0];
          write_word[channel]        = line_word[line];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line state
  // --------------------------------------------------------------------------
  logic [LINES-1:0] valid_next;
  logic [LINES-1:0] dirty_next;
  logic [3:0]       spare_count;

  always_comb begin
    valid_next = line_valid;
    dirty_next = line_dirty & ~written;
    if (idle) begin
      valid_next = line_valid & line_dirty;
    end
    for (int port = 0; port < 2; port++) begin
      valid_next = valid_next | update_select[port];
      dirty_next = dirty_next | update_select[port];
    end
    valid_next = valid_next | fill_select;
    dirty_next = dirty_next & ~fill_select;

    spare_count = '0;
    for (int line = 0; line < LINES; line++) begin
      spare_count = spare_count + {3'b0, ~(line_valid[line] & line_dirty[line])};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= '0;
      line_dirty <= '0;
      room       <= 1'b0;
    end else begin
      line_valid <= valid_next;
      line_dirty <= dirty_next;
      room       <= spare_count >= 4'd2 + {3'b0, update[0]} + {3'b0, update[1]};
    end
  end

  // Line contents
  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic        line_clk;
    logic [9:0]  tag;
    logic [31:0] word;

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (update_select[0][line] | update_select[1][line] | fill_select[line]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (update_select[0][line]) begin
        tag  <= {update_bank[0], update_bucket[0]};
        word <= update_word[0];
      end else if (update_select[1][line]) begin
        tag  <= {update_bank[1], update_bucket[1]};
        word <= update_word[1];
      end else begin
        tag  <= fill_tag;
        word <= fill_data;
      end
    end

    assign line_tag[line]  = tag;
    assign line_word[line] = word;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(update[0] && update[1] && update_bank[0] == update_bank[1]
                && update_bucket[0] == update_bucket[1]))
        else $error("two commits to one bucket in one cycle");
      assert (!update[0] || update_select[0] != '0)
        else $error("bucket cache has no line for a commit");
      assert (!update[1] || update_select[1] != '0)
        else $error("bucket cache has no line for a commit");
    end
  end

endmodule
