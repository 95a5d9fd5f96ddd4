source [file join [file dirname [info script]] settings.tcl]

read_two_corners
read_stage cts
read_scenes
set_dont_use $dont_use

# GLOBAL ROUTE
# The router writes no congestion report on a clean route, so an old one must not stand.
file delete -force $work/reports/congestion.rpt $work/reports/congestion_final.rpt
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment M2-M7 0.2
global_route -congestion_report_file $work/reports/congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
# Slew at SS read up to 123 ps in sign-off where the flow saw none over 90 (run r06), so the
# repair keeps 15% of each limit in hand.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $work/reports/congestion_final.rpt

save_stage global_route 1

# REPORTS
set stage global_route
estimate_parasitics -global_routing
source [file join [file dirname [info script]] report.tcl]
set overflow 0
if {[file exists $work/reports/congestion_final.rpt]} {
    set channel [open $work/reports/congestion_final.rpt r]
    set overflow [regexp -all -line {^violation} [read $channel]]
    close $channel
}
require flow-route-overflow [expr {$overflow == 0}] "$overflow congested places after global route"
require flow-route-setup [expr {$setup_wns >= 0}] \
    [format "setup WNS %.1f ps at global route" [sta::time_sta_ui $setup_wns]]
require flow-route-hold [expr {$hold_wns >= 0}] \
    [format "hold WNS %.1f ps at global route" [sta::time_sta_ui $hold_wns]]
