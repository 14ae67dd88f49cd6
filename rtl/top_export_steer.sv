// Export beat steering
module top_export_steer
  import bin_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic          flush,
  input  logic          flush_next,
  input  logic          export_valid,
  output logic          export_ready,
  input  logic [1087:0] export_data,
  output logic [3:0]    slot_valid,
  input  logic [3:0]    slot_ready,
  output logic [1087:0] slot_data,
  output logic [31:0]   header_count
);

  logic closed;
  logic lanes_ready;
  logic accept;
  logic accepted;
  logic count_reset;

  // Close the port for the whole flush, and from the first cycle after the core reset rises.
  always_ff @(posedge core_clk) begin
    closed <= flush_next | flush;
  end

  // Register the lanes' readiness beside the port, a cycle late
  // The four slot_ready pins lie 300 um apart, too far to reach the lanes' slot_valid again in the
  // same cycle. A lane still takes a slot in the cycle after its slot_ready falls.
  always_ff @(posedge core_clk) begin
    lanes_ready <= &slot_ready;
  end

  assign export_ready = lanes_ready & ~closed;
  assign accept = export_valid & export_ready;
  assign slot_valid = {LANES{accept}};
  assign slot_data = export_data;

  // Reset the counts from a local copy of the core reset, a cycle late, which is safe because
  // the port stays closed for many cycles after the reset ends
  always_ff @(posedge core_clk) begin
    accepted <= accept;
    count_reset <= core_reset;
  end

  // Count batch headers per lane, one cycle behind the beat. The headers are registered where
  // they enter, above their lanes, so no path runs from the north pins down to the counters.
  // The counts are read only as a flush ends, when no beat has been taken for cycles.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_count
    logic [HEADER_BITS-1:0] header;
    logic is_batch;

    assign header = export_data[SLOT_BITS*lane +: HEADER_BITS];

    always_ff @(posedge core_clk) begin
      is_batch <= header[HDR_VALID] && header[HDR_TYPE_LSB +: 2] == PKT_BATCH;
    end

    always_ff @(posedge core_clk) begin
      if (count_reset) begin
        header_count[8*lane +: 8] <= '0;
      end else if (accepted && is_batch) begin
        header_count[8*lane +: 8] <= header_count[8*lane +: 8] + 8'd1;
      end
    end
  end

endmodule
