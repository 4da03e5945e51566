// ============================================================================
// reset_init.sv : reset pipeline, fanout tree and bucket clear walk
// ============================================================================
module reset_init #(
  parameter int LEAVES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  output logic [LEAVES-1:0] reset,
  output logic              init_write,
  output logic [7:0]        init_address,
  output logic              running,
  output logic              ready_phase
);

  localparam int BRANCHES = 4;

  // --------------------------------------------------------------------------
  // Pin flops and fanout tree
  // --------------------------------------------------------------------------
  logic [1:0]          pin_stage;
  logic [BRANCHES-1:0] branch_reset;

  always_ff @(posedge clk) begin
    pin_stage    <= {pin_stage[0], ~rst_n};
    branch_reset <= {BRANCHES{pin_stage[1]}};
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      reset[leaf] <= branch_reset[leaf % BRANCHES];
    end
  end

  // --------------------------------------------------------------------------
  // Bucket clear walk
  // --------------------------------------------------------------------------
  logic init_done;

  logic init_clk;

  clock_gate u_init_gate (
    .clk         (clk),
    .enable      (reset[0] | ~init_done),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (reset[0]) begin
      init_done    <= 1'b0;
      init_address <= '0;
    end else begin
      init_address <= init_address + 1'b1;
      init_done    <= &init_address;
    end
  end

  assign init_write = ~init_done & ~reset[0];

  // --------------------------------------------------------------------------
  // Running flag
  // --------------------------------------------------------------------------
  // Every stage of the reset pipeline is looked at, so that a one-cycle
  // reset pulse keeps the ready flops low until the walk behind it ends.
  always_ff @(posedge clk) begin
    running <= rst_n & ~|pin_stage & ~branch_reset[0] & ~reset[0] & init_done;
  end

  // --------------------------------------------------------------------------
  // Ready phase
  // --------------------------------------------------------------------------
  // Both ready flops may rise only every other cycle, in the same cycles.
  always_ff @(posedge clk) begin
    if (reset[0]) begin
      ready_phase <= 1'b0;
    end else begin
      ready_phase <= ~ready_phase;
    end
  end

endmodule
