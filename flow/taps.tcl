source [file join [file dirname [info script]] settings.tcl]

read_libraries SS
read_stage pdn

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# STOCK TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL TAPS
# Rows under 14 um beside the macros get no taps from tapcell, so each gets one at both ends.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [$box xMin]
    set high [$box xMax]
    set y [$box yMin]
    set covered 0
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] {
            if {$x >= $low && $x < $high} { set covered 1; break }
        }
    }
    if {$covered} continue
    set orient [$row getOrient]
    foreach x [list $low [expr {$high - $tap_width}]] {
        set name "channel_tap_[incr added]"
        set inst [odb::dbInst_create $block $tap_master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIXED
        if {$high - $low < 2 * $tap_width} break
    }
}
puts "taps: $added added in narrow rows"
global_connect

# SUPPLY CHECK
source $kit/setRC.tcl
foreach net {VDD VSS} {
    require flow-grid-$net [check_power_grid -net $net] "$net grid has unconnected shapes or pins"
}

save_stage taps
