# Top outline, lane row, SRAM strip and export pins

proc lane_master {} {
  return [[ord::get_db] findMaster [lindex $::blocks 0]]
}

proc outline_size {cell_area macro_area tap_area row_height} {
  global floorplan lanes
  set margin $floorplan(core_margin)
  set master [lane_master]
  set lane_width [um [$master getWidth]]
  set lane_height [um [$master getHeight]]
  set lane_area [expr {$lanes(count) * $lane_width * $lane_height}]

  # Width from the lane row, height from the aspect ratio
  set core_width [expr {$lanes(count) * $lane_width + ($lanes(count) - 1) * $lanes(channel) \
    + 2 * $lanes(side_margin)}]
  set die_width [expr {ceil(($core_width + 2 * $margin) / $floorplan(width_step) - 1e-6) \
    * $floorplan(width_step)}]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {round(($floorplan(aspect) * $die_width - 2 * $margin) / $row_height) \
    * $row_height}]

  # Check that the strip under the lanes holds the top's own cells and SRAMs
  set strip_height [expr {$core_height - $lane_height - $lanes(north_gap)}]
  set strip_area [expr {$strip_height * $core_width}]
  set own_area [expr {$cell_area + $macro_area - $lane_area}]
  set strip_utilization [expr {$own_area / $strip_area}]
  puts [format "outline: lanes %.3f x %.3f um, strip %.2f um high, %.1f%% filled by the top's own cells and SRAMs" \
    $lane_width $lane_height $strip_height [expr {100 * $strip_utilization}]]
  if {$strip_utilization > $floorplan(strip_utilization)} {
    error [format "the south strip would be %.0f%% full, over %.0f%%" \
      [expr {100 * $strip_utilization}] [expr {100 * $floorplan(strip_utilization)}]]
  }
  return [list $die_width [expr {$core_height + 2 * $margin}]]
}

# Order the lanes by the export slot that feeds them
proc ordered_lanes {} {
  global lanes
  set found {}
  foreach cell [get_cells -hier -filter "ref_name == [lindex $::blocks 0]"] {
    set inst [sta::sta_to_db_inst $cell]
    set slot ""
    set net [[$inst findITerm {slot_data[0]}] getNet]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[regexp {^export_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
          set slot [expr {$bit / $lanes(slot_bits)}]
        }
      }
    }
    lappend found [list $slot $inst]
  }
  if {[llength $found] != $lanes(count)} {
    error "expected $lanes(count) lanes, found [llength $found]"
  }
  set ordered {}
  foreach entry [lsort -index 0 -dictionary $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc place_level_macros {} {
  global lanes sram floorplan grid
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [lane_master]
  set lane_width [um [$master getWidth]]
  set lane_height [um [$master getHeight]]

  # Lanes west to east along the north edge, on the M5 track pitch so that their pins meet the top's tracks
  set lane_y [snap [expr {[um [$core yMax]] - $lanes(north_gap) - $lane_height}] 0.27]
  set index 0
  foreach inst [ordered_lanes] {
    set x [snap [expr {[um [$core xMin]] + $lanes(side_margin) + $index * ($lane_width + $lanes(channel))}] 0.432]
    place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "lane %d %-24s at %8.3f %8.3f" $index [$inst getName] $x $lane_y]
    incr index
  }

  # Keep the strip's logic out of the channels beside the lanes, leaving them to wires and the
  # buffers that repair puts on them
  set lane_top [expr {$lane_y + $lane_height}]
  set edges [list [um [$core xMin]]]
  foreach inst [ordered_lanes] {
    set box [$inst getBBox]
    lappend edges [um [$box xMin]] [um [$box xMax]]
  }
  lappend edges [um [$core xMax]]
  foreach {left right} $edges {
    if {$right - $left > 0.1} {
      create_blockage -region [list $left $lane_y $right $lane_top] -soft
    }
  }

  # SRAMs: the middle group (bin queues) centred, the rest split to either side
  set middle {}
  set others {}
  foreach inst [db_insts [get_cells -hier $sram(cells)]] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match $sram(middle) [$inst getName]]} {
      lappend middle $inst
    } else {
      lappend others $inst
    }
  }

  # Order the rest by the first number in their names, the lane they serve, so that each lane's
  # copies stand on its own side of the bin queues
  set keyed {}
  foreach inst $others {
    set lane 0
    regexp {[0-9]+} [$inst getName] lane
    lappend keyed [list [scan $lane %d] [natural_key [$inst getName]] $inst]
  }
  set others {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend others [lindex $entry 2]
  }
  set half [expr {[llength $others] / 2}]
  set row [concat [lrange $others 0 [expr {$half - 1}]] $middle [lrange $others $half end]]
  if {[llength $row] % 2 != 0} {
    error "an even number of SRAMs is needed for facing pairs, found [llength $row]"
  }

  # Facing pairs, the west one mirrored, their pins sharing the channel between them
  # Pairs repeat at a whole number of core strap pitches, with a strap pair down the middle of
  # each channel, so that the rows there keep their supply.
  set sram_master [[lindex $row 0] getMaster]
  set width [um [$sram_master getWidth]]
  set height [um [$sram_master getHeight]]
  foreach strap $grid(straps) {
    lassign $strap layer strap_width spacing pitch offset
    if {$layer eq $sram(strap_layer)} {
      break
    }
  }
  set steps [expr {int(ceil((2 * $width + $sram(pair_channel) + $sram(back_gap)) / $pitch - 1e-6))}]
  set pair_pitch [expr {$steps * $pitch}]
  set channel [expr {$pair_pitch - 2 * $width - $sram(back_gap)}]
  set row_width [expr {[llength $row] / 2 * $pair_pitch - $sram(back_gap)}]
  set first_pair [expr {[um [$core xMin]] + $offset + ($strap_width + $spacing) / 2}]
  set centre_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
  set first_channel [expr {$centre_x - $row_width / 2 + $width + $channel / 2}]
  set first_channel [expr {$first_pair + round(($first_channel - $first_pair) / $pitch) * $pitch}]
  set start_x [expr {$first_channel - $channel / 2 - $width}]
  if {$start_x < [um [$core xMin]] || $start_x + $row_width > [um [$core xMax]]} {
    error [format "the SRAM row is %.1f um wide, wider than the core" $row_width]
  }
  if {[info exists sram(row_edge)] && $sram(row_edge) eq "south"} {
    set y [expr {ceil([um [$core yMin]] / 0.048 - 1e-6) * 0.048}]
  } else {
    set y [snap [expr {([um [$core yMin]] + $lane_y - $height) / 2}] 0.048]
  }
  set index 0
  foreach inst $row {
    set pair [expr {$index / 2}]
    if {$index % 2 == 0} {
      set x [expr {$start_x + $pair * $pair_pitch}]
      set orient MY
    } else {
      set x [expr {$start_x + $pair * $pair_pitch + $width + $channel}]
      set orient R0
    }
    set x [expr {round($x * 1000) / 1000.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "%d SRAMs in facing pairs, %.2f um pin channels, row %.1f um wide at y %.3f" \
    [llength $row] $channel $row_width $y]
}

# Put each export_data pin straight above the lane pin that it feeds
proc place_level_pins {} {
  global pins
  set block [ord::get_db_block]
  set top [expr {[um [[$block getDieArea] yMax]] - $pins(length) / 2}]
  set placed 0
  foreach inst [ordered_lanes] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match slot_* [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {![string match export_data* [$bterm getName]]} {
          continue
        }
        set box [$iterm getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name [$bterm getName] -layer $pins(ver_layer) -location [list $x $top] \
          -pin_size [list 0.024 $pins(length)]
        incr placed
      }
    }
  }
  puts "$placed export_data pins placed above their lanes"

  # Spread the refetch pins evenly over their span of the south edge
  # Every refetch wire crosses the SRAM row to reach its pin. Packed as close as the pin
  # placer allows, the 274 pins took 28 um of the edge, and the wires over the SRAMs there
  # left the router 294 violations.
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pins(south) [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set names [lsort -dictionary $names]
  lassign $pins(south_span) low high
  set width [um [[$block getDieArea] dx]]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pins(ver_layer)]] getGridX]
  set step [expr {($high - $low) * $width / [llength $names]}]
  set index 0
  set used {}
  foreach name $names {
    set wanted [dbu [expr {($low * $width) + ($index + 0.5) * $step}]]
    set best ""
    foreach track $tracks {
      if {[dict exists $used $track]} {
        continue
      }
      if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} {
        set best $track
      }
    }
    dict set used $best 1
    place_pin -pin_name $name -layer $pins(ver_layer) -location [list [um $best] [expr {$pins(length) / 2}]] \
      -pin_size [list 0.024 $pins(length)]
    incr index
  }
  puts "[llength $names] refetch pins spread over [format %.1f [expr {($high - $low) * $width}]] um of the south edge"
}

# Fence units into boxes, with their logic
# The netlist is flat, so only the registers carry their unit in their names. Every other cell
# takes the unit that most of its neighbours on small nets have, round by round. A unit marked
# registers takes no other cells, since a stray cell in a small box far from its logic costs a
# long wire there and back. The cells of fenced units go into their boxes, and units without a
# box only keep their cells out of the others.
proc place_level_regions {args} {
  global regions
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set left [um [$core xMin]]
  set width [um [$core dx]]
  set bottom [um [$core yMin]]
  set height [um [$core dy]]

  # Seed the units from register names
  array set alone {}
  foreach entry $regions {
    if {[lindex $entry 3] eq "registers"} {
      set alone([lindex $entry 0]) 1
    }
  }
  array set unit_of {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach entry $regions {
      lassign $entry unit boxes patterns
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set unit_of($inst) $unit
          break
        }
      }
      if {[info exists unit_of($inst)]} {
        break
      }
    }
  }

  # Spread the units over the unnamed cells by majority of their neighbours
  set free {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists unit_of($inst)] && ![$master isBlock] && ![$inst isFixed]} {
      lappend free $inst
    }
  }
  for {set round 0} {$round < 16} {incr round} {
    set found {}
    foreach inst $free {
      if {[info exists unit_of($inst)]} {
        continue
      }
      array unset votes
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set others [$net getITerms]
        if {[llength $others] > 40} {
          continue
        }
        foreach other $others {
          set neighbour [$other getInst]
          if {[info exists unit_of($neighbour)]} {
            incr votes($unit_of($neighbour))
          }
        }
      }
      set best ""
      set most 0
      foreach {unit count} [array get votes] {
        if {$count > $most && ![info exists alone($unit)]} {
          set best $unit
          set most $count
        }
      }
      if {$best ne ""} {
        lappend found $inst $best
      }
    }
    if {[llength $found] == 0} {
      break
    }
    foreach {inst unit} $found {
      set unit_of($inst) $unit
    }
  }

  # Lay the boxes and fill the groups
  foreach entry $regions {
    lassign $entry unit boxes patterns
    if {[llength $boxes] == 0} {
      continue
    }
    set region [$block findRegion $unit]
    if {$region eq "NULL"} {
      set region [odb::dbRegion_create $block $unit]
      foreach box $boxes {
        lassign $box x0 x1 y0 y1
        odb::dbBox_create $region \
          [dbu [snap [expr {$left + $x0 * $width}] 0.054]] [dbu [snap [expr {$bottom + $y0 * $height}] 0.27]] \
          [dbu [snap [expr {$left + $x1 * $width}] 0.054]] [dbu [snap [expr {$bottom + $y1 * $height}] 0.27]]
      }
      set group [odb::dbGroup_create $region $unit]
    } else {
      set group [$block findGroup $unit]
    }
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
      if {[info exists unit_of($inst)] && $unit_of($inst) eq $unit && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr count
      }
    }
    puts [format "region %s: %d cells, %.0f um2" $unit $count $area]
  }
}
