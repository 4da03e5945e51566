// ============================================================================
// write_register.sv : deferred write beside one macro
// ============================================================================
module write_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             write,
  input  logic [7:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  input  logic             read,
  input  logic [7:0]       read_address,
  input  logic             port_busy,

  output logic             pending,
  output logic [7:0]       pending_address,
  output logic [WIDTH-1:0] pending_data,
  output logic             bypass
);

  logic write_clk;
  logic commit;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    pending_address <= write_address;
    pending_data    <= write_data;
  end

  // The write goes to the macro in a cycle without a read.
  assign commit      = pending & ~read & ~port_busy;
  assign write_ready = ~pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= write | (pending & ~commit);
    end
  end

  // A read that meets the pending write to its own word must return the
  // pending data, because the write lost the port to that read.
  always_ff @(posedge clk) begin
    bypass <= read & pending & (read_address == pending_address);
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!write || write_ready)
        else $error("write register overrun");
    end
  end

endmodule
