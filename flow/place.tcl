source [file join [file dirname [info script]] settings.tcl]

read_libraries SS
read_stage scan_stitch
read_constraints func slow
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# Scan paths get repaired too, so the test controls are left free here.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# PORT BUFFERS
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Buffers on unread inputs (ahb_haddr[1:0] and others) drive nothing and left unconstrained
# endpoints, so they are taken out again.
set block [ord::get_db_block]
set unread 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT"} continue
    foreach iterm [[$port getNet] getITerms] {
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set output [[$buffer findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
        odb::dbInst_destroy $buffer
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr unread
    }
}
puts "place: $unread buffers on unread inputs removed"

# LAST-BEAT PORT
# s_axis_tlast reaches s_axis_tready through its port buffer and the ready gate, inside 64.6 ps at
# SS, so that buffer drives the gate alone. A second buffer on the port takes the ingest's loads.
set tlast_net [[$block findBTerm s_axis_tlast] getNet]
set gate_pin [[$block findInst u_ready_gate.u_cell] findITerm A1]
set port_buffer ""
foreach iterm [$tlast_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
    }
}
if {$port_buffer eq ""} { puts "place: no port buffer on s_axis_tlast"; exit 1 }
set buffered_net [[$port_buffer findITerm Y] getNet]
set ingest_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] tlast_ingest_buffer]
set ingest_net [odb::dbNet_create $block tlast_ingest]
[$ingest_buffer findITerm A] connect $tlast_net
[$ingest_buffer findITerm Y] connect $ingest_net
set moved 0
foreach iterm [$buffered_net getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $gate_pin} continue
    $iterm disconnect
    $iterm connect $ingest_net
    incr moved
}
lassign [$port_buffer getLocation] buffer_x buffer_y
$ingest_buffer setLocation $buffer_x $buffer_y
$ingest_buffer setPlacementStatus PLACED
global_connect
puts "place: s_axis_tlast buffer [$port_buffer getName] drives the ready gate alone, $moved loads on tlast_ingest_buffer"

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density -keep_resize_below_overflow 0

# SLEW SIZING
# Synthesis leaves most gates at their smallest drive, and the repair below would rather split a
# net with buffers than size its driver. An INVx1 driving eight pins within 20 um is over the 90 ps
# limit at SS and needs only INVx2. So the drivers of nets over the limit first go up one drive
# in their own family, three times over, and the repair takes what sizing leaves.
set larger {}
set families {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(.*x)(\d+)f?(_ASAP7_75t_\w+)$} [$master getName] -> stem drive flavour]} {
            dict lappend families $stem$flavour [list $drive $master]
        }
    }
}
dict for {family members} $families {
    set members [lsort -integer -index 0 $members]
    for {set index 1} {$index < [llength $members]} {incr index} {
        set smaller [lindex $members [expr {$index - 1}] 1]
        set bigger [lindex $members $index 1]
        if {[lindex $members $index 0] > [lindex $members [expr {$index - 1}] 0]} {
            dict set larger [$smaller getName] $bigger
        }
    }
}
set slew_upsized 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set drivers {}
    set nets {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $nets [get_full_name $net]]} continue
        dict set nets [get_full_name $net] 1
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set changed 0
    foreach name [dict keys $drivers] {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set master [$inst getMaster]
        if {[regexp {^(ICG|TAP|FILL|DECAP|TIE|DLL)} [$master getName]]} continue
        if {![dict exists $larger [$master getName]]} continue
        set twin [dict get $larger [$master getName]]
        if {[get_property [get_lib_cells */[$twin getName]] dont_use]} continue
        $inst swapMaster $twin
        incr changed
    }
    puts "place: slew sizing round $round, [dict size $drivers] drivers over the limit, $changed sized up"
    incr slew_upsized $changed
    if {!$changed} break
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place 1

# REPORTS
set stage place
source [file join [file dirname [info script]] report.tcl]
require flow-place-setup [expr {$setup_wns >= 0}] \
    [format "setup WNS %.1f ps at the slow corner" [sta::time_sta_ui $setup_wns]]
