# Clock tree and repair

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir closure.tcl]
load_closure_stage 4_3_place
read_closure_timing
apply_routing_layers

# Build the trees
# The skew limit also keeps the tree builder from spending skew on timing, which spread the
# lane's registers over 114 ps.
estimate_parasitics -placement
clock_tree_synthesis {*}$cts(args)
return_clock_buffers_to_regions

# Clock the pins that the level lists a buffer later, for the paths into them
# The tree builder ignores set_clock_latency on pins, so the delay is a buffer on the leaf net.
if {[info exists cts(late_pins)]} {
  foreach {pattern cell} $cts(late_pins) {
    foreach pin [get_pins $pattern] {
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name clkbuf_late -net_name clknet_late
      puts "cts: $cell ahead of [get_full_name $pin]"
    }
  }
}

# Read the SDC again with the tree built
read_built_timing
estimate_parasitics -placement
if {[info exists cts(port_clocks)]} {
  for {set round 0} {$round < $cts(port_max_buffers)} {incr round} {
    set early [early_port_registers $cts(port_clocks) $cts(port_corner) $cts(port_window)]
    if {[llength $early] == 0} {
      break
    }
    puts "cts: [delay_clock_pins $early $cts(port_buffer)] buffers on the clock pins of early port registers"
    estimate_parasitics -placement
  }
}
report_stage 5_cts_tree

# Repair setup at SS and hold at FF
repair_timing -setup -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)

# Legalize, with the cells that stand in a region joined to its group
adopt_cells_in_regions
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [file join $layout_dir 5_cts_check.rpt]
check_scan_enable

estimate_parasitics -placement
report_stage 5_cts
save_stage 5_cts
