# Top layout settings

# floorplan
set floorplan(aspect) 0.6
set floorplan(core_margin) 1.08
set floorplan(width_step) 0.432
set floorplan(site) asap7sc7p5t
set floorplan(tap_cell) TAPCELL_ASAP7_75t_R
set floorplan(tap_distance) 25
set floorplan(macro_halo) 1.0
set floorplan(strip_utilization) 0.70

# lanes in a row along the north edge
set blocks {bin_lane}
set lanes(count) 4
set lanes(slot_bits) 272
set lanes(channel) 10.0
set lanes(side_margin) 10.0
set lanes(north_gap) 1.08

# SRAM row in the south strip, in facing pairs
set sram(cells) *u_macro*
set sram(middle) *queue*
set sram(pair_channel) 4.6
set sram(back_gap) 2.0
set sram(strap_layer) M5

# pins
set pins(north) {export_*}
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
set grid(straps) {
  {M5 0.12 0.192 4.32 1.5}
  {M6 0.288 0.096 10.8 2.0}
  {M7 0.032 0.032 5.76 0.0}
  {M8 1.6 2.0 21.6 4.0}
  {M9 1.6 2.0 21.6 4.0}
}
set grid(connects) {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 {0.078 0.078}}
  {M7 M8 {0.08 0.08}}
  {M8 M9 {0.114 0.114}}
}
set grid(sram_strap) {M5 0.12 0.192}
set grid(sram_connects) {
  {M4 M5}
  {M5 M6}
}
set grid(sram_halo) 0.5
set grid(block_connects) {
  {M5 M6}
}

# placement
set place(density) 0.70
set place(buffer_ports) 0
set place(port_buffer) BUFx2_ASAP7_75t_R
# Keep repair off the platform's weak cells and off the SLVT sequential cells that the kit update bans
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFH*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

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
