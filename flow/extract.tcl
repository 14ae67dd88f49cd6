# Final extraction

source [file join [file dirname [info script]] setup.tcl]
read_physical
set def [expr {[info exists ::env(EXTRACT_DEF)] ? $::env(EXTRACT_DEF) : [file join $layout_dir final.def]}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : [file join $layout_dir final.spef]}]
read_def $def

# Give the cut layers the via resistances of the kit's RC script
# The technology LEF has none and the DEF carries none, so the cuts would count 0 ohms. The
# script gives kilohms, the resistance unit of the kit's Liberty.
set handle [open $kit_set_rc]
set vias {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    set ohms [expr {$kilohms * 1000.0}]
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    lappend vias "$layer [format %g $ohms]"
  }
}
close $handle
if {[llength $vias] == 0} {
  error "$kit_set_rc sets no via resistance"
}
puts "extract: via resistances in ohms: [join $vias {, }]"

# Extract with the platform's rules
# They hold one model, which serves every timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $spef
