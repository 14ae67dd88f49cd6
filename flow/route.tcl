# Detailed route

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir closure.tcl]
load_closure_stage 6_1_global_route
read_built_timing
apply_routing_layers
set reports [file join $layout_dir reports]
file mkdir $reports

# Stop on a route that is not clean, keeping it for a look
proc stop_on_violations {} {
  set violations [count_violations [file join $::reports 6_2_route_drc.rpt]]
  if {$violations > 0} {
    write_db [file join $::layout_dir 6_2_route_failed.odb]
    write_def [file join $::layout_dir 6_2_route_failed.def]
    error "$violations router violations left; the route is kept as 6_2_route_failed"
  }
}

# Route on the tracks
detailed_route -output_drc [file join $reports 6_2_route_drc.rpt] -verbose 1
stop_on_violations

# Repair timing on extracted wires, routing again after each round
# Hold is only mended where it misses the smaller routed margin, since padding every end that
# merely came close added some 900 buffers to the lane after routing. The case on scan_en is
# lifted, as in the ECO stage, so that the slew of its held nets is repaired too.
time_extracted_wires
unset_case_analysis [get_ports scan_en]
repair_routed_timing -rounds $repair(routed_rounds) \
  -setup_margin $repair(setup_margin) -hold_margin $repair(routed_hold_margin) \
  -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $kit_rcx_rules] \
  -route_args [list -output_drc [file join $reports 6_2_route_drc.rpt]]
set_case_analysis 0 [get_ports scan_en]
stop_on_violations

set antennas [check_antennas -report_file [file join $reports 6_2_antenna.rpt]]
set wiring [check_wiring]
puts "route: 0 router violations, $antennas antenna violations, $wiring wiring faults"

extract_parasitics -ext_model_file $kit_rcx_rules
write_spef [file join $layout_dir 6_2_route.spef]
read_spef [file join $layout_dir 6_2_route.spef]
report_stage 6_2_route [dict create drc 0 antenna $antennas wiring $wiring]
save_stage 6_2_route
