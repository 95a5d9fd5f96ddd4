# Usage: CHECK_DEF=PLACED.def CHECK_CHAINS=CHAINS.txt openroad -exit scripts/floorplan_check.tcl
# Exits 1 when the layout breaks a floorplan or scan target, 2 when it can't be read, and 3 when
# the region density is the only target missed.

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : ""}]
if {$def_file eq "" || $chain_file eq ""} {
    puts "usage: CHECK_DEF=PLACED.def CHECK_CHAINS=CHAINS.txt openroad -exit floorplan_check.tcl"
    exit 2
}
foreach path [list $def_file $chain_file] {
    if {![file exists $path]} { puts "FAIL: missing $path"; exit 2 }
}

# TARGETS
set aspect_target 1.6
set aspect_tolerance 0.03
set utilization_limit 0.75     ;# cells, taps and macros over the core, after repair
set region_size 30.0           ;# um, square regions for the density map
set region_limit 0.58          ;# placed cells over free area in one region, about 55%
set halo 1.0                   ;# um kept free around each macro
set flush 0.1                  ;# um, macros snap to the M4 tracks
set south_channel 3.0          ;# um, most that the buffer row may stand above the core edge
set chain_count 16
set trunk_layers {M6 M7}
set top_signal_layer 7

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {[catch {read_def $def_file} message]} { puts "FAIL: $message"; exit 2 }
# A test case may edit the layout before it is checked.
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set figures {outline utilization macro_count region_density macro_orientation macro_places macro_fixed keep_outs
    pin_sides scan_chains scan_chain_ends scan_pins signal_layers clock_trunk_layers}
foreach figure $figures { set failures($figure) 0 }
proc fail {figure text} { global failures; incr failures($figure); puts "FAIL: $text" }
proc note {text} { puts "  $text" }
proc um {value} { global dbu; expr {$value / $dbu} }

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set aspect [expr {$core_width / $core_height}]
note [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    fail outline [format "aspect %.3f, target %.2f" $aspect $aspect_target]
}

set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILL|DECAP)} [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
note [format "utilization %.1f%% (%d cells, %d macros)" [expr {100 * $utilization}] [llength $cells] [llength $macros]]
if {$utilization > $utilization_limit} {
    fail utilization [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}
if {[llength $macros] != 24} { fail macro_count "[llength $macros] macros, 24 planned" }

# REGION DENSITY
set columns [expr {max(1, int(round($core_width / $region_size)))}]
set rows [expr {max(1, int(round($core_height / $region_size)))}]
set step_x [expr {$core_width / $columns}]
set step_y [expr {$core_height / $rows}]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
proc region_of {x y} {
    global core_x core_y step_x step_y columns rows
    set column [expr {min($columns - 1, max(0, int(($x - $core_x) / $step_x)))}]
    set row [expr {min($rows - 1, max(0, int(($y - $core_y) / $step_y)))}]
    list $column $row
}
array set used {}
array set blocked {}
foreach inst $cells {
    set box [$inst getBBox]
    set key [region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
}
# Macro area is taken out of each region it covers, on a 1 um raster.
foreach inst $macros {
    set box [$inst getBBox]
    for {set x [expr {[um [$box xMin]] + 0.5}]} {$x < [um [$box xMax]]} {set x [expr {$x + 1.0}]} {
        for {set y [expr {[um [$box yMin]] + 0.5}]} {$y < [um [$box yMax]]} {set y [expr {$y + 1.0}]} {
            set key [region_of $x $y]
            set blocked($key) [expr {[info exists blocked($key)] ? $blocked($key) + 1.0 : 1.0}]
        }
    }
}
set worst 0.0
set worst_key ""
set all_used 0.0
set all_free 0.0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set key [list $column $row]
        set free [expr {$step_x * $step_y - ([info exists blocked($key)] ? $blocked($key) : 0.0)}]
        if {$free < 0.25 * $step_x * $step_y} continue
        set density [expr {([info exists used($key)] ? $used($key) : 0.0) / $free}]
        set all_used [expr {$all_used + ([info exists used($key)] ? $used($key) : 0.0)}]
        set all_free [expr {$all_free + $free}]
        if {$density > $worst} { set worst $density; set worst_key $key }
        if {$density > $region_limit} {
            fail region_density [format "region %s at %.1f, %.1f um is %.0f%% full" $key \
                [expr {$core_x + $column * $step_x}] [expr {$core_y + $row * $step_y}] [expr {100 * $density}]]
        }
    }
}
note [format "densest region %s at %.0f%% (%d x %d regions), %.0f%% over all of them" $worst_key [expr {100 * $worst}] \
    $columns $rows [expr {100 * $all_used / $all_free}]]

# MACROS: PLACES, ORIENTATION, KEEP-OUTS
proc macro_named {pattern} {
    global macros
    foreach inst $macros { if {[regexp $pattern [$inst getName]]} { return $inst } }
    return ""
}
# A buffer macro may stand above the south edge only over a channel that holds no row.
proc rows_under {inst} {
    global block
    set box [$inst getBBox]
    set count 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMin] || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        incr count
    }
    return $count
}
proc check_pair {first second edge channel_text} {
    global core flush south_channel
    if {$first eq "" || $second eq ""} { fail macro_places "missing macro of pair $channel_text"; return }
    if {[$first getOrient] ne "MY" || [$second getOrient] ne "R0"} {
        fail macro_orientation "$channel_text: orientations [$first getOrient] and [$second getOrient], expected MY and R0 (pins facing)"
    }
    set left [$first getBBox]
    set right [$second getBBox]
    if {[$left xMax] >= [$right xMin]} { fail macro_places "$channel_text: no channel between the pair" }
    foreach inst [list $first $second] {
        set box [$inst getBBox]
        set lift [um [expr {[$box yMin] - [$core yMin]}]]
        if {$edge eq "south" && ($lift < -$flush || $lift > $south_channel + $flush)} { fail macro_places "[$inst getName] is not on the south edge" }
        if {$edge eq "south" && $lift > $flush && [rows_under $inst]} { fail macro_places "[$inst getName] has rows under it" }
        if {$edge eq "north" && abs([um [expr {[$box yMax] - [$core yMax]}]]) > $flush} { fail macro_places "[$inst getName] is not on the north edge" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail macro_fixed "[$inst getName] is not fixed" }
    }
}
for {set k 0} {$k < 4} {incr k} {
    check_pair [macro_named "u_ram_a$k\[./\]"] [macro_named "u_ram_b$k\[./\]"] south "buffer pair $k"
}
for {set k 0} {$k < 8} {incr k} {
    check_pair [macro_named "u_count_a$k\[./\]"] [macro_named "u_count_b$k\[./\]"] north "degree pair $k"
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail macro_places "[$inst getName] lies outside the core"
    }
}
set intruders 0
set reach [expr {round($halo * $dbu) - 1}]
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $reach && [$box xMin] < [$keep xMax] + $reach &&
            [$box yMax] > [$keep yMin] - $reach && [$box yMin] < [$keep yMax] + $reach} {
            incr intruders
            if {$intruders <= 5} { fail keep_outs "[$inst getName] lies within the $halo um keep-out of [$macro getName]" }
        }
    }
}
if {$intruders > 5} { fail keep_outs "[expr {$intruders - 5}] more cells in macro keep-outs" }

# PINS: SIDES AND LAYERS
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
proc pin_side {term} {
    global die_box
    lassign $die_box x0 y0 x1 y1
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= $x0} { return [list west $layer [$box xMin]] }
            if {[$box xMax] >= $x1} { return [list east $layer [$box xMin]] }
            if {[$box yMax] >= $y1} { return [list north $layer [$box xMin]] }
            if {[$box yMin] <= $y0} { return [list south $layer [$box xMin]] }
            return [list inside $layer [$box xMin]]
        }
    }
    return {none none 0}
}
set wrong 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    lassign [pin_side $term] side layer x
    if {[string match s_axis_* $name]} {
        set expected west; set expected_layer M4
    } elseif {[string match m_axis_* $name]} {
        set expected east; set expected_layer M4
    } else {
        set expected north; set expected_layer M5
    }
    if {$side ne $expected || $layer ne $expected_layer} {
        incr wrong
        if {$wrong <= 5} { fail pin_sides "pin $name on the $side edge on $layer, expected $expected on $expected_layer" }
    }
    if {$name eq "core_clk"} {
        set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
        if {abs($x - $centre) > 0.05 * [$die dx]} { fail pin_sides "core_clk is [format %.1f [um [expr {$x - $centre}]]] um from the north centre" }
    }
}
if {$wrong > 5} { fail pin_sides "[expr {$wrong - 5}] more pins on the wrong edge or layer" }

# SCAN CHAINS
set channel [open $chain_file r]
array set length {}
set domains {}
foreach line [split [read $channel] \n] {
    if {[llength $line] < 3} continue
    lassign $line chain flop domain
    set length($chain) [expr {[info exists length($chain)] ? $length($chain) + 1 : 1}]
    set tail($chain) [list $flop $domain]
}
close $channel
if {[array size length] != $chain_count} { fail scan_chains "[array size length] scan chains, $chain_count planned" }
set lengths [lmap chain [array names length] { set length($chain) }]
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    note "scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    if {$spread > 1} { fail scan_chains "scan chains differ by $spread flops" }
}
foreach chain [array names tail] {
    lassign $tail($chain) flop domain
    if {[string match *sync_stage* $flop]} { fail scan_chain_ends "chain $chain ends on synchronizer flop $flop" }
}
set loose 0
foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} { incr loose }
}
if {$loose} { fail scan_pins "$loose scan flops with an open SI or SE pin" }

# ROUTING LAYERS
# Applies once the layout holds wires: signals stay on M7 and below, and clock trunks (the nets
# under a non-default rule) run on M6 and M7 but for short ways into pins.
set routed [exec awk {/^NETS/{inside=1} /^END NETS/{inside=0} inside && /ROUTED/{count++} END{print count+0}} $def_file]
set high [exec awk {/^NETS/{inside=1} /^END NETS/{inside=0} inside && / (M8|M9) /{count++} END{print count+0}} $def_file]
if {$high} { fail signal_layers "$high routed signal segments above M$top_signal_layer" }

set trunks 0
set trunk_off 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr trunks
    set lengths {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set previous {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set segment [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                dict incr lengths [[$decoder getLayer] getName] $segment
            }
            set previous $point
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set previous {}
        }
    }
    set total 0
    set off 0
    dict for {layer segment} $lengths {
        incr total $segment
        if {$layer ni $trunk_layers} { incr off $segment }
    }
    if {$total > 0 && $off > max(0.1 * $total, 5.0 * $dbu)} {
        incr trunk_off
        if {$trunk_off <= 5} {
            fail clock_trunk_layers [format "clock trunk %s has %.1f of %.1f um off M6 and M7" [$net getName] [um $off] [um $total]]
        }
    }
}
note "$trunks clock trunk nets routed"
if {$trunk_off > 5} { fail clock_trunk_layers "[expr {$trunk_off - 5}] more clock trunk nets off M6 and M7" }

# FIGURES
set failed {}
foreach figure $figures {
    if {!$routed && $figure in {signal_layers clock_trunk_layers}} {
        puts "CHECK $figure - 0 NOT RUN, the layout holds no wires"
        continue
    }
    puts "CHECK $figure $failures($figure) 0 [expr {$failures($figure) ? "FAIL" : "PASS"}]"
    if {$failures($figure)} { lappend failed $figure }
}
if {[llength $failed]} {
    puts "floorplan check: failing on [join $failed {, }]"
    exit [expr {$failed eq "region_density" ? 3 : 1}]
}
puts "floorplan check: pass"
