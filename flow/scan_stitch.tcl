# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_1_global_place
read_timing
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a flop's output through buffers and inverters to the next flop's D
proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  set visited {}
  while {$net ne "NULL" && [lsearch -exact $visited $net] < 0} {
    lappend visited $net
    set follow "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master_name [[$load getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        set follow [[$load getFirstOutput] getNet]
      }
    }
    set net $follow
  }
  return "NULL"
}

# Remove buffers and ties left driving nothing, then their nets
proc remove_dead_logic {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dead_logic $input
      }
    }
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Shift the pipeline stages of the partitions' chains as they capture
# Each stage already lies on a partition's chain between a port and the partition, so it joins
# no chain of this level. SI takes the net on D, which makes shift and capture the same.
set stages {}
if {$chain(pipeline_stage) ne ""} {
  foreach cell [get_cells -quiet -hier $chain(pipeline_stage) -filter "ref_name =~ SDFH*"] {
    set inst [sta::sta_to_db_inst $cell]
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
      error "pipeline stage [$inst getName] has no data input"
    }
    [$inst findITerm SI] connect $data
    lappend stages $inst
  }
}
puts "[llength $stages] pipeline stages shift from their own data input"

# Sort the scan flops by clock
set domains [dict create]
set flop_count 0
foreach cell [get_cells -hier -filter "ref_name =~ SDFH*"] {
  if {[lsearch -exact $stages [sta::sta_to_db_inst $cell]] >= 0} {
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set clocks {}
  foreach clock [get_property $clock_pin clocks] {
    lappend clocks [get_property $clock name]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $cell] is clocked by {$clocks}, not by exactly one clock"
  }
  dict lappend domains [lindex $clocks 0] [sta::sta_to_db_inst $cell]
  incr flop_count
}
puts "$flop_count scan flops in [dict size $domains] clock domains"
dict for {clock flops} $domains {
  puts [format "  %-12s %6d flops, at least %d chains" $clock [llength $flops] \
    [expr {int(ceil([llength $flops] / double($chain(max_length))))}]]
}

# Keep each synchronizer's first stage just ahead of its second
set first_stages {}
set follower [dict create]
foreach cell [get_cells -quiet -hier $chain(sync_first_stage) -filter "ref_name =~ SDFH*"] {
  set inst [sta::sta_to_db_inst $cell]
  set next [next_stage $inst]
  if {$next eq "NULL"} {
    error "synchronizer stage [$inst getName] drives no flop"
  }
  lappend first_stages $inst
  dict set follower $inst $next
}
set second_stages [dict values $follower]
puts "[llength $first_stages] synchronizer first stages, each followed by its second stage"

# Take the chains of each clock from the settings, which the constraints follow
set shares [dict create]
set bits [dict create]
foreach entry $chain(bits) {
  lassign $entry clock first last
  if {![dict exists $domains $clock]} {
    error "no scan flop is clocked by $clock"
  }
  dict set shares $clock [expr {$last - $first + 1}]
  dict set bits $clock $first
}
foreach clock [dict keys $domains] {
  if {![dict exists $shares $clock]} {
    error "[llength [dict get $domains $clock]] scan flops on $clock have no chain"
  }
}
set names [lsort [dict keys $domains]]

# Find the edge that holds the scan ports, so that both ends of every chain lie near it
set die [$block getDieArea]
lassign [[$block findBTerm "scan_in\[[lindex [lindex $chain(bits) 0] 1]\]"] getFirstPinLocation] placed pin_x pin_y
set to_edge [list \
  [expr {$pin_y - [$die yMin]}] [expr {[$die yMax] - $pin_y}] \
  [expr {$pin_x - [$die xMin]}] [expr {[$die xMax] - $pin_x}]]
set nearest [lsearch -exact $to_edge [tcl::mathfunc::min {*}$to_edge]]
set across [expr {$nearest < 2 ? 0 : 1}]
set along [expr {1 - $across}]
set outward [expr {$nearest % 2 == 0 ? "-increasing" : "-decreasing"}]
set inward [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]

# Order by distance from the scan ports where a strip reaches far from them
# A strip that spans the whole die would otherwise end on its flop nearest the edge, which can
# still lie far along the edge from the ports.
proc compare_port_distance {a b} {
  set distance_a [expr {abs([lindex $a 0] - $::pin_x) + abs([lindex $a 1] - $::pin_y)}]
  set distance_b [expr {abs([lindex $b 0] - $::pin_x) + abs([lindex $b 1] - $::pin_y)}]
  return [expr {$distance_a < $distance_b ? -1 : ($distance_a > $distance_b ? 1 : 0)}]
}

# Name what drives a flop's clock: its clock gate, or the clock net where no cell drives it
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc unit_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Keep the flops of each clock gate together along an ordered half strip
# The clock paths of two gated branches part above their gates, and the early and late derates on
# the parted paths cost a hop between them about 12 ps of hold against a hop within one branch.
# Ordered by distance alone, the top's chains ran across the record FIFOs' 16 entry gates at
# almost every hop, and global route padded some 4,000 such hops with hold buffers. Groups follow
# the mean rank of their flops in the half, and within a group each flop is followed by the nearest
# one left, since a group spread along the half would otherwise zigzag across it.
proc group_by_branch {units previous} {
  set groups [dict create]
  set rank 0
  foreach unit $units {
    dict lappend groups [clock_branch [lindex [lindex $unit 2] 0]] [list $rank $unit]
    incr rank
  }
  set ranked {}
  dict for {branch entries} $groups {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $entries]}] [lmap entry $entries {lindex $entry 1}]]
  }
  set order {}
  foreach group [lsort -real -index 0 $ranked] {
    set members [lindex $group 1]
    while {[llength $members] > 0} {
      set nearest 0
      set index 0
      foreach unit $members {
        if {[unit_distance $previous $unit] < [unit_distance $previous [lindex $members $nearest]]} {
          set nearest $index
        }
        incr index
      }
      set previous [lindex $members $nearest]
      lappend order $previous
      set members [lreplace $members $nearest $nearest]
    }
  }
  return $order
}
set gate_groups [expr {[info exists chain(gate_groups)] && $chain(gate_groups)}]

# Tell whether a flop's clock comes through a clock gate
proc behind_gate {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Tell whether a unit is one flop on the clock's own tree
proc ungated_unit {unit} {
  set members [lindex $unit 2]
  return [expr {[llength $members] == 1 && ![behind_gate [lindex $members 0]]}]
}

# Begin and end a chain on flops of the clock's own tree
# A chain's first flop takes scan_in and its last drives scan_out, so both are port registers,
# which sign-off holds within 5% of the period of the mean clock arrival. The tree builder
# balances gated branches coarsely, so a flop behind a clock gate can be clocked outside that
# window. Where an end of the ordered chain lies behind a gate, the nearest flop of the clock's
# own tree moves to that end, and the flops between keep their order.
proc ungated_ends {order} {
  set count [llength $order]
  if {$count < 3} {
    return $order
  }
  if {![ungated_unit [lindex $order 0]]} {
    for {set index 1} {$index < $count - 1} {incr index} {
      if {[ungated_unit [lindex $order $index]]} {
        set unit [lindex $order $index]
        set order [linsert [lreplace $order $index $index] 0 $unit]
        incr ::moved_ends
        break
      }
    }
  }
  if {![ungated_unit [lindex $order end]]} {
    for {set index [expr {$count - 2}]} {$index > 0} {incr index -1} {
      if {[ungated_unit [lindex $order $index]]} {
        set unit [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $unit
        incr ::moved_ends
        break
      }
    }
  }
  return $order
}
set ungated_ends [expr {[info exists chain(ungated_ends)] && $chain(ungated_ends)}]
set moved_ends 0

# Cut each domain into strips of equal length at right angles to that edge, each chain running
# out along one half of its strip and back along the other
set chains {}
foreach name $names {
  set units {}
  foreach inst [dict get $domains $name] {
    if {[lsearch -exact $second_stages $inst] >= 0} {
      continue
    }
    set members [list $inst]
    if {[dict exists $follower $inst]} {
      lappend members [dict get $follower $inst]
    }
    lappend units [concat [centre $inst] [list $members]]
  }
  set units [lsort -integer -index $across $units]
  set last [lindex $units end]
  set total [llength [dict get $domains $name]]
  set count [dict get $shares $name]
  set strip {}
  set done 0
  set strip_index 0
  foreach unit $units {
    lappend strip $unit
    incr done [llength [lindex $unit 2]]
    if {$done >= round(($strip_index + 1) * $total / double($count)) || $unit eq $last} {
      set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] $across]
      set out {}
      set back {}
      foreach member $strip {
        if {[lindex $member $across] < $middle} {
          lappend out $member
        } else {
          lappend back $member
        }
      }
      if {$chain(order) eq "distance"} {
        set out [lsort -increasing -command compare_port_distance $out]
        set back [lsort -decreasing -command compare_port_distance $back]
      } else {
        set out [lsort -integer $outward -index $along $out]
        set back [lsort -integer $inward -index $along $back]
      }
      if {$gate_groups} {
        set out [group_by_branch $out [list $pin_x $pin_y]]
        set turn [list $pin_x $pin_y]
        if {[llength $out] > 0} {
          set turn [lindex $out end]
        }
        set back [group_by_branch $back $turn]
      }
      set order [concat $out $back]
      if {$ungated_ends} {
        set order [ungated_ends $order]
      }
      set flops {}
      foreach member $order {
        set flops [concat $flops [lindex $member 2]]
      }
      lappend chains [list $name [lindex [lindex $strip 0] $across] $flops]
      set strip {}
      incr strip_index
    }
  }
}
if {$ungated_ends} {
  puts "$moved_ends chain ends moved to flops of the clock's own tree"
  foreach chain_entry $chains {
    set flops [lindex $chain_entry 2]
    foreach inst [list [lindex $flops 0] [lindex $flops end]] {
      if {[behind_gate $inst]} {
        error "a chain on [lindex $chain_entry 0] begins or ends on [$inst getName], behind a clock gate"
      }
    }
  }
}
set wanted [tcl::mathop::+ {*}[dict values $shares]]
if {[llength $chains] != $wanted} {
  error "made [llength $chains] chains, not $wanted"
}

# Number each clock's chains in order along the edge
set numbered {}
foreach chain_entry [lsort -integer -index 1 $chains] {
  set clock [lindex $chain_entry 0]
  lappend numbered [concat [list [dict get $bits $clock]] $chain_entry]
  dict incr bits $clock
}

# Stitch, SI from the previous flop's QN, so each stage inverts the shifted data
set report {}
foreach chain_entry [lsort -integer -index 0 $numbered] {
  lassign $chain_entry bit clock start flops
  if {[llength $flops] > $chain(max_length)} {
    error "chain $bit on $clock has [llength $flops] flops, over $chain(max_length)"
  }
  if {[lsearch -exact $first_stages [lindex $flops end]] >= 0} {
    error "chain $bit would end on a synchronizer's first stage"
  }
  set net [port_net "scan_in\[$bit\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set bterm [$block findBTerm "scan_out\[$bit\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_logic $old
  }
  $bterm connect $net
  set names_json {}
  foreach inst $flops {
    lappend names_json [json_string [$inst getName]]
  }
  lappend report "    \{\"bit\": $bit, \"clock\": [json_string $clock], \"length\": [llength $flops], \"flops\": [json_list $names_json]\}"

  # Count the hops that leave a clock branch, and the hops' length
  set crossings 0
  set span 0.0
  set previous [lindex $flops 0]
  foreach inst [lrange $flops 1 end] {
    if {[clock_branch $inst] ne [clock_branch $previous]} {
      incr crossings
    }
    set span [expr {$span + [unit_distance [centre $previous] [centre $inst]]}]
    set previous $inst
  }
  puts [format "chain %2d: %-12s %5d flops, %4d hops between clock branches, %.0f um" $bit $clock \
    [llength $flops] $crossings [um $span]]
}

# Record the chains for the floorplan check
set first_json {}
foreach inst $first_stages {
  lappend first_json [json_string [$inst getName]]
}
set text "\{\n  \"level\": [json_string $level],\n  \"inverting\": true,\n"
append text "  \"sync_first_stages\": [json_list $first_json],\n"
set stage_json {}
foreach inst $stages {
  lappend stage_json [json_string [$inst getName]]
}
append text "  \"pipeline_stages\": [json_list $stage_json],\n"
append text "  \"chains\": \[\n[join $report ",\n"]\n  \]\n\}"
write_json_file [file join $layout_dir scan_chains.json] $text

save_stage 4_2_scan_stitch
