// ==============================================================================
// reset_state_tb.sv : control outputs known from reset on, four states
// ==============================================================================
`timescale 1ns / 1ps

module reset_state_tb;

  localparam int ResetCycles = 16;
  localparam int AfterCycles = 2000;

  logic         clk = 1'b0;
  logic         rst_n;
  wire  [7:0]   scan_out;
  wire          arr_ready;
  wire          post_ready;
  wire          res_valid;
  wire  [95:0]  res_data;

  // Data and scan inputs stay unknown, so no control output may depend on
  // them while the valids are low.
  tag_matcher dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (8'bx),
    .scan_out   (scan_out),
    .arr_valid  (1'b0),
    .arr_data   (128'bx),
    .arr_ready  (arr_ready),
    .post_valid (1'b0),
    .post_data  (128'bx),
    .post_ready (post_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b1)
  );

  always #0.5 clk = ~clk;

  task automatic fail(string message);
    $display("FAIL reset_state: %s", message);
    $fatal(1);
  endtask

  // From the first edge that samples rst_n low, the three outputs are read
  // at every falling edge, through reset and for AfterCycles beyond it.
  initial begin
    int ready_cycle;

    rst_n = 1'b0;
    ready_cycle = -1;
    for (int cycle = 0; cycle < ResetCycles + AfterCycles; cycle++) begin
      @(negedge clk);
      if ($isunknown({arr_ready, post_ready, res_valid})) begin
        fail($sformatf("arr_ready %b, post_ready %b, res_valid %b at cycle %0d (%s)",
                       arr_ready, post_ready, res_valid, cycle,
                       cycle < ResetCycles ? "in reset" : "after reset"));
      end
      if (ready_cycle < 0 && cycle >= ResetCycles && arr_ready && post_ready) begin
        ready_cycle = cycle - ResetCycles;
      end
      if (cycle == ResetCycles - 1) rst_n = 1'b1;
    end
    if (ready_cycle < 0) begin
      $display("PASS reset_state: outputs known for %0d cycles of reset and %0d after; ready stayed low",
               ResetCycles, AfterCycles);
    end else begin
      $display("PASS reset_state: outputs known for %0d cycles of reset and %0d after; ready rose %0d cycles after release",
               ResetCycles, AfterCycles, ready_cycle);
    end
    $finish;
  end

endmodule
