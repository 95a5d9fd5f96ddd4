source [file join [file dirname [info script]] settings.tcl]

set eco $::env(ECO_DIR)
file mkdir $eco/reports

read_two_corners
read_stage fill
read_scenes
set_dont_use $dont_use
set block [ord::get_db_block]

# START CELLS
# Every start cell keeps its place, so the new cells are placed around them.
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Parasitics of release 1.1, from the flow's own extraction.
read_spef $work/views/$design.SS.spef

source [file join [file dirname [info script]] eco_endpoints.tcl]
endpoint_slack $eco/reports/check_endpoints_before.txt

# FILL OUT
remove_fillers

# RECORD CHECK TERMS
# Synthesis joins VALID with the slot compare in one gate a slot, whose output reaches the rest of
# the check for the row register and the histogram both. The reserved-index term joins that output,
# so no endpoint behind the check is gated on its own.
set flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_ingest\.queue_data\\\[0\\\]\\\[(\d+)\\\]} [$inst getName] -> bit]} {
        dict set flops $bit $inst
    }
}
if {[dict size $flops] != 512} {
    error "eco_edit: [dict size $flops] flops of the queue head found, 512 expected"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc is_repeater {inst} {
    set function [[$inst getMaster] getName]
    return [regexp {^(INV|BUF|HB)} $function]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

# Nets that carry a flop's output through buffers and inverters, with their polarity against Q.
proc repeated_nets {qn_net} {
    set polarity [dict create [$qn_net getName] 1]
    set queue [list $qn_net 1]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_repeater $inst]} continue
            set out [output_net $inst]
            if {$out eq "NULL" || [dict exists $polarity [$out getName]]} continue
            set out_inverted [expr {[is_inverter $inst] ? !$inverted : $inverted}]
            dict set polarity [$out getName] $out_inverted
            lappend queue $out $out_inverted
        }
    }
    return $polarity
}

proc qn_net {inst} { return [[$inst findITerm QN] getNet] }

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc centroid {points} {
    set xs {}
    set ys {}
    foreach point $points { lassign $point x y; lappend xs $x; lappend ys $y }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Groups of three, then of two at the end, of items sorted by y and then x, so that each gate joins
# neighbours.
proc neighbour_groups {items sizes} {
    set sorted [lsort -command {apply {{a b} {
        lassign [lindex $a 1] ax ay
        lassign [lindex $b 1] bx by
        if {$ay != $by} { return [expr {$ay < $by ? -1 : 1}] }
        return [expr {$ax < $bx ? -1 : ($ax > $bx)}]
    }}} $items]
    set groups {}
    foreach size $sizes {
        lappend groups [lrange $sorted 0 [expr {$size - 1}]]
        set sorted [lrange $sorted $size end]
    }
    if {[llength $sorted]} { error "eco_edit: [llength $sorted] items left out of the groups" }
    return $groups
}

proc box_middle {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Groups of flops for the first gates, built around the flop farthest out first, so that no flop's
# output runs far to its gate: the added wire slows the flop's own net. Of two orders of the group
# sizes, the one with the shorter longest tap is kept.
proc cluster_groups {items sizes} {
    set best {}
    set best_reach inf
    foreach order [list $sizes [lreverse $sizes]] {
        set left $items
        set groups {}
        set reach 0
        foreach size $order {
            set middle [centroid [lmap item $left {lindex $item 1}]]
            set seed 0
            set far -1
            foreach item $left index [lsearch -all $left *] {
                set d [distance [lindex $item 1] $middle]
                if {$d > $far} { set far $d; set seed $index }
            }
            set group [list [lindex $left $seed]]
            set left [lreplace $left $seed $seed]
            while {[llength $group] < $size} {
                set middle [centroid [lmap item $group {lindex $item 1}]]
                set next 0
                set near inf
                foreach item $left index [lsearch -all $left *] {
                    set d [distance [lindex $item 1] $middle]
                    if {$d < $near} { set near $d; set next $index }
                }
                lappend group [lindex $left $next]
                set left [lreplace $left $next $next]
            }
            set middle [box_middle [lmap item $group {lindex $item 1}]]
            foreach item $group { set reach [expr {max($reach, [distance [lindex $item 1] $middle])}] }
            lappend groups $group
        }
        if {$reach < $best_reach} { set best $groups; set best_reach $reach }
    }
    return $best
}

# New cells are super low Vt: the term is on the deepest part of the check. Each is created at the
# place given, and only new cells move when the placement is legalized.
set new_cells {}
set moved_pins {}
set serial 0
proc add_cell {function inputs point} {
    global block new_cells serial
    incr serial
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${function}_ASAP7_75t_SL] eco_index_$serial]
    set net [odb::dbNet_create $block eco_index_net_$serial]
    foreach {pin input} $inputs {
        [$inst findITerm $pin] connect $input
    }
    [$inst findITerm Y] connect $net
    lassign $point x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return [list $net [list $x $y]]
}

# A gate over a group of nets with their places: {net point} items.
proc add_group_cell {functions group {place centroid}} {
    set pins {A B C}
    set inputs {}
    set points {}
    foreach item $group pin [lrange $pins 0 [expr {[llength $group] - 1}]] {
        lassign $item net point
        lappend inputs $pin $net
        lappend points $point
    }
    return [add_cell [dict get $functions [llength $group]] $inputs [$place $points]]
}

# Longest wire in microns between two cells of the term.
set repeater_spacing 50.0

# INDEX FLOPS
# The IN_INDEX flops of the queue head are mostly RVT and drive the record path, so their QN comes
# more than 80 ps after that of the OFFSET flops that feed the lookup. They move to SLVT in place: same
# footprint, pins and clock pin, and no other cell moves.
set resized [open $eco/reports/resized_cells.txt w]
for {set slot 0} {$slot < 8} {incr slot} {
    for {set bit 29} {$bit <= 57} {incr bit} {
        set flop [dict get $flops [expr {64 * $slot + $bit}]]
        set master [[$flop getMaster] getName]
        if {![regexp {^(SDFHx\d+_ASAP7_75t)_(R|L)$} $master -> stem]} continue
        $flop swapMaster [[ord::get_db] findMaster ${stem}_SL]
        puts $resized "[$flop getName] $master ${stem}_SL"
    }
}
close $resized

set report [open $eco/reports/record_check_gates.txt w]
for {set slot 0} {$slot < 8} {incr slot} {
    set base [expr {64 * $slot}]
    set valid [repeated_nets [qn_net [dict get $flops [expr {$base + 63}]]]]
    set slot_bits [list]
    foreach bit {0 1 2} {
        lappend slot_bits [repeated_nets [qn_net [dict get $flops [expr {$base + $bit}]]]]
    }

    # The gate whose inputs hold VALID and all three slot bits.
    set found {}
    dict for {name inverted} $valid {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_repeater $inst] || [is_register $inst]} continue
            set inputs {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [[$other getNet] getName] }
            }
            set covered 1
            foreach bit_nets $slot_bits {
                set hit 0
                foreach input $inputs { if {[dict exists $bit_nets $input]} { set hit 1 } }
                if {!$hit} { set covered 0 }
            }
            if {$covered} { lappend found [list $iterm $inverted] }
        }
    }
    if {[llength $found] != 1} {
        error "eco_edit: slot $slot has [llength $found] gates that join VALID with the slot compare, one expected"
    }
    lassign [lindex $found 0] gate_pin valid_inverted
    set gate [$gate_pin getInst]
    set old_net [$gate_pin getNet]

    # IN_INDEX is all ones where every QN of bits 57:29 is low: NOR over neighbouring flops, NAND over
    # neighbouring NORs, then NOR over the two halves. p and q are both high for a reserved index.
    set items {}
    for {set bit 29} {$bit <= 57} {incr bit} {
        set flop [dict get $flops [expr {$base + $bit}]]
        lappend items [list [qn_net $flop] [location $flop]]
    }
    set ones {}
    foreach group [cluster_groups $items {3 3 3 3 3 3 3 3 3 2}] {
        lappend ones [add_group_cell {3 NOR3x1 2 NOR2x1} $group box_middle]
    }
    set not_ones {}
    foreach group [neighbour_groups $ones {3 3 2 2}] {
        lappend not_ones [add_group_cell {3 NAND3x2 2 NAND2x2} $group]
    }
    set halves {}
    foreach group [neighbour_groups $not_ones {2 2}] {
        lappend halves [add_group_cell {2 NOR2x2} $group]
    }
    lassign $halves p q

    # The term joins the gate's output where it reaches the rest of the check, after the buffers and
    # inverters that carry it there. The gate's output arrives long after the queue head's flops,
    # while the gate's own inputs leave no time for the term.
    set function [[$gate getMaster] getName]
    if {!([string match AND* $function] && !$valid_inverted) && !([string match OR* $function] && $valid_inverted)} {
        error "eco_edit: slot $slot joins VALID in $function with VALID inverted $valid_inverted"
    }
    set leaves [dict create]
    dict for {name inverted} [repeated_nets [output_net $gate]] {
        # repeated_nets counts the start net as inverted once, as for a flop's QN.
        set inverted [expr {$inverted ? $valid_inverted : !$valid_inverted}]
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} {
                dict lappend leaves $name [list $iterm $inverted]
            }
        }
    }

    foreach {leaf sinks} $leaves {
        set leaf_net [$block findNet $leaf]
        set polarity [lsort -unique [lmap sink $sinks {lindex $sink 1}]]
        if {[llength $polarity] != 1} { error "eco_edit: net $leaf carries the check in both polarities" }
        set points [lmap sink $sinks {location [[lindex $sink 0] getInst]}]
        set join_point [centroid $points]

        # The free index crosses to the check through evenly spaced inverters. The join takes the
        # net inverted: NAND with the free index where the net is low for a kept record, NOR with
        # the reserved index, after an odd number of inverters, where it is high.
        set join_function [expr {$polarity ? "NAND2x2" : "NOR2x2"}]
        lassign [add_group_cell {2 NAND2x2} [list $p $q]] term term_point
        lassign $term_point tx ty
        lassign $join_point jx jy
        set distance [expr {(abs($tx - $jx) + abs($ty - $jy)) / double([$block getDbUnitsPerMicron])}]
        set repeaters [expr {max(0, int(ceil($distance / $repeater_spacing)) - 1)}]
        if {$repeaters % 2 == $polarity} { incr repeaters }
        for {set step 1} {$step <= $repeaters} {incr step} {
            set fraction [expr {double($step) / ($repeaters + 1)}]
            set point [list [expr {$tx + $fraction * ($jx - $tx)}] [expr {$ty + $fraction * ($jy - $ty)}]]
            lassign [add_cell INVx6 [list A $term] $point] term
        }
        set buffered $repeaters
        lassign [add_cell INVx2 [list A $leaf_net] $join_point] leaf_inverted
        lassign [add_cell $join_function [list A $term B $leaf_inverted] $join_point] joined
        foreach sink $sinks {
            set pin [lindex $sink 0]
            $pin disconnect
            $pin connect $joined
        }
        lappend moved_pins $leaf_net
        puts $report [format "slot %d: %s (%s, VALID at %s) reaches %d pins through %s, moved to %s (%s of the term of %s%s, %.1f um away): %s" \
            $slot [$gate getName] $function [[$gate_pin getMTerm] getName] [llength $sinks] $leaf [$joined getName] \
            $join_function NAND2x2 [expr {$buffered ? " through $buffered INVx6" : ""}] $distance \
            [join [lmap sink $sinks {set pin [lindex $sink 0]; format %s/%s [[$pin getInst] getName] [[$pin getMTerm] getName]}] " "]]
    }
}
close $report

# HOLD OF THE SCAN PATHS
# An SLVT flop shifts sooner into the next flop of its chain. Where that leaves a scan input less
# than the flow's hold margin at FF, in either mode, the input gets a hold buffer of its own.
proc hold_slack {pin} {
    set slack 1e9
    foreach scene {func_fast shift_fast} {
        set_mode $scene
        set slack [expr {min($slack, [get_property $pin slack_min])}]
    }
    set_mode func_slow
    return $slack
}
set hold_report [open $eco/reports/hold_buffers.txt w]
set hold_serial 0
for {set slot 0} {$slot < 8} {incr slot} {
    for {set bit 29} {$bit <= 57} {incr bit} {
        set flop [dict get $flops [expr {64 * $slot + $bit}]]
        set qn [qn_net $flop]
        foreach iterm [$qn getITerms] {
            if {[[$iterm getMTerm] getName] ne "SI"} continue
            set sink [$iterm getInst]
            set pin [get_pins [string map {[ \\[ ] \\]} [$sink getName]]/SI]
            set slack [hold_slack $pin]
            if {$slack >= $hold_margin} continue
            incr hold_serial
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] eco_hold_$hold_serial]
            set net [odb::dbNet_create $block eco_hold_net_$hold_serial]
            [$buffer findITerm A] connect $qn
            $iterm disconnect
            $iterm connect $net
            [$buffer findITerm Y] connect $net
            lassign [location $sink] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend new_cells $buffer
            lappend moved_pins $qn
            puts $hold_report [format "%s/SI from %s: hold %.1f ps at FF, then %.1f ps through %s" [$sink getName] \
                [$flop getName] $slack [hold_slack $pin] [$buffer getName]]
        }
    }
}
close $hold_report
global_connect

# PLACEMENT OF THE NEW CELLS
# Only new cells move: every start cell is locked while the new ones are legalized.
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] ne "NONE"} {
        $inst setPlacementStatus LOCKED
    }
}
# Two sites each side leave the router room to reach the pins of the new gates.
set_placement_padding -instances [get_cells {eco_index_* eco_hold_*}] -left 2 -right 2
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement -verbose

# TIMING BEFORE ROUTING
# The new nets have no extraction yet. Each gets the signal wire capacitance of its bounding box,
# which leaves out the wire's resistance: a first look only, the route's extraction decides.
set capacitance_per_um 0.173
foreach inst $new_cells {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] < 2} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [location [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    set_load [expr {$length * $capacitance_per_um}] [get_nets [$net getName]]
}
endpoint_slack $eco/reports/check_endpoints_placed.txt
set_mode func_slow
report_checks -path_delay max -through [get_pins eco_index_*/Y] -group_path_count 8 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -digits 1 > $eco/reports/new_logic_paths_placed.txt

# NETS TO ROUTE
set changed {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend changed [$net getName] }
    }
}
foreach net $moved_pins { lappend changed [$net getName] }
set changed [lsort -unique $changed]
set channel [open $eco/reports/changed_nets.txt w]
puts $channel [join $changed \n]
close $channel
puts "eco_edit: [llength $new_cells] cells added, [llength $changed] nets to route"

write_db $eco/eco_edit.odb
