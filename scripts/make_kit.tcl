#!/usr/bin/env tclsh
# Usage: tclsh scripts/make_kit.tcl PLATFORM_DIR OUT_DIR

lassign $argv platform out
if {$platform eq "" || $out eq ""} {
    puts stderr "usage: make_kit.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}

# AUTOMOTIVE LIMITS
set data_max_transition_ps 90.0   ;# slow edges speed up hot-carrier aging

set corners {SS FF TT}
set flavours {RVT LVT SLVT}
set groups {
    AO     asap7sc7p5t_AO_%s_%s_nldm_211120.lib.gz
    INVBUF asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz
    OA     asap7sc7p5t_OA_%s_%s_nldm_211120.lib.gz
    SIMPLE asap7sc7p5t_SIMPLE_%s_%s_nldm_211120.lib.gz
    SEQ    asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib
}
set macros {fakeram_256x128 fakeregfile_64x64}

proc read_text {path} {
    if {[string match *.gz $path]} {
        set channel [open "|gzip -dc [list $path]" r]
    } else {
        set channel [open $path r]
    }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    return $text
}

# Caps every max_transition above the limit. Clock pins carry none of their own
# in these libraries, and their 50 ps limit is set in the SDC.
proc tighten {source target cap_ps} {
    set text [read_text $source]
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        error "$source: no time_unit"
    }
    set cap [expr {$unit eq "ps" ? $cap_ps : $cap_ps / 1000.0}]
    set count 0
    set result {}
    foreach line [split $text \n] {
        if {[regexp {^(\s*(?:default_)?max_transition\s*:\s*)([0-9.eE+-]+)(\s*;.*)$} $line -> head value tail]} {
            if {$value > $cap} {
                set line "$head$cap$tail"
                incr count
            }
        }
        lappend result $line
    }
    set text [join $result \n]
    if {![regexp {default_max_transition} $text]} {
        regsub {(time_unit\s*:[^;]*;)} $text "\\1\n  default_max_transition : $cap ;" text
        incr count
    }
    file mkdir [file dirname $target]
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
    return $count
}

# STANDARD CELLS
set manifest {}
foreach corner $corners {
    foreach flavour $flavours {
        foreach {group pattern} $groups {
            set name [format $pattern $flavour $corner]
            set source [file join $platform lib NLDM $name]
            set target [file join $out lib $corner [regsub {\.gz$} $name {}]]
            set changed [tighten $source $target $data_max_transition_ps]
            lappend manifest "$corner $flavour $group [file tail $target] $changed"
        }
    }
}

# MACROS
foreach macro $macros {
    set source [file join $platform lib NLDM $macro.lib]
    set target [file join $out lib macros $macro.lib]
    set changed [tighten $source $target $data_max_transition_ps]
    lappend manifest "macro - $macro $macro.lib $changed"
}

# LAYER RC
# The platform gives M8 and M9 no resistance, which stops the power-grid analysis.
set channel [open [file join $platform setRC.tcl] r]
set rc [read $channel]
close $channel
append rc "\nset_layer_rc -layer M8 -resistance 8.4e-3\nset_layer_rc -layer M9 -resistance 8.9e-3\n"
set channel [open [file join $out setRC.tcl] w]
puts -nonewline $channel $rc
close $channel

set channel [open [file join $out manifest.txt] w]
puts $channel "# corner flavour group file capped_limits"
puts $channel [join $manifest \n]
close $channel
puts "kit: [llength $manifest] Liberty files in $out"
