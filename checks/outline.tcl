source [file join [file dirname [info script]] layout.tcl]

set aspect_target 1.6
set aspect_tolerance 0.01      ;# relative
set utilization_target 58.0
set utilization_tolerance 1.0  ;# percentage points

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
    set width [um [$box dx]]
    set height [um [$box dy]]
    set aspect [expr {$width / $height}]
    puts [format "note: %s %.3f x %.3f um" $name $width $height]
    check ${name}_aspect [format %.4f $aspect] [format "%.2f+-%.0f%%" $aspect_target [expr {100 * $aspect_tolerance}]] \
        [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}]
}
# The long side must run west to east.
check die_long_axis [expr {[$die dx] > [$die dy] ? "west_east" : "south_north"}] west_east [expr {[$die dx] > [$die dy]}]

# UTILIZATION
# Cells, taps and macros over the core area, as the floorplan sizes it.
proc utilization {block} {
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILL|DECAP)} [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    expr {100.0 * $used / (double([$core dx]) * [$core dy])}
}
set used [utilization $block]
# The starting figure is read at the floorplan, which holds the synthesized cells before taps,
# repair and the clock tree. Later stages only report theirs.
if {$stage eq "floorplan"} {
    check utilization_pct_floorplan [format %.1f $used] [format "%.0f+-%.0f" $utilization_target $utilization_tolerance] \
        [expr {abs($used - $utilization_target) <= $utilization_tolerance}]
} else {
    check utilization_pct_$stage [format %.1f $used] 100 [expr {$used <= 100.0}]
}
finish outline
