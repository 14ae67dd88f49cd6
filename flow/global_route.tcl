# Global route and repair on its wires

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir closure.tcl]
load_closure_stage 5_cts
read_built_timing
apply_routing_layers
set reports [file join $layout_dir reports]
file mkdir $reports

# Keep the layer above off the SRAMs' pin edges
# Their pins stand 48 nm apart on M4. Where a track of the layer above runs over them, the router
# drops a via onto each pin, and the vias break spacing against their neighbours. A thin
# obstruction along the pin edge makes it leave every pin on M4 into the channel first.
if {[info exists grt(pin_edge_blockage)]} {
  lassign $grt(pin_edge_blockage) layer_name reach
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set blocked 0
  foreach inst [db_insts [get_cells -hier $sram(cells)]] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set edge [odb::Rect]
    $edge mergeInit
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        $edge merge [$iterm getBBox]
      }
    }
    odb::dbObstruction_create [ord::get_db_block] $layer [expr {[$edge xMin] - [dbu $reach]}] [$edge yMin] \
      [expr {[$edge xMax] + [dbu $reach]}] [$edge yMax]
    incr blocked
  }
  puts "blocked $layer_name along the pin edges of $blocked SRAMs"
}

# Route on the gcell grid
# global_route stops with an error on any overflow, since -allow_congestion is never given.
global_route -congestion_report_file [file join $reports 6_1_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage 6_1_global_route_first

# Repair limits, then timing, and route what moved
# The case on scan_en is lifted for the limits, as in placement, so that its tree keeps up with
# the cells that moved.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
adopt_cells_in_regions
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)
global_route -start_incremental
adopt_cells_in_regions
detailed_placement
global_route -end_incremental
check_placement -verbose -report_file_name [file join $layout_dir 6_1_global_route_check.rpt]

estimate_parasitics -global_routing
report_stage 6_1_global_route [dict create overflow 0]
save_stage 6_1_global_route
