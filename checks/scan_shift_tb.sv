// ==============================================================================
// scan_shift_tb.sv : flush patterns through every scan chain of the netlist
// ==============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 8;

  logic              clk = 1'b0;
  logic              scan_en;
  logic [Chains-1:0] scan_in;
  wire  [Chains-1:0] scan_out;
  wire               arr_ready;
  wire               post_ready;
  wire               res_valid;
  wire  [95:0]       res_data;

  tag_matcher dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .arr_valid  (1'b0),
    .arr_data   (128'd0),
    .arr_ready  (arr_ready),
    .post_valid (1'b0),
    .post_data  (128'd0),
    .post_ready (post_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b0)
  );

  // Shift at 100 MHz. Inputs change and outputs are read at the falling edge.
  always #5 clk = ~clk;

  int   flops;
  int   bound;
  int   length [Chains];
  logic steady [Chains];
  logic pattern [Chains][$];

  task automatic fail(string message);
    $display("FAIL scan_shift: %s", message);
    $fatal(1);
  endtask

  initial begin
    int cycle;
    int found;
    int total;
    int longest;
    string lengths;

    if (!$value$plusargs("flops=%d", flops) || flops < Chains) begin
      fail("no plausible +flops count");
    end
    bound = flops + 8;
    scan_en = 1'b1;
    scan_in = '0;

    // Flush with zeros until every output is known. Each stage inverts, so
    // a chain settles at 0 or 1 by the parity of its length.
    cycle = 0;
    do begin
      @(negedge clk);
      cycle++;
    end while ($isunknown(scan_out) && cycle < bound);
    repeat (8) @(negedge clk);
    if ($isunknown(scan_out)) begin
      fail($sformatf("outputs %b still unknown after %0d shifts", scan_out, cycle + 8));
    end
    foreach (steady[c]) steady[c] = scan_out[c];

    // A single one marks each chain's length
    scan_in = '1;
    for (int c = 0; c < Chains; c++) length[c] = 0;
    found = 0;
    cycle = 0;
    while (found < Chains && cycle < bound) begin
      @(negedge clk);
      cycle++;
      scan_in = '0;
      for (int c = 0; c < Chains; c++) begin
        if (length[c] == 0 && scan_out[c] !== steady[c]) begin
          length[c] = cycle;
          found++;
        end
      end
    end
    for (int c = 0; c < Chains; c++) begin
      if (length[c] == 0) fail($sformatf("chain %0d passes no marker in %0d shifts", c, bound));
    end

    // A random pattern must come out whole, delayed by the chain's length
    longest = 0;
    foreach (length[c]) longest = length[c] > longest ? length[c] : longest;
    for (int step = 0; step < longest + 64; step++) begin
      @(negedge clk);
      for (int c = 0; c < Chains; c++) begin
        if (pattern[c].size() >= length[c]) begin
          if (scan_out[c] !== (pattern[c][pattern[c].size() - length[c]] ^ steady[c])) begin
            fail($sformatf("chain %0d gives %b at shift %0d of the pattern", c, scan_out[c], step));
          end
        end
      end
      for (int c = 0; c < Chains; c++) begin
        scan_in[c] = $urandom_range(1, 0);
        pattern[c].push_back(scan_in[c]);
      end
    end

    total = 0;
    foreach (length[c]) total += length[c];
    if (total != flops) begin
      fail($sformatf("chains hold %0d flops, the netlist has %0d scan flops", total, flops));
    end
    lengths = "";
    foreach (length[c]) lengths = {lengths, $sformatf(" %0d", length[c])};
    $display("PASS scan_shift: %0d chains of%s flops, %0d in all, shift a random pattern whole",
             Chains, lengths, total);
    $finish;
  end

endmodule
