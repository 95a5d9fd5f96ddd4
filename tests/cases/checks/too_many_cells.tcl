# Adds 60,000 placed buffers to the layout, which takes it over the placed-cell ceiling.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
for {set index 0} {$index < 60000} {incr index} {
    set inst [odb::dbInst_create $block $master "extra_buffer_$index"]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
