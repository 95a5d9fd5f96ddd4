# Hangs 400 buffer inputs on the ahb_hwrite input port, far more load than its driver can switch in 90 ps.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set net [[$block findBTerm ahb_hwrite] getNet]
set core [$block getCoreArea]
for {set index 0} {$index < 400} {incr index} {
    set load [odb::dbInst_create $block $buffer "extra_load_$index"]
    $load setLocation [$core xMin] [$core yMin]
    $load setPlacementStatus PLACED
    [$load findITerm A] connect $net
}
