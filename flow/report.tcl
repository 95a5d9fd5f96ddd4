# Sourced by the stages that report timing; STAGE names the result.
set report_file $work/reports/$stage.rpt
# Repair leaves the test controls free in mode func at SS; reports hold them low, as sign-off does.
if {[info exists ::multi_mode]} { set_mode func_slow }
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]

# CLOCK SLEW AT THE REGISTERS
set clock_slew_limit 50.0
set clock_slew_worst 0.0
set clock_slew_pin none
set clock_slew_over 0
# Before the tree the clocks are ideal and the figure means nothing.
set clock_pins {}
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set clock_pins [all_registers -clock_pins] }
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    if {$slew > $clock_slew_limit} { incr clock_slew_over }
    if {$slew > $clock_slew_worst} { set clock_slew_worst $slew; set clock_slew_pin [get_full_name $pin] }
}
puts [format "stage %s: clock slew %.1f ps at %s, %d register clock pins over %.0f ps" \
    $stage $clock_slew_worst $clock_slew_pin $clock_slew_over $clock_slew_limit]

set cells 0
set cell_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

sta::redirect_file_begin $report_file
puts [format "stage %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d cells, %.1f um2 of cells" \
    $stage [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] $cells $cell_area]
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
sta::redirect_file_end

puts [format "stage %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d cells, %.1f um2 of cells" \
    $stage [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] $cells $cell_area]

# UNCONSTRAINED ENDPOINTS
# check_setup prints nothing on a fully constrained design.
sta::redirect_string_begin
check_setup -verbose
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} { puts $unconstrained }
require flow-$stage-constrained [expr {$unconstrained eq ""}] "check_setup reports unconstrained or unclocked paths"

# SUPPLY PINS
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
require flow-$stage-supply [expr {$floating == 0}] "$floating supply pins unconnected"
