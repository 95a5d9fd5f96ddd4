source [file join [file dirname [info script]] timing.tcl]

set data_limit 90.0
set clock_limit 50.0
set report_file $::env(CHECK_REPORT)

# CLOCK NETS
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
if {![dict size $clock_nets]} {
    puts "no clock network found"
    exit 2
}

proc net_name {object} {
    set net [expr {$object eq "NULL" ? "NULL" : [$object getNet]}]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# SLEWS
set worst {data {0.0 none} clock {0.0 none}}
set over {data {} clock {}}
set pins 0
proc measure {pin net} {
    global clock_nets clock_limit data_limit worst over pins
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
        puts "no slew for [get_full_name $pin]: '$slew'"
        exit 2
    }
    incr pins
    set name [get_full_name $pin]
    set kind [expr {[dict exists $clock_nets $net] ? "clock" : "data"}]
    set limit [expr {$kind eq "clock" ? $clock_limit : $data_limit}]
    if {$slew > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $slew $name] }
    if {$slew > $limit} { dict lappend over $kind [list $slew $name $net] }
}
foreach pin [get_pins -hierarchical *] {
    measure $pin [net_name [sta::sta_to_db_pin $pin]]
}
foreach port [get_ports *] {
    measure $port [net_name [$block findBTerm [get_name $port]]]
}

# REPORT
set channel [open $report_file w]
puts $channel "Transition report of $def_file"
puts $channel ""
puts $channel "Corner $corner with constraints/func.sdc, parasitics $parasitics."
puts $channel "Limits: $data_limit ps on data pins, $clock_limit ps on clock-network pins. $pins pins, [dict size $clock_nets] clock nets."
foreach kind {clock data} {
    set list [lsort -real -decreasing -index 0 [dict get $over $kind]]
    puts $channel ""
    puts $channel "[string totitle $kind] pins over the limit: [llength $list]"
    if {![llength $list]} continue

    # Grouped by net, the worst pin first
    set nets [dict create]
    foreach item $list {
        lassign $item slew name net
        if {![dict exists $nets $net]} { dict set nets $net [list $slew $name 0] }
        dict set nets $net [lreplace [dict get $nets $net] 2 2 [expr {[lindex [dict get $nets $net] 2] + 1}]]
    }
    puts $channel [format "  %-40s %6s %9s  %s" net pins "worst ps" "worst pin"]
    set shown 0
    dict for {net item} $nets {
        if {[incr shown] > 40} { puts $channel "  ... [expr {[dict size $nets] - 40}] more nets"; break }
        lassign $item slew name count
        puts $channel [format "  %-40s %6d %9.1f  %s" $net $count $slew $name]
    }
}
puts $channel ""
foreach kind {data clock} limit [list $data_limit $clock_limit] {
    lassign [dict get $worst $kind] slew name
    puts "note: worst $kind slew at $name"
    set ok [expr {$slew <= $limit}]
    set line "CHECK ${kind}_slew_max_ps [format %.1f $slew] $limit [expr {$ok ? "PASS" : "FAIL"}]"
    puts $line
    puts $channel $line
    if {!$ok} { incr failures }
    set count [llength [dict get $over $kind]]
    set line "CHECK ${kind}_pins_over_limit $count 0 [expr {$count ? "FAIL" : "PASS"}]"
    puts $line
    puts $channel $line
    if {$count} { incr failures }
}
puts $channel "transition: [expr {$failures ? "FAIL" : "PASS"}]"
close $channel
finish transition
