# Kit-update ECO procedures

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join $flow_dir closure.tcl]
source [file join [file dirname [info script]] $level.cfg.tcl]
set kit_dir [file dirname $::env(KIT_TCL)]

# Read each block's views from the folder that the session names under the block's build folder
proc block_view {block suffix} {
  return [file join $::build_dir $block $::env(BLOCK_VIEWS) $block$suffix]
}
set reports [file join $layout_dir reports]
file mkdir $reports

# Load a stage of the ECO, or the closed database for the first one
proc load_eco_stage {name} {
  read_corner_libraries $::closure(corners)
  if {[file exists $name]} {
    read_db $name
  } else {
    read_db [file join $::layout_dir $name.odb]
  }
  read_built_timing
  set_dont_use $::kit_dont_use
  apply_routing_layers
}

# Extract the design with the updated rules into a SPEF file
# A level that asks for sign-off's extraction gets it from OpenROAD, on a DEF of the database, as
# the flow's final stage does. On the top's first ECO the router's own extraction read +6.4 ps of
# setup at SS, and sign-off -4.6 ps at u_export_steer.header_count[31], where OpenROAD's
# parasitics gave -4.8 ps in the router's timer.
proc extract_design {spef} {
  if {![info exists ::kit_eco(extraction)] || $::kit_eco(extraction) ne "signoff"} {
    extract_parasitics -ext_model_file $::kit_rcx_rules
    write_spef $spef
    return
  }
  set def [file rootname $spef]_extract.def
  set log [file rootname $spef]_extract.log
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec openroad -no_init -no_splash -exit [file join $::flow_dir extract.tcl] >& $log}]} {
    error "the extraction of $def failed, see $log"
  }
  file delete $def
}

# Read the settings that bring the router's timer to sign-off's, where the level asks for them
proc signoff_timer {} {
  if {[info exists ::kit_eco(extraction)] && $::kit_eco(extraction) eq "signoff"} {
    source $::env(FINAL_TIMING)
  }
}

# Time the design from a SPEF file of the updated rules, one annotation a corner
# scan_en stays free, as in the timing ECO of the flow, so that the slew of its held nets and the
# hold of the shift paths are repaired too.
proc eco_timing {name} {
  set spef [file join $::layout_dir $name.spef]
  extract_design $spef
  foreach corner $::closure(corners) {
    read_spef -corner $corner $spef
  }
  read_built_timing
  set_dont_use $::kit_dont_use
  signoff_timer
  foreach corner $::closure(corners) {
    read_spef -corner $corner $spef
  }
  unset_case_analysis [get_ports scan_en]
}

# Read a tab-separated kit table into a dict of rows by cell
proc read_kit_table {path} {
  set rows [dict create]
  set header {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set row [dict create]
    foreach key $header value $fields {
      dict set row $key $value
    }
    dict set rows [dict get $row cell] $row
  }
  close $handle
  return $rows
}

set kit_cells [read_kit_table [file join $kit_dir cells.tsv]]
set kit_banned [read_kit_table [file join $kit_dir banned.tsv]]

# Master name, location and orientation of every cell but the fill
proc cell_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

# Tell whether two masters differ only in threshold flavour, whose layouts are the same in ASAP7
proc flavour_twins {first second} {
  regsub {_ASAP7_75t_[A-Z]+$} $first {} first_base
  regsub {_ASAP7_75t_[A-Z]+$} $second {} second_base
  return [expr {$first_base eq $second_base}]
}

# Tell whether a cell is new, or has another master or place than in the snapshot
proc cell_changed {snapshot inst} {
  set name [$inst getName]
  if {![dict exists $snapshot $name]} {
    return 1
  }
  lassign [dict get $snapshot $name] master x y
  return [expr {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]}]
}

proc changed_cells {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller] && [cell_changed $snapshot $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize the new, resized and moved cells, with the cells near them free to make room
# Every other placed cell is LOCKED around the legalizer and PLACED again after it, so that the
# wires of the closed layout stay where they are. Registers and clock buffers stay locked
# everywhere, so that the clock tree keeps its sinks and places.
proc legalize_changes {snapshot} {
  set block [ord::get_db_block]
  set reach [dbu $::kit_eco(free_reach)]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bins [dict create]
  foreach inst [changed_cells $snapshot] {
    lassign [$inst getLocation] x y
    dict set bins [expr {$y / $row_height}],[expr {$x / $reach}] 1
  }
  set locked {}
  set free 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || [cell_changed $snapshot $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    set column [expr {$x / $reach}]
    set near 0
    if {![regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]] && ![string match clkbuf* $name]} {
      foreach dy {-1 0 1} {
        foreach dx {-1 0 1} {
          if {[dict exists $bins [expr {$row + $dy}],[expr {$column + $dx}]]} {
            set near 1
          }
        }
      }
    }
    if {$near} {
      incr free
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement $::kit_eco(max_displacement)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: legalized with [llength $locked] cells locked and $free free near the changes"
}

# Move new cells to the middle of the cells that they connect to, before legalization
# The cells that replace one banned cell all start at its place. Spread to their own loads and
# drivers, they find holes nearer their nets. Nets of many pins are left out of the middle.
proc centre_new_cells {snapshot} {
  foreach inst [changed_cells $snapshot] {
    if {[dict exists $snapshot [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [dict exists $snapshot [$cell getName]]} {
          lassign [$cell getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
}

# Signal nets whose pins were added, removed, swapped for other shapes or moved since the snapshot
proc touched_nets {snapshot} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    if {[dict exists $snapshot $name]} {
      lassign [dict get $snapshot $name] old_master x y
      if {[flavour_twins $old_master $master] && [list $x $y] eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Remove the wires of nets, so that the incremental route draws them anew
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Nets named in a router report
proc violation_nets {report} {
  set nets [dict create]
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "router report names an unknown net $name"
      }
      dict set nets [$net getName] $net
    }
  }
  close $handle
  return [dict values $nets]
}

# Move the cells that a router report names to their nearest free place, and return the nets of
# every cell moved. A pin that the same wire keeps crowding is reached once its cell stands
# elsewhere. A blockage over each cell's place keeps the legalizer from putting it back.
proc move_violation_cells {report} {
  set block [ord::get_db_block]
  set insts [dict create]
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      dict set insts [$inst getName] $inst
    }
  }
  close $handle
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before $inst [$inst getLocation]
  }
  set blockages {}
  dict for {name inst} $insts {
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  set nets [dict create]
  dict for {inst location} $before {
    if {[$inst getLocation] eq $location} {
      continue
    }
    puts "eco: [$inst getName] moved for a router violation"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Close the incremental route and route the details, stopping on a route that is not clean
proc route_changes {stage} {
  global_route -end_incremental
  set report [file join $::reports ${stage}_drc.rpt]
  detailed_route -output_drc $report
  set violations [count_violations $report]

  # Route the nets of any violation again from fresh guides, since a pin that a moved neighbour
  # crowds is often reached from another side
  for {set attempt 1} {$violations > 0 && $attempt <= 2} {incr attempt} {
    set nets [violation_nets $report]
    puts "eco: $stage: $violations router violations on [llength $nets] nets, routing them again ($attempt)"
    global_route -start_incremental
    if {$attempt > 1} {
      lappend nets {*}[move_violation_cells $report]
    }
    destroy_wires $nets
    global_route -end_incremental
    detailed_route -output_drc $report
    set violations [count_violations $report]
  }
  if {$violations > 0} {
    write_db [file join $::layout_dir ${stage}_failed.odb]
    write_def [file join $::layout_dir ${stage}_failed.def]
    error "$violations router violations after $stage; the database is kept as ${stage}_failed"
  }
}

# Count the cells of each threshold flavour, fill, taps and macros aside
proc flavour_counts {} {
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
      dict incr counts [dict get {L LVT R RVT SL SLVT} $suffix]
    }
  }
  return $counts
}

proc slvt_share {} {
  set counts [flavour_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [expr {double([dict get $counts SLVT]) / $total}]
}

# Count the instances of banned cells left in the database
proc banned_instances {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::kit_banned [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
