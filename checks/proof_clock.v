// ============================================================================
// proof_clock.v : clock of the proofs, one edge per step
// ============================================================================
module proof_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
