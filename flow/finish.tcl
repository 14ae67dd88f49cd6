# Fill, final database and timing on extracted wires

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir closure.tcl]
load_closure_stage 6_3_eco
read_built_timing
set reports [file join $layout_dir reports]

# Fill the rows and join the fill to the supplies
filler_placement $fill(cells)
connect_supplies
check_placement -verbose -report_file_name [file join $layout_dir final_check.rpt]
check_scan_enable

# Check the final wires
set violations [count_violations [file join $reports final_drc.rpt]]
set wiring [check_wiring]
puts "final: $violations router violations, $wiring wiring faults"

# Write the final files before extraction, which drops the router's patches
write_db [file join $layout_dir final.odb]
write_def [file join $layout_dir final.def]
write_verilog [file join $layout_dir final.v]

# Extract and time each corner
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef [file join $layout_dir final.spef]
foreach corner $closure(corners) {
  read_spef -corner $corner [file join $layout_dir final.spef]
}
read_built_timing
foreach corner $closure(corners) {
  read_spef -corner $corner [file join $layout_dir final.spef]
}
report_stage final [dict create drc $violations wiring $wiring]
report_clock_min_period -include_port_paths > [file join $reports final_period.rpt]
report_failing_paths -format tsv -scene [lindex $closure(corners) 0] -file [file join $reports final_failing.tsv]
