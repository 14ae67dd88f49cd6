// Lane taps for the drain probe

module lane_taps (
  output wire       bound,
  output wire [3:0] prim_valid,
  output wire [3:0] prim_ready,
  output wire [3:0] prim_has,
  output wire [3:0] prim_last
);
  assign bound = 1'b1;
  assign prim_valid = {dut.u_lane3.prim_valid, dut.u_lane2.prim_valid,
                       dut.u_lane1.prim_valid, dut.u_lane0.prim_valid};
  assign prim_ready = {dut.u_lane3.prim_ready, dut.u_lane2.prim_ready,
                       dut.u_lane1.prim_ready, dut.u_lane0.prim_ready};
  assign prim_has = {dut.u_lane3.prim_data[0], dut.u_lane2.prim_data[0],
                     dut.u_lane1.prim_data[0], dut.u_lane0.prim_data[0]};
  assign prim_last = {dut.u_lane3.prim_data[1], dut.u_lane2.prim_data[1],
                      dut.u_lane1.prim_data[1], dut.u_lane0.prim_data[1]};
endmodule

bind caribou_bin_tb lane_taps u_lane_taps (
  .bound      (lane_taps_bound),
  .prim_valid (lane_prim_valid),
  .prim_ready (lane_prim_ready),
  .prim_has   (lane_prim_has),
  .prim_last  (lane_prim_last)
);
