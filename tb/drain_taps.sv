// Drain taps for the return checks

module drain_taps (
  output wire         bound,
  output wire [19:0]  returned_gray,
  output wire         in_reset,
  output wire         flush_ack
);
  assign bound = 1'b1;

  // Returned counts, with the reset copy and flush acknowledge that their register sees.
  // The top's raster_in_reset is loaded from the same term, but after a random start the
  // two flops can differ for the first cycle.
  assign returned_gray = dut.u_drain.u_output.returned_groups_gray;
  assign in_reset = dut.u_drain.u_output.drain_reset;
  assign flush_ack = dut.u_drain.u_output.flush_ack_raster;
endmodule

bind caribou_bin_tb drain_taps u_drain_taps (
  .bound          (drain_taps_bound),
  .returned_gray  (drain_returned_gray),
  .in_reset       (drain_in_reset),
  .flush_ack      (drain_flush_ack)
);
