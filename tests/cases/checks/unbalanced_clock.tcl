# Puts thirty buffers in front of the clock pin of one hclk scan flop, so it sees its clock late.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set flop ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match clknet_leaf_*_hclk [[[$inst findITerm CLK] getNet] getName]]} { set flop $inst; break }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set index 0} {$index < 30} {incr index} {
    set stage [odb::dbInst_create $block $buffer "late_clock_buffer_$index"]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $net
    set net [odb::dbNet_create $block "late_clock_net_$index"]
    [$stage findITerm Y] connect $net
}
$clock_pin connect $net
