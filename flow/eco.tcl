# Timing ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir closure.tcl]

# Time the design on extracted wires read back from SPEF, one annotation a corner
# Extraction alone in a session with two corners left the slow corner's slews short of what the
# final stage and sign-off read from the SPEF file, and the ECO saw none of 11 slew misses.
proc spef_timing {path} {
  extract_parasitics -ext_model_file $::kit_rcx_rules
  write_spef $path
  foreach corner $::closure(corners) { read_spef -corner $corner $path }
  read_signoff_timing
  foreach corner $::closure(corners) { read_spef -corner $corner $path }
  free_scan_enable $::scan_enable_free
}

# Time the design on OpenROAD's extraction, which the final stage and sign-off read
proc openroad_timing {spef} {
  set def [file rootname $spef].def
  set log [file rootname $spef].log
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec openroad -no_init -no_splash -exit [file join $::flow_dir extract.tcl] >& $log}]} {
    error "the extraction in OpenROAD failed, see $log"
  }
  foreach corner $::closure(corners) { read_spef -corner $corner $spef }
  read_signoff_timing
  source $::env(FINAL_TIMING)
  foreach corner $::closure(corners) { read_spef -corner $corner $spef }
  free_scan_enable $::scan_enable_free
}

# Put a hold buffer at each pin that misses the target, where setup slack allows it
proc mend_hold_ends {target cell} {
  set added 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    set pin [get_property $path endpoint]
    set hold [get_property $path slack]
    if {[get_property $pin is_port]} {
      puts "eco: [get_full_name $pin] misses hold by [format %.1f [expr {$target - $hold}]] ps and is a port, left alone"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < 4 * ($target - $hold) + 20} {
      puts "eco: [get_full_name $pin] hold [format %.1f $hold] ps, setup [format %.1f $setup] ps, too little setup slack for a buffer"
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    incr added
  }
  return $added
}

# Lift or keep the case on scan_en, which every reading of the SDC sets again
# Kept after the repair rounds, the case hid the held scan_en tree from the slew check that
# follows them, and sign-off found a pin there at 352 ps against the 320 ps limit.
set scan_enable_free 0
proc free_scan_enable {free} {
  set ::scan_enable_free $free
  if {$free} {
    unset_case_analysis [get_ports scan_en]
  } else {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# List the pins over their slew limit at any corner
proc slew_violators {} {
  set pins {}
  set report [file join $::layout_dir reports eco_slew.rpt]
  foreach corner $::closure(corners) {
    report_check_types -max_slew -violators -digits 1 -scene $corner > $report
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        lappend pins $name
      }
    }
    close $handle
  }
  return [lsort -unique $pins]
}

# Tell whether a point lies over a macro or within its halo
proc over_macro {x y} {
  set halo [expr {[info exists ::floorplan(macro_halo)] ? $::floorplan(macro_halo) : 0.0}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [um [$box xMin]] - $halo && $x < [um [$box xMax]] + $halo
        && $y > [um [$box yMin]] - $halo && $y < [um [$box yMax]] + $halo} {
      return 1
    }
  }
  return 0
}

# Name the cell of the same function at least twice as strong as a master, or the strongest
proc stronger_cell {master} {
  if {![regexp {^(.+?)(x[0-9p]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> base drive flavour]} {
    return ""
  }
  set current [lindex [get_lib_cells */$master] 0]
  set floor [expr {2 * [drive_strength $drive]}]
  set chosen ""
  set chosen_value 0
  foreach cell [get_lib_cells */${base}x*_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${base}(x\[0-9p\]+f?)_${flavour}\$" $name -> other]
        || ![sta::equiv_cells $current $cell]} {
      continue
    }
    set value [drive_strength $other]
    if {$value <= [drive_strength $drive]} {
      continue
    }
    if {$chosen eq "" || ($value >= $floor && ($chosen_value < $floor || $value < $chosen_value))
        || ($value < $floor && $chosen_value < $floor && $value > $chosen_value)} {
      set chosen $name
      set chosen_value $value
    }
  }
  return $chosen
}

# Read a drive strength from a cell name's suffix (xp25, x1p5, x12f)
proc drive_strength {drive} {
  regsub {^x} $drive {} value
  regsub {f$} $value {} value
  if {[string index $value 0] eq "p"} {
    return "0.[string range $value 1 end]"
  }
  return [string map {p .} $value]
}

# Split the long wires behind pins over their slew limit
# A load over the limit gets a buffer halfway between the driver and the loads over the
# limit, or at the level's split reach from the driver if that is nearer, and a driver over
# the limit gets a buffer beside it, one with a light input where the level names one, since
# the driver may be a weak gate: at the top a NOR4xp25 drove a split buffer halfway along its
# wire, whose input still read 449 ps at sign-off, and BUFx12f splits beside it left it over.
proc split_slow_nets {buffer {driver_buffer ""}} {
  if {$driver_buffer eq ""} {
    set driver_buffer $buffer
  }
  set block [ord::get_db_block]
  array set loads {}
  set drivers {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    puts "eco: over the slew limit: $name ([sta::pin_direction $pin])"
    if {[sta::pin_direction $pin] eq "output"} {
      lappend drivers $net
    } else {
      lappend loads($net) $pin
    }
  }
  # A net whose loads are over the limit too is split along its wire, since a buffer beside
  # the driver leaves the long wire as it was: at the top a scan_en branch of record FIFO 2
  # kept 13 pins over the limit through two such buffers.
  set added 0
  foreach net [lsort -unique $drivers] {
    if {[info exists loads($net)]} {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction==output"] 0]
    set box [[sta::sta_to_db_inst [$driver instance]] getBBox]
    insert_buffer -buffer_cell $driver_buffer -net [get_nets $net] -buffer_name eco_slew -net_name eco_slew \
      -location [list [um [$box xMin]] [um [$box yMin]]]
    incr added
  }
  foreach net [array names loads] {
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction==output"] 0]
    set box [[sta::sta_to_db_inst [$driver instance]] getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $loads($net) {
      set load_box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      set sum_x [expr {$sum_x + [um [$load_box xMin]]}]
      set sum_y [expr {$sum_y + [um [$load_box yMin]]}]
    }
    set count [llength $loads($net)]
    set far_x [expr {$sum_x / $count}]
    set far_y [expr {$sum_y / $count}]
    set length [expr {abs($far_x - $x) + abs($far_y - $y)}]

    # Near a weak driver the light buffer serves, since a heavy input would load the driver again,
    # and so it does halfway along a short wire whose driver the level counts as weak
    set weak 0
    set master [[[sta::sta_to_db_inst [$driver instance]] getMaster] getName]
    if {[info exists ::eco(weak_drivers)]} {
      foreach pattern $::eco(weak_drivers) {
        if {[string match $pattern $master]} {
          set weak 1
        }
      }
    }

    # Halfway, but no farther than split(reach) from a weak driver
    # A reach kept for strong drivers too left a BUFx3 15 um along 240 and 260 um wires of the
    # top's bin writer ports, and their far inputs stayed at 0.43 ns.
    set share 0.5
    set reach [expr {[info exists ::eco(split_reach)] && $weak ? $::eco(split_reach) : 1e9}]
    if {$length > 0 && 0.5 * $length > $reach} {
      set share [expr {$reach / $length}]
    }
    set mid_x [expr {$x + $share * ($far_x - $x)}]
    set mid_y [expr {$y + $share * ($far_y - $y)}]
    # A split point over a macro or its halo has no rows, so a weak driver is made stronger
    # At the top, splits of NOR4xp25 wires across the SRAM row landed in the next pin channel
    # beside their loads, and buffers put beside the gates were legalized 23 um away in the
    # full channel rows, which left 24 um wires at 415 and 430 ps. Buffers beside a buffer that
    # drove 120 um over the row only lengthened the chain, so other drivers keep the split.
    if {$weak && [over_macro $mid_x $mid_y]} {
      set stronger [stronger_cell $master]
      if {$stronger ne ""} {
        puts "eco: [get_full_name [$driver instance]] from $master to $stronger for its [format %.1f $length] um wire over a macro"
        replace_cell [$driver instance] [lindex [get_lib_cells */$stronger] 0]
        incr added
        continue
      }
    }
    set cell [expr {$share < 0.5 || $weak ? $driver_buffer : $buffer}]
    puts "eco: split of $net at [format %.2f $share] of [format %.1f $length] um with $cell"
    insert_buffer -buffer_cell $cell -load_pins $loads($net) -buffer_name eco_slew -net_name eco_slew \
      -location [list $mid_x $mid_y]
    incr added
  }
  return $added
}
load_closure_stage 6_2_route
read_signoff_timing
apply_routing_layers
set reports [file join $layout_dir reports]
file mkdir $reports

# Time the routed design on its own extracted wires
spef_timing [file join $layout_dir 6_3_eco_check.spef]
report_stage 6_3_eco_before

# Bring early port registers to the clock's mean on the extracted wires
# After the tree the top read the export steer's registers 16 ps early on estimated wires, and
# after routing 35 ps early on its own extraction and 50 ps early at sign-off.
if {[info exists eco(port_window)]} {
  for {set round 0} {$round < $cts(port_max_buffers)} {incr round} {
    set early [early_port_registers $cts(port_clocks) $cts(port_corner) $eco(port_window)]
    if {[llength $early] == 0} {
      break
    }
    global_route -start_incremental
    puts "eco: [delay_clock_pins $early $cts(port_buffer)] buffers on the clock pins of early port registers"
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [file join $reports 6_3_eco_drc.rpt]
    spef_timing [file join $layout_dir 6_3_eco_check.spef]
  }
}

# Repair what the routed rounds left, with faster layers and the extra rounds
# Each round routes only what it changed, and a round that loses slack is undone. The case
# on scan_en is lifted, since sign-off holds the slew of its held nets to the limits too, and
# the functional SDC gives scan_en no delay, so its paths stay untimed.
free_scan_enable 1
set slews [sta::max_slew_violation_count]
puts "eco: $slews slew violations with scan_en free"
if {[worst_slack -max] < $eco(setup_target) || [worst_slack -min] < $eco(hold_target) || $slews > 0} {
  repair_routed_timing -rounds $eco(rounds) -more_rounds -all_gains \
    -setup_margin $eco(setup_margin) -hold_margin $repair(routed_hold_margin) \
    -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $kit_rcx_rules] \
    -route_args [list -output_drc [file join $reports 6_3_eco_drc.rpt]]
} else {
  puts "eco: setup, hold and slew met on the routed database, nothing to repair"
}

# Split the long wires that the rounds left over the slew limit
# A wire can need more than one split: at the top a pin on the first half of a split wire still
# read 449 ps at sign-off, so the stage splits again while the count of pins over the limit falls.
spef_timing [file join $layout_dir 6_3_eco_check.spef]
set slow [llength [slew_violators]]
puts "eco: $slow pins over the slew limit after the rounds"
set split_rounds 0
if {$slow > 0} {
  set before [expr {$slow + 1}]
  while {$slow > 0 && $slow < $before && $split_rounds < 3} {
    incr split_rounds
    set before $slow
    global_route -start_incremental
    puts "eco: [split_slow_nets $eco(slew_buffer) [expr {[info exists eco(driver_buffer)] ? $eco(driver_buffer) : {}}]] buffers on long wires"
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [file join $reports 6_3_eco_drc.rpt]
    spef_timing [file join $layout_dir 6_3_eco_check.spef]
    set slow [llength [slew_violators]]
    puts "eco: $slow pins over the slew limit after split $split_rounds"
  }

  # Mend what the split cost
  # A buffer halfway along a long wire can slow a path that was near its limit: at the top one
  # such buffer took a bin writer path from +7.3 to -4.4 ps.
  if {[worst_slack -max] < $eco(setup_target) || [worst_slack -min] < $eco(hold_target)} {
    puts "eco: setup [format %.1f [worst_slack -max]] ps and hold [format %.1f [worst_slack -min]] ps after the split, repairing again"
    repair_routed_timing -rounds $eco(rounds) -all_gains \
      -setup_margin $eco(setup_margin) -hold_margin $repair(routed_hold_margin) \
      -hold_args {-hold_missed_only} \
      -extract_args [list -ext_model_file $kit_rcx_rules] \
      -route_args [list -output_drc [file join $reports 6_3_eco_drc.rpt]]
    spef_timing [file join $layout_dir 6_3_eco_check.spef]
    puts "eco: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, [llength [slew_violators]] pins over the slew limit after the second repair"
  }
}
free_scan_enable 0

# Give the drivers of clock sinks over the slew bound at SS a faster threshold, or at SLVT the
# next stronger buffer
# Sign-off holds clock slew to 60 ps at TT. A level may set a lower bound at SS where a leaf's
# slew is mostly wire, which falls less from SS to TT than a cell's.
proc slow_clock_drivers {bound} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $bound} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver ne ""} {
      dict set drivers [get_full_name [$driver instance]] [$driver instance]
    }
  }
  return [dict values $drivers]
}

proc quicken_clock_drivers {drivers} {
  set strengths {BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  set changed 0
  foreach inst $drivers {
    set master [get_property $inst ref_name]
    if {[regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base flavour]} {
      set twin [expr {$flavour eq "R" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_SL"}]
    } elseif {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_SL$} $master -> base]
              && [lsearch $strengths $base] >= 0 && [lsearch $strengths $base] < [llength $strengths] - 1} {
      set twin "[lindex $strengths [expr {[lsearch $strengths $base] + 1}]]_ASAP7_75t_SL"
    } else {
      puts "eco: clock driver [get_full_name $inst] ($master) has no faster cell"
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    puts "eco: clock driver [get_full_name $inst] from $master to $twin"
    incr changed
  }
  return $changed
}

# Split the clock leaves whose sinks pass the level's bound at SS, where a buffer drives them
# A second buffer of the same cell, on the same input net, takes the half of the loads away from
# the driver along their wider spread, so both halves keep the leaf's depth. Where a leaf's slew
# is mostly wire, a faster driver lowers it little, and it falls little from SS to the TT corner
# at which sign-off holds clock slew.
proc clock_leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc split_clock_leaves {drivers} {
  set block [ord::get_db_block]
  set split 0
  foreach inst $drivers {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {![string match BUF* [$master getName]]} {
      puts "eco: clock driver [$db_inst getName] ([$master getName]) is no buffer, not split"
      continue
    }
    set input [$db_inst findITerm A]
    set output [$db_inst findITerm Y]
    set in_net [$input getNet]
    set out_net [$output getNet]
    set loads [clock_leaf_loads $out_net]
    if {[llength $loads] < 4} {
      puts "eco: clock driver [$db_inst getName] drives [llength $loads] loads, not split"
      continue
    }
    # Cut the loads at the median of their wider spread
    set points {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set low [lrange $points 0 [expr {$half - 1}]]
    set high [lrange $points $half end]
    set driver_box [$db_inst getBBox]
    set driver_at [expr {$axis == 1 ? ([$driver_box xMin] + [$driver_box xMax]) / 2 : ([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set middle [lindex [lindex $high 0] $axis]
    set far [expr {$driver_at < $middle ? $high : $low}]
    set sum_x 0
    set sum_y 0
    foreach point $far {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set x [expr {$sum_x / [llength $far] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $far] - [$master getHeight] / 2}]

    incr ::clock_splits
    set name "clkbuf_split_$::clock_splits"
    set clone [odb::dbInst_create $block $master $name]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    if {[$db_inst getGroup] ne "NULL"} {
      [$db_inst getGroup] addInst $clone
    }
    set net [odb::dbNet_create $block "clknet_split_$::clock_splits"]
    $net setSigType CLOCK
    foreach iterm [$db_inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$clone findITerm A] connect $in_net
    [$clone findITerm Y] connect $net
    foreach point $far {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    foreach each [list $in_net $out_net] {
      if {[$each getWire] ne "NULL"} {
        odb::dbWire_destroy [$each getWire]
      }
    }
    puts [format "eco: clock leaf %s split, %d of %d loads to %s at (%.1f, %.1f)" [$out_net getName] [llength $far] \
      [llength $loads] $name [um $x] [um $y]]
    incr split
  }
  return $split
}

set check_spef [file join $layout_dir 6_3_eco_openroad.spef]
set clock_splits 0
if {[info exists eco(clock_split_bound)]} {
  for {set pass 1} {$pass <= 2} {incr pass} {
    openroad_timing $check_spef
    set drivers [slow_clock_drivers $eco(clock_split_bound)]
    if {[llength $drivers] == 0} {
      break
    }
    global_route -start_incremental
    set split [split_clock_leaves $drivers]
    puts "eco: $split clock leaves split for sinks over $eco(clock_split_bound) ps of slew at SS, pass $pass"
    detailed_placement
    global_route -end_incremental
    if {$split == 0} {
      break
    }
    detailed_route -output_drc [file join $reports 6_3_eco_drc.rpt]
  }
}
set clock_slew_bound [expr {[info exists eco(clock_slew_bound)] ? $eco(clock_slew_bound) : 66}]
# An incremental route opened for nothing changes the database, so one opens only for a change
for {set pass 1} {$pass <= 4} {incr pass} {
  openroad_timing $check_spef
  set drivers [slow_clock_drivers $clock_slew_bound]
  if {[llength $drivers] == 0} {
    break
  }
  global_route -start_incremental
  set changed [quicken_clock_drivers $drivers]
  puts "eco: $changed clock drivers quickened for sinks over $clock_slew_bound ps of slew at SS, pass $pass"
  detailed_placement
  global_route -end_incremental
  if {$changed == 0} {
    break
  }
  detailed_route -output_drc [file join $reports 6_3_eco_drc.rpt]
}

# Swap the cells of paths short of setup to the next faster Vt
# A swap keeps every wire, so nothing is routed again. Registers and the clock tree keep their
# cells.
proc swap_setup_paths {target} {
  set twins [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
    foreach pin [[$path path] pins] {
      set inst [$pin instance]
      if {$inst eq "" || [dict exists $twins $inst]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || [string match clk* [$db_inst getName]]} {
        continue
      }
      set master [[$db_inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || ![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
        continue
      }
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get {R L L SL} $flavour]]
      if {$twin ne ""} {
        dict set twins $inst [lindex $twin 0]
      }
    }
  }
  dict for {inst twin} $twins {
    replace_cell $inst $twin
  }
  return [dict size $twins]
}

# Mend setup that OpenROAD's extraction finds short
# On a 540 um bin writer path of the top the router's extraction read 8 ps more slack than
# OpenROAD's, so the repair rounds stopped while the final stage read -2.6 ps.
set openroad_setup_target 2
for {set pass 1} {$pass <= 3} {incr pass} {
  openroad_timing $check_spef
  if {[worst_slack -max] >= $openroad_setup_target} {
    break
  }
  puts "eco: [swap_setup_paths $openroad_setup_target] cells to a faster Vt on paths under $openroad_setup_target ps of setup, pass $pass"
}

# Mend hold that OpenROAD's extraction finds short
# The router's extraction reads single stages 2 to 5 ps from the one that the final stage and
# sign-off run. On the lane it read hold into the SRAM data pins 3.3 ps met, where OpenROAD's
# parasitics gave 0.7 ps.
for {set round 1} {$round <= 2} {incr round} {
  openroad_timing $check_spef
  puts "eco: on OpenROAD's extraction setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
  if {[worst_slack -min] >= $eco(openroad_hold_target)} {
    break
  }
  global_route -start_incremental
  set added [mend_hold_ends $eco(openroad_hold_target) $eco(hold_buffer)]
  puts "eco: $added hold buffers at ends under $eco(openroad_hold_target) ps, round $round"
  if {$added == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [file join $reports 6_3_eco_drc.rpt]
}

# Route again the nets whose wires hold a fault
# One build of the top ended the ECO with a ring of M2 wire on a buffer's net, which the router
# counts as no violation. With the net's wire removed and a pin of it connected again, the
# incremental route draws it anew. A loop through a long M1 pin can come back the same way: one
# through the 2.1 um clock pin of an ICGx5p33DC at the top's east edge went away once the gate
# stood four sites to the west, so each later attempt moves the cell whose pin holds the loop.
proc wiring_faults {} {
  sta::redirect_string_begin
  set faults [check_wiring -verbose]
  set listing [sta::redirect_string_end]
  set block [ord::get_db_block]
  set found {}
  foreach line [split $listing \n] {
    if {![regexp {\(([-0-9.]+), ([-0-9.]+)\)\s*$} $line -> x y]} {
      continue
    }
    set words [split [string trim $line] " "]
    set name ""
    foreach word [lrange $words 1 end] {
      if {[$block findNet $word] ne "NULL"} {
        set name $word
        break
      }
    }
    if {$name eq ""} {
      error "no net in the wiring fault '$line'"
    }
    lappend found [list [lindex $words 0] $name $x $y]
  }
  if {[llength $found] != $faults} {
    error "check_wiring counted $faults faults and listed [llength $found]"
  }
  return $found
}

proc route_again {names} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Move the cell whose pin on the net holds the point, and return the nets of every cell moved.
# Where the sites four to the side are taken, the legalizer puts the cell back where it stood,
# so wider steps to either side are tried until it stays away.
proc move_loop_cell {name x y} {
  set block [ord::get_db_block]
  set point_x [dbu $x]
  set point_y [dbu $y]
  set site [[lindex [$block getRows] 0] getSite]
  set core [$block getCoreArea]
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    if {$point_x < [$box xMin] || $point_x > [$box xMax] || $point_y < [$box yMin] || $point_y > [$box yMax]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set before {}
    foreach other [$block getInsts] {
      dict set before $other [$other getLocation]
    }
    set start [$inst getLocation]
    lassign $start inst_x inst_y
    foreach sites {-4 4 -8 8 -12 12 -16 16} {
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
        puts "eco: [$other getName] moved for a loop on $name"
        foreach other_iterm [$other getITerms] {
          set net [$other_iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
          }
        }
      }
    }
    return $nets
  }
  return {}
}

for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set faults [wiring_faults]
  if {[llength $faults] == 0} {
    break
  }
  set names [lmap fault $faults {lindex $fault 1}]
  puts "eco: [llength $faults] wiring faults, on [llength [lsort -unique $names]] nets routed again, attempt $attempt"
  global_route -start_incremental
  if {$attempt > 1} {
    foreach fault $faults {
      lassign $fault kind name x y
      if {$kind eq "Loop"} {
        lappend names {*}[move_loop_cell $name $x $y]
      }
    }
  }
  route_again $names
  global_route -end_incremental
  detailed_route -output_drc [file join $reports 6_3_eco_drc.rpt]
}

# Stop on a route that is not clean
set violations [count_violations [file join $reports 6_3_eco_drc.rpt]]
if {$violations > 0} {
  write_db [file join $layout_dir 6_3_eco_failed.odb]
  error "$violations router violations after the ECO; the database is kept as 6_3_eco_failed"
}
set antennas [check_antennas -report_file [file join $reports 6_3_eco_antenna.rpt]]
set wiring [check_wiring]

extract_parasitics -ext_model_file $kit_rcx_rules
report_stage 6_3_eco [dict create drc 0 antenna $antennas wiring $wiring]
save_stage 6_3_eco
