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
