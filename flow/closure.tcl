# Timing closure helpers

set stage_started [clock seconds]

# Read every corner's libraries, macros and blocks included
# Setup is repaired at SS and hold at FF in the same session, so both corners are loaded.
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::kit_libs($corner) $::kit_macro_libs] {
      read_liberty -corner $corner $lib
    }
    foreach block $::blocks {
      read_liberty -corner $corner [block_view $block _$corner.lib]
    }
  }
}

proc load_closure_stage {name} {
  read_corner_libraries $::closure(corners)
  read_db [file join $::layout_dir $name.odb]
}

# Estimate clock wires on the layer that the tree is routed on, and signal wires by the
# extraction rules, so that estimates foretell the extracted design
proc read_closure_timing {} {
  read_timing
  set_wire_rc -clock -layer $::cts(wire_layer)
  set_extraction_rules_file $::kit_rcx_rules
}

# Read the SDC with the tree built
# The clocks then propagate, and the port budgets count from the registers' mean arrival.
proc read_built_timing {} {
  set ::clock_tree_built 1
  read_closure_timing
  aim_port_hold
}

# Read the SDC with the tree built and as sign-off reads it, without the aim at port hold
# After routing the repair serves sign-off alone. With the aim, the lane's ECO asked 25 ps more
# hold of prim_ready into u_output.read_pointer than the setup slack allowed, undid every
# attempt and left the path 1.0 ps short of the SDC as written.
proc read_signoff_timing {} {
  set ::clock_tree_built 1
  read_closure_timing
}

# Time the extracted wires, with the port budgets counted again from them
# The SDC takes the register whose clock arrives at the mean as the reference of every port
# delay, when it is read. Read before extraction, that reference stood 25 to 37 ps early at the
# top, and the flow read the scan ports' paths that much better than sign-off. The second
# extraction restores the port loads that reading the SDC again resets.
proc time_extracted_wires {} {
  extract_parasitics -ext_model_file $::kit_rcx_rules
  read_built_timing
  extract_parasitics -ext_model_file $::kit_rcx_rules
}

# Repair a block's inputs as if they could change earlier than the SDC says
# The block's timing model then asks the level above for less hold at these pins, so the level
# above needs no hold buffers there, where it has almost no rows. Only the repair sees this,
# since the views and sign-off read the SDC as it is.
proc aim_port_hold {} {
  if {![info exists ::repair(port_hold_margin)]} {
    return
  }
  lassign $::repair(port_hold_margin) margin clock patterns
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] [get_ports $patterns]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Count cells and their area without fill, and the share of the core under cells and macros
proc cell_figures {} {
  set block [ord::get_db_block]
  set area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![string match FILLER* [$master getName]]} {
      set area [expr {$area + $size}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {($area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
  return [list $cells $area $utilization]
}

# Report the worst paths, limits and clocks, and record the figures of a stage
proc report_stage {stage {extra {}}} {
  global closure layout_dir level
  set reports [file join $layout_dir reports]
  file mkdir $reports
  lassign $closure(corners) setup_corner hold_corner
  report_checks -path_delay max -scene $setup_corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > [file join $reports ${stage}_setup.rpt]
  report_checks -path_delay min -scene $hold_corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > [file join $reports ${stage}_hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports ${stage}_drv.rpt]
  set clocks [file join $reports ${stage}_clocks.rpt]
  set handle [open $clocks w]
  puts $handle "Clock latency and skew of $level after $stage, one corner at a time"
  close $handle
  foreach corner $closure(corners) {
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $clocks
    report_clock_skew -scenes $corner -digits 1 >> $clocks
  }

  set figures [dict create]
  foreach corner $closure(corners) {
    dict set figures setup_wns_ps_$corner [format %.1f [worst_negative_slack -max -scene $corner]]
    dict set figures setup_tns_ps_$corner [format %.1f [total_negative_slack -max -scene $corner]]
    dict set figures setup_worst_slack_ps_$corner [format %.1f [worst_slack -max -scene $corner]]
    dict set figures hold_worst_slack_ps_$corner [format %.1f [worst_slack -min -scene $corner]]
  }
  dict set figures elapsed_s [expr {[clock seconds] - $::stage_started}]
  lassign [cell_figures] cells area utilization
  set text "\{\n  \"level\": [json_string $level],\n  \"stage\": [json_string $stage],\n"
  append text "  \"cells\": $cells,\n  \"cell_area_um2\": [format %.1f $area],\n"
  append text "  \"utilization\": [format %.4f $utilization]"
  dict for {key value} [dict merge $figures $extra] {
    append text ",\n  [json_string $key]: $value"
  }
  append text "\n\}"
  write_json_file [file join $layout_dir $stage.json] $text
  puts "$stage: [string map {\n { } \" {}} $text]"
}

# Follow a net through buffers and inverters: its loads, the buffers and the largest fanout
proc buffer_tree {net} {
  set loads 0
  set buffers 0
  set widest 0
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lassign [buffer_tree [[$inst getFirstOutput] getNet]] below_loads below_buffers below_widest
      incr loads $below_loads
      incr buffers [expr {$below_buffers + 1}]
      set widest [expr {max($widest, $below_widest)}]
    } else {
      incr loads
    }
  }
  return [list $loads $buffers [expr {max($widest, $fanout)}]]
}

# Check that scan_en reaches its thousands of loads through a buffer tree
proc check_scan_enable {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  lassign [buffer_tree $net] loads buffers widest
  puts "scan_en: $loads loads through $buffers buffers, at most $widest loads on one net"
  if {$widest > $::repair(scan_enable_fanout)} {
    error "scan_en drives $widest loads from one net, over $::repair(scan_enable_fanout)"
  }
}

# Check the wires against the design rules and count the violations
proc count_violations {report} {
  drt::check_drc -output_file $report
  set count 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Bring registers on port paths to within the level's window of the clock's mean arrival
# The mean is the one that the SDC counts port budgets from, over the level's own registers,
# and each register's arrival is taken midway between early and late at the slow corner, as
# there. The top's tree once clocked five of the export steer's registers 36 to 51 ps before
# that mean at sign-off, against 35.7 ps allowed; an early register gets buffers on its clock
# pin until it is within the window, after the tree and again on the extracted wires of the
# routed design. A late one is reported, since a buffer cannot mend it.
proc port_registers {clock} {
  set found {}
  set sources {}
  foreach each [all_clocks] {
    foreach source [get_property $each sources] {
      lappend sources [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    if {[get_full_name $port] in $sources} {
      continue
    }
    switch [sta::port_direction $port] {
      input { set pins [get_fanout -from $port -endpoints_only -flat] }
      output { set pins [get_fanin -to $port -startpoints_only -flat] }
      default { continue }
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
      if {$clock_pin eq ""} {
        continue
      }
      if {[lsearch -exact [lmap c [get_property $clock_pin clocks] {get_name $c}] $clock] >= 0} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return $found
}

proc midway_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in:\n$text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc early_port_registers {clocks corner window} {
  set early {}
  foreach clock $clocks {
    set registers [port_registers $clock]
    set mean [mean_clock_arrival $clock $corner]
    puts [format "port registers: %s: %d on port paths, mean arrival %.1f ps at %s" $clock [dict size $registers] $mean $corner]
    dict for {name pin} $registers {
      set at [midway_arrival $pin $corner]
      if {$at < $mean - $window} {
        lappend early $pin
        puts [format "port registers: %s at %.1f ps, %.1f ps before the mean" $name $at [expr {$mean - $at}]]
      } elseif {$at > $mean + $window} {
        puts [format "port registers: %s at %.1f ps, %.1f ps after the mean, which no buffer mends" $name $at [expr {$at - $mean}]]
      }
    }
  }
  return $early
}

# Put one buffer on the clock pin of each register that is early, and return how many
proc delay_clock_pins {pins buffer} {
  foreach pin $pins {
    insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name clkbuf_port -net_name clknet_port
  }
  return [llength $pins]
}
