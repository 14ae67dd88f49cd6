# Layout session set-up

set level $::env(LEVEL)
set layout_dir $::env(LAYOUT_DIR)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set blocks {}

source $::env(KIT_TCL)
source [file join $flow_dir $level.cfg.tcl]

proc block_view {block suffix} {
  return [file join $::build_dir $block views $block$suffix]
}

proc read_libraries {{corner SS}} {
  foreach lib [concat $::kit_libs($corner) $::kit_macro_libs] {
    read_liberty $lib
  }
  foreach block $::blocks {
    read_liberty [block_view $block _$corner.lib]
  }
}

proc read_physical {} {
  read_lef $::kit_tech_lef
  foreach lef [concat $::kit_cell_lefs $::kit_macro_lefs] {
    read_lef $lef
  }
  foreach block $::blocks {
    read_lef [block_view $block .lef]
  }
}

proc load_stage {name {corner SS}} {
  read_libraries $corner
  read_db [file join $::layout_dir $name.odb]
}

proc save_stage {name} {
  write_db [file join $::layout_dir $name.odb]
  write_def [file join $::layout_dir $name.def]
  puts "saved $name"
}

proc read_timing {} {
  read_sdc $::env(SDC)
  source $::kit_set_rc
  set_dont_use $::place(dont_use)
}

proc apply_routing_layers {} {
  set_routing_layers -signal $::routing(signal) -clock $::routing(clock)
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Snap a length in microns down to a multiple of step
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc db_insts {cells} {
  set insts {}
  foreach cell $cells {
    lappend insts [sta::sta_to_db_inst $cell]
  }
  return [lsort -dictionary -command compare_inst_names $insts]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [natural_key [$a getName]] [natural_key [$b getName]]]
}

# Pad numbers in names so that lane10 sorts after lane9
proc natural_key {name} {
  set key ""
  foreach token [regexp -all -inline {[0-9]+|[^0-9]+} $name] {
    if {[string is digit $token]} {
      scan $token %d number
      append key [format %010d $number]
    } else {
      append key $token
    }
  }
  return $key
}

proc write_json_file {path text} {
  set handle [open $path w]
  puts $handle $text
  close $handle
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_list {items} {
  return "\[[join $items {, }]\]"
}

# Let cells that stand inside a placement region join its group before legalization
# Cells of units without a box, and cells that repair adds, belong to no group. Legalization
# keeps them out of every region, so one that the placer put inside a box is pushed to the
# box's edge, away from the logic it serves: at the top that put two gates of the bin writer's
# request loop 20 to 30 um from their loads, and placed timing fell from +1 to -65 ps.
# A cell joins only a group that one of the cells it connects to belongs to, passes repeating
# until none joins. Taken in by any box that they stood in, the repeaters of a long path across
# the strip were held in two regions 250 um apart, and the repair at the tree stage chained
# them back and forth: lane 3's scan output ran about 850 um to the scan stage at the west edge, which
# sign-off read at -4.0 ps of setup where the flow read +60.8 ps.
proc adopt_cells_in_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    if {$group eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  # The group of the box that each free cell stands in
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach entry $boxes {
      lassign $entry group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lappend candidates $inst $group
        break
      }
    }
  }
  set adopted 0
  set left 0
  for {set pass 0} {$pass < 32} {incr pass} {
    set waiting {}
    set joined 0
    foreach {inst group} $candidates {
      set linked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          if {[[$other getInst] getGroup] eq $group} {
            set linked 1
            break
          }
        }
        if {$linked} {
          break
        }
      }
      if {$linked} {
        $group addInst $inst
        incr joined
      } else {
        lappend waiting $inst $group
      }
    }
    incr adopted $joined
    set candidates $waiting
    if {$joined == 0} {
      break
    }
  }
  set left [expr {[llength $candidates] / 2}]
  puts "regions: $adopted cells inside the boxes joined their groups, $left linked to none of theirs"
}

# Put each clock buffer whose loads all belong to one placement region back among its loads
# The tree builder legalizes its buffers as it inserts them, and as members of no group they are
# kept out of every region. At the top that pushed all 1,261 clock buffers out of the boxes: the
# drain's leaf buffers stood in a clump of 25 in the SRAM pin channel under the drain's box, 15 um
# from their registers, and the bin writer's in a column along its box's west edge. Sign-off read
# 1.8% of supply drop at those clumps. Leaves go first, so that the buffers above them follow.
proc return_clock_buffers_to_regions {} {
  set block [ord::get_db_block]
  set moved 0
  for {set round 0} {$round < 16} {incr round} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
      }
      set net [[$inst getFirstOutput] getNet]
      set group ""
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal]} {
          continue
        }
        set load_group [$load getGroup]
        if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} {
          set group NULL
          break
        }
        set group $load_group
        set box [$load getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {$group eq "" || $group eq "NULL" || [$group getRegion] eq "NULL"} {
        continue
      }
      set region_box [lindex [[$group getRegion] getBoundaries] 0]
      set master [$inst getMaster]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
      set x [expr {min(max($x, [$region_box xMin]), [$region_box xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$region_box yMin]), [$region_box yMax] - [$master getHeight])}]
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $group addInst $inst
      incr found
    }
    incr moved $found
    if {$found == 0} {
      break
    }
  }
  puts "regions: $moved clock buffers went back among their loads inside the boxes"
}
