# Flat timing across the lanes and the top

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set build_dir $::env(BUILD_DIR)
set out_dir $::env(FLAT_DIR)
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)}]
set liberty_dir [expr {[info exists ::env(FLAT_LIBERTY)] ? $::env(FLAT_LIBERTY) : ""}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set session ${mode}_$corner
set started [clock milliseconds]

proc progress {text} {
  puts [format "flat %s: %6.1f s  %s" $::session [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
}

proc require {path} {
  if {![file isfile $path]} {
    error "flat $::session: missing $path"
  }
  return $path
}

# Folders of a level's layout and sign-off run, the closed ones unless the environment names others
proc folder {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout_dirs(caribou_bin) [folder FLAT_TOP_LAYOUT [file join $build_dir caribou_bin layout]]
set layout_dirs(bin_lane) [folder FLAT_LANE_LAYOUT [file join $build_dir bin_lane layout]]
set signoff_dirs(caribou_bin) [folder FLAT_TOP_SIGNOFF [file join $build_dir signoff caribou_bin]]
set signoff_dirs(bin_lane) [folder FLAT_LANE_SIGNOFF [file join $build_dir signoff bin_lane]]

# Take sign-off's parasitics of the corner where its run read this layout, else the layout's own
# The run is matched by the digest of the layout's final.def among the inputs in its report, so
# that a sign-off run of an earlier layout is never taken for this one, whatever the files' dates.
proc parasitics {level} {
  set signoff [file join $::signoff_dirs($level) parasitics $::corner.spef]
  set report [file join $::signoff_dirs($level) report.json]
  set def [file join $::layout_dirs($level) final.def]
  if {[file isfile $signoff] && [file isfile $report] && [file isfile $def]} {
    set digest [lindex [exec sha256sum $def] 0]
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {[regexp "\"\[^\"\]*final\\.def\": \"$digest\"" $text]} {
      return $signoff
    }
    progress "$report did not read $def, taking the layout's parasitics"
  } elseif {[file isfile $signoff]} {
    progress "no report or final.def beside $signoff, taking the layout's parasitics"
  }
  return [require [file join $::layout_dirs($level) final.spef]]
}

# Check the inputs before reading any
require $top_netlist
require $lane_netlist
source [require $::env(KIT_TCL)]
set sdc [require constraints/caribou_bin.$mode.sdc]
if {$liberty_dir eq ""} {
  set cell_libs $kit_libs($corner)
} else {
  set cell_libs [lsort [glob -nocomplain -directory [file join $liberty_dir $corner] *.lib]]
  if {[llength $cell_libs] == 0} {
    error "flat $session: no Liberty in [file join $liberty_dir $corner]"
  }
}
set lane_spef [parasitics bin_lane]
if {$estimate} {
  set top_spef ""
} else {
  set top_spef [parasitics caribou_bin]
}
progress "corner $corner, mode $mode[expr {$estimate ? ", ESTIMATE without the top's parasitics" : ""}]"

# Read one corner only
# Each corner gets a session of its own, so that no report mixes the delays of two corners.
foreach lib [concat $cell_libs $kit_macro_libs] {
  read_liberty [require $lib]
}
progress "read [llength $cell_libs] cell libraries[expr {$liberty_dir eq "" ? "" : " from $liberty_dir"}] and the SRAM"

# Link the top with the lanes' netlists in place of their views
# No LEF is read, so the link takes Liberty alone. Fill and tap cells, which have no Liberty
# model, become empty boxes.
read_verilog $lane_netlist
read_verilog $top_netlist
link_design caribou_bin
progress "linked caribou_bin flat with [llength [get_cells -hierarchical *]] instances"

# Stop on a cell that no library holds
# The link turns such a cell into an empty box with a warning only, and its paths would go
# untimed. A cell that the ECO's Liberty bans is found this way.
set unknown {}
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_hierarchical] || [regexp {^(FILLER|TAPCELL)} $name] || $name in $unknown} {
    continue
  }
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    lappend unknown $name
  }
}
if {[llength $unknown] > 0} {
  error "flat $session: [llength $unknown] cell types are in no library read, such as [join [lrange [lsort $unknown] 0 4] {, }]"
}

# Annotate the wires
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}
progress "read $lane_spef for [join $lanes {, }]"
if {$top_spef ne ""} {
  read_spef $top_spef
  progress "read $top_spef"
} else {
  progress "no parasitics for the top's own wires"
}

# Read the top's constraints with the clock tree built
# Port budgets count from the top's own registers, with the lanes left out.
set ::clock_tree_built 1
set ::flat_lanes u_lane*
read_sdc $sdc
progress "read $sdc"

# Take the timer settings of sign-off, which time the inputs of a gate on one net one by one
source [require $::env(FINAL_TIMING)]
progress "read $::env(FINAL_TIMING)"

# Sum up the slacks
set figures [dict create]
dict set figures setup_worst_slack_ps [worst_slack -max]
dict set figures setup_tns_ps [total_negative_slack -max]
dict set figures hold_worst_slack_ps [worst_slack -min]
dict set figures hold_tns_ps [total_negative_slack -min]
progress "setup [format %.1f [dict get $figures setup_worst_slack_ps]] ps (TNS [format %.1f [dict get $figures setup_tns_ps]]),\
  hold [format %.1f [dict get $figures hold_worst_slack_ps]] ps (TNS [format %.1f [dict get $figures hold_tns_ps]])"

# Report the worst paths and the clocks
set report [file join $out_dir $session.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
progress "wrote $report"

# Gather the clock arrival at the flip-flops of each level
# Clock gates and SRAMs are no sinks of the tree, so they are left out.
set arrivals [dict create]
foreach clock {core_clk raster_clk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $cell] || [string match fakeregfile* $cell]} {
      continue
    }
    set level [expr {[regexp {^u_lane[0-9]+/} [get_full_name $pin]] ? "lanes" : "top"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set key $clock,$level
    if {![dict exists $arrivals $key]} {
      dict set arrivals $key [list 1 $early $late]
      continue
    }
    lassign [dict get $arrivals $key] count least most
    dict set arrivals $key [list [incr count] [expr {min($least, $early)}] [expr {max($most, $late)}]]
  }
}
dict for {key values} $arrivals {
  lassign $values count least most
  progress "$key: $count flip-flops, arrival [format %.1f $least] to [format %.1f $most] ps"
}
dict set figures arrivals $arrivals

# Keep this session's figures for the summary
set handle [open [file join $out_dir $session.dict] w]
puts $handle [dict create session $session corner $corner mode $mode estimate $estimate liberty $liberty_dir \
  top_netlist $top_netlist lane_netlist $lane_netlist top_spef $top_spef lane_spef $lane_spef figures $figures]
close $handle

# Write the summary of every session done so far
proc json_number {value} {
  return [format %.1f $value]
}

set sessions {}
foreach path [lsort [glob -directory $out_dir *.dict]] {
  set handle [open $path]
  lappend sessions [read $handle]
  close $handle
}
set json_items {}
set text "Flat timing of caribou_bin with the lanes' netlists in place (ps)\n"
if {$estimate} {
  append text "ESTIMATE: the top is [file tail $top_netlist] from a stage before routing, and its own wires have no parasitics.\n"
}
if {$liberty_dir ne ""} {
  append text "Cell libraries from $liberty_dir, the top from $top_netlist.\n"
}
append text [format "\n%-12s %12s %12s %12s %12s\n" session setup_worst setup_tns hold_worst hold_tns]
foreach item $sessions {
  set numbers [dict get $item figures]
  append text [format "%-12s %12.1f %12.1f %12.1f %12.1f\n" [dict get $item session] \
    [dict get $numbers setup_worst_slack_ps] [dict get $numbers setup_tns_ps] [dict get $numbers hold_worst_slack_ps] \
    [dict get $numbers hold_tns_ps]]
}
append text [format "\n%-12s %-18s %8s %12s %12s %10s\n" session "clock at" flops min_early max_late spread]
foreach item $sessions {
  set clock_items {}
  dict for {key values} [dict get $item figures arrivals] {
    lassign $values count least most
    lassign [split $key ,] clock level
    append text [format "%-12s %-18s %8d %12.1f %12.1f %10.1f\n" [dict get $item session] "$clock $level" \
      $count $least $most [expr {$most - $least}]]
    lappend clock_items "      \"$key\": {\"flops\": $count, \"min_early_ps\": [json_number $least],\
 \"max_late_ps\": [json_number $most]}"
  }
  set numbers [dict get $item figures]
  set entry "    \"[dict get $item session]\": {\n"
  append entry "      \"corner\": \"[dict get $item corner]\", \"mode\": \"[dict get $item mode]\",\
 \"estimate\": [expr {[dict get $item estimate] ? "true" : "false"}],\n"
  append entry "      \"top_netlist\": \"[dict get $item top_netlist]\", \"top_spef\": \"[dict get $item top_spef]\",\n"
  append entry "      \"lane_netlist\": \"[dict get $item lane_netlist]\", \"lane_spef\": \"[dict get $item lane_spef]\",\n"
  append entry "      \"liberty\": \"[dict get $item liberty]\",\n"
  foreach name {setup_worst_slack_ps setup_tns_ps hold_worst_slack_ps hold_tns_ps} {
    append entry "      \"$name\": [json_number [dict get $numbers $name]],\n"
  }
  append entry "      \"clock_arrival\": {\n  [join $clock_items ",\n  "]\n      }\n    }"
  lappend json_items $entry
}
set handle [open [file join $out_dir summary.json] w]
puts $handle "\{\n  \"design\": \"caribou_bin\",\n  \"sessions\": \{\n[join $json_items ",\n"]\n  \}\n\}"
close $handle
set handle [open [file join $out_dir summary.txt] w]
puts -nonewline $handle $text
close $handle
progress "wrote [file join $out_dir summary.json] and summary.txt"
