source [file join [file dirname [info script]] settings.tcl]

read_libraries SS
read_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# Follows a clock pin back through gates and buffers to its clock port. The clock gate that
# it passes, if any, is left in ::clock_gate.
proc clock_root {net} {
    set ::clock_gate ""
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$::clock_gate eq ""} { set ::clock_gate [$inst getName] }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    require flow-scan-clock [expr {$root in {core_clk hclk}}] "[$inst getName] has no clock port ($root)"
    lassign [$inst getLocation] x y
    lappend flops [list $inst $root $x $y [string match *sync_stage* [$inst getName]] $::clock_gate]
}
set count [llength $flops]
puts "scan: $count scan flops"

# CHAIN ORDER
# The core flops are cut into strips by x, one chain a strip, each run north and south in turn.
# Within a strip the flops behind one clock gate stay together, because gated and free branches
# of the tree arrive apart and every change between them costs hold buffers.
# A strip's hclk flops go in the middle of its chain, between two lockup latches.
set by_x [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set strip [lrange $by_x $first $last]
    set order [expr {$chain % 2 ? "-decreasing" : "-increasing"}]
    set strip [lsort -integer $order -index 3 $strip]
    set strip [lsort -index 5 $strip]
    set core [lsearch -all -inline -index 1 -exact $strip core_clk]
    set other [lsearch -all -inline -index 1 -exact $strip hclk]
    set half [expr {[llength $core] / 2}]
    set strip [concat [lrange $core 0 $half-1] $other [lrange $core $half end]]
    # Nor may a synchronizer stage come right before a lockup latch, which would read it in mode
    # func (run b2). It changes place with the nearest flop of its domain ahead of it.
    for {set index 0} {$index < [llength $strip] - 1} {incr index} {
        set flop [lindex $strip $index]
        if {![lindex $flop 4] || [lindex $flop 1] eq [lindex $strip $index+1 1]} continue
        for {set other_index [expr {$index - 1}]} {$other_index >= 0} {incr other_index -1} {
            set other_flop [lindex $strip $other_index]
            if {[lindex $other_flop 1] eq [lindex $flop 1] && ![lindex $other_flop 4]} break
        }
        if {$other_index < 0} continue
        lset strip $index $other_flop
        lset strip $other_index $flop
    }
    # A chain must not end on a synchronizer stage, or the crossing check sees a second reader.
    set end [expr {[llength $strip] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
        set flop [lindex $strip $index]
        if {[lindex $flop 1] eq "core_clk" && ![lindex $flop 4]} break
    }
    if {$index < $end} {
        set flop [lindex $strip $index]
        set strip [lreplace $strip $index $index]
        lappend strip $flop
    }
    set flop [lindex $strip 0]
    if {[lindex $flop 1] ne "core_clk"} {
        set index [lsearch -index 1 -exact $strip core_clk]
        set strip [concat [list [lindex $strip $index]] [lreplace $strip $index $index]]
    }
    lappend chains $strip
}

# STITCHING
proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

set latch_master [$db findMaster $lockup_latch]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latches 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lindex $chains $chain]
    lappend lengths [llength $strip]
    set previous_net [port_net "scan_in\[$chain\]"]
    set previous_domain core_clk
    set previous_clock ""
    foreach flop $strip {
        lassign $flop inst domain x y
        if {$domain ne $previous_domain && $previous_clock ne ""} {
            # Lockup latch, open while the launching clock is low, so the next domain
            # captures the bit a half period later.
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_[incr latches]"]
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_clock
            set latched [odb::dbNet_create $block "scan_lockup_net_$latches"]
            [$latch findITerm Q] connect $latched
            set previous_net $latched
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_chain_net_[$inst getId]"]
            [$inst findITerm QN] connect $previous_net
        }
        set previous_domain $domain
        set previous_clock [[$inst findITerm CLK] getNet]
    }
    # The scan output replaces the constant that the RTL drives on the port.
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set orphan 1
            foreach other [$driver getITerms] {
                if {[$other isInputSignal] || [$other isOutputSignal]} {
                    if {[$other getNet] ne "NULL" && [$other isOutputSignal]} { set orphan 0 }
                }
            }
            if {$orphan} { odb::dbInst_destroy $driver }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
}
global_connect

# Removes tie cells whose only loads were the scan outputs.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
    }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: $scan_chains chains of $shortest to $longest flops, $latches lockup latches"
require flow-scan-balance [expr {$longest - $shortest <= 1}] "chains differ by [expr {$longest - $shortest}] flops"

set channel [open $work/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach flop [lindex $chains $chain] {
        puts $channel "$chain [[lindex $flop 0] getName] [lindex $flop 1]"
    }
}
close $channel

save_stage scan_stitch
