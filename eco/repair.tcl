# Kit-update repair of timing and limits

source [file join [file dirname [info script]] eco.tcl]
load_eco_stage 7_1_swap

# Size, swap thresholds and buffer, but rebuild no logic
set_opt_config -area_per_period $kit_eco(area_per_period) -keep_logic 1

# Print the worst failing paths of a round, with where their time goes
proc read_failing_paths {round} {
  set path [file join $::reports 7_2_repair_round${round}_failing.tsv]
  report_failing_paths -format tsv -scene [lindex $::closure(corners) 0] -file $path
  set handle [open $path]
  set header [split [gets $handle] \t]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[incr count] > 8} {
      continue
    }
    set row [dict create]
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    puts [format "eco: round %d: %7s ps at %s (logic %s, wire %s, skew %s ps, %s gates)" $round \
      [dict get $row slack] [dict get $row end] [dict get $row logic] [dict get $row wire] [dict get $row skew] [dict get $row gates]]
  }
  close $handle
  puts "eco: round $round: $count registers and ports fail setup"
}

# Swap the cells of failing paths to SLVT while the lane's share allows, and their RVT registers to LVT
# The repair cannot do this for the many xp cells of the netlist, because the lane's dont_use bars
# every xp cell and with it their SLVT twins. Every SLVT register is banned, so a register goes no
# further than LVT, and the clock tree stays as it is.
proc swap_failing_to_slvt {margin} {
  set cells [dict create]
  set registers [dict create]
  foreach end [find_timing_paths -path_delay max -scene [lindex $::closure(corners) 0] -group_path_count 5000 \
                 -endpoint_path_count 3 -slack_max $margin -sort_by_slack] {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "" || [dict exists $cells $inst]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || [string match clkbuf* [$db_inst getName]]} {
        continue
      }
      set master [[$db_inst getMaster] getName]
      if {[regexp {^(SDF|DFF)(.+)_ASAP7_75t_R$} $master -> kind rest]} {
        set twin [get_lib_cells -quiet */${kind}${rest}_ASAP7_75t_L]
        if {$twin ne "" && ![dict exists $::kit_banned ${kind}${rest}_ASAP7_75t_L]} {
          dict set registers $inst [lindex $twin 0]
        }
        continue
      }
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || ![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base]} {
        continue
      }
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {$twin ne "" && ![dict exists $::kit_banned ${base}_ASAP7_75t_SL]} {
        dict set cells $inst [lindex $twin 0]
      }
    }
  }
  dict for {inst twin} $registers {
    replace_cell $inst $twin
  }
  set counts [flavour_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set room [expr {int(floor($::kit_eco(slvt_share) * $total)) - [dict get $counts SLVT]}]
  set swapped 0
  dict for {inst twin} $cells {
    if {$swapped >= $room} {
      puts "eco: the SLVT share of [format %.1f [expr {100.0 * $::kit_eco(slvt_share)}]]% stops the swap"
      break
    }
    replace_cell $inst $twin
    incr swapped
  }
  return [expr {$swapped + [dict size $registers]}]
}

# Give the weak cells of failing paths the next drive of their family
# The flow's dont_use bars every xp cell from the repair, so it can neither size the xp cells that
# synthesis placed nor replace them. The next drive of one family has the same pins and function.
proc strengthen_weak_cells {margin} {
  set cells [dict create]
  foreach end [find_timing_paths -path_delay max -scene [lindex $::closure(corners) 0] -group_path_count 5000 \
                 -endpoint_path_count 3 -slack_max $margin -sort_by_slack] {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "" || [dict exists $cells $inst]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} {
        continue
      }
      set master [[$db_inst getMaster] getName]
      if {![dict exists $::kit_cells $master]} {
        continue
      }
      set row [dict get $::kit_cells $master]
      if {[dict get $row kind] ne "logic" || [dict get $row drive] >= 1} {
        continue
      }
      set stronger ""
      dict for {name other} $::kit_cells {
        if {[dict get $other family] ne [dict get $row family] || [dict get $other flavour] ne [dict get $row flavour]
            || [dict get $other kind] ne "logic" || [dict exists $::kit_banned $name]
            || [dict get $other drive] <= [dict get $row drive]} {
          continue
        }
        if {$stronger eq "" || [dict get $other drive] < [dict get $::kit_cells $stronger drive]} {
          set stronger $name
        }
      }
      if {$stronger ne ""} {
        dict set cells $inst [get_lib_cells */$stronger]
      }
    }
  }
  dict for {inst twin} $cells {
    replace_cell $inst $twin
  }
  return [dict size $cells]
}

# Drivers of clock nets whose sinks' slew at the slow corner passes the level's bound
# The kit update's capacitance raises the slew of the tree's leaves, and sign-off holds clock slew
# to 60 ps at TT, which no Liberty limit in the repair stands for.
proc slow_clock_drivers {limit} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver ne ""} {
      dict set drivers [get_full_name [$driver instance]] [$driver instance]
    }
  }
  return [dict values $drivers]
}

# Swap those drivers to their next faster threshold, which keeps their layout and wires
# A driver already at SLVT gets the next stronger buffer of its threshold instead, which the
# round's legalization places: on the top laid out from the mended drain a gated leaf's
# BUFx10 stayed over the bound at SLVT.
proc quicken_clock_drivers {limit} {
  set swapped 0
  set strengths {BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  foreach inst [slow_clock_drivers $limit] {
    set master [get_property $inst ref_name]
    if {[regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base flavour]} {
      set twin [expr {$flavour eq "R" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_SL"}]
    } elseif {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_SL$} $master -> base]
              && [lsearch $strengths $base] >= 0 && [lsearch $strengths $base] < [llength $strengths] - 1} {
      set twin "[lindex $strengths [expr {[lsearch $strengths $base] + 1}]]_ASAP7_75t_SL"
    } else {
      puts "eco: clock driver [get_full_name $inst] ($master) has no faster twin"
      continue
    }
    if {[dict exists $::kit_banned $twin] || [get_lib_cells -quiet */$twin] eq ""} {
      puts "eco: clock driver [get_full_name $inst] ($master) has no allowed faster twin"
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    puts "eco: clock driver [get_full_name $inst] from $master to $twin"
    incr swapped
  }
  return $swapped
}

# Delay the clock of registers that still miss setup, where their own paths have room
# A buffer on the clock pin moves the capture edge later. The paths that the register starts and
# the hold at its data pin must keep the room, and registers on port paths keep the clock's mean
# arrival that the port budgets count from. scan_en is held while they are found, since every
# register is on its path.
proc skew_depth {clock_pin} {
  set depth 0
  set net [get_nets -of_objects $clock_pin]
  while {[string match clknet_skew* [get_full_name $net]]} {
    incr depth
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set net [get_nets -of_objects [get_pins [get_full_name [$driver instance]]/A]]
  }
  return $depth
}

proc delay_late_registers {margin room buffer} {
  set port_pins [dict create]
  set_case_analysis 0 [get_ports scan_en]
  foreach clock [all_clocks] {
    set port_pins [dict merge $port_pins [port_registers [get_name $clock]]]
  }
  unset_case_analysis [get_ports scan_en]
  set pins {}
  foreach end [find_timing_paths -path_delay max -scene [lindex $::closure(corners) 0] -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    set inst [[$end pin] instance]
    set name [get_full_name $inst]
    set clock_pin [get_pins -quiet $name/CLK]
    set output [get_pins -quiet $name/QN]
    if {$clock_pin eq "" || $output eq "" || [dict exists $port_pins [get_full_name $clock_pin]]} {
      continue
    }
    if {[skew_depth $clock_pin] >= [expr {[info exists ::kit_eco(skew_depth)] ? $::kit_eco(skew_depth) : 1}]} {
      continue
    }
    set launch_slack [get_property $output slack_max]
    set hold_slack [get_property [$end pin] slack_min]
    if {$launch_slack > $room && $hold_slack > $room} {
      lappend pins $clock_pin
    }
  }
  foreach pin [lsort -unique $pins] {
    insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name clkbuf_skew -net_name clknet_skew
  }
  return [llength [lsort -unique $pins]]
}

# Delay the clock of blocks whose inputs still miss setup, where the block's own paths have room
# A buffer on a block's clock pin has its registers capture later, as the tree stage does for the
# lanes at the ends of the export handshake. The paths out of the block must keep the level's room
# at the slow corner; the registers that they reach can then be clocked later too. An input whose
# hold at the fast corner would fall under the margin must have the setup slack for the hold
# buffers that the round adds, which cost the ratio of the buffer's delays at the two corners.
proc delay_late_blocks {margin} {
  lassign $::kit_eco(block_clock) master pin_name
  lassign $::kit_eco(block_delay) setup_delay hold_delay
  lassign $::closure(corners) setup_corner hold_corner
  set ratio [expr {double($setup_delay) / $hold_delay}]
  set blocks {}
  foreach end [find_timing_paths -path_delay max -scene $setup_corner -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    set inst [[$end pin] instance]
    if {[get_property $inst ref_name] eq $master} {
      lappend blocks [get_full_name $inst]
    }
  }
  set delayed 0
  foreach name [lsort -unique $blocks] {
    set out [find_timing_paths -path_delay max -scene $setup_corner -from [get_cells $name]]
    set out_slack [expr {$out eq "" ? 1e30 : [get_property $out slack]}]
    set short {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
      set hold [get_property $pin slack_min]
      if {![string is double -strict $hold] || $hold >= $hold_delay + $::kit_eco(hold_margin)} {
        continue
      }
      set cost [expr {$ratio * ($hold_delay + $::kit_eco(hold_margin) - $hold)}]
      if {[get_property $pin slack_max] < $cost + $margin} {
        lappend short [get_full_name $pin]
      }
    }
    puts [format "eco: %s: paths out %.1f ps at %s, %d inputs without room for hold buffers %s" $name $out_slack \
      $setup_corner [llength $short] [lrange $short 0 2]]
    if {$out_slack < $::kit_eco(block_room) || [llength $short] > 0} {
      continue
    }
    set pin [get_pins $name/$pin_name]
    set before [list [midway_arrival $pin $setup_corner] [midway_arrival $pin $hold_corner]]
    insert_buffer -buffer_cell $::kit_eco(block_buffer) -load_pins $pin -buffer_name clkbuf_block -net_name clknet_block
    puts [format "eco: %s clocked later by %.1f ps at %s and %.1f ps at %s before its buffer is placed" $name \
      [expr {[midway_arrival $pin $setup_corner] - [lindex $before 0]}] $setup_corner \
      [expr {[midway_arrival $pin $hold_corner] - [lindex $before 1]}] $hold_corner]
    incr delayed
  }
  return $delayed
}

# Split the wires of loads over their slew limit, and return the number of nets split
# Each net gets a buffer halfway between its driver and the mean of those loads, which drives them.
proc split_slow_loads {buffer} {
  set report [file join $::reports 7_2_repair_slew.rpt]
  array set loads {}
  foreach corner $::closure(corners) {
    report_check_types -max_slew -violators -digits 1 -scene $corner > $report
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [sta::pin_direction $pin] ne "input"} {
        continue
      }
      lappend loads([get_full_name [get_nets -of_objects $pin]]) [get_full_name $pin]
    }
    close $handle
  }
  foreach net [array names loads] {
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction==output"] 0]
    set box [[sta::sta_to_db_inst [$driver instance]] getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set sum_x 0.0
    set sum_y 0.0
    set names [lsort -unique $loads($net)]
    foreach name $names {
      set load_box [[sta::sta_to_db_inst [[get_pins $name] instance]] getBBox]
      set sum_x [expr {$sum_x + [um [$load_box xMin]]}]
      set sum_y [expr {$sum_y + [um [$load_box yMin]]}]
    }
    set mid_x [expr {($x + $sum_x / [llength $names]) / 2.0}]
    set mid_y [expr {($y + $sum_y / [llength $names]) / 2.0}]
    puts [format "eco: split of %s at (%.1f, %.1f) for %d loads over the slew limit" $net $mid_x $mid_y [llength $names]]
    insert_buffer -buffer_cell $buffer -load_pins [get_pins $names] -buffer_name eco_split -net_name eco_split \
      -location [list $mid_x $mid_y]
  }
  return [array size loads]
}

set targets "setup [expr {$kit_eco(setup_margin)}] ps at SS, hold [expr {$kit_eco(hold_margin)}] ps at FF"
puts "eco: repairing to $targets, at most $kit_eco(rounds) rounds"
# The round after the last only times what the last one routed
for {set round 1} {$round <= $kit_eco(rounds) + 1} {incr round} {
  eco_timing 7_2_repair_round$round
  set setup [worst_slack -max -scene [lindex $closure(corners) 0]]
  set hold [worst_slack -min -scene [lindex $closure(corners) 1]]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  set slow_clocks 0
  if {[info exists kit_eco(clock_slew)]} {
    set slow_clocks [llength [slow_clock_drivers $kit_eco(clock_slew)]]
    puts "eco: round $round: $slow_clocks clock drivers with sinks over $kit_eco(clock_slew) ps of slew"
  }
  puts [format "eco: round %d starts at setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d limit violations, SLVT %.1f%%" \
    $round $setup [total_negative_slack -max -scene [lindex $closure(corners) 0]] $hold $limits [expr {100.0 * [slvt_share]}]]
  read_failing_paths $round
  if {($setup >= $kit_eco(setup_margin) && $hold >= $kit_eco(hold_margin) && $limits == 0 && $slow_clocks == 0)
      || $round > $kit_eco(rounds)} {
    break
  }

  # Repair on the extracted wires
  # Where the level repairs limits only when the extraction finds them broken, repair_design is
  # left out otherwise. On the top it buffered 2,089 nets for limits that the extraction held,
  # many of them over the lanes and SRAMs, and setup fell from -16.5 to -1,350 ps.
  global_route -start_incremental
  set snapshot [cell_snapshot]
  if {[info exists kit_eco(clock_slew)]} {
    set quickened [quicken_clock_drivers $kit_eco(clock_slew)]
    puts [format "eco: round %d: %d clock drivers to a faster threshold" $round $quickened]
  }
  # Where the level asks for it, a load over its slew limit gets a split of its wire, and only
  # other broken limits call repair_design: on the top laid out from the new order unit one
  # load at 337 ps on a 200 um repeater wire made it buffer 1,260 nets, and setup fell from
  # +17.7 to -1,266 ps.
  if {![info exists kit_eco(limit_repair)] || $kit_eco(limit_repair) ne "broken"} {
    repair_design
  } elseif {$limits > 0} {
    if {[info exists kit_eco(split_buffer)]} {
      puts [format "eco: round %d: %d wires split for loads over the slew limit" $round \
        [split_slow_loads $kit_eco(split_buffer)]]
    }
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
      repair_design
    }
  }
  if {$round >= $kit_eco(move_round)} {
    repair_timing -setup -setup_margin $kit_eco(setup_margin)
  } else {
    repair_timing -setup -setup_margin $kit_eco(setup_margin) -skip_cell_moves
  }
  if {[info exists kit_eco(strengthen_round)] && $round >= $kit_eco(strengthen_round)} {
    set strengthened [strengthen_weak_cells $kit_eco(setup_margin)]
    puts [format "eco: round %d: %d weak cells to the next drive, setup %.1f ps" $round $strengthened \
      [worst_slack -max -scene [lindex $closure(corners) 0]]]
  }
  for {set pass 1} {$pass <= $kit_eco(vt_passes)} {incr pass} {
    set swapped [swap_failing_to_slvt $kit_eco(setup_margin)]
    puts [format "eco: round %d: %d cells to SLVT, setup %.1f ps" $round $swapped [worst_slack -max -scene [lindex $closure(corners) 0]]]
    if {$swapped == 0} {
      break
    }
    repair_timing -setup -setup_margin $kit_eco(setup_margin) -skip_cell_moves
  }
  if {[info exists kit_eco(block_clock)] && [worst_slack -max -scene [lindex $closure(corners) 0]] < $kit_eco(setup_margin)} {
    set delayed [delay_late_blocks $kit_eco(setup_margin)]
    puts [format "eco: round %d: %d blocks clocked later, setup %.1f ps" $round $delayed \
      [worst_slack -max -scene [lindex $closure(corners) 0]]]
  }
  if {[worst_slack -max -scene [lindex $closure(corners) 0]] < $kit_eco(setup_margin)} {
    set delayed [delay_late_registers $kit_eco(setup_margin) $kit_eco(skew_room) $kit_eco(skew_buffer)]
    puts [format "eco: round %d: %d late registers clocked later, setup %.1f ps" $round $delayed \
      [worst_slack -max -scene [lindex $closure(corners) 0]]]
  }
  repair_timing -hold -hold_margin $kit_eco(hold_margin) -hold_missed_only -skip_cell_moves

  # Place and route what changed
  set changed [llength [changed_cells $snapshot]]
  if {$changed == 0} {
    global_route -end_incremental
    puts "eco: round $round changed no cell, so the repair ends"
    break
  }
  legalize_changes $snapshot
  set nets [touched_nets $snapshot]
  puts "eco: round $round: $changed cells changed, [destroy_wires $nets] wires removed of [llength $nets] touched nets"
  route_changes 7_2_repair
}

eco_timing 7_2_repair
set_case_analysis 0 [get_ports scan_en]
report_stage 7_2_repair [dict create rounds [expr {min($round, $kit_eco(rounds))}] slvt_share [format %.4f [slvt_share]]]
save_stage 7_2_repair
