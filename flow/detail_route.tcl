source [file join [file dirname [info script]] settings.tcl]

read_two_corners
read_stage global_route
read_scenes
set_dont_use $dont_use

# DETAILED ROUTE
file delete -force $work/reports/route_drc.rpt
set_routing_layers -signal $signal_layers -clock $signal_layers
# A via on a cell pin stays inside the pin's M1. One on the horizontal arm of AO22x1's A1, with
# router M1 above and below it, left a V0 under M1 wider than the via both ways (V0.M1.AUX.3, so2).
detailed_route -output_drc $work/reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -or_seed 1 -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold at the west inputs and the SRAM pins reads some 10 ps worse on extracted wires than
# on the global route, so a few rounds of repair follow with incremental routing.
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -rounds 3 \
    -setup_margin $setup_margin \
    -design_args {-slew_margin 15 -cap_margin 15}
drt::check_drc -output_file $work/reports/route_drc.rpt

set violations 0
if {[file exists $work/reports/route_drc.rpt]} {
    set channel [open $work/reports/route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}

# UNROUTED NETS
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

# The clock sinks locked after the tree are released.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

save_stage detail_route 1

# REPORTS
set stage detail_route
# Without -for_timing the timer keeps the repair's working parasitics.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source [file join [file dirname [info script]] report.tcl]
puts "detail_route: $violations router violations, $unrouted unrouted nets"
require flow-route-drc [expr {$violations == 0}] "$violations router violations"
require flow-route-open [expr {$unrouted == 0}] "$unrouted unrouted nets"
require flow-route-setup [expr {$setup_wns >= 0}] \
    [format "setup WNS %.1f ps after detailed route" [sta::time_sta_ui $setup_wns]]
require flow-route-clock-slew [expr {$clock_slew_over == 0}] \
    [format "%d register clock pins over %.0f ps after detailed route, worst %.1f ps" $clock_slew_over $clock_slew_limit $clock_slew_worst]
require flow-route-hold [expr {$hold_wns >= 0}] \
    [format "hold WNS %.1f ps after detailed route" [sta::time_sta_ui $hold_wns]]
