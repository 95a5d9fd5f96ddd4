# BAD FLOORPLAN
# Turns one buffer macro away from its channel, lifts a degree macro off the north edge
# and moves a west stream pin to the north edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {u_ram_a0[./]} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
    if {[regexp {u_count_b7[./]} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y - 5400}]
    }
}
set pin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] 100000 [expr {[$die yMax] - 192}] 100024 [$die yMax]
