// Export beat steering
module top_export_steer
  import bin_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic          flush,
  input  logic          export_valid,
  output logic          export_ready,
  input  logic [1087:0] export_data,
  output logic [3:0]    slot_valid,
  input  logic [3:0]    slot_ready,
  output logic [1087:0] slot_data,
  output logic [31:0]   header_count
);

  logic flush_q;
  logic accept;

  // Hold the beat off for the whole flush. The flop is loaded from core_reset too, and the
  // incoming flush register also closes the port directly, so that the reset bounds of the
  // interface hold without a further cycle.
  always_ff @(posedge core_clk) begin
    flush_q <= core_reset | flush;
  end

  assign export_ready = (&slot_ready) & ~flush_q & ~flush;
  assign accept = export_valid & export_ready;
  assign slot_valid = {LANES{accept}};
  assign slot_data = export_data;

  // Count batch headers per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_count
    logic [HEADER_BITS-1:0] header;
    logic is_batch;

    assign header = export_data[SLOT_BITS*lane +: HEADER_BITS];
    assign is_batch = header[HDR_VALID] && header[HDR_TYPE_LSB +: 2] == PKT_BATCH;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        header_count[8*lane +: 8] <= '0;
      end else if (accept && is_batch) begin
        header_count[8*lane +: 8] <= header_count[8*lane +: 8] + 8'd1;
      end
    end
  end

endmodule
