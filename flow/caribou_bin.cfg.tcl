# Top layout settings

# floorplan
set floorplan(aspect) 0.6
set floorplan(core_margin) 1.08
set floorplan(width_step) 0.432
set floorplan(site) asap7sc7p5t
set floorplan(tap_cell) TAPCELL_ASAP7_75t_R
set floorplan(tap_distance) 25
# Keep rows 2 um from every macro, which leaves the SRAM pins' escapes room at the channel edges
set floorplan(macro_halo) 2.0
set floorplan(strip_utilization) 0.70

# lanes in a row along the north edge
set blocks {bin_lane}
set lanes(count) 4
set lanes(slot_bits) 272
set lanes(channel) 10.0
# Wider margins beside the lanes buy a taller strip at the same 5:3, for a band of logic over the
# SRAM row deep enough to hold the bin writer as one compact block.
set lanes(side_margin) 22.0
# A band of four rows above the lanes, past the 2 um keep-out, holds the buffers of the export
# inputs next to their pins. The side margins grow with it, so that at 5:3 the strip under the
# lanes keeps its height of 78.03 um.
set lanes(north_gap) 3.24

# SRAM row in the south strip, in facing pairs
set sram(cells) *u_macro*
set sram(middle) *queue*
# The row stands on the strip's south edge, leaving one band of logic between it and the lanes
set sram(row_edge) south
set sram(pair_channel) 4.6
# Stand the pairs back to back 1.976 um apart, not 2.0, which puts the pins of the unmirrored SRAMs
# 12 nm off the M5 tracks as it does the mirrored ones. Centred under a track, their rclk pins were
# reached by a via from above whose patch broke spacing to the supply stripe beside them.
set sram(back_gap) 1.976
set sram(strap_layer) M5

# pins
set pins(north) {export_*}
# export_valid and export_ready sit above lane 2, halfway between the slot_valid pins of lanes 0
# and 3 (108 and 411 um), so that the farthest lane is 152 um from the handshake, not 193
set pins(north_span) {0.582 0.594}
set pins(south) {refetch_*}
set pins(south_span) {0.3 0.7}
set pins(west) {core_clk raster_clk core_rst_n raster_rst_n scan_*}
set pins(west_span) {0.0 0.35}
set pins(hor_layer) M4
set pins(ver_layer) M5
set pins(length) 0.5

# routing
set routing(signal) M2-M7
set routing(clock) M4-M7
set routing(reserve_layer) M7
set routing(reserve_every) 3
set routing(reserve_first) 2

# grid
set grid(pin_layer) M9
set grid(rail_width) 0.018
# M8 and M9 carry power alone, so their pairs repeat every 5.4 um, the closest that the long-wire
# spacing rule allows at 1.6 um width.
set grid(straps) {
  {M5 0.12 0.192 4.32 1.5}
  {M6 0.288 0.096 10.8 2.0}
  {M7 0.032 0.032 5.76 0.0}
  {M8 1.6 1.0 5.4 1.0}
  {M9 1.6 1.0 5.4 1.0}
}
set grid(connects) {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 {0.078 0.078}}
  {M7 M8 {0.08 0.08}}
  {M8 M9 {0.114 0.114}}
}
# Each SRAM draws about 10 mW through M4 pins every 0.768 um. A single 0.12 um M5 pair over its
# middle, reaching M6 every 10.8 um and M8 through two single-track M7 straps, left 45 mV on VDD
# and 127 mV on VSS at the SRAMs at sign-off. Each SRAM now gets a wide M5 pair, M6 pairs every
# 4.32 um, and M7 pairs on every other reserved triple, joined from M4 up to M8. M6 pairs every
# 2.16 um left the router stuck at the pin edges of the middle queue SRAMs.
set grid(sram_strap) {M5 0.312 0.192}
set grid(sram_straps) {
  {M6 0.288 0.096 4.32 0.5}
  {M7 0.032 0.032 0.384 0.0}
}
set grid(sram_connects) {
  {M4 M5}
  {M5 M6}
  {M6 M7 {0.078 0.078}}
  {M7 M8 {0.08 0.08}}
}
# The SRAM grids stop at the SRAMs' pin and back edges, 0.5 um below them and 0.7 um above.
# With 0.5 um on every side their M6 pairs reached into the pin channels, and the router left 23
# shorts on M6 at the pin edges of one facing pair. With none, the M7 straps of the core's grid
# and the SRAMs' grids ended at the SRAMs' top edge together and broke the end-of-line rules.
# With 0.5 um above, the core's M7 straps began 44 nm inside the M8 strap that runs along the
# row's top edge, with a one-cut via at their very end: sign-off found 175 of them short of the
# via's end enclosure on M7 (V7.M7.EN.1). At 0.7 um the straps begin in the gap between M8 straps,
# and their first via is the M6 one, which has its full enclosure.
set grid(sram_halo) {0.0 0.5 0.0 0.7}
# Pieces of M8 and M9 straps that the core's edge cuts narrower than a strap are dropped
set grid(sliver_layers) {M8 M9}
# The lanes' grids begin their M7 straps 1 nm inside the VSS strap of M8 along the lanes' south
# edges, with the first cut of the via to M8 at the strap's end: sign-off found 132 markers of the
# V7 end enclosure by M7 (11 nm) there. A strap end that encloses a cut by less is drawn out
# 40 nm past the cut (1,898 ends in the layout of commit 960f482, all at those edges).
set grid(enclose_ends) {{M7 0.011 0.04}}
# The lanes' pins stand on their north and south edges, so no M6 pair may cross those edges
set grid(clear_block_edges) {M6}
# Each lane draws about 105 mW through its M5 pins. The core's grid alone, with single-track M7
# straps every 5.76 um and M6 pairs every 10.8 um, fed them with a drop of 12% on VDD and 20% on
# VSS at sign-off. Over each lane the grid adds M6 pairs on the lane's own M5 pitch, inside the
# span of its supply pins and so clear of its pin edges, and M7 straps on both free tracks of every
# reserved triple, joined down to M5 and up to M8. Sign-off draws a lane's current from its M5
# pins at the lane's middle row, and with M6 pairs every 2.16 um (the lane's own M5 pitch) the
# 1.1 um of 0.12 um pin between that row and the nearest M6 via carried about 7 of the 11 mV that it
# read at the lanes. M6 pairs every 1.08 um halve that length, and the top routes almost nothing
# over the lanes (122 um of M6 in the layout of commit 8e8af2d).
set grid(block_straps) {
  {M6 0.288 0.096 1.08 0.6}
  {M7 0.032 0.032 0.192 0.0}
}
set grid(block_connects) {
  {M5 M6}
  {M6 M7 {0.078 0.078}}
  {M7 M8 {0.08 0.08}}
}

# placement regions
# Each entry names a unit, its boxes as shares of the core's width and height, and the registers
# that belong to it; the first entry that names a register takes it, and a unit marked registers
# fences its registers alone. The bin writer's request registers, arbiters, write pointers and
# full flags form a one-cycle loop, so they stand together at the east end of the strip, with
# the read pointers that come back from the drain. The drain stands over the bin queues and the
# refetch pins, with the read sides of the record FIFOs. Each appender takes the top of the band
# under its lane's primitive pins, with the lane's reset flop, and each lane's header flop the
# rows beside the lane's first export pins. The export handshake stands in the row band above
# lane 2, under export_valid and export_ready, and the reset control and header counts stand in
# the strip, so the flush and reset copies are reached from the middle. Units without boxes only
# keep their cells out of the others.
set regions {
  {queue_ports {} {u_bin_writer.gen_bank*.u_bank.port_*}}
  {links {} {u_bin_writer.gen_lane*.u_request.link_* u_bin_writer.gen_lane*.u_request.op_taken*
             u_bin_writer.gen_lane*.u_request.close_done*}}
  {bin_writer {{0.862 1.0 0.0 0.2973}}
    {u_bin_writer.gen_lane*.u_request.* u_bin_writer.gen_bank*.u_bank.* u_bin_writer.hold*
     u_bin_writer.return_* u_return_fifo.read_* u_return_fifo.u_read_pointer.*
     u_return_fifo.u_write_sync.* u_return_fifo.g_entry* u_return_fifo.select_oldest*}}
  {drain {{0.33 0.675 0.1359 0.2470}}
    {u_drain.* g_record*.u_record_fifo.read_* g_record*.u_record_fifo.u_read_pointer.*
     g_record*.u_record_fifo.u_write_sync.* u_return_fifo.u_write_pointer.*
     u_return_fifo.u_read_sync.*}}
  {header0 {{0.0 0.040 0.95 1.0}} {u_export_steer.gen_count?0?.is_batch*} registers}
  {header1 {{0.2594 0.2729 0.95 1.0}} {u_export_steer.gen_count?1?.is_batch*} registers}
  {handshake {{0.580 0.597 0.9959 1.0}} {u_export_steer.closed* u_export_steer.accepted* u_export_steer.lanes_ready*}
    registers}
  {header2 {{0.4918 0.5063 0.95 1.0}} {u_export_steer.gen_count?2?.is_batch*} registers}
  {control {{0.42 0.505 0.2470 0.2973}}
    {u_export_steer.count_reset* u_export_steer.header_count* u_reset_core.* u_reset_raster.*} registers}
  {header3 {{0.7251 0.7387 0.95 1.0}} {u_export_steer.gen_count?3?.is_batch*} registers}
  {appender0 {{0.043 0.182 0.2470 0.2973}} {u_bin_writer.gen_lane?0?.u_appender.* lane_rst_n?0?*}}
  {appender1 {{0.276 0.415 0.2470 0.2973}} {u_bin_writer.gen_lane?1?.u_appender.* lane_rst_n?1?*}}
  {appender2 {{0.511 0.650 0.2470 0.2973}} {u_bin_writer.gen_lane?2?.u_appender.* lane_rst_n?2?*}}
  {appender3 {{0.743 0.862 0.2470 0.2973}} {u_bin_writer.gen_lane?3?.u_appender.* lane_rst_n?3?*}}
  {record0 {} {g_record?0?.*}}
  {record1 {} {g_record?1?.*}}
  {record2 {} {g_record?2?.*}}
  {record3 {} {g_record?3?.*}}
  {return {} {u_return_fifo.*}}
  {steer {} {u_export_steer.*}}
}

# Lay the regions just before global placement
# The scan swap rebuilds every flop under its own name, which would drop it from a group made in
# the floorplan.
source [file join [file dirname [info script]] caribou_bin.floorplan.tcl]
trace add execution global_placement enter place_level_regions

# placement
set place(density) 0.70
# Every input and output gets a buffer of the top's own
set place(buffer_ports) 1
set place(port_buffer) BUFx3_ASAP7_75t_R
# Keep repair off the platform's weak cells and off the SLVT sequential cells that the kit update bans.
# BUFx2 is barred too: repair chains it every 25 um along the strip's long wires at about 2 ps/um.
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* BUFx2_ASAP7* DFFHQx4* SDFH*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# picture
set picture(width) 4000

# scan chains, numbered by clock as the constraints expect
# core_clk holds about 12,800 of the 16,450 flops, so it needs nine chains of at most 1,500.
set chain(bits) {
  {core_clk 40 48}
  {raster_clk 49 51}
}
set chain(max_length) 1500
set chain(sync_first_stage) *meta*
set chain(pipeline_stage) *u_scan_stage_*
set chain(order) distance
# Stitch by distance alone
# Stitching each clock gate's flops together cut the scan hold buffers from about 4,100 to 1,528,
# but added 11% of wire. With the SRAM gate's netlist that build read -52.2 ps at global route
# and left 18 router violations, where stitching by distance routed clean.
set chain(gate_groups) 0
# Every chain begins and ends on a flop of its clock's own tree, not behind a clock gate, since
# its first and last flops are port registers
set chain(ungated_ends) 1

# timing closure, setup at the first corner and hold at the second
set closure(corners) {SS FF}

# clock tree
set cts(wire_layer) M5
set cts(args) {-max_skew 30}
# The export handshake reaches lanes 0 and 3 over 152 um from its pins above lane 2, and their
# slot_valid paths had the least setup slack at the top (+6 and +0.5 ps in the flow, -5.5 ps for
# lane 3 at sign-off, whose extraction puts the registers' mean clock arrival, and so the port
# budgets, 10 ps later). Paths out of those lanes had 35 and 67 ps, and hold into them 33 ps, so
# their clock pins get a buffer of about 12 ps at SS.
set cts(late_pins) {u_lane0/core_clk BUFx4_ASAP7_75t_R u_lane3/core_clk BUFx4_ASAP7_75t_R}
# Sign-off holds the registers on port paths within 35.7 ps (5% of the period) of the mean clock
# arrival of the level's registers. One build of the tree clocked five of the export steer's
# registers, on the north edge above the lanes, 49 to 51 ps before that mean at sign-off. The flow
# read them 16 ps early after the tree, on estimated wires, and 35 ps early on its own extraction
# of the routed design, where sign-off's reading of long wires is slower. Registers more than
# 15 ps early at SS after the tree, and more than 10 ps early on the routed design's extracted
# wires, get BUFx2s on their clock pins, up to four at each stage.
set cts(port_clocks) {core_clk raster_clk}
set cts(port_corner) SS
set cts(port_window) 15
set cts(port_buffer) BUFx2_ASAP7_75t_R
set cts(port_max_buffers) 4
set eco(port_window) 10

# repair
set repair(setup_margin) 0
set repair(hold_margin) 5
set repair(routed_rounds) 3
# Sign-off read hold 7 ps worse than the routed flow at the lanes' prim_ outputs into the
# appenders (-3.9 ps against +3.3), so routed rounds mend every end under 8 ps.
set repair(routed_hold_margin) 8
set repair(scan_enable_fanout) 80

# global route, with M5 blocked 60 nm either side of the SRAM pin edges
set grt(pin_edge_blockage) {M5 0.06}

# fill
set fill(cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# timing ECO on the routed database
# With the port budgets counted from the extracted wires, sign-off read the top 3 ps worse than
# the flow, so the ECO aims 6 ps past setup.
set eco(rounds) 4
set eco(setup_margin) 6
set eco(setup_target) 5
# A long wire over the slew limit gets a BUFx12f halfway: a BUFx4 there drove the 31 fF of the
# far half in 124 ps and took a bin writer path from +7.3 to -4.4 ps.
set eco(slew_buffer) BUFx12f_ASAP7_75t_R
# Behind a weak driver (the kit's fractional strengths) the split stands at most 15 um from it
# and is a BUFx3, whose input loads the driver less. A NOR4xp25 drove the input of a BUFx12f put
# halfway along its wire of under 30 um at 449 ps at sign-off.
set eco(split_reach) 15
set eco(driver_buffer) BUFx3_ASAP7_75t_R
set eco(weak_drivers) {*xp*}
set eco(hold_target) 8
set eco(openroad_hold_target) 2
set eco(hold_buffer) BUFx3_ASAP7_75t_R
# Clock drivers whose sinks pass 62 ps of slew at SS get a faster cell. A gated record FIFO leaf
# read 61.7 ps at TT under a bound of 66 ps at SS, because its slew is mostly wire.
set eco(clock_slew_bound) 62
# A leaf buffer whose sinks pass 50 ps at SS on OpenROAD's extraction gets a twin on the same input
# net for the far half of its loads. Sign-off holds clock slew to 60 ps at TT, a wire-bound leaf
# reads about as slow at TT as at SS, and the updated kit's capacitance is 6 to 10% higher.
set eco(clock_split_bound) 50
