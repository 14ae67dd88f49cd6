# Synthesis with inner stages

# Add the stages folder to the synthesis run of tools/synth.tcl
# The stages guide the equivalence search. They leave the netlist as it is, so the netlist
# written here must match the one that layout started from.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::env(EQUIV_STAGES)
}

source tools/synth.tcl
