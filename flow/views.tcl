# Block views for the level above

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
load_stage final $corner
set views [file dirname [block_view $level .lef]]
file mkdir $views

# Read the SDC without its input drivers, which would go into every arc of the model
set ::sdc_views 1
set ::clock_tree_built 1
read_timing
read_spef [file join $layout_dir final.spef]

write_timing_model -library_name ${level}_$corner -cell_name $level [block_view $level _$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [block_view $level .lef]
  write_verilog [block_view $level .v]
}
