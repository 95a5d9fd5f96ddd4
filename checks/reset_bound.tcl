source [file join [file dirname [info script]] .. flow settings.tcl]

set started [clock seconds]
set failures 0

proc input_file {variable} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        puts "missing input: $variable='[expr {[info exists ::env($variable)] ? $::env($variable) : ""}]'"
        exit 2
    }
    return $::env($variable)
}

proc digest {path} {
    string range [lindex [exec sha256sum $path] 0] 0 11
}

proc check {name value limit ok} {
    global failures
    puts "CHECK $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]"
    if {!$ok} { incr failures }
}

# BOUND IN THE SDC
set sdc_file [file join $::env(PROJECT_ROOT) constraints func.sdc]
set channel [open $sdc_file r]
set sdc_text [read $channel]
close $channel
set bound_pattern {set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_ports core_rst_n\]}
if {![regexp -line $bound_pattern $sdc_text bound_line bound]} {
    puts "no set_max_delay -ignore_clock_latency from core_rst_n in $sdc_file"
    exit 2
}

# LAYOUT, LIBRARIES AND CONSTRAINTS
set odb_file [input_file RESET_BOUND_ODB]
set spef_file [input_file RESET_BOUND_SPEF]
read_libraries SS
if {[catch {read_db $odb_file} message]} {
    puts "cannot read $odb_file: $message"
    exit 2
}
set ::clock_tree_built 1
read_constraints func slow
# A bad case adds its own constraint lines after the functional SDC.
set extra_sdc none
if {[info exists ::env(RESET_BOUND_SDC)]} {
    set extra_sdc [input_file RESET_BOUND_SDC]
    read_sdc $extra_sdc
}

# PARASITICS
if {[catch {read_spef $spef_file} message]} {
    puts "cannot read $spef_file: $message"
    exit 2
}
# A driver that the SPEF leaves out, wholly or in part, would be timed without its wire. Such
# drivers on a reset path mean that the SPEF was not extracted from this database.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> pin]} { dict set unannotated $pin 1 }
}
if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation summary bare_count]
    || ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation partial_summary partial_count]
    || $bare_count + $partial_count != [dict size $unannotated]} {
    puts "cannot read the parasitic annotation report:"
    puts $annotation
    exit 2
}

# PATHS FROM THE RESET PORT
set reset_port [get_ports core_rst_n]
set path_ends [find_timing_paths -from $reset_port -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
set endpoints [dict create]
set bare_drivers [dict create]
foreach path_end $path_ends {
    set pin [get_property $path_end endpoint]
    dict set endpoints [get_full_name $pin] $pin
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        if {[dict exists $unannotated $name]} { dict set bare_drivers $name 1 }
    }
}
foreach name [dict keys $bare_drivers] { puts "driver without parasitics on a reset path: $name" }
with_output_to_variable end_report {
    report_checks -from $reset_port -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -format end -digits 1
}

# Every line of the report must be a header or an endpoint, or the figures below would miss a path.
set rows {}
set unread {}
set unbounded {}
set group ""
foreach line [split $end_report \n] {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^\s+Required\s+Actual\s*$} $line]
        || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack\s*$} $line]} continue
    if {[regexp {^(\S+) group (.+)$} $line -> role group]} {
        if {$role ne "max_delay/setup"} { lappend unbounded $line }
        continue
    }
    if {[regexp {^(\S+) \(([^)]*)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$} $line \
        -> endpoint cell required arrival slack status]} {
        lappend rows [list $slack $endpoint $group $required $arrival]
        continue
    }
    lappend unread $line
}
foreach line $unread { puts "unread report line: $line" }
foreach line $unbounded { puts "path group not under the bound: $line" }
set unmatched {}
foreach row $rows {
    set endpoint [lindex $row 1]
    if {![dict exists $endpoints $endpoint]} {
        puts "report endpoint without a timing path: $endpoint"
        lappend unmatched $endpoint
    }
}

# FIGURES
set rows [lsort -real -index 0 $rows]
set worst [lindex $rows 0]
set tready [lsearch -inline -index 1 $rows s_axis_tready]
check reset_report_lines_unread [llength $unread] 0 [expr {![llength $unread]}]
check reset_paths [llength $rows] [dict size $endpoints] [expr {[llength $rows] > 0 && [llength $rows] == [dict size $endpoints] && ![llength $unmatched]}]
check reset_groups_unbounded [llength $unbounded] 0 [expr {![llength $unbounded]}]
check reset_path_drivers_unannotated [dict size $bare_drivers] 0 [expr {![dict size $bare_drivers]}]
if {![llength $rows] || $tready eq "" || [llength $unmatched]} {
    check reset_tready_path [expr {$tready eq "" ? 0 : 1}] 1 0
    puts "reset_bound: FAIL"
    exit 1
}
lassign $worst worst_slack worst_pin
set tready_slack [lindex $tready 0]
# A slack just under zero is printed as -0.0, which must fail too.
check reset_worst_slack_ps $worst_slack 0.0 [expr {$worst_slack >= 0.0 && ![string match -* $worst_slack]}]
check reset_tready_slack_ps $tready_slack 0.0 [expr {$tready_slack >= 0.0 && ![string match -* $tready_slack]}]
set figure "reset bound at $::env(CORE_CLK_PERIOD) ps: worst slack $worst_slack ps at $worst_pin; s_axis_tready $tready_slack ps"
puts $figure

# REPORT
set report_file $::env(RESET_BOUND_REPORT)
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Reset bound of core_rst_n"
puts $channel ""
puts $channel "Layout $odb_file (sha256 [digest $odb_file]), timed at SS with the SS Liberty of $::env(KIT_DIR)\
    and the SRAM macros' Liberty."
puts $channel "Constraints constraints/func.sdc in mode func with the slow derates, clock tree propagated as built,\
    extra constraints: $extra_sdc."
puts $channel "Parasitics $spef_file (sha256 [digest $spef_file]), read as extracted, with no estimate for unannotated nets."
puts $channel "Bound: $bound_line, with core_clk at $::env(CORE_CLK_PERIOD) ps, the port taken at the core_clk edge. Its removal checks are false paths in the SDC."
puts $channel "Every endpoint timed from core_rst_n is listed with its worst path. Slacks are in ps."
puts $channel ""
puts $channel "$summary $partial_summary [dict size $bare_drivers] of them on a reported path."
puts $channel ""
puts $channel [format "%-72s %-16s %9s %9s %9s" endpoint group required arrival slack]
foreach row $rows {
    lassign $row slack endpoint group required arrival
    puts $channel [format "%-72s %-16s %9s %9s %9s" $endpoint $group $required $arrival $slack]
}
foreach {title pin} [list "Worst path" [dict get $endpoints $worst_pin] "Path to s_axis_tready" [get_ports s_axis_tready]] {
    puts $channel ""
    puts $channel $title
    with_output_to_variable path_report {
        report_checks -from $reset_port -to $pin -path_delay max -digits 1 -fields {slew cap input_pins fanout}
    }
    puts $channel [string trimright $path_report]
}
set elapsed [expr {[clock seconds] - $started}]
puts $channel ""
puts $channel $figure
puts $channel "Timed in $elapsed s."
puts $channel "reset_bound: [expr {$failures ? "FAIL" : "PASS"}]"
close $channel

puts "note: report in $report_file, timed in $elapsed s"
puts "reset_bound: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
