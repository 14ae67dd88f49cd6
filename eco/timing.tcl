# Timing under the updated kit, one mode and corner

source [file join [file dirname [info script]] eco.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(TIMING_DIR)
file mkdir $out

# Read the corner's libraries, with the banned cells only while the database still holds them,
# and the blocks' views of the same state
set libraries [expr {$::env(TIMING_LIBS) eq "eco" ? $kit_eco_libs($corner) : [concat $kit_libs($corner) $kit_macro_libs]}]
foreach block $blocks {
  lappend libraries [block_view $block _$corner.lib]
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(TIMING_DB)

# Extract with the updated rules, and time the mode from the SPEF file
set spef [file join $out ${mode}_$corner.spef]
extract_design $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
source $kit_set_rc
signoff_timer
read_spef $spef

# Report the paths and limits
set name ${mode}_$corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > [file join $out ${name}_setup.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > [file join $out ${name}_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out ${name}_drv.rpt]
report_failing_paths -format tsv -file [file join $out ${name}_failing.tsv]

# Record the figures
set figures [dict create mode $mode corner $corner database $::env(TIMING_DB) \
  setup_wns_ps [format %.1f [worst_negative_slack -max]] \
  setup_tns_ps [format %.1f [total_negative_slack -max]] \
  setup_worst_slack_ps [format %.1f [worst_slack -max]] \
  hold_wns_ps [format %.1f [worst_negative_slack -min]] \
  hold_tns_ps [format %.1f [total_negative_slack -min]] \
  hold_worst_slack_ps [format %.1f [worst_slack -min]] \
  slew_violations [sta::max_slew_violation_count] \
  capacitance_violations [sta::max_capacitance_violation_count] \
  fanout_violations [sta::max_fanout_violation_count]]
set text "\{"
set first 1
dict for {key value} $figures {
  append text [expr {$first ? "\n" : ",\n"}] "  [json_string $key]: "
  append text [expr {[string is double -strict $value] ? $value : [json_string $value]}]
  set first 0
}
append text "\n\}"
write_json_file [file join $out $name.json] $text
puts "timing $name: [string map {\n { } \" {}} $text]"
