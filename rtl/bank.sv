// ============================================================================
// bank.sv : bucket table, entry store and their write registers
// ============================================================================
module bank
  import tag_matcher_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Bucket clear walk
  input  logic                 init_write,
  input  logic [7:0]           init_address,

  // Bucket table
  input  logic                 bucket_planned,
  input  logic                 bucket_read,
  input  logic [7:0]           bucket_read_address,
  output logic [31:0]          bucket_read_data,
  input  logic                 bucket_write,
  input  logic [7:0]           bucket_write_address,
  input  logic [31:0]          bucket_write_data,
  output logic                 bucket_write_ready,

  // Entry store
  input  logic                 entry_planned,
  input  logic                 entry_read,
  input  logic [7:0]           entry_read_address,
  output logic [127:0]         entry_read_data,
  input  logic                 entry_write,
  input  logic [7:0]           entry_write_address,
  input  logic [127:0]         entry_write_data,
  output logic                 entry_write_ready,

  // Key compare on the word read
  input  logic [KEY_WIDTH-1:0] compare_key,
  output logic                 entry_key_equal
);

  // --------------------------------------------------------------------------
  // Bucket table
  // --------------------------------------------------------------------------
  logic        bucket_pending;
  logic [7:0]  bucket_pending_address;
  logic [31:0] bucket_pending_data;
  logic        bucket_bypass;

  write_register #(
    .WIDTH (32)
  ) u_bucket_write (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .write           (bucket_write),
    .write_address   (bucket_write_address),
    .write_data      (bucket_write_data),
    .write_ready     (bucket_write_ready),
    .read            (bucket_read),
    .read_address    (bucket_read_address),
    .port_busy       (init_write),
    .pending         (bucket_pending),
    .pending_address (bucket_pending_address),
    .pending_data    (bucket_pending_data),
    .bypass          (bucket_bypass)
  );

  logic        bucket_clock_enable;
  logic        bucket_enable;
  logic        bucket_write_enable;
  logic [7:0]  bucket_address;
  logic [31:0] bucket_macro_data;
  logic [31:0] bucket_macro_out;

  // The clock enable is decided from flops, ahead of the arbitration
  assign bucket_clock_enable = init_write | bucket_pending | bucket_planned;
  assign bucket_enable       = init_write | bucket_read | bucket_pending;
  assign bucket_write_enable = init_write | ~bucket_read;
  assign bucket_address      = init_write ? init_address : bucket_read ? bucket_read_address : bucket_pending_address;
  assign bucket_macro_data   = init_write ? '0 : bucket_pending_data;

  bucket_ram u_bucket_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bucket_clock_enable),
    .enable       (bucket_enable),
    .write        (bucket_write_enable),
    .address      (bucket_address),
    .write_data   (bucket_macro_data),
    .read_data    (bucket_macro_out)
  );

  assign bucket_read_data = bucket_bypass ? bucket_pending_data : bucket_macro_out;

  // --------------------------------------------------------------------------
  // Entry store
  // --------------------------------------------------------------------------
  logic         entry_pending;
  logic [7:0]   entry_pending_address;
  logic [127:0] entry_pending_data;
  logic         entry_bypass;

  write_register #(
    .WIDTH (128)
  ) u_entry_write (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .write           (entry_write),
    .write_address   (entry_write_address),
    .write_data      (entry_write_data),
    .write_ready     (entry_write_ready),
    .read            (entry_read),
    .read_address    (entry_read_address),
    .port_busy       (1'b0),
    .pending         (entry_pending),
    .pending_address (entry_pending_address),
    .pending_data    (entry_pending_data),
    .bypass          (entry_bypass)
  );

  logic         entry_clock_enable;
  logic         entry_enable;
  logic [7:0]   entry_address;
  logic [127:0] entry_macro_out;

  assign entry_clock_enable = entry_pending | entry_planned;
  assign entry_enable       = entry_read | entry_pending;
  assign entry_address      = entry_read ? entry_read_address : entry_pending_address;

  entry_ram u_entry_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (entry_clock_enable),
    .enable       (entry_enable),
    .write        (~entry_read),
    .address      (entry_address),
    .write_data   (entry_pending_data),
    .read_data    (entry_macro_out)
  );

  assign entry_read_data = entry_bypass ? entry_pending_data : entry_macro_out;

  // --------------------------------------------------------------------------
  // Key compare
  // --------------------------------------------------------------------------
  // The stored and the pending words are compared side by side, so that the
  // bypass selects one bit and stays off the compare path.
  assign entry_key_equal = entry_bypass ? (entry_pending_data[KEY_WIDTH-1:0] == compare_key)
                                        : (entry_macro_out[KEY_WIDTH-1:0] == compare_key);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // A chip enable without its clock enable would lose the access
  always_ff @(posedge clk) begin
    if (!reset && !scan_en) begin
      assert (!bucket_enable || bucket_clock_enable)
        else $error("bucket table enabled with its clock gated off");
      assert (!entry_enable || entry_clock_enable)
        else $error("entry store enabled with its clock gated off");
    end
  end

endmodule
