# Lane views under the updated kit

source [file join [file dirname [info script]] .. flow setup.tcl]
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Read the corner's Liberty without the banned cells, which the ECO database no longer holds
foreach lib $kit_eco_libs($corner) {
  read_liberty $lib
}
read_db [file join $layout_dir final.odb]

# Read the SDC without its input drivers, which would go into every arc of the model
set ::sdc_views 1
set ::clock_tree_built 1
read_timing
read_spef [file join $layout_dir final.spef]

# Time the gates' inputs on one net one by one, as sign-off and the ECO's stages do. With the
# router's default the lane read -1.0 ps at SS where its sign-off read +3.3 ps, and its view
# gave core_clk a minimum period of 715.0 ps against the 714 ps clock.
source $::env(FINAL_TIMING)

write_timing_model -library_name ${level}_$corner -cell_name $level [file join $views ${level}_$corner.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]
  write_verilog [file join $views $level.v]
}
