# Timing ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir closure.tcl]
load_closure_stage 6_2_route
read_built_timing
apply_routing_layers
set reports [file join $layout_dir reports]
file mkdir $reports

# Time the routed design on its own extracted wires
time_extracted_wires
report_stage 6_3_eco_before

# Repair what the routed rounds left, with faster layers and the extra rounds
# Each round routes only what it changed, and a round that loses slack is undone. The case
# on scan_en is lifted, since sign-off holds the slew of its held nets to the limits too, and
# the functional SDC gives scan_en no delay, so its paths stay untimed.
unset_case_analysis [get_ports scan_en]
set slews [sta::max_slew_violation_count]
puts "eco: $slews slew violations with scan_en free"
if {[worst_slack -max] < $eco(setup_target) || [worst_slack -min] < $eco(hold_target) || $slews > 0} {
  repair_routed_timing -rounds $eco(rounds) -more_rounds -all_gains \
    -setup_margin $eco(setup_margin) -hold_margin $repair(routed_hold_margin) \
    -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $kit_rcx_rules] \
    -route_args [list -output_drc [file join $reports 6_3_eco_drc.rpt]]
} else {
  puts "eco: setup, hold and slew met on the routed database, nothing to repair"
}
set_case_analysis 0 [get_ports scan_en]

# Stop on a route that is not clean
set violations [count_violations [file join $reports 6_3_eco_drc.rpt]]
if {$violations > 0} {
  write_db [file join $layout_dir 6_3_eco_failed.odb]
  error "$violations router violations after the ECO; the database is kept as 6_3_eco_failed"
}
set antennas [check_antennas -report_file [file join $reports 6_3_eco_antenna.rpt]]
set wiring [check_wiring]

extract_parasitics -ext_model_file $kit_rcx_rules
report_stage 6_3_eco [dict create drc 0 antenna $antennas wiring $wiring]
save_stage 6_3_eco
