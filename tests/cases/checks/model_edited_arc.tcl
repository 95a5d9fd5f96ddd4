# Copies a timing model with 200 ps added to the setup table of s_axis_tvalid.
# Usage: tclsh model_edited_arc.tcl MODEL.lib COPY.lib
lassign $argv source target
set channel [open $source r]
set lines [split [read $channel] \n]
close $channel

set pin -1
set arc -1
set edited 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$pin < 0} {
        if {[string match {*pin("s_axis_tvalid")*} $line]} { set pin $index }
        continue
    }
    if {$arc < 0} {
        if {[string match {*timing_type : setup_rising;*} $line]} { set arc $index }
        continue
    }
    if {[string match {*timing()*} $line] || [string match {*pin(*} $line]} break
    if {[regexp {^(.*?")([^"]*)(".*)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] { expr {$value + 200.0} }] ,]
        lset lines $index "$head$numbers$tail"
        incr edited
    }
}
if {!$edited} {
    puts stderr "model_edited_arc: no setup table of s_axis_tvalid in $source"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "model_edited_arc: $edited rows of the setup arc of s_axis_tvalid raised by 200 ps"
