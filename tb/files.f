rtl/bin_pkg.sv
rtl/bin_sync.sv
rtl/bin_scan_stage.sv
rtl/bin_reset_sync.sv
rtl/bin_clock_gate.sv
rtl/bin_sram.sv
rtl/lane_assembler.sv
rtl/lane_index_buffer.sv
rtl/lane_position_store.sv
rtl/lane_prim_output.sv
rtl/lane_slot_input.sv
rtl/lane_transform.sv
rtl/lane_triangle_setup.sv
rtl/bin_lane.sv
rtl/top_appender.sv
rtl/top_async_fifo.sv
rtl/top_bin_writer.sv
rtl/top_drain.sv
rtl/top_drain_fetch.sv
rtl/top_drain_fifo.sv
rtl/top_drain_order.sv
rtl/top_drain_output.sv
rtl/top_drain_unpack.sv
rtl/top_export_steer.sv
rtl/top_gated_register.sv
rtl/top_gray_counter.sv
rtl/top_group_list.sv
rtl/top_lane_request.sv
rtl/top_queue_bank.sv
rtl/top_reset_ctrl_core.sv
rtl/top_reset_ctrl_raster.sv
rtl/caribou_bin.sv
tb/caribou_bin_tb.sv
