# Scan chain hops

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join $flow_dir closure.tcl]

# Load HOPS_STAGE at the fast corner alone, so that pin arrivals are those of the hold check
set closure(corners) FF
load_closure_stage $::env(HOPS_STAGE)
read_built_timing
apply_routing_layers
set block [ord::get_db_block]

# Route on the gcell grid, as global route does before its repair
global_route
estimate_parasitics -global_routing

# Name the clock gate above a flop, or the clock port, and the buffer that drives its clock pin
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set bterm [lindex [$net getBTerms] 0]
      return [list "port:[$bterm getName]" $leaf]
    }
    if {$leaf eq ""} {
      set leaf [$driver getName]
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [list [$driver getName] $leaf]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      error "clock of [$inst getName] passes [$driver getName] ($master_name)"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock of [$inst getName] has no driver"
}

# Walk back from a scan input to the flop that shifts into it, counting the buffers between
proc shift_source {inst} {
  set net [[$inst findITerm SI] getNet]
  set hold 0
  set other 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "port:[[lindex [$net getBTerms] 0] getName]" $hold $other]
    }
    set source [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} {
      return [list [$source getName] $hold $other]
    }
    if {[string match hold* [$source getName]]} {
      incr hold
    } else {
      incr other
    }
    set net [[$source findITerm A] getNet]
  }
  error "scan input of [$inst getName] has no driver"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_property {inst pin property} {
  set value [get_property [get_pins "[$inst getName]/$pin"] $property]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return NA
  }
  return [format %.2f $value]
}

# Read the chains that the stitch recorded, one a line
# The router's shell has no JSON package, so each chain's line is taken apart here.
set chains {}
set handle [open $::env(HOPS_CHAINS)]
while {[gets $handle line] >= 0} {
  if {![regexp {"bit": ([0-9]+),.*"flops": \[(.*)\]} $line -> bit list]} {
    continue
  }
  set flops {}
  foreach {quoted text} [regexp -all -inline {"((?:[^"\\]|\\.)*)"} $list] {
    lappend flops [string map {\\\\ \\ \\\" \"} $text]
  }
  lappend chains [dict create bit $bit flops $flops]
}
close $handle
if {[llength $chains] == 0} {
  error "no chain in $::env(HOPS_CHAINS)"
}

# Write one line for each hop of each chain
set listing [open $::env(HOPS_LISTING) w]
puts $listing [join {bit index launch capture launch_gate capture_gate launch_leaf capture_leaf
  launch_arrival capture_arrival hold_slack hold_buffers other_buffers distance} \t]
set hops 0
set mismatched 0
foreach entry $chains {
  set bit [dict get $entry bit]
  set previous ""
  set index 0
  foreach name [dict get $entry flops] {
    set capture [$block findInst $name]
    if {$capture eq "NULL"} {
      error "chain $bit: no flop $name"
    }
    lassign [clock_branch $capture] capture_gate capture_leaf
    if {$previous ne ""} {
      lassign [shift_source $capture] source hold other
      if {$source ne [$previous getName]} {
        incr mismatched
        puts "chain $bit: [$capture getName] shifts from $source, not from [$previous getName]"
      }
      lassign [centre $previous] x0 y0
      lassign [centre $capture] x1 y1
      puts $listing [join [list $bit $index [$previous getName] $name $launch_gate $capture_gate \
        $launch_leaf $capture_leaf [pin_property $previous CLK arrival_min_rise] \
        [pin_property $capture CLK arrival_min_rise] [pin_property $capture SI slack_min] \
        $hold $other [format %.2f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]] \t]
      incr hops
    }
    set previous $capture
    set launch_gate $capture_gate
    set launch_leaf $capture_leaf
    incr index
  }
}
close $listing
if {$mismatched > 0} {
  error "$mismatched hops do not shift from the flop before them in scan_chains.json"
}
puts "scan hops: $hops hops of [llength $chains] chains listed in $::env(HOPS_LISTING)"
