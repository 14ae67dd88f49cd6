// Unknown control outputs after reset
`timescale 1ns/1ps

module xcheck_tb;

  // Interface bounds: export_ready by the 3rd core edge after the 4th raster edge of a
  // reset, refetch_valid by the 4th raster edge. The lanes get their reset through the
  // top's synchronizer and one more flop of their own, hence the later start.
  localparam int RASTER_EDGES = 4;
  localparam int CORE_EDGES = 3;
  localparam int LANE_EDGES = 4;
  localparam int MIN_CORE_CYCLES = 2000;
  localparam int MIN_BEATS = 100;
  localparam int MIN_WORDS = 100;

  caribou_bin_tb bench ();

  int raster_in_reset;
  int core_after;
  bit raster_armed;
  bit core_armed;
  bit lanes_armed;
  bit failed;
  longint core_checked;
  longint raster_checked;
  longint beats;
  longint words;

  // Arm after the first reset of both sides has acted
  always @(posedge bench.raster_clk) begin
    if (!bench.raster_rst_n && !bench.core_rst_n && raster_in_reset < RASTER_EDGES) begin
      raster_in_reset++;
      if (raster_in_reset == RASTER_EDGES) raster_armed = 1;
    end
    if (bench.refetch_valid === 1'b1 && bench.refetch_ready === 1'b1) words++;
  end

  always @(posedge bench.core_clk) begin
    if (raster_armed && !lanes_armed) begin
      core_after++;
      if (core_after == CORE_EDGES) core_armed = 1;
      if (core_after == CORE_EDGES + LANE_EDGES) begin
        lanes_armed = 1;
        $display("[%0t] checking from here on: both resets have acted", $realtime);
      end
    end
    if (bench.export_valid === 1'b1 && bench.export_ready === 1'b1) beats++;
  end

  task automatic unknown(string name, string clock, longint cycle);
    if (failed) return;
    failed = 1;
    $display("[%0t] XCHECK FAIL: %s is unknown in %s cycle %0d after reset", $realtime, name, clock, cycle);
    $fatal(1, "%s unknown", name);
  endtask

  // Judge mid-cycle, away from the edges that change the outputs
  always @(negedge bench.core_clk) begin
    if (core_armed) begin
      core_checked++;
      if ($isunknown(bench.export_ready)) unknown("export_ready", "core", core_checked);
    end
    if (lanes_armed) begin
      if ($isunknown(bench.dut.u_lane0.slot_ready)) unknown("u_lane0.slot_ready", "core", core_checked);
      if ($isunknown(bench.dut.u_lane1.slot_ready)) unknown("u_lane1.slot_ready", "core", core_checked);
      if ($isunknown(bench.dut.u_lane2.slot_ready)) unknown("u_lane2.slot_ready", "core", core_checked);
      if ($isunknown(bench.dut.u_lane3.slot_ready)) unknown("u_lane3.slot_ready", "core", core_checked);
      if ($isunknown(bench.dut.u_lane0.prim_valid)) unknown("u_lane0.prim_valid", "core", core_checked);
      if ($isunknown(bench.dut.u_lane1.prim_valid)) unknown("u_lane1.prim_valid", "core", core_checked);
      if ($isunknown(bench.dut.u_lane2.prim_valid)) unknown("u_lane2.prim_valid", "core", core_checked);
      if ($isunknown(bench.dut.u_lane3.prim_valid)) unknown("u_lane3.prim_valid", "core", core_checked);
    end
    if (core_checked > 0 && core_checked % 1000 == 0)
      $display("[%0t] %0d core cycles checked, %0d beats taken, %0d refetch words", $realtime,
               core_checked, beats, words);
  end

  always @(negedge bench.raster_clk) begin
    if (raster_armed) begin
      raster_checked++;
      if ($isunknown(bench.refetch_valid)) unknown("refetch_valid", "raster", raster_checked);
    end
  end

  // Count what was checked; too little traffic fails too
  final begin
    if (!failed) begin
      $display("checked %0d core and %0d raster cycles, %0d beats taken, %0d refetch words",
               core_checked, raster_checked, beats, words);
      if (core_checked < MIN_CORE_CYCLES || beats < MIN_BEATS || words < MIN_WORDS)
        $display("XCHECK FAIL: too short a run, at least %0d core cycles, %0d beats and %0d words wanted",
                 MIN_CORE_CYCLES, MIN_BEATS, MIN_WORDS);
      else
        $display("XCHECK PASS");
    end
  end

endmodule
