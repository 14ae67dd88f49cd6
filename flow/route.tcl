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

# Move a cell that a router violation names a few sites aside, and return the nets of every
# cell that moved. Where the sites beside it are taken, the legalizer puts it back, so wider
# steps to either side are tried until it stays away.
proc move_knot_cell {inst} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set core [$block getCoreArea]
  set before {}
  foreach other [$block getInsts] {
    dict set before $other [$other getLocation]
  }
  set start [$inst getLocation]
  lassign $start inst_x inst_y
  foreach sites {-4 4 -8 8 -12 12} {
    set target [expr {$inst_x + $sites * [$site getWidth]}]
    if {$target < [$core xMin] || $target + [[$inst getMaster] getWidth] > [$core xMax]} {
      continue
    }
    $inst setLocation $target $inst_y
    detailed_placement
    if {[$inst getLocation] ne $start} {
      break
    }
  }
  set nets {}
  dict for {other location} $before {
    if {[$other getLocation] ne $location} {
      puts "route: [$other getName] moved for a router violation"
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

# Open the knots that the router's rounds leave
# On the top laid out from the drain that takes a lane's later records past its waiting empty
# groups, three end-of-line violations on M2 stayed at a bin writer flop among dense OAI22
# cells at the east edge after every round. The cells and nets that the report names are
# moved and routed again.
proc open_knots {report} {
  set block [ord::get_db_block]
  set insts {}
  set nets {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
          dict set insts $inst 1
        }
      } elseif {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
  }
  close $handle
  if {[dict size $insts] == 0 && [llength $nets] == 0} {
    error "no cell or net in the router violations of $report"
  }

  global_route -start_incremental
  foreach inst [dict keys $insts] {
    lappend nets {*}[move_knot_cell $inst]
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "route: [dict size $insts] cells moved and [llength [lsort -unique $nets]] nets routed again for router violations"
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
}

# Route on the tracks
set route_report [file join $reports 6_2_route_drc.rpt]
detailed_route -output_drc $route_report -verbose 1
for {set attempt 1} {$attempt <= 2 && [count_violations $route_report] > 0} {incr attempt} {
  open_knots $route_report
}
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
