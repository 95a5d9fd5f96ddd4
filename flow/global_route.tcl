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

# CLOCK NETS ON LONG ROUTES
# Every pin of the clock network is held to 50 ps at SS. After detailed route of r12 a leaf of
# 22 registers, one of them 21 um from the others, routed 115 um in a pin channel and read 51.0 ps
# at SS; a trunk net whose BUFx12f drove seven leaves and six SRAM clock buffers over 105 um read
# 62.7 ps at their inputs; and a BUFx24 behind a clock gate copy, whose eight leaves reached 66 um
# down a pin channel of the buffer row, read 52.5 ps (project transition check). So a tree buffer
# whose net has a pin over 45 ps on the global routes first goes one step up the ladder BUFx12f,
# BUFx16f, BUFx24. If the net is still over once the cells are legalized and routed again, its
# loads are split in two groups by place, and the group with the farthest load gets a copy of the
# buffer at its centre, fed from the same net, at the same level of the tree. A buffer that a clock
# gate drives is not copied: a copy far from it loaded the gate's output with a long wire, 99 ps
# (trial of this change). The limit keeps 5 ps in hand for the detours of detailed routing, and
# nets that a clock gate drives are reported and left as they are.
# This comes before the repairs, so that they see the clock that the cells will have.
estimate_parasitics -global_routing
set_mode func_slow
set block [ord::get_db_block]
set clock_ladder {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_net_limit 45.0
proc clock_nets_over {limit} {
    set nets {}
    foreach net [sta::find_all_clk_nets] {
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
        }
        if {$worst > $limit} { lappend nets [list [$net getName] $worst] }
    }
    lsort -index 0 $nets
}
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
# Two groups by place: seeded with the nearest and the farthest load from the driver, five passes.
proc far_group {loads driver_x driver_y} {
    set loads [lsort -integer -index 0 $loads]
    lassign [lindex $loads 0] - - near_x near_y
    lassign [lindex $loads end] - - far_x far_y
    set group {}
    for {set pass 0} {$pass < 5} {incr pass} {
        set group {}
        set rest {}
        foreach load $loads {
            lassign $load - - x y
            set to_near [expr {abs($x - $near_x) + abs($y - $near_y)}]
            set to_far [expr {abs($x - $far_x) + abs($y - $far_y)}]
            if {$to_far < $to_near} { lappend group $load } else { lappend rest $load }
        }
        if {![llength $group] || ![llength $rest]} break
        foreach name {group rest} centre {far near} {
            set sum_x 0
            set sum_y 0
            foreach load [set $name] {
                lassign $load - - x y
                incr sum_x $x
                incr sum_y $y
            }
            set ${centre}_x [expr {$sum_x / [llength [set $name]]}]
            set ${centre}_y [expr {$sum_y / [llength [set $name]]}]
        }
    }
    if {![llength $group] || [llength $group] == [llength $loads]} {
        set group [lrange $loads [expr {[llength $loads] / 2}] end]
    }
    return $group
}
proc copy_clock_driver {net driver} {
    global block clock_ladder clock_trunk_layers clock_leaf_layers
    set feed [[$driver findITerm A] getNet]
    set feeder [clock_driver $feed]
    if {$feeder eq "" || [lsearch -exact $clock_ladder [[$feeder getMaster] getName]] < 0} {
        puts "global_route:   [$net getName] is fed by [expr {$feeder eq "" ? "a port" : [[$feeder getMaster] getName]}]; not copied"
        return 0
    }
    lassign [$driver getLocation] driver_x driver_y
    set loads {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    if {[llength $loads] < 2} { return 0 }
    set far [far_group $loads $driver_x $driver_y]
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_copy]
    set copy_net [odb::dbNet_create $block [$net getName]_copy]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach load $far {
        lassign $load distance iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
        if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    if {[$net getNonDefaultRule] ne "NULL"} { $copy_net setNonDefaultRule [$net getNonDefaultRule] }
    set layers [expr {$registers ? $clock_leaf_layers : $clock_trunk_layers}]
    set_net_routing -layers $layers [get_nets [$copy_net getName]]
    puts "global_route:   [$net getName]: [llength $far] of [llength $loads] loads to a copy"
    return 1
}
set clock_upsized 0
set clock_copied 0
set clock_sized {}
for {set round 1} {$round <= 4} {incr round} {
    set over [clock_nets_over $clock_net_limit]
    puts "global_route: round $round, [llength $over] clock nets over $clock_net_limit ps"
    if {$round == 4} {
        foreach entry $over { puts [format "global_route:   %-40s %6.1f ps left" {*}$entry] }
        break
    }
    set changed 0
    foreach entry $over {
        lassign $entry name slew
        set net [$block findNet $name]
        set driver [clock_driver $net]
        set master [expr {$driver eq "" ? "none" : [[$driver getMaster] getName]}]
        set step [lsearch -exact $clock_ladder $master]
        puts [format "global_route:   %-40s %6.1f ps  %s" $name $slew $master]
        if {$step < 0} continue
        if {![dict exists $clock_sized [$driver getName]] && $step < [llength $clock_ladder] - 1} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $clock_ladder [expr {$step + 1}]]]
            dict set clock_sized [$driver getName] 1
            incr clock_upsized
            incr changed
        } elseif {[copy_clock_driver $net $driver]} {
            incr clock_copied
            incr changed
        }
    }
    if {!$changed} break
    global_connect
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts "global_route: $clock_upsized clock drivers sized up, $clock_copied copied"

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
# Slew at SS read up to 123 ps in sign-off where the flow saw none over 90 (run r06), so the
# repair keeps 15% of each limit in hand.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $setup_margin
repair_hold
repair_timing -recover_power 100 -setup_margin $setup_margin

# SURPLUS HOLD BUFFERS
# Hold buffers from the repair after the tree stay when the clocks that they were put in for change
# at global route. In sign-off run so8 (r13) the worst setup path at SS, +4.2 ps, ran from
# m_axis_tready to a formatter register through two HB1xp67 that took 65 ps, while that register's
# D pin had 48.4 ps of hold slack at FF. On such port paths sign-off read 4 ps less setup slack
# than the flow, and legalizing and routing again cost some more. So a hold buffer on a path within
# 10 ps of the setup margin at SS goes, if every path through it keeps the hold margin and 4 ps more
# at FF in both modes with the buffer's delay there taken off.
proc hold_through {pin} {
    set worst 1e9
    set delay 0.0
    foreach scene {func_fast shift_fast} {
        set_mode $scene
        foreach path [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$slack < $worst} { set worst $slack }
            set previous ""
            foreach point [get_property $path points] {
                set point_pin [get_property $point pin]
                if {[get_full_name $point_pin] eq [get_full_name $pin] && $previous ne ""} {
                    set step [expr {[get_property $point arrival] - [get_property $previous arrival]}]
                    if {$step > $delay} { set delay $step }
                }
                set previous $point
            }
        }
    }
    set_mode func_slow
    list $worst $delay
}
set_mode func_slow
set surplus [dict create]
foreach path [find_timing_paths -path_delay max -slack_max [expr {$setup_margin + 10.0}] -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ni $hold_cells} continue
        dict set surplus [get_full_name $cell] $pin
    }
}
set removed {}
dict for {name pin} $surplus {
    lassign [hold_through $pin] slack delay
    set ok [expr {$slack - $delay >= $hold_margin + 4.0}]
    puts [format "global_route: hold buffer %s on a path near the setup margin: hold %.1f ps at FF, %.1f ps through it%s" \
        $name $slack $delay [expr {$ok ? ", removed" : ""}]]
    if {$ok} { lappend removed $name }
}
if {[llength $removed]} { remove_buffers {*}$removed }
puts "global_route: [llength $removed] of [dict size $surplus] hold buffers on paths within 10 ps of the setup margin removed"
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
