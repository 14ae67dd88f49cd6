# Synthesis of one level

set level $::env(SYNTH_LEVEL)
set out $::env(SYNTH_DIR)
source $::env(KIT_DIR)/kit.tcl
source $out/design.tcl
set_thread_count $::env(THREADS)
puts "synth: $level with $::env(THREADS) threads"

# Read the slow corner, LVT first and macros last
read_liberty $kit_libs(SS)
read_liberty $kit_macro_libs
if {[info exists ::env(LANE_LIB)] && $::env(LANE_LIB) ne ""} {
  puts "synth: lane view $::env(LANE_LIB)"
  read_liberty $::env(LANE_LIB)
}
read_lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs]
if {[info exists ::env(LANE_LEF)] && $::env(LANE_LEF) ne ""} {
  read_lef $::env(LANE_LEF)
}
flow_source $kit_set_rc

# Bar flops without a scan twin, latches and cells that layout inserts
# DFFHQx4 has no scan twin, DFFL* take the falling edge, DFFASRHQN has asynchronous set and reset.
# Scan flops are swapped in after the floorplan, and clock gates come only from the RTL.
set barred {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# Bar what the kit update will ban, unless told otherwise
# The other SLVT sequential cells are barred above already.
if {$::env(SYNTH_AVOID_BANNED)} {
  lappend barred XOR2xp5_* XNOR2xp5_* MAJIxp5_* MAJx2_* FAx1_* DFFHQN*_ASAP7_75t_SL
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Time ports from the registers' clock edge, as sign-off does
# The constraints count port budgets from the mean clock arrival, so the estimated tree must
# not lend its latency to input paths. Leakage is priced up to hold SLVT under its share.
set_layout_estimate -figures [list latency 0 leak_price $::env(SYNTH_LEAK_PRICE)]

# Leave clock gating to the RTL
# Inferred gates would get no test enable, so their registers would stop in scan shift.
set_clock_gating -off

# Read the RTL, with macros as black boxes, the lane too at the top
# A behavioural SRAM model among the files would else be built as logic.
set boxes {fakeregfile_128x64}
if {$level ne "bin_lane"} {
  lappend boxes bin_lane
}
set options [list -top $design_top]
foreach folder $design_include { lappend options -include $folder }
foreach define $design_defines { lappend options -define $define }
foreach box $boxes { lappend options -blackbox $box }
read_rtl {*}$options {*}$design_files

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates, also those that are always on
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Build
synthesize -effort $::env(SYNTH_EFFORT)

# Write the netlist and reports
write_netlist $out/$level.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
report_self_check > $out/self_check.txt
puts "synth: wrote $out/$level.v"
