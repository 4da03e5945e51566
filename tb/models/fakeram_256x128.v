// ============================================================================
// fakeram_256x128.v : simulation model of the entry store macro
// ============================================================================
// A write replaces the word. The output is unknown after a write or an idle
// cycle, so that logic which samples it then is caught in simulation.
// +parity_flip_handle=H inverts bit 0 of every word read whose handle field
// (bits 118:107) equals H, to give the design a parity error to find.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];
  reg [11:0]  flip_handle;
  reg         flip_enable;

  initial begin
    flip_enable = $value$plusargs("parity_flip_handle=%d", flip_handle);
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= {128{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in] ^ {127'd0, flip_enable && mem[addr_in][118:107] == flip_handle};
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
