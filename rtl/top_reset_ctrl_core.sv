// Core-side reset and flush control
module top_reset_ctrl_core (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        raster_in_reset,
  input  logic [31:0] header_count,
  output logic        core_reset,
  output logic        raster_busy,
  output logic        flush,
  output logic        flush_next,
  output logic        flush_ack,
  output logic [31:0] keep_count,
  output logic [39:0] first_batch
);

  logic core_clear;
  logic leave_flush;

  bin_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_reset)
  );

  bin_sync u_raster_busy_sync (
    .clk (core_clk),
    .d   (raster_in_reset),
    .q   (raster_busy)
  );

  // Acknowledge once the raster side is seen in reset, as the FIFOs clear their core-side pointers
  assign core_clear = flush && raster_busy;
  assign leave_flush = flush && !core_reset && !raster_busy && flush_ack;

  // Hold the flush until the acknowledge has been given and the raster side is out of reset.
  // Units far from here keep copies of the flush in their own flops, loaded from flush_next,
  // so the flush reaches their logic from a local register.
  assign flush_next = core_reset || raster_busy || (flush && !flush_ack);

  always_ff @(posedge core_clk) begin
    flush <= flush_next;
  end

  always_ff @(posedge core_clk) begin
    if (leave_flush) begin
      flush_ack <= 1'b0;
    end else if (core_clear) begin
      flush_ack <= 1'b1;
    end
  end

  // Snapshot the batch counts as the flush ends
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      keep_count <= '0;
    end else if (leave_flush) begin
      keep_count <= header_count;
    end
  end

  // Number each lane's first kept batch
  for (genvar lane = 0; lane < 4; lane++) begin : g_first
    assign first_batch[10*lane +: 10] = {keep_count[8*lane +: 8], 2'(lane)};
  end

endmodule
