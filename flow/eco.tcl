source [file join [file dirname [info script]] settings.tcl]

# ECO ON THE ROUTED LAYOUT: THE LAST-BEAT PORT PATH
# s_axis_tlast reaches s_axis_tready through its port buffer, the ready gate and the output port
# buffer, inside 64.6 ps at SS at 689.6 ps. Sign-off run so11 of layout b11 read +3.3 ps of setup
# at SS there, and +15.3 ps of hold at FF; the block keeps +5.0 ps of setup at SS and +6.0 ps of
# hold at FF. Without the input port buffer (run b12) the path read +13.0 ps, but sign-off's
# electrical check wants a buffer between every port and its logic, so the buffer stays. This
# stage makes three smaller changes, each taken from a trial on so11's wires (runs/b12_port_eco.rst):
#   - the input port buffer becomes a BUFx3 in place of the BUFx6f (its intrinsic delay at the
#     gate's 1.1 fF is lower), +0.9 ps;
#   - the gate's A1 and A2 trade nets, since OAI21 ORs them, and s_axis_tlast takes the faster
#     pin, +0.6 ps;
#   - the buffer for the ingest's loads on the same port becomes a BUFx2 in place of the BUFx3 that
#     repair left there, which loads the port less, +0.5 ps.
# Only the nets of the changed pins are routed again; every other wire stays.

read_two_corners
read_stage detail_route
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $work/reports

set port_buffer_master BUFx3_ASAP7_75t_SL
# Only the stage's bad case (make eco-bad) names another master, to see the port-path check fail.
if {[info exists ::env(ECO_PORT_BUFFER_MASTER)]} { set port_buffer_master $::env(ECO_PORT_BUFFER_MASTER) }
set ingest_buffer_master BUFx2_ASAP7_75t_SL

# THE PATH'S CELLS
set gate [$block findInst u_ready_gate.u_cell]
if {$gate eq "NULL"} { error "eco: no instance u_ready_gate.u_cell" }
set gate_a1 [$gate findITerm A1]
set tlast_net [[$block findBTerm s_axis_tlast] getNet]
set tready_net [[$block findBTerm s_axis_tready] getNet]
set gate_out_net [[$gate findITerm Y] getNet]

# The port buffer drives the gate's A1 alone (flow/place.tcl).
set port_buffer ""
foreach iterm [[$gate_a1 getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
}
if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "eco: the gate's A1 is not driven by a port buffer"
}
if {[[[$port_buffer findITerm A] getNet] getName] ne [$tlast_net getName]} {
    error "eco: [$port_buffer getName] is not on s_axis_tlast"
}
set buffered_net [[$port_buffer findITerm Y] getNet]
if {[llength [$buffered_net getITerms]] != 2} {
    error "eco: [$port_buffer getName] drives [expr {[llength [$buffered_net getITerms]] - 1}] pins, the gate alone expected"
}

# The output port buffer takes the gate's output alone.
set output_buffer ""
foreach iterm [$tready_net getITerms] {
    if {[$iterm isOutputSignal]} { set output_buffer [$iterm getInst] }
}
if {$output_buffer eq "" || ![string match BUF* [[$output_buffer getMaster] getName]]} {
    error "eco: s_axis_tready is not driven by a port buffer"
}
if {[[[$output_buffer findITerm A] getNet] getName] ne [$gate_out_net getName]} {
    error "eco: [$output_buffer getName] is not driven by the ready gate"
}

# TIMING BEFORE
read_scenes
set_dont_use $dont_use
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
proc port_path_slack {scene} {
    set_mode $scene
    set worst {}
    foreach path [find_timing_paths -from [get_ports s_axis_tlast] -to [get_ports s_axis_tready] -path_delay max] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "eco: no timed path from s_axis_tlast to s_axis_tready" }
    # get_property gives the slack in the SDC's unit, ps.
    return $worst
}
set before [port_path_slack func_slow]

# EDIT
# A narrower cell keeps the origin, so it stays on its sites and overlaps nothing.
proc resize {inst master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set old [[$inst getMaster] getName]
    if {[$master getWidth] > [[$inst getMaster] getWidth]} { error "eco: $master_name is wider than $old" }
    if {![$inst swapMaster $master]} { error "eco: swapMaster on [$inst getName] failed" }
    puts "eco: [$inst getName] $old -> $master_name"
}
# The port's other load is the buffer for the ingest's loads. flow/place.tcl adds it as
# tlast_ingest_buffer, and the repair after the tree may put a slew buffer of its own in its place.
set other_loads {}
foreach iterm [$tlast_net getITerms] {
    if {[$iterm getInst] ne $port_buffer} { lappend other_loads [$iterm getInst] }
}
if {[llength $other_loads] != 1 || ![string match BUF* [[[lindex $other_loads 0] getMaster] getName]]} {
    error "eco: s_axis_tlast drives [llength $other_loads] cells besides its port buffer, one buffer expected"
}
set ingest_buffer [lindex $other_loads 0]
set port_buffer_resized [expr {[[$port_buffer getMaster] getName] ne $port_buffer_master}]
resize $port_buffer $port_buffer_master
resize $ingest_buffer $ingest_buffer_master

set gate_a2 [$gate findITerm A2]
set a2_net [$gate_a2 getNet]
$gate_a1 disconnect
$gate_a2 disconnect
$gate_a1 connect $a2_net
$gate_a2 connect $buffered_net
puts "eco: u_ready_gate.u_cell A1 now on [$a2_net getName], A2 on [$buffered_net getName] (s_axis_tlast)"
global_connect

check_placement -verbose

# NETS TO ROUTE
set changed [dict create]
foreach net [list $tlast_net $buffered_net $a2_net [[$ingest_buffer findITerm Y] getNet]] {
    dict set changed [$net getName] $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# HELD WIRING
# The router moves the wires of neighbouring nets, clock trunks too, unless they are special.
# Every other routed net is made special for the route, with its shapes as special wires, and
# keeps its own wire, which the router does not read for a special net.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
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
}
puts "eco: [llength $held] nets held, [dict size $changed] nets to route: [join [dict keys $changed] {, }]"

# ROUTE
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment M2-M7 0.2
global_route -verbose
file delete -force $work/reports/eco_drc.rpt
detailed_route -output_drc $work/reports/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -or_seed 1 -verbose 1

# RELEASE
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}

# While held, a net's own vias read as cut shorts, so the check runs on the released layout.
drt::check_drc -output_file $work/reports/eco_drc.rpt
set violations 0
if {[file exists $work/reports/eco_drc.rpt]} {
    set channel [open $work/reports/eco_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
set unrouted 0
dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

save_stage eco 1

# TIMING AFTER, ON THE FLOW'S OWN EXTRACTION
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set after [port_path_slack func_slow]
set stage eco
source [file join [file dirname [info script]] report.tcl]
puts [format "eco: s_axis_tlast to s_axis_tready setup at SS %.1f ps before, %.1f ps after, in the flow's terms" $before $after]

# The flow's timer gives the port path no common-path credit (flow/settings.tcl), so its figure is
# judged by the change, and every other path must meet. The worst slack counts over the four scenes.
foreach {scene mode role corner} $scenes {
    set_mode $scene
    set_false_path -setup -from [get_ports s_axis_tlast] -to [get_ports s_axis_tready]
}
set other_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set other_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set gain [expr {$after - $before}]
set channel [open $work/reports/eco_scenes.txt w]
puts $channel [format "s_axis_tlast to s_axis_tready, setup at SS in the flow's terms: %.1f ps before, %.1f ps after (%+.1f ps)" $before $after $gain]
puts $channel [format "other paths, worst over the four scenes: setup WNS %.1f ps, hold WNS %.1f ps" $other_setup $other_hold]
close $channel
puts [format "eco: port path %+.1f ps; other paths setup WNS %.1f ps, hold WNS %.1f ps" $gain $other_setup $other_hold]
puts "eco: $violations router violations, $unrouted unrouted nets"

# The trials on so11's wires gave +1.1 ps for the pin trade and the ingest's buffer, and +2.0 ps
# with a BUFx6f port buffer made a BUFx3. Less than half of what the changes made here gave there
# means the edit missed.
set expected [expr {$port_buffer_resized ? 2.0 : 1.1}]
require flow-eco-drc [expr {$violations == 0}] "$violations router violations"
require flow-eco-open [expr {$unrouted == 0}] "$unrouted unrouted nets"
require flow-eco-port-path [expr {$gain >= $expected / 2}] \
    [format "the port path gained %.1f ps at SS, %.2f ps or more expected" $gain [expr {$expected / 2}]]
require flow-eco-setup [expr {$other_setup >= 0}] [format "setup WNS %.1f ps on the other paths" $other_setup]
require flow-eco-hold [expr {$other_hold >= 0}] [format "hold WNS %.1f ps" $other_hold]
