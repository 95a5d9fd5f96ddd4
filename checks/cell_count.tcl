source [file join [file dirname [info script]] layout.tcl]

set estimate 82000
set ceiling 164000

set placed 0
set unplaced 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    if {[$master isBlock]} {
        incr macros
    } elseif {[$inst isPlaced]} {
        incr placed
    } else {
        incr unplaced
    }
}

puts "note: $stage holds $placed placed cells and $macros macros"
check placed_cells $placed $ceiling [expr {$placed > 0 && $placed <= $ceiling}]
check placed_cells_over_estimate [format %.3f [expr {double($placed) / $estimate}]] [format %.3f [expr {double($ceiling) / $estimate}]] \
    [expr {$placed <= $ceiling}]
check unplaced_cells $unplaced 0 [expr {$unplaced == 0}]
check macros $macros 24 [expr {$macros == 24}]
finish cell_count
