# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_pdn
read_timing
apply_routing_layers

global_placement -timing_driven -density $place(density)

save_stage 4_1_global_place
