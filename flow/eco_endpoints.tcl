# ENDPOINTS BEHIND THE RECORD CHECKS
# The histogram counts a row's kept records on the same edge as the row register takes them, and
# the drop count's increment is registered in the ingest unit.
set check_endpoints {
    u_ingest.row_records* u_ingest.row_drop* u_offset_histogram.row_hit* u_offset_histogram.step_kept*
    u_degree_counters.* u_ingest.drop_add*
}
proc endpoint_slack {report} {
    global check_endpoints
    set channel [open $report w]
    set_mode func_slow
    foreach pattern $check_endpoints {
        set pins [get_pins -quiet $pattern/D]
        set paths {}
        if {[llength $pins]} {
            set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $paths] == 0} {
            puts $channel [format "%-34s no timed endpoints" $pattern]
            continue
        }
        set path [lindex $paths 0]
        puts $channel [format "%-34s %5d endpoints  worst setup slack %7.1f ps at %s" \
            $pattern [llength $pins] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    close $channel
}
