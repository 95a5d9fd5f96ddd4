# Failing setup endpoints of a placed stage at SS in mode func, by unit of endpoint and startpoint.
# Env: ENDPOINT_STAGE (a stage of FLOW_DIR), ENDPOINT_REPORT (the table), and the flow's own
# PLATFORM_DIR, KIT_DIR, FLOW_DIR, THREADS and PROJECT_ROOT.
source [file join $::env(PROJECT_ROOT) flow settings.tcl]

# After the tree, ENDPOINT_PROPAGATED=1: the SDC then propagates the clocks and counts the port
# budgets from the registers' mean clock arrival.
read_libraries SS
read_stage $::env(ENDPOINT_STAGE)
if {[info exists ::env(ENDPOINT_PROPAGATED)]} { set ::clock_tree_built 1 }
read_constraints func slow
set_routing_layers -signal $signal_layers
if {[info exists ::env(ENDPOINT_GLOBAL_ROUTE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# UNITS
# The unit of a pin is its instance path up to the second level (u_sorter.u_formatter), or the port.
proc unit_of {pin} {
    set parts [split [get_full_name $pin] .]
    if {[llength $parts] < 2} { return "top" }
    set first [lindex $parts 0]
    if {[llength $parts] >= 3 && [string match u_* [lindex $parts 1]]} {
        return "$first.[lindex $parts 1]"
    }
    return $first
}

proc is_port {pin} {
    return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc port_or_unit {pin} {
    if {[is_port $pin]} { return "port [regsub {\[\d+\]$} [get_full_name $pin] {}]" }
    return [unit_of $pin]
}

# FAILING ENDPOINTS
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
set rows {}
set groups [dict create]
foreach path $paths {
    set end [$path pin]
    set start [$path startpoint]
    set slack [expr {[$path slack] * 1e12}]
    set end_unit [port_or_unit $end]
    set start_unit [port_or_unit $start]
    lappend rows [list $slack [get_full_name $start] [get_full_name $end]]
    set key "$start_unit -> $end_unit"
    if {![dict exists $groups $key]} { dict set groups $key [list 0 0.0 [get_full_name $start] [get_full_name $end]] }
    lassign [dict get $groups $key] count worst first_start first_end
    incr count
    if {$slack < $worst} { set worst $slack; set first_start [get_full_name $start]; set first_end [get_full_name $end] }
    dict set groups $key [list $count $worst $first_start $first_end]
}

set channel [open $::env(ENDPOINT_REPORT) w]
puts $channel [format "endpoints failing setup at SS, stage %s: %d" $::env(ENDPOINT_STAGE) [llength $rows]]
puts $channel ""
puts $channel "count  worst_ps  from -> to  (worst path)"
set ordered [lsort -real -index 1 [lmap {key value} $groups {list $key [lindex $value 1] [lindex $value 0] [lindex $value 2] [lindex $value 3]}]]
foreach row $ordered {
    lassign $row key worst count first_start first_end
    puts $channel [format "%5d  %8.1f  %s  (%s -> %s)" $count $worst $key $first_start $first_end]
}
puts $channel ""
puts $channel "slack_ps  startpoint  endpoint"
foreach row $rows {
    puts $channel [format "%8.1f  %s  %s" {*}$row]
}
close $channel
puts "endpoint table: [llength $rows] failing endpoints, [dict size $groups] groups, in $::env(ENDPOINT_REPORT)"
