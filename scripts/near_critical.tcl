# Near-critical paths

set level $::env(NEAR_LEVEL)
set corner $::env(NEAR_CORNER)
set check $::env(NEAR_CHECK)
set window $::env(NEAR_WINDOW)
source $::env(KIT_TCL)

# Read the corner's libraries, the lane's view at the top, and the signed-off layout
foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
  read_liberty $lib
}
if {$level eq "caribou_bin"} {
  read_liberty [file join $::env(BUILD_DIR) bin_lane views bin_lane_$corner.lib]
}
read_db $::env(NEAR_ODB)
read_spef $::env(NEAR_SPEF)
set clock_tree_built 1
read_sdc $::env(NEAR_SDC)

# Hold scan_en low for hold, as the sign-off settings do for the inserted scan enable in every mode
# The shift SDC holds it high, which leaves only the SI ends, and sign-off then reads the D ends too.
if {$check eq "hold"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Find the worst path to each end within the window
set side [expr {$check eq "setup" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $window -sort_by_slack]
puts "near critical: $level $check at $corner, [llength $ends] ends within $window ps"

# List each path with its launching cell and the nets that it runs on
set handle [open $::env(NEAR_LISTING) w]
puts $handle [join {check slack endpoint startpoint launch_cell nets} \t]
foreach end $ends {
  set start [get_property $end startpoint]
  set launch_cell port
  if {![get_property $start is_port]} {
    set launch_cell [get_property [get_cells -of_objects $start] ref_name]
  }
  set nets {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      set net [get_nets -quiet [get_full_name $pin]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
      lappend nets [get_full_name $net]
    }
  }
  puts $handle [join [list $check [format %.2f [get_property $end slack]] \
    [get_full_name [get_property $end endpoint]] [get_full_name $start] $launch_cell [join $nets " "]] \t]
}
close $handle
