# Repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_2_scan_stitch
read_timing
apply_routing_layers
set block [ord::get_db_block]
estimate_parasitics -placement

# Buffer the ports
if {$place(buffer_ports)} {
  buffer_ports -buffer_cell $place(port_buffer)
}

# Repair slew, load and fanout
# scan_en is held by case analysis in the functional SDC, which would leave its thousands of SE
# loads unbuffered, so the case is lifted for the repair and put back after it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup on the placed netlist
# Without it, a gate that synthesis shares between distant loads stays where the placer left it.
# Buffer removal is barred, since it merges the nets of the scan_en tree, which is held constant.
repair_timing -setup -setup_margin $repair(setup_margin) -skip_buffer_removal

# Legalize, with the cells that stand in a region joined to its group
adopt_cells_in_regions
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose -report_file_name [file join $layout_dir 4_3_place_check.rpt]
source [file join $flow_dir closure.tcl]
check_scan_enable

# Report timing at the slow corner
estimate_parasitics -placement
set reports [file join $layout_dir reports]
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > [file join $reports placed_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > [file join $reports placed_hold.rpt]
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports placed_drv.rpt]

# Record the figures
set core [$block getCoreArea]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock]} {
    incr cells
  }
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
set text "\{\n"
append text "  \"level\": [json_string $level],\n"
append text "  \"corner\": \"SS\",\n"
append text "  \"cells\": $cells,\n"
append text "  \"utilization\": [format %.4f $utilization],\n"
append text "  \"setup_wns_ps\": [format %.1f [worst_negative_slack -max]],\n"
append text "  \"setup_tns_ps\": [format %.1f [total_negative_slack -max]],\n"
append text "  \"setup_worst_slack_ps\": [format %.1f [worst_slack -max]],\n"
append text "  \"hold_worst_slack_ps\": [format %.1f [worst_slack -min]]\n\}"
write_json_file [file join $layout_dir 4_3_place.json] $text
puts [format "placed: %d cells, utilization %.1f%%" $cells [expr {100 * $utilization}]]

save_stage 4_3_place
