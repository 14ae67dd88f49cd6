# Lane outline, position store and slot pins

proc outline_size {cell_area macro_area tap_area row_height} {
  global floorplan
  set margin $floorplan(core_margin)
  set aspect $floorplan(aspect)

  # Estimate the taps from a first outline
  set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
  set width [expr {sqrt($core_area / $aspect)}]
  set rows [expr {$width * $aspect / $row_height}]
  set taps [expr {$rows * ($width / $floorplan(tap_distance) + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $floorplan(utilization)}]
  puts [format "outline: %.0f taps expected, core area %.1f um2 at %.0f%%" \
    $taps $core_area [expr {100 * $floorplan(utilization)}]]

  # Keep the outline of RTL freeze
  # The outline is a locked limit. Derived from the netlist, it grew from 181.170 to 181.710 um
  # high with the 491 cells that synthesis added after the SRAM gate.
  if {[info exists floorplan(outline)]} {
    lassign $floorplan(outline) die_width die_height
    set frozen_core [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
    puts [format "outline: frozen at %.3f x %.3f um, the estimate takes %.1f%% of its core" \
      $die_width $die_height [expr {100.0 * $core_area * $floorplan(utilization) / $frozen_core}]]
    return $floorplan(outline)
  }

  # Solve (W - 2m)(aW - 2m) = core area for the die width W
  set b [expr {2 * $margin * (1 + $aspect)}]
  set c [expr {4 * $margin * $margin - $core_area}]
  set die_width [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
  set die_width [expr {ceil($die_width / $floorplan(width_step) - 1e-6) * $floorplan(width_step)}]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
  return [list $die_width [expr {$core_height + 2 * $margin}]]
}

# Two rows of four SRAMs, their pins facing the channel in the middle
# Each column is centred on a pair of core straps, because the SRAM's supplies are horizontal M4
# stripes that only a strap over the SRAM can feed.
proc place_level_macros {} {
  global sram grid
  set block [ord::get_db_block]
  set macros {}
  foreach inst [db_insts [get_cells -hier $sram(cells)]] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 8} {
    error "expected 8 SRAMs matching $sram(cells), found [llength $macros]"
  }
  set master [[lindex $macros 0] getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set core [$block getCoreArea]
  set centre_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
  set centre_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]

  # Find the strap pairs and step the columns by whole pitches
  foreach strap $grid(straps) {
    lassign $strap layer strap_width spacing pitch offset
    if {$layer eq $sram(strap_layer)} {
      break
    }
  }
  set first_pair [expr {[um [$core xMin]] + $offset + ($strap_width + $spacing) / 2}]
  set inner_steps [expr {int(ceil(($width + $sram(centre_channel)) / $pitch - 1e-6))}]
  set outer_steps [expr {int(ceil(($width + $sram(pin_channel)) / $pitch - 1e-6))}]
  set west_inner [expr {round(($centre_x - $inner_steps * $pitch / 2 - $first_pair) / $pitch)}]
  set columns [list \
    [expr {$west_inner - $outer_steps}] \
    $west_inner \
    [expr {$west_inner + $inner_steps}] \
    [expr {$west_inner + $inner_steps + $outer_steps}]]
  set column_x {}
  foreach column $columns {
    lappend column_x [expr {$first_pair + $column * $pitch - $width / 2}]
  }
  set centre_x [expr {$first_pair + ($west_inner + $inner_steps / 2.0) * $pitch}]

  # The west two columns are mirrored so that their pins face east
  set column_orient {MY MY R0 R0}
  set row_y [list \
    [expr {$centre_y + $sram(row_gap) / 2}] \
    [expr {$centre_y - $sram(row_gap) / 2 - $height}]]

  set index 0
  foreach inst $macros {
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    set x [expr {round([lindex $column_x $column] * 1000) / 1000.0}]
    set y [snap [lindex $row_y $row] 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [lindex $column_orient $column] -exact
    $inst setPlacementStatus FIRM
    puts [format "sram %-40s %-2s at %8.3f %8.3f" [$inst getName] [lindex $column_orient $column] $x $y]
    incr index
  }
  puts [format "channels: %.2f um in the middle, %.2f um at the pins" \
    [expr {$inner_steps * $pitch - $width}] [expr {$outer_steps * $pitch - $width}]]
  puts [format "triangle register channel centred at %.3f %.3f" $centre_x $centre_y]
}

# Spread the slot pins evenly along the north edge, in bit order
proc place_level_pins {} {
  global pins
  set block [ord::get_db_block]
  set names {}
  foreach pattern $pins(north) {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary -command compare_names $names]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set count [llength $names]
  set track 0.048
  set pitch [snap [expr {[um [$core dx]] / $count}] $track]
  set start [expr {[um [expr {([$core xMin] + [$core xMax]) / 2}]] - ($count - 1) * $pitch / 2}]
  set start [expr {[snap $start $track] + 0.012}]
  set top [expr {[um [$die yMax]] - $pins(length) / 2}]
  set index 0
  foreach name $names {
    set x [expr {$start + $index * $pitch}]
    place_pin -pin_name $name -layer $pins(ver_layer) -location [list $x $top] \
      -pin_size [list 0.024 $pins(length)]
    incr index
  }
  puts [format "%d slot pins on the north edge at a %.3f um pitch" $count $pitch]
}

proc compare_names {a b} {
  return [string compare [natural_key $a] [natural_key $b]]
}
