# INNER STAGES
# The synthesis script is sourced unchanged and only its synthesize call gains -stages,
# so the hints follow the same steps as the synthesis that built the netlist.
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist {*}$args -stages $::env(STAGES_DIR)
}

source tools/synth.tcl
