# Endpoint slacks of the final layout

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)

# Read the corner's libraries and the final database
# ENDS_LIBERTY, where set, names the corner's cell and block Liberty files in place of the kit's
# cells and the build's views, so that an ECO layout reads the Liberty of its own sign-off run.
# The SRAM's stays the kit's.
if {[info exists ::env(ENDS_LIBERTY)]} {
  foreach lib [concat $::env(ENDS_LIBERTY) $kit_macro_libs] {
    read_liberty $lib
  }
  read_db [file join $layout_dir final.odb]
} else {
  load_stage final $corner
}
set spef [file join $layout_dir final.spef]

# Read the mode's SDC as it stands, with the tree built
# One corner a session and no repair margins, so that the reference register of every port
# budget is chosen at this corner alone, as sign-off chooses it. FINAL_TIMING names the router's
# own settings that bring its timer to sign-off's.
set ::clock_tree_built 1
read_spef $spef
read_timing
source $::env(FINAL_TIMING)
read_spef $spef

# Write the worst late and early slack of every endpoint
set reports [expr {[info exists ::env(ENDS_DIR)] ? $::env(ENDS_DIR) : [file join $layout_dir reports]}]
file mkdir $reports
foreach side {max min} {
  set report [file join $reports final_ends_${mode}_${corner}_$side.rpt]
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 > $report
  puts "ends: $mode $corner $side [format %.1f [worst_slack -$side]] ps, written to $report"
}
