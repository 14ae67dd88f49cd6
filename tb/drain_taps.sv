// Drain taps for the return checks

module drain_taps (
  output wire         bound,
  output wire [19:0]  returned_gray,
  output wire         in_reset,
  output wire         flush_ack,
  output wire         capture,
  output wire [135:0] captured_slot0,
  output wire [135:0] captured_slot1,
  output wire         record_taken,
  output wire [9:0]   record_batch
);
  import bin_pkg::*;

  // Put a captured table word in refetch form, vertex numbers added up
  function automatic logic [RSLOT_BITS-1:0] refetch_form(
      input logic valid, input logic front, input logic [5:0] bin, input logic [31:0] minz,
      input logic [31:0] base, input logic [7:0] index0, input logic [7:0] index1,
      input logic [7:0] index2);
    logic [RSLOT_BITS-1:0] bits;
    bits = '0;
    if (!valid) return bits;
    bits[RSLOT_VALID] = 1'b1;
    bits[RSLOT_FRONT] = front;
    bits[RSLOT_BIN_LSB +: 6] = bin;
    bits[RSLOT_MINZ_LSB +: 32] = minz;
    bits[RSLOT_V0_LSB +: 32] = base + 32'(index0);
    bits[RSLOT_V1_LSB +: 32] = base + 32'(index1);
    bits[RSLOT_V2_LSB +: 32] = base + 32'(index2);
    return bits;
  endfunction

  assign bound = 1'b1;

  // Returned counts, with the reset copy and flush acknowledge that their register sees.
  // The top's raster_in_reset is loaded from the same term, but after a random start the
  // two flops can differ for the first cycle.
  assign returned_gray = dut.u_drain.u_output.returned_groups_gray;
  assign in_reset = dut.u_drain.u_output.drain_reset;
  assign flush_ack = dut.u_drain.u_output.flush_ack_raster;

  // Table words as the drain captures them
  assign capture = dut.u_drain.u_output.capture;
  assign captured_slot0 = refetch_form(
      dut.u_drain.u_output.captured.slot0.valid, dut.u_drain.u_output.captured.slot0.front,
      dut.u_drain.u_output.captured.slot0.bin, dut.u_drain.u_output.captured.slot0.minz,
      dut.u_drain.u_output.captured.slot0.base, dut.u_drain.u_output.captured.slot0.index0,
      dut.u_drain.u_output.captured.slot0.index1, dut.u_drain.u_output.captured.slot0.index2);
  assign captured_slot1 = refetch_form(
      dut.u_drain.u_output.captured.slot1.valid, dut.u_drain.u_output.captured.slot1.front,
      dut.u_drain.u_output.captured.slot1.bin, dut.u_drain.u_output.captured.slot1.minz,
      dut.u_drain.u_output.captured.slot1.base, dut.u_drain.u_output.captured.slot1.index0,
      dut.u_drain.u_output.captured.slot1.index1, dut.u_drain.u_output.captured.slot1.index2);

  // Group records as the drain's holder takes them
  assign record_taken = dut.u_drain.u_order.load;
  assign record_batch = dut.u_drain.u_order.batch;
endmodule

bind caribou_bin_tb drain_taps u_drain_taps (
  .bound          (drain_taps_bound),
  .returned_gray  (drain_returned_gray),
  .in_reset       (drain_in_reset),
  .flush_ack      (drain_flush_ack),
  .capture        (drain_capture),
  .captured_slot0 (drain_captured_slot0),
  .captured_slot1 (drain_captured_slot1),
  .record_taken   (drain_record_taken),
  .record_batch   (drain_record_batch)
);
