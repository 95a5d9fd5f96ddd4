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

# CLOCK GATE COPIES
# A window store or skid gate clocks 500 to 700 registers spread over the whole core, and the
# subtree behind it set the depth of every branch. Gates whose registers span more than
# gate_span get one copy per group of gate_group_size registers, placed among them.
set gate_group_size 64
set gate_span 40.0
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc sink_groups {sinks limit} {
    if {[llength $sinks] <= $limit} { return [list $sinks] }
    set by_x [lsort -real -index 1 $sinks]
    set by_y [lsort -real -index 2 $sinks]
    set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
    set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
    set sorted [expr {$width >= $height ? $by_x : $by_y}]
    set half [expr {[llength $sorted] / 2}]
    concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [sink_groups [lrange $sorted $half end] $limit]
}

proc place_at_centre {inst group} {
    global dbu
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set count [llength $group]
    $inst setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
    $inst setPlacementStatus PLACED
}

set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set by_x [lsort -real -index 1 $sinks]
    set by_y [lsort -real -index 2 $sinks]
    set span [expr {[lindex $by_x end 1] - [lindex $by_x 0 1] + [lindex $by_y end 2] - [lindex $by_y 0 2]}]
    if {$span < $gate_span} continue

    set groups [sink_groups $sinks $gate_group_size]
    place_at_centre $gate [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        place_at_centre $copy $group
        incr copies
    }
}
puts "cts: $copies clock gate copies"
global_connect

# Copies of the 26 window store gates fall on the same group centres, and their enable and
# clock wires overflowed one global route cell there. Padding spreads them out.
set_placement_padding -masters [$gate_master getName] -left 4 -right 4
detailed_placement
set_placement_padding -masters [$gate_master getName] -left 0 -right 0

# CLOCK TREE
# Leaves route on M2 to M5, so the tree is sized for M5 wire and SLVT buffers. Clusters are held
# to 30 um across, also behind the clock gate copies: a leaf of 12 registers spread over 53 um read
# 63.5 ps at TT in sign-off (so2), and a gate copy's 32 registers up to 35 um from its one buffer
# 57.8 ps. At 20 um, and 60 um between buffers, the tree grew a level and setup lost 57 ps.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_size 32 -sink_clustering_max_diameter 30 -distance_between_buffers 80 -apply_ndr none

# Each SRAM is clocked at the level of the nearest leaf that clocks registers on its tree.
# Nets that feed clock gates are passed over, since they sit higher in the tree.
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
# A macro clock pin and its wire on a register leaf had doubled the load there (77 ps of slew),
# so each macro gets a buffer of its own at its clock pin, fed from the net of that leaf's buffer.
set macro_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set macro_buffers {}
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
    set macro [[$iterm getInst] getName]
    if {![dict exists $macro_buffers $macro]} {
        set leaf_buffer ""
        foreach leaf_iterm [$best getITerms] {
            if {[$leaf_iterm isOutputSignal]} { set leaf_buffer [$leaf_iterm getInst] }
        }
        set index [dict size $macro_buffers]
        set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$index]
        [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        set macro_net [odb::dbNet_create $block clknet_macro_$index]
        $macro_net setSigType CLOCK
        [$buffer findITerm Y] connect $macro_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set macro_buffers $macro $macro_net
    }
    $iterm connect [dict get $macro_buffers $macro]
    incr hooked
}
global_connect
puts "cts: $hooked SRAM clock pins on [dict size $macro_buffers] buffers beside register leaves"

# TRUNK LAYERS
# Clock nets above the last buffer level route on M6 and M7 only, at double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk 0
# Clock nets that drive only buffers and clock gates take the trunk layers and rule as well: an
# 80 um net on M2 to M5 from a leaf buffer to a clock gate copy read 88.2 ps at SS (run r09).
proc drives_no_register {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} { return 0 }
    }
    return 1
}
foreach net [clock_nets] {
    if {[drives_no_register $net]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        set_net_routing -layers $clock_trunk_layers [get_nets [$net getName]]
        incr trunk
    } else {
        set_net_routing -layers $clock_leaf_layers [get_nets [$net getName]]
    }
}
puts "cts: $trunk clock nets above the registers on $clock_trunk_layers"

# CLOCK SINKS STAY
# Repair after the tree moved single registers away from their leaves: one window-store register
# stood 28 um from its leaf buffer, and sign-off read 79.8 ps of clock slew at TT on it (run r06).
# Registers, clock gates and latches keep the places that the tree was built for; the last stage
# releases them again.
set locked 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} break
        $inst setPlacementStatus LOCKED
        incr locked
        break
    }
}
puts "cts: $locked clock sinks locked in place"

# TIMING AFTER THE TREE
read_scenes
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold
repair_timing -recover_power 100 -setup_margin $setup_margin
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
