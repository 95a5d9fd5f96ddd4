source [file join [file dirname [info script]] settings.tcl]

read_libraries SS
read_stage taps

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set enable_term [$block findBTerm scan_en]
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_term connect $enable_net
}

# FLOP SWAP
# Plain flops become scan flops of the same drive and Vt. Both have only QN, so polarity is kept.
# The flops with asynchronous reset stay plain, because no ASAP7 scan flop has one.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}
global_connect

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQ} [[$inst getMaster] getName]]} { incr left }
}
puts "scan: $swapped flops swapped, $left plain flops left"
require flow-scan-swap [expr {$left == 0}] "$left plain flops without a scan twin"

save_stage scan_swap
