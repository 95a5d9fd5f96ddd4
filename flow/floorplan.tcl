source [file join [file dirname [info script]] settings.tcl]

read_libraries SS
read_verilog $work/synth.v
link_design $design
read_constraints func slow

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $die_outline die_left die_bottom die_width die_height
lassign $core_outline margin_x margin_y core_right_edge core_top_edge
set core_area [expr {($core_right_edge - $margin_x) * ($core_top_edge - $margin_y)}]
set starting_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "outline: die %.2f x %.2f um (%.3f:1), cells %.1f um2, macros %.1f um2, starting utilization %.3f" \
    $die_width $die_height [expr {$die_width / $die_height}] $cell_area $macro_area $starting_utilization]
lassign $utilization_range lowest highest
require flow-floorplan-utilization [expr {$starting_utilization >= $lowest && $starting_utilization <= $highest}] \
    [format "the netlist fills %.3f of the frozen core, outside %s" $starting_utilization $utilization_range]

initialize_floorplan -site $site -die_area $die_outline -core_area $core_outline
source $platform/openRoad/make_tracks.tcl

# The frozen outline must come out exactly, whatever the netlist.
proc box_um {box} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $dbu}] }
}
set die_built [box_um [$block getDieArea]]
set core_built [box_um [$block getCoreArea]]
set die_frozen [lmap value $die_outline { format %.3f $value }]
set core_frozen [lmap value $core_outline { format %.3f $value }]
require flow-floorplan-frozen [expr {$die_built eq $die_frozen && $core_built eq $core_frozen}] \
    "die $die_built and core $core_built, frozen $die_frozen and $core_frozen"
require flow-floorplan-area [expr {$die_width * $die_height <= $die_area_limit}] \
    [format "die %.1f um2 over %.1f" [expr {$die_width * $die_height}] $die_area_limit]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACROS
# Finds a macro of the given master whose name holds the wrapper NAME.
proc find_macro {master_name wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name in $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc snap {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

proc place_pair {first second x y channel} {
    set width [expr {[[$first getMaster] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    # Both macros have their pins on the west edge, so the first is mirrored to face the second.
    place_macro -macro_name [$first getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$second getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
    $first setPlacementStatus FIRM
    $second setPlacementStatus FIRM
    expr {2 * $width + $channel}
}

# Buffer macros: one row on the south edge, pair k holds slots 2k and 2k+1 of both halves.
# The row stands a few rows above the core edge, so that wires from one pin channel to the
# next pass beneath the macros in a channel that no cell takes.
set buffer_bottom [expr {$core_bottom + $buffer_lift}]
set buffer_row_start [expr {[snap [expr {$core_left + $west_column}] $site_width]}]
set x $buffer_row_start
for {set k 0} {$k < 4} {incr k} {
    set half_a [find_macro $buffer_macro u_ram_a$k]
    set half_b [find_macro $buffer_macro u_ram_b$k]
    set x [snap $x $site_width]
    set width [place_pair $half_a $half_b $x $buffer_bottom $buffer_channel]
    set x [expr {$x + $width + $buffer_gap}]
}
set buffer_row_end $x
set buffer_height [expr {[[[find_macro $buffer_macro u_ram_a0] getMaster] getHeight] / double($dbu)}]
set buffer_top [expr {$buffer_bottom + $buffer_height}]
set channel [odb::dbBlockage_create $block [expr {round($buffer_row_start * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($buffer_row_end * $dbu)}] [expr {round($buffer_bottom * $dbu)}]]

# Degree macros: one row on the north edge, pair k is bank k of both halves.
set degree_height [expr {[[[find_macro $degree_macro u_count_a0] getMaster] getHeight] / double($dbu)}]
set y [expr {floor(($core_top - $degree_height) / $row_height + 1e-6) * $row_height}]
set x [expr {$core_left + $west_column}]
for {set k 0} {$k < 8} {incr k} {
    set half_a [find_macro $degree_macro u_count_a$k]
    set half_b [find_macro $degree_macro u_count_b$k]
    set x [snap $x $site_width]
    set width [place_pair $half_a $half_b $x $y $degree_channel]
    set x [expr {$x + $width + $degree_gap}]
}
set degree_row_end $x
# Rows stop a halo short of every macro, which keeps cells off the macro edges.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The rows under the buffer row go, so that the channel there holds wires only.
set channel_left [expr {round($buffer_row_start * $dbu)}]
set channel_right [expr {round($buffer_row_end * $dbu)}]
set channel_top [expr {round($buffer_bottom * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $channel_top || [$box xMax] <= $channel_left || [$box xMin] >= $channel_right} continue
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    lassign [list [$box xMin] [$box xMax] [$box yMin]] row_left row_right row_bottom
    odb::dbRow_destroy $row
    incr removed
    set west_sites [expr {($channel_left - $row_left) / $site_dbu}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $row_left $row_bottom $orient HORIZONTAL $west_sites $site_dbu
    }
    set east_start [expr {$row_left + int(ceil(double($channel_right - $row_left) / $site_dbu)) * $site_dbu}]
    set east_sites [expr {($row_right - $east_start) / $site_dbu}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $east_start $row_bottom $orient HORIZONTAL $east_sites $site_dbu
    }
}
require flow-floorplan-channel [expr {$removed > 0}] "no rows found under the buffer row"

puts [format "macros: buffer row ends at %.1f um, degree row at %.1f um of %.1f, %d rows cut under the buffer row" \
    $buffer_row_end $degree_row_end $core_right $removed]

# PINS
proc port_names {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
    }
    return $names
}

set west_pins [port_names s_axis_*]
set east_pins [port_names m_axis_*]
set register_pins [concat [port_names ahb_*] hclk hresetn]
set test_pins [concat [port_names scan_*] test_mode core_rst_n]

set die_top [expr {$die_height}]
# Pins placed by hand sit on a track: M5 runs at 0.012 + k * 0.048 in x, M4 at 0.012 + k * 0.048 in y.
# -location gives the centre of the shape, so each one stands half its length inside the die and
# ends on the die edge.
set pin_length 0.192
set pin_inset [expr {$pin_length / 2}]
set centre [expr {[snap [expr {$die_width / 2}] 0.048] + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $centre [expr {$die_top - $pin_inset}]] \
    -pin_size [list 0.024 $pin_length]

# s_axis_tlast gates s_axis_tready through one gate inside 140 ps, so both pins sit side by side
# in the middle band of the west edge.
set band [expr {[snap [expr {($buffer_top + $core_top - $degree_height) / 2}] 0.048] + 0.012}]
place_pin -pin_name s_axis_tlast -layer M4 -location [list $pin_inset $band] -pin_size [list $pin_length 0.024]
place_pin -pin_name s_axis_tready -layer M4 -location [list $pin_inset [expr {$band + 0.384}]] \
    -pin_size [list $pin_length 0.024]
set west_pins [lsearch -all -inline -not -regexp $west_pins {^s_axis_t(last|ready)$}]

set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $register_pins \
    -region top:[expr {0.68 * $die_width}]-[expr {0.98 * $die_width}]
set_io_pin_constraint -pin_names $test_pins \
    -region top:[expr {0.30 * $die_width}]-[expr {0.66 * $die_width}]
place_pins -hor_layers M4 -ver_layers M5

# STREAM NETS
# The streams stay below M6 so that the clock trunk has M6 and M7.
foreach name [concat $west_pins $east_pins] {
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL"} { set_net_routing -layers $stream_layers [get_nets [$net getName]] }
}

# CHECKS
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} { incr placed }
}
require flow-floorplan-macros [expr {$placed == 24}] "$placed of 24 macros placed"
require flow-floorplan-outline [expr {$buffer_row_end < $core_right && $degree_row_end < $core_right}] \
    "macro rows overrun the core"

save_stage floorplan 1
