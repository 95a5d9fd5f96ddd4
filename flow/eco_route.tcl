source [file join [file dirname [info script]] settings.tcl]

set eco $::env(ECO_DIR)

read_two_corners
read_db $eco/eco_edit.odb
set block [ord::get_db_block]

# NETS TO ROUTE
set channel [open $eco/reports/changed_nets.txt r]
set changed [dict create]
foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route: no net $name" }
    dict set changed $name $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $channel

# HELD WIRING
# The router moves the wires of neighbouring nets, clock trunks too, unless they are special.
# Every other routed net is made special for the route, with its shapes as special wires, and
# keeps its own wire, which the router does not read for a special net.
set held {}
set held_box [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set extent {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        lappend extent [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $net setSpecial
    lappend held $net
    if {[llength $extent] == 0} { error "eco_route: net [$net getName] has a wire without shapes" }
    set xs {}
    set ys {}
    foreach {x1 y1 x2 y2} $extent { lappend xs $x1 $x2; lappend ys $y1 $y2 }
    dict set held_box [$net getName] [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
puts "eco_route: [llength $held] nets held, [dict size $changed] nets to route"

# ROUTE
# Where the held wires leave the router too little room around a new gate, the signal nets
# (never a clock net) whose wires pass within a micron of the fault are freed and routed again.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment M2-M7 0.2
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set freed {}
for {set round 1} {1} {incr round} {
    global_route -verbose
    file delete -force $eco/reports/route_drc.rpt
    detailed_route -output_drc $eco/reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -or_seed 1 -verbose 1
    # While held, a net's own vias read as cut shorts, so only faults on routed nets count.
    set boxes {}
    if {[file exists $eco/reports/route_drc.rpt]} {
        set channel [open $eco/reports/route_drc.rpt r]
        set text [read $channel]
        close $channel
        foreach fault [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
            set routed 0
            foreach {-> name} [regexp -all -inline {net:(\S+)} $fault] {
                if {[dict exists $changed $name]} { set routed 1 }
            }
            if {!$routed} continue
            if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $fault -> x1 y1 x2 y2]} {
                error "eco_route: a router fault without a box: $fault"
            }
            lappend boxes [list [expr {round(($x1 - 1.0) * $dbu)}] [expr {round(($y1 - 1.0) * $dbu)}] \
                [expr {round(($x2 + 1.0) * $dbu)}] [expr {round(($y2 + 1.0) * $dbu)}]]
        }
    }
    puts "eco_route: round $round, [llength $boxes] router violations"
    if {[llength $boxes] == 0 || $round == 3} break

    set still_held {}
    foreach net $held {
        set release 0
        if {[$net getSigType] ne "CLOCK"} {
            lassign [dict get $held_box [$net getName]] net_x1 net_y1 net_x2 net_y2
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$net_x1 <= $x2 && $net_x2 >= $x1 && $net_y1 <= $y2 && $net_y2 >= $y1} {
                    foreach swire [$net getSWires] {
                        foreach sbox [$swire getWires] {
                            if {[$sbox xMin] <= $x2 && [$sbox xMax] >= $x1 && [$sbox yMin] <= $y2 && [$sbox yMax] >= $y1} {
                                set release 1
                            }
                        }
                    }
                }
            }
        }
        if {$release} {
            foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
            $net clearSpecial
            odb::dbWire_destroy [$net getWire]
            dict set changed [$net getName] $net
            lappend freed [$net getName]
        } else {
            lappend still_held $net
        }
    }
    set held $still_held
    puts "eco_route: round $round freed [llength $freed] held nets in all"
}

# RELEASE
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
set channel [open $eco/reports/rerouted_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel

drt::check_drc -output_file $eco/reports/route_drc.rpt
set violations 0
if {[file exists $eco/reports/route_drc.rpt]} {
    set channel [open $eco/reports/route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
set unrouted 0
dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $eco/eco.odb
# The views stage reads the routed and filled database under the flow's name.
file delete -force $eco/fill.odb
file link -hard $eco/fill.odb $eco/eco.odb
write_def $eco/final.def
write_verilog $eco/final.v
puts "eco_route: $violations router violations, $unrouted unrouted nets"

# TIMING ON EXTRACTED WIRES
# The flow's own extraction of the ECO'd layout, with the rules that sign-off uses.
read_scenes
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source [file join [file dirname [info script]] eco_endpoints.tcl]
endpoint_slack $eco/reports/check_endpoints_after.txt

set work $eco
set stage eco
source [file join [file dirname [info script]] report.tcl]
set channel [open $eco/reports/eco_scenes.txt w]
set worst {}
foreach {scene mode role corner} $scenes {
    set_mode $scene
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts $channel [format "%-11s setup WNS %7.1f ps  hold WNS %7.1f ps" $scene $setup $hold]
    lappend worst $scene $setup $hold
}
close $channel
# The added taps lengthen the queue head's flop nets, whose slew must stay under the kit's limit.
set_mode func_slow
set slew_violations [sta::max_slew_violation_count]
puts "eco_route: $slew_violations pins over their transition limit at SS"
require eco-transition [expr {$slew_violations == 0}] "$slew_violations pins over their transition limit at SS"
foreach {scene setup hold} $worst {
    require eco-$scene-setup [expr {$setup >= 0}] [format "setup WNS %.1f ps in %s" $setup $scene]
    require eco-$scene-hold [expr {$hold >= 0}] [format "hold WNS %.1f ps in %s" $hold $scene]
}
require eco-route-drc [expr {$violations == 0}] "$violations router violations"
require eco-route-open [expr {$unrouted == 0}] "$unrouted unrouted nets"
