source [file join [file dirname [info script]] timing.tcl]

set skew_fraction 0.10         ;# of the period
set insertion_fraction 1.0     ;# of the period

foreach clock {core_clk hclk} {
    set period [get_property [get_clocks $clock] period]
    set sinks [all_registers -clock_pins -clock $clock]
    if {![llength $sinks]} {
        puts "no register clock pins on $clock"
        exit 2
    }
    set latest -1e9
    set earliest 1e9
    set early_min 1e9
    foreach pin $sinks {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            puts "no clock arrival at [get_full_name $pin]: '$late' '$early'"
            exit 2
        }
        if {$late > $latest} { set latest $late; set latest_pin [get_full_name $pin] }
        if {$late < $earliest} { set earliest $late; set earliest_pin [get_full_name $pin] }
        if {$early < $early_min} { set early_min $early }
    }
    set skew [expr {$latest - $earliest}]
    set skew_limit [expr {$skew_fraction * $period}]
    set insertion_limit [expr {$insertion_fraction * $period}]
    puts [format "note: %s at %s, %d sinks, late arrival %.1f to %.1f ps (%s, %s), earliest early arrival %.1f ps" \
        $clock $corner [llength $sinks] $earliest $latest $earliest_pin $latest_pin $early_min]
    check ${clock}_skew_ps_$corner [format %.1f $skew] [format %.1f $skew_limit] [expr {$skew <= $skew_limit}]
    check ${clock}_insertion_max_ps_$corner [format %.1f $latest] [format %.1f $insertion_limit] [expr {$latest <= $insertion_limit}]
    check ${clock}_insertion_min_ps_$corner [format %.1f $earliest] [format %.1f $insertion_limit] [expr {$earliest <= $insertion_limit}]
}
puts ""
report_clock_skew -setup -digits 1
finish clock_skew
