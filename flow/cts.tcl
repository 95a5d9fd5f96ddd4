source [file join [file dirname [info script]] settings.tcl]

read_two_corners
read_stage place
read_constraints func slow
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well before the registers.
# Their clock pins are taken off the clock nets here and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] SRAM clock pins set aside"

# CLOCK TREE
set_wire_rc -clock -layer M6
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_slew 45 -sink_clustering_size 24 -apply_ndr none

# Each SRAM clock pin joins the nearest net that clocks registers on its tree, so that it is
# clocked with them. Nets that feed clock gates are passed over, since they sit higher in the tree.
proc tree_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return [$net getName] }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return [$net getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaves {}
foreach net [clock_nets] {
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    if {!$registers || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    dict lappend leaves [tree_of $net] [list $net $x $y]
}
set hooked 0
foreach entry $macro_clocks {
    lassign $entry iterm root
    lassign [pin_centre $iterm] x y
    if {![dict exists $leaves $root]} {
        $iterm connect [$block findNet $root]
        continue
    }
    set best ""
    set best_distance 1e30
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    $iterm connect $best
    incr hooked
}
puts "cts: $hooked SRAM clock pins hung on register leaf nets"

# TRUNK LAYERS
# Clock nets above the last buffer level route on M6 and M7 only, at double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk 0
foreach net [clock_nets] {
    if {[is_trunk $net]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        set_net_routing -layers $clock_trunk_layers [get_nets [$net getName]]
        incr trunk
    } else {
        set_net_routing -layers $clock_leaf_layers [get_nets [$net getName]]
    }
}
puts "cts: $trunk trunk nets on $clock_trunk_layers"

# TIMING AFTER THE TREE
set ::clock_tree_built 1
read_constraints func slow
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage cts 1

# REPORTS
set stage cts
source [file join [file dirname [info script]] report.tcl]
report_clock_skew > $work/reports/cts_skew.rpt
require flow-cts-setup [expr {$setup_wns >= 0}] \
    [format "setup WNS %.1f ps after the tree" [sta::time_sta_ui $setup_wns]]
require flow-cts-hold [expr {$hold_wns >= 0}] \
    [format "hold WNS %.1f ps after the tree" [sta::time_sta_ui $hold_wns]]
