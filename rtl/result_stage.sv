// ============================================================================
// result_stage.sv : result queues and output register
// ============================================================================
module result_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic        running,
  input  logic        scan_en,

  input  logic        arrival_valid,
  input  logic [95:0] arrival_result,
  output logic        arrival_ready,

  input  logic        post_valid,
  input  logic [95:0] post_result,
  output logic        post_ready,

  output logic        res_valid,
  output logic [95:0] res_data,
  input  logic        res_ready
);

  localparam int ARRIVAL_DEPTH = 2;
  localparam int POST_DEPTH    = 4;

  logic        output_take;
  logic        arrival_pop;
  logic        post_pop;
  logic        arrival_head_valid;
  logic        post_head_valid;
  logic [95:0] arrival_head;
  logic [95:0] post_head;

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------
  result_queue #(
    .DEPTH (ARRIVAL_DEPTH)
  ) u_arrival_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (arrival_valid),
    .push_data  (arrival_result),
    .push_ready (arrival_ready),
    .pop        (arrival_pop),
    .head_valid (arrival_head_valid),
    .head_data  (arrival_head)
  );

  result_queue #(
    .DEPTH (POST_DEPTH)
  ) u_post_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (post_valid),
    .push_data  (post_result),
    .push_ready (post_ready),
    .pop        (post_pop),
    .head_valid (post_head_valid),
    .head_data  (post_head)
  );

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // Arrival results go first, so a post result never delays one.
  logic output_clk;
  logic output_load;

  assign output_take = ~res_valid | res_ready;
  assign arrival_pop = output_take & arrival_head_valid;
  assign post_pop    = output_take & ~arrival_head_valid & post_head_valid;
  assign output_load = arrival_pop | post_pop;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= arrival_head_valid ? arrival_head : post_head;
  end

  // The valid flop clears on the first edge that samples the reset pin low,
  // ahead of the reset tree.
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      res_valid <= 1'b0;
    end else if (output_take) begin
      res_valid <= output_load;
    end
  end

endmodule
