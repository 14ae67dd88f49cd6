# Lane layout settings

# floorplan
set floorplan(utilization) 0.62
set floorplan(outline) {91.152 181.170}
set floorplan(aspect) 2.0
set floorplan(core_margin) 1.08
set floorplan(width_step) 0.432
set floorplan(site) asap7sc7p5t
set floorplan(tap_cell) TAPCELL_ASAP7_75t_R
set floorplan(tap_distance) 25
set floorplan(macro_halo) 1.0

# position store around the triangle register
set sram(cells) *u_macro*
set sram(centre_channel) 8.0
set sram(pin_channel) 4.0
set sram(strap_layer) M5
set sram(row_gap) 4.0

# pins
set pins(north) {slot_*}
set pins(south) {prim_* core_clk core_rst_n scan_*}
set pins(hor_layer) M4
set pins(ver_layer) M5
set pins(length) 0.5

# routing
set routing(signal) M2-M5
set routing(clock) M4-M5

# grid
set grid(pin_layer) M5
set grid(rail_width) 0.018
set grid(straps) {
  {M5 0.12 0.192 2.16 1.5}
}
set grid(connects) {
  {M1 M2}
  {M2 M5}
}
set grid(sram_connects) {
  {M4 M5}
}
set grid(sram_halo) 1.0
set grid(block_connects) {}

# placement
set place(density) 0.70
set place(buffer_ports) 1
set place(port_buffer) BUFx2_ASAP7_75t_R
# Keep repair off the platform's weak cells and off the SLVT sequential cells that the kit update bans
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFH*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# picture
set picture(width) 1600

# scan chains, numbered by clock as the constraints expect
set chain(bits) {
  {core_clk 0 9}
}
set chain(max_length) 1500
set chain(sync_first_stage) *meta*
set chain(pipeline_stage) {}
set chain(order) sweep

# timing closure, setup at the first corner and hold at the second
set closure(corners) {SS FF}

# clock tree
set cts(wire_layer) M5
set cts(args) {-max_skew 30}

# repair
# Hold is closed with 6 ps to spare, which the lane loses in the top's flat timing. The inputs from
# the top are repaired for 25 ps more, so that the top needs no hold buffers at the lane pins, which
# have no rows near them.
set repair(setup_margin) 0
set repair(hold_margin) 6
set repair(port_hold_margin) {25 core_clk {slot_valid slot_data[*] prim_ready core_rst_n scan_in[*]}}
set repair(scan_enable_fanout) 80
set repair(routed_rounds) 3
set repair(routed_hold_margin) 3

# fill
set fill(cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# timing ECO on the routed database
set eco(rounds) 4
set eco(setup_margin) 3
set eco(setup_target) 0
set eco(slew_buffer) BUFx4_ASAP7_75t_R
set eco(hold_target) 0
set eco(openroad_hold_target) 2
set eco(hold_buffer) BUFx2_ASAP7_75t_R
