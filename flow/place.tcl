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

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density -keep_resize_below_overflow 0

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
