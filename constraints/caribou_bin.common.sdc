# Top constraints shared by both modes

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 25 [get_clocks raster_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk raster_clk}]

source constraints/common.sdc

# Choose the register that port budgets count from
# Flat timing links the lanes' netlists in place and names them in flat_lanes, so that the
# reference stays among the top's own registers, as at the top's sign-off, where the lanes
# are blocks.
proc port_reference {clock} {
  if {![info exists ::flat_lanes] || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [at_mean_arrival $clock]
  }
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match $::flat_lanes $name] || [string match ICG* $cell] || [string match fakeregfile* $cell]} {
      continue
    }
    set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    lappend arrivals [list $name $pin $middle]
  }
  if {[llength $arrivals] == 0} {
    error "port_reference: no top register on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 2}]] / [llength $arrivals]}]
  set ranked [lmap entry $arrivals {list [expr {abs([lindex $entry 2] - $mean)}] {*}$entry}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
  puts "port_reference: $clock counts from $name, [format %.1f $off] ps from the mean of [llength $arrivals] top registers"
  return [list -clock $clock -reference_pin $pin]
}

# Sort the scan ports by clock
# The lanes' chains and the top's chains 40 to 48 shift on core_clk, chains 49 to 51 on raster_clk.
set scan(core,in) {}
set scan(core,out) {}
set scan(raster,in) {}
set scan(raster,out) {}
for {set bit 0} {$bit < 52} {incr bit} {
  set domain [expr {$bit < 49 ? "core" : "raster"}]
  lappend scan($domain,in) "scan_in\[$bit\]"
  lappend scan($domain,out) "scan_out\[$bit\]"
}

# Drive inputs from a BUFx4, clocks too
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load outputs as the sign-off limits give
set_load 4 [all_outputs]
set_load 10 [get_ports {refetch_valid refetch_data[*]}]

# Bound the reset inputs, asynchronous to both clocks
# Each reaches only the first stage of its synchronizer, which may sample it at any time.
# The bound keeps the wire from the pin short.
set_max_delay 714 -ignore_clock_latency -from [get_ports {core_rst_n raster_rst_n}]
# The synchronizer samples the reset at any time, so hold from these pins means nothing.
set_false_path -hold -from [get_ports {core_rst_n raster_rst_n}]

# Bound the crossings between core_clk and raster_clk
# Every crossing goes through a two-flop synchronizer or a Gray count, which needs the bits to
# arrive within one core_clk period of each other, not in a given cycle.
set_max_delay 714 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks raster_clk]
# As above, in the other direction.
set_max_delay 714 -ignore_clock_latency -from [get_clocks raster_clk] -to [get_clocks core_clk]
# The clocks have no fixed phase, so hold between them is met by the synchronizers, not by delay.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks raster_clk]
# As above, in the other direction.
set_false_path -hold -from [get_clocks raster_clk] -to [get_clocks core_clk]
