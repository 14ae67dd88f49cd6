# Kit-update final database

source [file join [file dirname [info script]] eco.tcl]
load_eco_stage 7_3_route

# Stop on a banned cell or too many SLVT cells
set banned [banned_instances]
if {$banned > 0} {
  error "$banned instances of banned cells in the final database"
}
set share [slvt_share]
if {$share > $kit_eco(slvt_share)} {
  error [format "SLVT share %.1f%%, over %.1f%%" [expr {100 * $share}] [expr {100 * $kit_eco(slvt_share)}]]
}

# Fill the rows and join the fill to the supplies
filler_placement $fill(cells)
connect_supplies
check_placement -verbose -report_file_name [file join $layout_dir final_check.rpt]
check_scan_enable

# Check the final wires
set violations [count_violations [file join $reports final_drc.rpt]]
set wiring [check_wiring]
puts "final: $violations router violations, $wiring wiring faults"
if {$violations > 0 || $wiring > 0} {
  error "the final database has $violations router violations and $wiring wiring faults"
}

# Write the final files before extraction, which drops the router's patches
write_db [file join $layout_dir final.odb]
write_def [file join $layout_dir final.def]
write_verilog [file join $layout_dir final.v]

# Extract with the updated rules and time each corner
extract_design [file join $layout_dir final.spef]
foreach corner $closure(corners) {
  read_spef -corner $corner [file join $layout_dir final.spef]
}
read_built_timing
signoff_timer
foreach corner $closure(corners) {
  read_spef -corner $corner [file join $layout_dir final.spef]
}
report_stage final [dict create drc $violations wiring $wiring banned $banned slvt_share [format %.4f $share]]
report_clock_min_period -include_port_paths > [file join $reports final_period.rpt]
report_failing_paths -format tsv -scene [lindex $closure(corners) 0] -file [file join $reports final_failing.tsv]
