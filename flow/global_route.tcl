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
repair_hold
repair_timing -recover_power 100 -setup_margin $setup_margin

# CLOCK LEAVES ON LONG ROUTES
# A leaf of 22 registers within 22 um in a pin channel routed 115 um and read 52.0 ps at SS after
# detailed route (run r12). The driver of every leaf whose registers read over 50 ps on the global
# routes goes up from BUFx12f to BUFx16f before the cells are legalized and the nets routed again.
set_mode func_slow
set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set leaf_buffers {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 50.0} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_SL"} continue
        $inst swapMaster $leaf_master
        dict set leaf_buffers [$inst getName] 1
    }
}
puts "global_route: [dict size $leaf_buffers] clock leaf buffers up to BUFx16f"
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
