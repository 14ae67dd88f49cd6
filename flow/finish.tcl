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

# Write the final files, the DEF for the extraction
write_db [file join $layout_dir final.odb]
write_def [file join $layout_dir final.def]
write_verilog [file join $layout_dir final.v]

# Extract the final wires in OpenROAD, as sign-off does
# The router's own extraction cuts a long wire into short pieces with its coupling spread
# along them, where OpenROAD's keeps each straight run as one resistor with its coupling at one
# end. On the top's layout of commit 6a6a990 single stages read 2 to 5 ps apart either way,
# and the 100 worst endpoints of a check up to 22 ps apart at SS and 12 ps at FF.
set extract_log [file join $layout_dir extract.log]
if {[catch {exec openroad -no_init -no_splash -exit [file join $flow_dir extract.tcl] >& $extract_log}]} {
  error "the final extraction failed, see $extract_log"
}

# Time each corner with the SDC as it stands, as sign-off reads it
# The lane's repair aims its input hold 25 ps past the SDC, which the report would count too.
# FINAL_TIMING names the router's own settings that bring its timer to sign-off's.
foreach corner $closure(corners) {
  read_spef -corner $corner [file join $layout_dir final.spef]
}
read_closure_timing
source $::env(FINAL_TIMING)
foreach corner $closure(corners) {
  read_spef -corner $corner [file join $layout_dir final.spef]
}
report_stage final [dict create drc $violations wiring $wiring]
report_clock_min_period -include_port_paths > [file join $reports final_period.rpt]
report_failing_paths -format tsv -scene [lindex $closure(corners) 0] -file [file join $reports final_failing.tsv]
