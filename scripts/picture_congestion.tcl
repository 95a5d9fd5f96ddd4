# Usage: CONGESTION_ODB=global_route.odb CONGESTION_GRID=grid.txt $(PNR) scripts/picture_congestion.tcl
# Writes the global route's use of every gcell for scripts/picture_congestion.py.
source [file join [file dirname [info script]] .. flow settings.tcl]

set odb_file $::env(CONGESTION_ODB)
set grid_file $::env(CONGESTION_GRID)
if {![file exists $odb_file]} {
    puts stderr "picture-congestion: missing $odb_file"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts stderr "picture-congestion: $odb_file holds no gcell grid, so it was never globally routed"
    exit 1
}

# GRID
set die [$block getDieArea]
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [$die xMax]
lappend ys [$die yMax]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]

# Routing layers are those with capacity in the saved grid.
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == 0} { continue }
    set tracks 0
    for {set x 0} {$x < $columns} {incr x 10} {
        for {set y 0} {$y < $rows} {incr y 10} {
            set tracks [expr {$tracks + [$grid getCapacity $layer $x $y]}]
        }
    }
    if {$tracks > 0} { lappend layers $layer }
}
if {[llength $layers] == 0} {
    puts stderr "picture-congestion: the gcell grid of $odb_file has no capacity on any layer"
    exit 1
}

# ROUTED USE
# This is the gcell grid that the global router saved in the odb with its last route, the
# incremental one at the end of the global route stage. It counts the tracks lost to
# macros, the power grid and the layer adjustment as used.
foreach layer $layers {
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set capacity($layer,$x,$y) [$grid getCapacity $layer $x $y]
            set routed($layer,$x,$y) [$grid getUsage $layer $x $y]
        }
    }
}
set markers 0
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} { set markers [$category getMarkerCount] }

# TRACKS LOST
# A second route in this session skips every net, so its grid holds the lost tracks alone.
# It takes the layers and adjustments from the flow's own global route script, so that the
# two cannot drift apart. Nothing is written back to the odb.
set stage_script [file join [file dirname [info script]] .. flow global_route.tcl]
set channel [open $stage_script r]
set found 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(set_routing_layers|set_global_routing_layer_adjustment)\s} $line]} {
        eval $line
        incr found
    }
}
close $channel
if {$found == 0} {
    puts stderr "picture-congestion: no routing layer settings in $stage_script"
    exit 1
}
global_route -skip_large_fanout_nets 0 -allow_congestion

# WRITE
set dbu [$block getDbUnitsPerMicron]
set out [open $grid_file w]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]\
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
puts $out "layers [lmap layer $layers {list [$layer getName] [$layer getDirection]}]"
puts $out "markers $markers"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}]\
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
set short 0
for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
        array set demand {HORIZONTAL 0 VERTICAL 0}
        array set free {HORIZONTAL 0 VERTICAL 0}
        set over {}
        foreach layer $layers {
            set direction [$layer getDirection]
            set lost [$grid getUsage $layer $x $y]
            set used [expr {$routed($layer,$x,$y) - $lost}]
            # A route without nets that loses more tracks than the saved one would make the
            # use negative, so such a layer counts as unused.
            if {$used < 0} {
                incr short
                set used 0
            }
            set demand($direction) [expr {$demand($direction) + $used}]
            set free($direction) [expr {$free($direction) + max(0, $capacity($layer,$x,$y) - $lost)}]
            if {$routed($layer,$x,$y) > $capacity($layer,$x,$y)} { lappend over [$layer getName] }
        }
        puts $out [format "gcell %.3f %.3f %.3f %.3f %g %g %g %g %s" \
            [expr {[lindex $xs $x] / double($dbu)}] [expr {[lindex $ys $y] / double($dbu)}] \
            [expr {[lindex $xs [expr {$x + 1}]] / double($dbu)}] [expr {[lindex $ys [expr {$y + 1}]] / double($dbu)}] \
            $demand(HORIZONTAL) $free(HORIZONTAL) $demand(VERTICAL) $free(VERTICAL) [join $over ,]]
    }
}
close $out

puts "picture-congestion: $columns x $rows gcells on [llength $layers] layers, $markers congestion markers,\
    $short layer gcells where the saved route lost fewer tracks"
