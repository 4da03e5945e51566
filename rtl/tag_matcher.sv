// ============================================================================
// tag_matcher.sv : MPI message tag matcher top level
// ============================================================================
module tag_matcher (
  // Clock, reset and scan
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Arrival interface, west edge
  input  logic         arr_valid,
  input  logic [127:0] arr_data,
  output logic         arr_ready,

  // Post interface, north edge
  input  logic         post_valid,
  input  logic [127:0] post_data,
  output logic         post_ready,

  // Result interface, east edge
  output logic         res_valid,
  output logic [95:0]  res_data,
  input  logic         res_ready
);

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
