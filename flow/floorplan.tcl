# Floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir $level.floorplan.tcl]

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]
set db [ord::get_db]

# Sum the areas, each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "netlist: %d cells, %.1f um2 after the scan swap, macros %.1f um2" \
  $cell_count $cell_area $macro_area]

# Size the outline
set tap_master [$db findMaster $floorplan(tap_cell)]
set tap_area [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
set row_height [um [$tap_master getHeight]]
lassign [outline_size $cell_area $macro_area $tap_area $row_height] die_width die_height
set margin $floorplan(core_margin)
initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Place the macros
place_level_macros

# Cut rows around the macros and add taps
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $floorplan(tap_cell) \
  -endcap_master $floorplan(tap_cell) \
  -halo_width_x $floorplan(macro_halo) \
  -halo_width_y $floorplan(macro_halo)

# Place the pins
place_level_pins
foreach side {north south west east} edge {top bottom left right} {
  if {![info exists pins($side)]} {
    continue
  }
  set names {}
  foreach pattern $pins($side) {
    foreach port [get_ports -quiet $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend names [get_full_name $port]
      }
    }
  }
  set region $edge:*
  if {[info exists pins(${side}_span)]} {
    lassign $pins(${side}_span) low high
    set die [$block getDieArea]
    set length [um [expr {$edge eq "top" || $edge eq "bottom" ? [$die dx] : [$die dy]}]]
    set region [format "%s:%.3f-%.3f" $edge [expr {$low * $length}] [expr {$high * $length}]]
  }
  if {[llength $names] > 0} {
    set_io_pin_constraint -pin_names $names -region $region
  }
}
place_pins -hor_layers $pins(hor_layer) -ver_layers $pins(ver_layer) -min_distance 2 -min_distance_in_tracks

# Limit the routing layers
apply_routing_layers

# Report the utilization
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $floorplan(tap_cell) [$master getName]]} {
    set placed_area [expr {$placed_area + $tap_area}]
  }
}
set utilization [expr {($cell_area + $macro_area + $placed_area) / ($core_width * $core_height)}]
puts [format "utilization after the scan swap: %.1f%% (cells, taps and macros over the core)" \
  [expr {100 * $utilization}]]

# Record the settings for the floorplan check
set lefs [concat [list $kit_tech_lef] $kit_cell_lefs $kit_macro_lefs]
foreach name $blocks {
  lappend lefs [block_view $name .lef]
}
set quoted_lefs {}
foreach lef $lefs {
  lappend quoted_lefs [json_string $lef]
}
set settings "\{\n"
append settings "  \"level\": [json_string $level],\n"
append settings "  \"signal_layers\": [json_string $routing(signal)],\n"
append settings "  \"clock_layers\": [json_string $routing(clock)],\n"
append settings "  \"core_um\": \[[join [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] {, }]\],\n"
append settings "  \"macro_halo_um\": $floorplan(macro_halo),\n"
append settings "  \"tap_cell\": [json_string $floorplan(tap_cell)],\n"
if {[info exists floorplan(utilization)]} {
  append settings "  \"utilization_target\": $floorplan(utilization),\n"
}
append settings "  \"utilization_planned\": [format %.4f $utilization],\n"
append settings "  \"lefs\": [json_list $quoted_lefs]\n\}"
write_json_file [file join $layout_dir settings.json] $settings

save_stage 1_floorplan
