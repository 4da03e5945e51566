// ============================================================================
// fakeram7_256x32.v : simulation model of the bucket table macro
// ============================================================================
// A write replaces the word. The output is unknown after a write or an idle
// cycle, so that logic which samples it then is caught in simulation.
// +parity_flip_bucket=B inverts bit 0 of every word read from address B, to
// give the design a parity error to find.
module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] mem [0:255];
  reg [7:0]  flip_bucket;
  reg        flip_enable;

  initial begin
    flip_enable = $value$plusargs("parity_flip_bucket=%d", flip_bucket);
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= {32{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in] ^ {31'd0, flip_enable && addr_in == flip_bucket};
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
