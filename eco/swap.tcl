# Kit-update swap of the banned cells

source [file join [file dirname [info script]] eco.tcl]
load_eco_stage $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Suffix of a threshold flavour in the kit's cell names
proc flavour_suffix {flavour} {
  return [dict get {LVT L RVT R SLVT SL} $flavour]
}

# Pick the weakest drive of a family and flavour that the update allows
proc weakest_allowed {family flavour} {
  set chosen ""
  set chosen_drive 0
  dict for {name row} $::kit_cells {
    if {[dict get $row family] ne $family || [dict get $row flavour] ne $flavour
        || [dict get $row kind] ne "logic" || [dict exists $::kit_banned $name]} {
      continue
    }
    set drive [dict get $row drive]
    if {$chosen eq "" || $drive < $chosen_drive} {
      set chosen $name
      set chosen_drive $drive
    }
  }
  if {$chosen eq ""} {
    error "no allowed $family cell in $flavour"
  }
  return [$::db findMaster $chosen]
}

# Refuse a replacement whose pins differ from the banned master's
proc same_pins {first second} {
  set names {}
  foreach master [list $first $second] {
    lappend names [lsort [lmap term [$master getMTerms] {$term getName}]]
  }
  return [expr {[lindex $names 0] eq [lindex $names 1]}]
}

proc swap_master {inst master} {
  set nets [lmap iterm [$inst getITerms] {list [[$iterm getMTerm] getName] [$iterm getNet]}]
  if {![same_pins [$inst getMaster] $master] || ![$inst swapMaster $master]} {
    error "[$inst getName]: [[$inst getMaster] getName] cannot be swapped for [$master getName]"
  }
  foreach pair $nets {
    lassign $pair pin net
    if {[[$inst findITerm $pin] getNet] ne $net} {
      error "[$inst getName]: pin $pin lost its net in the swap"
    }
  }
}

# Make a cell where another stands, in its orientation and group
proc add_cell {master name place pins} {
  if {[$::block findInst $name] ne "NULL"} {
    error "an instance $name already exists"
  }
  lassign $place orient location group
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $inst
}

proc place_of {inst} {
  return [list [$inst getOrient] [$inst getLocation] [$inst getGroup]]
}

proc add_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "a net $name already exists"
  }
  return [odb::dbNet_create $::block $name]
}

# Rank the inputs of a full adder or inverted majority by setup slack, the latest last
# Both functions are symmetric in their inputs, so the latest input can take the fast pin of each
# new cell.
proc ranked_inputs {inst pins} {
  set ranked {}
  foreach pin $pins {
    set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
    if {![string is double -strict $slack]} {
      set slack 1e30
    }
    lappend ranked [list $pin $slack]
  }
  return [lmap entry [lsort -real -decreasing -index 1 $ranked] {lindex $entry 0}]
}

# Master of a cell named in the settings, in a flavour
proc eco_master {base flavour} {
  set name ${base}_ASAP7_75t_[flavour_suffix $flavour]
  if {[dict exists $::kit_banned $name] || [$::db findMaster $name] eq "NULL"} {
    error "$name is banned or not in the kit"
  }
  return [$::db findMaster $name]
}

# Build the inverted majority of three nets, the late one on the AOI21's fast input A1
# !MAJ(a, b, late) = !((late & (a | b)) | (a & b)). The inverted carry of FAx1 from CI took 49 ps at
# SS in RVT, a MAJx3 with an inverter 70 ps and the AOI21x1 28 ps.
proc add_inverted_majority {name spot flavour early late output} {
  lassign $early first second
  lassign $::kit_eco(carry_cells) and_cell or_cell aoi_cell
  set both [add_net ${name}_eco_both]
  set either [add_net ${name}_eco_either]
  add_cell [eco_master $and_cell $flavour] ${name}_eco_and $spot [list A $first B $second Y $both]
  add_cell [eco_master $or_cell $flavour] ${name}_eco_or $spot [list A $first B $second Y $either]
  add_cell [eco_master $aoi_cell $flavour] ${name}_eco_carry $spot [list A1 $late A2 $either B $both Y $output]
  foreach cell [list $and_cell $or_cell $aoi_cell] {
    dict incr ::added ${cell}_ASAP7_75t_[flavour_suffix $flavour]
  }
  return [lmap cell [list $and_cell $or_cell $aoi_cell] {string cat $cell _ASAP7_75t_ [flavour_suffix $flavour]}]
}

# Time the closed database under the updated kit
eco_timing 7_1_swap_before
set_case_analysis 0 [get_ports scan_en]
report_stage 7_1_swap_before [dict create banned [banned_instances]]

# Take out the fill and open an incremental route
remove_fillers
global_route -start_incremental
set snapshot [cell_snapshot]

# Sort the banned instances by class
set found [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $kit_banned $name]} {
    dict lappend found [dict get $kit_banned $name class] $inst
  }
}
dict for {class insts} $found {
  puts "eco: [llength $insts] banned $class instances"
}
set swapped [dict create]
set added [dict create]

# Swap each SLVT register, latch and clock gate for its LVT twin
# The twin has the same pins and layout, so its scan connections and wires stay as they are.
foreach inst [expr {[dict exists $found sequential] ? [dict get $found sequential] : {}}] {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin
  if {[dict exists $kit_banned $twin] || [$db findMaster $twin] eq "NULL"} {
    error "[$inst getName]: no allowed LVT twin of $name"
  }
  swap_master $inst [$db findMaster $twin]
  dict incr swapped "$name -> $twin"
}

# Swap each weakest XOR, XNOR and majority drive for the weakest allowed one of its family
foreach class {XOR2 XNOR2 MAJ} {
  foreach inst [expr {[dict exists $found $class] ? [dict get $found $class] : {}}] {
    set name [[$inst getMaster] getName]
    set master [weakest_allowed $class [dict get $kit_cells $name flavour]]
    swap_master $inst $master
    dict incr swapped "$name -> [$master getName]"
  }
}

# Rank the inputs on the closed database's timing
set roles [dict create]
foreach class {FA MAJI} inputs {{A B CI} {A B C}} {
  foreach inst [expr {[dict exists $found $class] ? [dict get $found $class] : {}}] {
    dict set roles [$inst getName] [ranked_inputs $inst $inputs]
  }
}

# Replace each inverted majority
# The kit has no other MAJI drive than the banned one.
foreach inst [expr {[dict exists $found MAJI] ? [dict get $found MAJI] : {}}] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set flavour [dict get $kit_cells $master flavour]
  set nets [dict create]
  foreach pin {A B C Y} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [dict get $roles $name] first second late
  set spot [place_of $inst]
  odb::dbInst_destroy $inst
  set cells {}
  if {[dict get $nets Y] ne "NULL"} {
    set cells [add_inverted_majority $name $spot $flavour [list [dict get $nets $first] [dict get $nets $second]] \
      [dict get $nets $late] [dict get $nets Y]]
  }
  dict incr swapped "$master -> [join $cells { + }]"
}

# Replace each full adder by an XOR and an XNOR for SN, and an inverted majority for CON
# FAx1 gives both outputs inverted: SN = !(A ^ B ^ CI) and CON = !MAJ(A, B, CI). The late input
# goes to the second stage of the sum.
foreach inst [expr {[dict exists $found FA] ? [dict get $found FA] : {}}] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set flavour [dict get $kit_cells $master flavour]
  set nets [dict create]
  foreach pin {A B CI SN CON} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [dict get $roles $name] first second late
  set early [list [dict get $nets $first] [dict get $nets $second]]
  set spot [place_of $inst]
  odb::dbInst_destroy $inst
  set cells {}
  if {[dict get $nets SN] ne "NULL"} {
    lassign $kit_eco(sum_cells) xor_cell xnor_cell
    set partial [add_net ${name}_eco_partial]
    add_cell [eco_master $xor_cell $flavour] ${name}_eco_xor $spot [list A [lindex $early 0] B [lindex $early 1] Y $partial]
    add_cell [eco_master $xnor_cell $flavour] ${name}_eco_sum $spot [list A $partial B [dict get $nets $late] Y [dict get $nets SN]]
    foreach cell [list $xor_cell $xnor_cell] {
      lappend cells ${cell}_ASAP7_75t_[flavour_suffix $flavour]
      dict incr added ${cell}_ASAP7_75t_[flavour_suffix $flavour]
    }
  }
  if {[dict get $nets CON] ne "NULL"} {
    lappend cells {*}[add_inverted_majority $name $spot $flavour $early [dict get $nets $late] [dict get $nets CON]]
  }
  dict incr swapped "$master -> [join $cells { + }]"
}

# Stop on any banned instance left
set left [banned_instances]
if {$left > 0} {
  error "$left banned instances left after the swap"
}
dict for {kind count} $swapped {
  puts [format "eco: swapped %5d  %s" $count $kind]
}
dict for {kind count} $added {
  puts [format "eco: added   %5d  %s" $count $kind]
}

# Place the changed cells and route their nets
connect_supplies
centre_new_cells $snapshot
legalize_changes $snapshot
check_placement -verbose -report_file_name [file join $reports 7_1_swap_placement.rpt]
set nets [touched_nets $snapshot]
puts "eco: [destroy_wires $nets] wires removed of [llength $nets] touched nets"
route_changes 7_1_swap

# Record the swap
set text "\{\n  \"swapped\": \{"
set entries {}
dict for {kind count} $swapped {
  lappend entries "\n    [json_string $kind]: $count"
}
append text [join $entries ,] "\n  \},\n  \"added\": \{"
set entries {}
dict for {kind count} $added {
  lappend entries "\n    [json_string $kind]: $count"
}
append text [join $entries ,] "\n  \}\n\}"
write_json_file [file join $layout_dir 7_1_swap_cells.json] $text

eco_timing 7_1_swap
set_case_analysis 0 [get_ports scan_en]
report_stage 7_1_swap [dict create banned 0 slvt_share [format %.4f [slvt_share]] touched_nets [llength $nets]]
save_stage 7_1_swap
