source [file join [file dirname [info script]] settings.tcl]

read_libraries SS
read_stage scan_swap
read_constraints func slow
set_dont_use $dont_use

# READY GATE
# s_axis_tlast reaches s_axis_tready through u_ready_gate alone, and the port budgets leave that
# path about 60 ps at SS. Left free, the placer pulled the gate 150 um east towards the registers
# on its other two inputs (run r05 reads why), so it is fixed beside the two pins here.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gate [$block findInst u_ready_gate.u_cell]
if {$gate eq "NULL"} { puts "global_place: no instance u_ready_gate.u_cell"; exit 1 }
set pin_box [[lindex [[$block findBTerm s_axis_tready] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set gate_width [[$gate getMaster] getWidth]
set placed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} continue
    set step [$row getSpacing]
    set taken {}
    foreach other [$block getInsts] {
        if {$other eq $gate || ![$other isFixed]} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            lappend taken [list [$other_box xMin] [$other_box xMax]]
        }
    }
    # Leave about a micron for the end cap and the port buffers, then take the first free sites.
    for {set x [expr {[$box xMin] + $step * int(ceil(double($dbu) / $step))}]} {$x + $gate_width <= [$box xMax]} {incr x $step} {
        set free 1
        foreach span $taken {
            if {[lindex $span 1] > $x && [lindex $span 0] < $x + $gate_width} { set free 0; break }
        }
        if {!$free} continue
        $gate setOrient [$row getOrient]
        $gate setLocation $x [$box yMin]
        $gate setPlacementStatus FIRM
        set placed 1
        break
    }
    break
}
if {!$placed} { puts "global_place: no free site for u_ready_gate"; exit 1 }
lassign [$gate getLocation] gate_x gate_y
puts [format "global_place: u_ready_gate fixed at %.3f %.3f" [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]

# PORT REGISTER REGIONS
# Registers that a port budget binds are held to a band along their edge, which other cells may
# share. Left free, the placer drew them towards the logic that they feed or that feeds them:
# a tenth of the output register up to 170 um west (run t1: m_axis_tdata -88 ps at global route).
proc hold_to_band {name pattern x_min x_max} {
    global block dbu
    set core [$block getCoreArea]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_min [$core yMin] $x_max [$core yMax]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        $group addInst $inst
        incr members
    }
    if {$members == 0} { puts "global_place: no cells match $pattern for region $name"; exit 1 }
    puts [format "global_place: region %s holds %d cells between x = %.1f and %.1f um" $name $members \
        [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}]]
}
set core_box [$block getCoreArea]
set east_band 20.0
hold_to_band output_stage u_sorter.u_formatter.* \
    [expr {[$core_box xMax] - int($east_band * $dbu)}] [$core_box xMax]

# GLOBAL PLACEMENT
# This first placement only orders the scan chains, so it is not timing driven.
set_routing_layers -signal $signal_layers
global_placement -density $place_density

save_stage global_place
