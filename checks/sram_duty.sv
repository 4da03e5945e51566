// ============================================================================
// sram_duty.sv : enabled and clocked cycles of each SRAM
// ============================================================================
module sram_duty (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic bucket_enable,
  input logic bucket_clock_enable,
  input logic entry_enable,
  input logic entry_clock_enable
);

  longint cycles;
  longint bucket_enabled;
  longint bucket_clocked;
  longint entry_enabled;
  longint entry_clocked;

  initial begin
    cycles         = 0;
    bucket_enabled = 0;
    bucket_clocked = 0;
    entry_enabled  = 0;
    entry_clocked  = 0;
  end

  // Cycles out of reset, the bucket clear walk included
  always @(posedge clk) begin
    if (reset === 1'b0) begin
      cycles         += 1;
      bucket_enabled += (bucket_enable & ~scan_en) === 1'b1;
      bucket_clocked += (bucket_clock_enable | scan_en) === 1'b1;
      entry_enabled  += (entry_enable & ~scan_en) === 1'b1;
      entry_clocked  += (entry_clock_enable | scan_en) === 1'b1;
    end
  end

  final begin
    $display("DUTY %m %0d %0d %0d %0d %0d", cycles, bucket_enabled, bucket_clocked, entry_enabled, entry_clocked);
  end

endmodule

bind bank sram_duty u_sram_duty (
  .clk                 (clk),
  .reset               (reset),
  .scan_en             (scan_en),
  .bucket_enable       (bucket_enable),
  .bucket_clock_enable (bucket_clock_enable),
  .entry_enable        (entry_enable),
  .entry_clock_enable  (entry_clock_enable)
);
