// ============================================================================
// bucket_ram.sv : 256x32 bucket table macro wrapper
// ============================================================================
module bucket_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Chip enable is forced low during scan shift so that shifting never
  // writes or reads the array.
  logic macro_enable;

  assign macro_enable = enable & ~scan_en;

  // Clock gate
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
