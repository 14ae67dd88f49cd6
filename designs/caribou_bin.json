{
  "top": "caribou_bin",
  "files": [
    "rtl/bin_pkg.sv",
    "rtl/bin_sync.sv",
    "rtl/bin_scan_stage.sv",
    "rtl/bin_reset_sync.sv",
    "rtl/bin_clock_gate.sv",
    "rtl/bin_sram.sv",
    "rtl/lane_assembler.sv",
    "rtl/lane_index_buffer.sv",
    "rtl/lane_position_store.sv",
    "rtl/lane_prim_output.sv",
    "rtl/lane_slot_input.sv",
    "rtl/lane_transform.sv",
    "rtl/lane_triangle_setup.sv",
    "rtl/bin_lane.sv",
    "rtl/top_appender.sv",
    "rtl/top_async_fifo.sv",
    "rtl/top_bin_writer.sv",
    "rtl/top_drain.sv",
    "rtl/top_drain_fetch.sv",
    "rtl/top_drain_fifo.sv",
    "rtl/top_drain_order.sv",
    "rtl/top_drain_output.sv",
    "rtl/top_drain_unpack.sv",
    "rtl/top_export_steer.sv",
    "rtl/top_gated_register.sv",
    "rtl/top_gray_counter.sv",
    "rtl/top_group_list.sv",
    "rtl/top_lane_request.sv",
    "rtl/top_queue_bank.sv",
    "rtl/top_reset_ctrl_core.sv",
    "rtl/top_reset_ctrl_raster.sv",
    "rtl/caribou_bin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "raster_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "raster_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caribou_bin_tb",
    "files": [
      "tb/caribou_bin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=topologies",
      "+test=values",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_sweep",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=deadlock_indexed",
      "+test=deadlock_strip",
      "+test=review_a",
      "+test=review_b",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/caribou_model.py",
  "macros": [
    "fakeregfile_128x64",
    "bin_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/caribou_bin.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_strip_tri_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
