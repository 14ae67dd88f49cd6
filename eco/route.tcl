# Kit-update route check

source [file join [file dirname [info script]] eco.tcl]
load_eco_stage 7_2_repair

# Route again the nets whose wires hold a fault
# The router counts an open, a dead end or a ring as no violation. With the net's wire removed and a
# pin of it connected again, the incremental route draws it anew.
sta::redirect_string_begin
set faults [check_wiring -verbose]
set listing [sta::redirect_string_end]
if {$faults > 0} {
  set block [ord::get_db_block]
  set faulty {}
  foreach line [split $listing \n] {
    set name [lindex $line 1]
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      lappend faulty [$block findNet $name]
    }
  }
  set faulty [lsort -unique $faulty]
  puts "eco: $faults wiring faults, on [llength $faulty] nets routed again"
  global_route -start_incremental
  destroy_wires $faulty
  foreach net $faulty {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  route_changes 7_3_route
} else {
  puts "eco: no wiring faults"
}

# Check the route
set violations [count_violations [file join $reports 7_3_route_drc.rpt]]
if {$violations > 0} {
  write_db [file join $layout_dir 7_3_route_failed.odb]
  error "$violations router violations; the database is kept as 7_3_route_failed"
}
set antennas [check_antennas -report_file [file join $reports 7_3_route_antenna.rpt]]
set wiring [check_wiring]
if {$wiring > 0} {
  error "$wiring wiring faults left"
}

eco_timing 7_3_route
set_case_analysis 0 [get_ports scan_en]
report_stage 7_3_route [dict create drc 0 antenna $antennas wiring $wiring banned [banned_instances]]
save_stage 7_3_route
