source [file join [file dirname [info script]] layout.tcl]

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set role [dict get {SS slow TT typical FF fast} $corner]
set kit $::env(KIT_DIR)
set project [file normalize [file join [file dirname [info script]] ..]]

# LIBRARIES
set libs [lsort [glob -nocomplain $kit/lib/$corner/*.lib]]
if {![llength $libs]} {
    puts "no Liberty for corner $corner in $kit/lib/$corner"
    exit 2
}
foreach lib [concat $libs $kit/lib/macros/fakeram_256x128.lib $kit/lib/macros/fakeregfile_64x64.lib] {
    read_liberty $lib
}

# CONSTRAINTS
# The SDC picks its derates from the role, and propagates clocks once the tree is built.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $project/constraints/func.sdc
source $kit/setRC.tcl

# PARASITICS
# Extracted from the wires where the layout is routed, else estimated from a global route of our own.
set clock_wire [[[$block findBTerm core_clk] getNet] getWire]
if {$clock_wire ne "NULL"} {
    set parasitics "extracted from the routed wires"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # Timing reads extracted wires only from a SPEF: straight after extraction every pin saw its
    # driver's slew, as if the nets had no wire.
    if {![info exists ::env(CHECK_SPEF)]} {
        puts "no CHECK_SPEF given for the extracted parasitics"
        exit 2
    }
    write_spef $::env(CHECK_SPEF)
    read_spef $::env(CHECK_SPEF)
} else {
    set parasitics "estimated from a global route (not routed)"
    set_routing_layers -signal M2-M7 -clock M2-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion
    estimate_parasitics -global_routing
}
puts "note: $stage at $corner, clock tree [expr {$::clock_tree_built ? "propagated" : "ideal"}], parasitics $parasitics"
