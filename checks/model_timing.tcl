# Times the block flat (MODEL_SIDE=flat) or through its timing model in a wrapper (MODEL_SIDE=model).
set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set kit $::env(KIT_DIR)
set platform $::env(PLATFORM_DIR)
set work $::env(MODEL_WORK)
set project [file normalize [file join [file dirname [info script]] ..]]
# A model may read up to 2 ps more optimistic than the flat block (table interpolation and the
# model's pin loads), and up to 8 ps more pessimistic, which the late delay arcs are at SS: they
# carry the cell derate on their wire delays too, whose own derate is milder.
set optimism_limit 2.0
set pessimism_limit 8.0
set design forestay_rbp
file mkdir $work

proc fail {message} {
    puts "model_timing: cannot run: $message"
    exit 2
}

proc need {path} {
    if {![file exists $path]} { fail "missing $path" }
    return $path
}

proc ps {seconds} { format %.2f [sta::time_sta_ui $seconds] }

# PORT GROUPS
# Inputs and outputs by interface. Every port must fall into exactly one group.
set port_groups {
    in_west   input  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
    in_east   input  {m_axis_tready}
    in_ahb    input  {ahb_* hresetn}
    in_scan   input  {scan_in[*] scan_en test_mode}
    in_reset  input  {core_rst_n}
    out_west  output {s_axis_tready}
    out_east  output {m_axis_*}
    out_ahb   output {ahb_*}
    out_scan  output {scan_out[*]}
}
set clock_ports {core_clk hclk}

proc group_ports {direction patterns} {
    set ports {}
    foreach port [get_ports -quiet $patterns] {
        if {[get_property $port direction] eq $direction} { lappend ports $port }
    }
    return $ports
}

proc check_grouping {} {
    global port_groups clock_ports
    set seen {}
    foreach {group direction patterns} $port_groups {
        foreach port [group_ports $direction $patterns] { dict lappend seen [get_full_name $port] $group }
    }
    foreach port [signal_ports] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        if {![dict exists $seen $name]} { fail "port $name is in no group" }
        if {[llength [dict get $seen $name]] > 1} { fail "port $name is in groups [dict get $seen $name]" }
    }
}

# Worst slack over all path groups, or none when no path is timed.
proc worst_slack {side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {[$end is_unconstrained]} continue
        set slack [$end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    expr {$worst eq "" ? "none" : [ps $worst]}
}

# Latest (max) or earliest (min) data arrival at the group's ports, from the clock edge at the block's pin.
proc clock_to_output {side ports} {
    set found ""
    foreach end [find_timing_paths -path_delay $side -to $ports -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set arrival [[$end path] arrival]
        if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} { set found $arrival }
    }
    expr {$found eq "" ? "none" : [ps $found]}
}

proc signal_ports {} {
    lmap port [get_ports *] { if {[get_property $port direction] ni {input output inout}} continue; set port }
}

proc measure {} {
    global port_groups
    set figures {}
    foreach {group direction patterns} $port_groups {
        set ports [group_ports $direction $patterns]
        if {![llength $ports]} { fail "no ports in group $group" }
        set way [expr {$direction eq "input" ? "-from" : "-to"}]
        dict set figures setup_$group [worst_slack max $way $ports]
        dict set figures hold_$group [worst_slack min $way $ports]
    }
    foreach {group patterns} {east {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]} west {s_axis_tready}} {
        set ports [group_ports output $patterns]
        dict set figures clock_to_output_max_$group [clock_to_output max $ports]
        dict set figures clock_to_output_min_$group [clock_to_output min $ports]
    }
    return $figures
}

proc read_corner_libs {cells} {
    global kit corner
    set libs [lsort [glob -nocomplain $kit/lib/$corner/$cells]]
    if {![llength $libs]} { fail "no Liberty for $corner in $kit/lib/$corner" }
    foreach lib $libs { read_liberty $lib }
}

proc timing_checks {} {
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

if {$side eq "flat"} {
    # FLAT BLOCK
    set def_file [need $::env(MODEL_DEF)]
    set spef [need $::env(MODEL_SPEF)]
    set netlist [need $::env(MODEL_NETLIST)]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_corner_libs *.lib
    read_liberty [need $kit/lib/macros/fakeram_256x128.lib]
    read_liberty [need $kit/lib/macros/fakeregfile_64x64.lib]
    if {[catch {read_def $def_file} message]} { fail "cannot read $def_file: $message" }

    # As sign-off: the SPEF before the SDC, so the reference registers are chosen on real wires,
    # and again after it, so that the loads that the SDC sets reach the reduced nets.
    read_spef $spef
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_ROLE) $role
    set ::env(SIGNOFF_CORNER) $corner
    set ::clock_tree_built 1
    set here [pwd]
    cd $project
    read_sdc constraints/func.sdc
    cd $here
    read_spef $spef
    timing_checks
    check_grouping

    # REFERENCE ARRIVALS
    # A port budget counts from one register's clock pin: the late arrival there for -max, the early one for -min.
    set references {}
    foreach key [array names ::clock_arrival::chosen] {
        set pin $::clock_arrival::chosen($key)
        set name [get_full_name $pin]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            fail "no clock arrival at $name"
        }
        dict set references $name [list $early $late]
        puts [format "note: %s reference %s, early %.2f ps, late %.2f ps" $corner $name $early $late]
    }
    if {![dict size $references]} { fail "the SDC named no reference register" }

    # WRAPPER CONSTRAINTS
    # The effective SDC again, with each budget moved from its reference register to the clock
    # edge at the port, and without the derates, which the model already holds.
    write_sdc -no_timestamp -digits 6 $work/flat.sdc
    set channel [open $work/flat.sdc r]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set kept {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set command [lindex [split $line] 0]
        switch -- $command {
            current_design - set_timing_derate { continue }
            create_clock - set_clock_uncertainty - set_propagated_clock - set_case_analysis - set_load -
            set_driving_cell - set_max_transition - set_max_delay - set_min_delay - set_false_path {
                if {[string match {*get_pins*} $line] || [string match {*get_cells*} $line]} {
                    fail "a constraint names an inner object: $line"
                }
            }
            set_input_delay - set_output_delay {
                if {[regexp {^(\S+) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $line -> command value middle pin rest]} {
                    if {![dict exists $references $pin]} { fail "unknown reference register $pin" }
                    lassign [dict get $references $pin] early late
                    set arrival [expr {[string match {*-max*} $middle] ? $late : $early}]
                    set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
                    set line "$command [format %.6f $value] $middle$rest"
                }
                if {[string match {*get_pins*} $line]} { fail "a constraint names an inner object: $line" }
            }
            default { fail "unknown constraint in the effective SDC: $line" }
        }
        lappend kept $line
    }
    set channel [open $work/wrapper.sdc w]
    puts $channel [join $kept \n]
    close $channel

    # WRAPPER NETLIST
    # One instance of the block, with the ports of the hand-off netlist.
    set channel [open $netlist r]
    set ports {}
    set declarations {}
    set bits 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} $line -> direction msb lsb name]} {
            lappend ports $name
            if {$msb eq ""} {
                lappend declarations "  $direction $name;"
                incr bits
            } else {
                lappend declarations "  $direction \[$msb:$lsb\] $name;"
                incr bits [expr {abs($msb - $lsb) + 1}]
            }
        } elseif {[llength $ports] && [regexp {^\s*\S} $line]} {
            break
        }
    }
    close $channel
    if {$bits != [llength [signal_ports]]} {
        fail "$netlist declares $bits port bits, the layout has [llength [signal_ports]]"
    }
    set channel [open $work/wrapper.v w]
    puts $channel "module ${design}_wrapper ([join $ports {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $design u_block ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
    puts $channel "endmodule"
    close $channel

    # FLAT FIGURES
    set channel [open $work/flat.tsv w]
    dict for {name value} [measure] {
        puts $channel "$name\t$value"
        puts "note: flat $name $value"
    }
    close $channel
    puts "model_timing: flat figures in $work/flat.tsv"
    exit 0
}

if {$side ne "model"} { fail "MODEL_SIDE must be flat or model, not '$side'" }

# BLOCK THROUGH ITS MODEL
set model [need $::env(MODEL_LIB)]
need $work/flat.tsv
need $work/wrapper.v
need $work/wrapper.sdc
set flat {}
set channel [open $work/flat.tsv r]
foreach line [split [string trim [read $channel]] \n] {
    if {[llength [split $line \t]] != 2} { fail "unparsed line in flat.tsv: $line" }
    dict set flat {*}[split $line \t]
}
close $channel

# The model cell stands on its abstract, and the port drivers of the SDC come from the kit's buffers.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [need $::env(MODEL_LEF)]
read_corner_libs *INVBUF_RVT*.lib
if {[catch {read_liberty $model} message]} { fail "cannot read $model: $message" }
read_verilog $work/wrapper.v
link_design ${design}_wrapper
read_sdc $work/wrapper.sdc
timing_checks
check_grouping

# Where the model reads later arrivals or more slack than the flat block, it is optimistic.
proc optimism {name model flat} {
    if {[string match clock_to_output_max_* $name]} { return [expr {$flat - $model}] }
    return [expr {$model - $flat}]
}

# A timing model has no arc for a bound that ignores the clock latency, as the SDC's set_max_delay on
# core_rst_n does, so its setup figure is only reported.
set unmatched {setup_in_reset}

set figures [measure]
if {[dict size $figures] != [dict size $flat]} { fail "[dict size $figures] figures against [dict size $flat] flat ones" }
set failures 0
dict for {name value} $figures {
    if {![dict exists $flat $name]} { fail "no flat figure $name" }
    set reference [dict get $flat $name]
    puts "note: $corner $name flat $reference model $value"
    if {$name in $unmatched} continue
    if {$value eq "none" || $reference eq "none"} {
        set ok [expr {$value eq $reference}]
        set difference [expr {$ok ? "0.00" : "missing"}]
    } else {
        set difference [format %.2f [optimism $name $value $reference]]
        set ok [expr {$difference <= $optimism_limit && -$difference <= $pessimism_limit}]
    }
    puts "CHECK model_${name}_$corner $difference -${pessimism_limit}..$optimism_limit [expr {$ok ? "PASS" : "FAIL"}]"
    if {!$ok} { incr failures }
}
puts "model_timing $corner: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
