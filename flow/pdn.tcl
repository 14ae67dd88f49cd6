# Power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_scan_swap
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Move a pair of horizontal straps until it stands at least 1 um from every block's edge
proc clear_offset {offset width spacing pitch} {
  set block [ord::get_db_block]
  set base [um [[$block getCoreArea] yMin]]
  set edges {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::blocks [[$inst getMaster] getName]] >= 0} {
      set box [$inst getBBox]
      lappend edges [expr {[um [$box yMin]] - $base}] [expr {[um [$box yMax]] - $base}]
    }
  }
  set pair [expr {2 * $width + $spacing}]
  for {set step 0} {$step < 200} {incr step} {
    set candidate [expr {$offset + 0.054 * $step}]
    set clear 1
    foreach edge $edges {
      set position [expr {fmod($edge - $candidate, $pitch)}]
      if {$position < 0} {
        set position [expr {$position + $pitch}]
      }
      if {$position < $pair + 1.0 || $position > $pitch - 1.0} {
        set clear 0
      }
    }
    if {$clear} {
      puts [format "straps of pitch %.2f moved from offset %.3f to %.3f, clear of the blocks' edges" \
        $pitch $offset $candidate]
      return $candidate
    }
  }
  error "no offset keeps the straps of pitch $pitch clear of the blocks' edges"
}

# Rails and straps over the core
define_pdn_grid -name core -voltage_domains CORE -pins $grid(pin_layer)
add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins
set core [$block getCoreArea]
foreach strap $grid(straps) {
  lassign $strap layer width spacing pitch offset

  # Put the pair on the two free tracks of a reserved triple, power on the first
  # The offset places a strap's centre line, so it is taken straight from the track.
  if {[info exists routing(reserve_layer)] && $layer eq $routing(reserve_layer)} {
    set track_x [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
    set index [expr {$routing(reserve_first) + 1}]
    while {[lindex $track_x $index] < [$core xMin] + [dbu $offset]} {
      incr index $routing(reserve_every)
    }
    set offset [um [expr {[lindex $track_x $index] - [$core xMin]}]]
  }
  # Keep horizontal strap pairs clear of the blocks' pin edges
  # A pair that crosses the edge where a block's pins stand covers them, and the router can
  # then reach none of them from above.
  if {[info exists grid(clear_block_edges)] && [lsearch -exact $grid(clear_block_edges) $layer] >= 0} {
    set offset [clear_offset $offset $width $spacing $pitch]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -starts_with POWER
}
foreach connect $grid(connects) {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# Give the offset from a macro grid's origin to the first free track of the reserved layer
# The offset places a strap's centre line, and other layers keep the offset that they are given.
proc free_track_offset {layer origin offset} {
  global routing
  if {![info exists routing(reserve_layer)] || $layer ne $routing(reserve_layer)} {
    return $offset
  }
  set block [ord::get_db_block]
  set track_x [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  set index [expr {$routing(reserve_first) + 1}]
  while {[lindex $track_x $index] < $origin + [dbu $offset]} {
    incr index $routing(reserve_every)
  }
  return [um [expr {[lindex $track_x $index] - $origin}]]
}

# Match one instance by name, since macro grids take regular expressions
proc instance_pattern {inst} {
  return "^[regsub -all {[][\\.^$*+?(){}|]} [$inst getName] {\\&}]\$"
}

# Connect the SRAMs
# At the top each SRAM gets a strap pair of its own over its middle, joined to the straps above.
# In the lane the floorplan centres every SRAM on a core strap pair instead.
set srams {}
foreach inst [db_insts [get_cells -hier $sram(cells)]] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach inst $srams {
  set grid_name sram_[$inst getName]
  define_pdn_grid -name $grid_name -macro -instances [list [instance_pattern $inst]] \
    -voltage_domains CORE -halo $grid(sram_halo)
  set master [$inst getMaster]
  if {[info exists grid(sram_strap)]} {
    lassign $grid(sram_strap) layer width spacing
    set offset [expr {([um [$master getWidth]] - $width - $spacing) / 2}]
    add_pdn_stripe -grid $grid_name -layer $layer -width $width -spacing $spacing \
      -pitch [um [$master getWidth]] -offset $offset -number_of_straps 1 -starts_with POWER
  }
  if {[info exists grid(sram_straps)]} {
    foreach strap $grid(sram_straps) {
      lassign $strap layer width spacing pitch offset
      set offset [free_track_offset $layer [[$inst getBBox] xMin] $offset]
      add_pdn_stripe -grid $grid_name -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset -starts_with POWER
    }
  }
  foreach connect $grid(sram_connects) {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $grid_name -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $grid_name -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

# Join the hardened blocks' own grids from above
# Each block instance gets a grid of its own over the span of its supply pins, so that straps on
# the reserved layer can take the free tracks, whose phase differs from block to block.
foreach name $blocks {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $name} {
      continue
    }
    set grid_name block_[$inst getName]
    define_pdn_grid -name $grid_name -macro -instances [list [instance_pattern $inst]] \
      -voltage_domains CORE -grid_over_pg_pins
    if {[info exists grid(block_straps)]} {
      foreach strap $grid(block_straps) {
        lassign $strap layer width spacing pitch offset
        set offset [free_track_offset $layer [[$inst getBBox] xMin] $offset]
        add_pdn_stripe -grid $grid_name -layer $layer -width $width -spacing $spacing -pitch $pitch \
          -offset $offset -starts_with POWER
      }
    }
    foreach connect $grid(block_connects) {
      lassign $connect lower upper cut_pitch
      if {$cut_pitch eq ""} {
        add_pdn_connect -grid $grid_name -layers [list $lower $upper]
      } else {
        add_pdn_connect -grid $grid_name -layers [list $lower $upper] -cut_pitch $cut_pitch
      }
    }
  }
}

# Silence the vias that cannot land where a strap crosses an SRAM's edge beside its stripes
suppress_message PDN 110
pdngen
global_connect

# Drop the slivers that the core's edge leaves of a strap, with the vias that land on them
# At the top the last M8 pair runs past the core's top edge, and the lanes' grids kept a
# 0.2 um piece of its VSS strap over each lane, joined to the M7 straps below by vias of one
# and three cuts whose ends stand 4 to 6 nm inside the straps' ends: sign-off found 152
# markers of the V7 end enclosure by M7 (11 nm) along that edge.
proc drop_strap_slivers {layers} {
  global grid
  set block [ord::get_db_block]
  set dropped 0
  set vias 0
  foreach strap $grid(straps) {
    lassign $strap layer width
    if {[lsearch -exact $layers $layer] < 0} {
      continue
    }
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        set slivers {}
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
            continue
          }
          if {min([$wire dx], [$wire dy]) < [dbu $width]} {
            lappend slivers [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            odb::dbSBox_destroy $wire
            incr dropped
          }
        }
        if {[llength $slivers] == 0} {
          continue
        }
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            continue
          }
          set via [$wire getBlockVia]
          if {[[$via getTopLayer] getName] ne $layer && [[$via getBottomLayer] getName] ne $layer} {
            continue
          }
          foreach sliver $slivers {
            lassign $sliver x0 y0 x1 y1
            if {[$wire xMin] >= $x0 && [$wire xMax] <= $x1 && [$wire yMin] >= $y0 && [$wire yMax] <= $y1} {
              odb::dbSBox_destroy $wire
              incr vias
              break
            }
          }
        }
      }
    }
  }
  puts "dropped $dropped strap slivers at the core's edges, with $vias vias on them"
}
if {[info exists grid(sliver_layers)]} {
  drop_strap_slivers $grid(sliver_layers)
}

# Lengthen a strap whose end stands too close to a via on it
# The lanes' grids begin their M7 straps at the lowest of the lanes' VSS pins, 1 nm below the
# VSS strap of M8 that runs along the lanes' south edges, and pdngen set its via arrays to M8 at
# the straps' very ends: sign-off found 132 markers of the V7 end enclosure by M7 (11 nm) there.
# Each such end is drawn out past the via by the level's margin, inside the strap above or below.
proc enclose_strap_ends {layer_name enclosure margin} {
  set block [ord::get_db_block]
  set min_end [dbu $enclosure]
  set reach [dbu $margin]
  set lengthened 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      # Vias on the layer, by the centre of their span across the strap
      array unset vias
      array set vias {}
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {[[$via getTopLayer] getName] ne $layer_name && [[$via getBottomLayer] getName] ne $layer_name} {
          continue
        }
        # The ends of the cuts, which the strap must enclose, and not the via's own box
        set cut_x0 1e9; set cut_y0 1e9; set cut_x1 -1e9; set cut_y1 -1e9
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] ne "CUT"} {
            continue
          }
          set cut_x0 [expr {min($cut_x0, [$box xMin])}]
          set cut_y0 [expr {min($cut_y0, [$box yMin])}]
          set cut_x1 [expr {max($cut_x1, [$box xMax])}]
          set cut_y1 [expr {max($cut_y1, [$box yMax])}]
        }
        lassign [$wire getViaXY] via_x via_y
        lappend vias([expr {[$wire xMin] + [$wire xMax]}]) \
          [list [expr {$via_y + $cut_y0}] [expr {$via_y + $cut_y1}]]
        lappend vias(y[expr {[$wire yMin] + [$wire yMax]}]) \
          [list [expr {$via_x + $cut_x0}] [expr {$via_x + $cut_x1}]]
      }
      set ends {}
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        set x0 [$wire xMin]; set y0 [$wire yMin]; set x1 [$wire xMax]; set y1 [$wire yMax]
        if {[$wire dy] >= [$wire dx]} {
          set key [expr {$x0 + $x1}]
          set low $y0; set high $y1
        } else {
          set key y[expr {$y0 + $y1}]
          set low $x0; set high $x1
        }
        if {![info exists vias($key)]} {
          continue
        }
        set new_low $low
        set new_high $high
        foreach span $vias($key) {
          lassign $span via_low via_high
          if {$via_high <= $low || $via_low >= $high} {
            continue
          }
          if {$via_low - $low < $min_end} {
            set new_low [expr {min($new_low, $via_low - $reach)}]
          }
          if {$high - $via_high < $min_end} {
            set new_high [expr {max($new_high, $via_high + $reach)}]
          }
        }
        if {$new_low != $low || $new_high != $high} {
          lappend ends [list $wire $new_low $new_high]
        }
      }
      foreach end $ends {
        lassign $end wire new_low new_high
        set layer [$wire getTechLayer]
        set shape [$wire getWireShapeType]
        set x0 [$wire xMin]; set y0 [$wire yMin]; set x1 [$wire xMax]; set y1 [$wire yMax]
        set vertical [expr {[$wire dy] >= [$wire dx]}]
        odb::dbSBox_destroy $wire
        if {$vertical} {
          odb::dbSBox_create $swire $layer $x0 $new_low $x1 $new_high $shape
        } else {
          odb::dbSBox_create $swire $layer $new_low $y0 $new_high $y1 $shape
        }
        incr lengthened
      }
    }
  }
  puts "lengthened $lengthened $layer_name strap ends past the vias on them"
  return $lengthened
}
if {[info exists grid(enclose_ends)]} {
  foreach entry $grid(enclose_ends) {
    lassign $entry layer enclosure margin
    enclose_strap_ends $layer $enclosure $margin
  }
}

# Reserve routing tracks for the chip
# This follows the grid because pdngen drops straps that stand one spacing from an obstruction,
# which is where the power pairs on the free tracks stand.
if {[info exists routing(reserve_layer)]} {
  set layer [[ord::get_db_tech] findLayer $routing(reserve_layer)]
  set track_x [[$block findTrackGrid $layer] getGridX]
  set half_width [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set reserved 0
  for {set index $routing(reserve_first)} {$index < [llength $track_x]} {incr index $routing(reserve_every)} {
    set x [lindex $track_x $index]
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  puts "reserved $reserved of [llength $track_x] $routing(reserve_layer) tracks for the chip"
}

# Check that a strap of each supply runs over the middle third of every SRAM, along its stripes
set missing 0
foreach inst $srams {
  set box [$inst getBBox]
  set third [expr {[$box dx] / 3}]
  set low [expr {[$box xMin] + $third}]
  set high [expr {[$box xMax] - $third}]
  foreach net_name {VDD VSS} {
    set found 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $sram(strap_layer)} {
          continue
        }
        set overlap [expr {min([$wire yMax], [$box yMax]) - max([$wire yMin], [$box yMin])}]
        if {[$wire xMax] > $low && [$wire xMin] < $high && $overlap >= 0.9 * [$box dy]} {
          set found 1
        }
      }
    }
    if {!$found} {
      puts "no $net_name strap over the middle of [$inst getName]"
      incr missing
    }
  }
}
if {$missing > 0} {
  error "$missing SRAM supplies lack a strap over their middle"
}
puts "every SRAM has a VDD and a VSS strap over its middle"

# Check that each supply is one connected grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [file join $layout_dir pdn_$net.rpt]
}

save_stage 3_pdn
