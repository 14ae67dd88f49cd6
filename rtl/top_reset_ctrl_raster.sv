// Raster-side reset control
module top_reset_ctrl_raster (
  input  logic raster_clk,
  input  logic raster_rst_n,
  input  logic core_rst_n,
  input  logic flush_ack,
  output logic raster_in_reset,
  output logic in_reset_next,
  output logic flush_ack_raster
);

  logic raster_reset;
  logic core_reset_raster;
  logic raster_request;

  bin_reset_sync u_raster_reset_sync (
    .clk   (raster_clk),
    .rst_n (raster_rst_n),
    .rst   (raster_reset)
  );

  // Sample the core reset pin itself, not the core's internal reset
  bin_reset_sync u_core_reset_sync (
    .clk   (raster_clk),
    .rst_n (core_rst_n),
    .rst   (core_reset_raster)
  );

  bin_sync u_flush_ack_sync (
    .clk (raster_clk),
    .d   (flush_ack),
    .q   (flush_ack_raster)
  );

  assign raster_request = raster_reset || core_reset_raster;

  // Each drain unit loads its own copy of the reset from in_reset_next, in step with this one
  assign in_reset_next = raster_request || (raster_in_reset && !flush_ack_raster);

  always_ff @(posedge raster_clk) begin
    raster_in_reset <= in_reset_next;
  end

endmodule
