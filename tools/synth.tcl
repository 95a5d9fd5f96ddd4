# Environment: DESIGN_JSON, KIT_LIBS (slow corner, Vt flavours), MACRO_LIBS,
# SDC, SDC_DIR, DONT_USE, THREADS, NETLIST, REPORT_DIR, and optionally
# SYNTH_PARAMETERS (top-level parameters as NAME=VALUE words)

set root [pwd]
set netlist $::env(NETLIST)
set reports $::env(REPORT_DIR)
file mkdir [file dirname $netlist] $reports

set_thread_count $::env(THREADS)

# RTL FILES
set channel [open $::env(DESIGN_JSON) r]
set design_text [read $channel]
close $channel
if {![regexp {"top"\s*:\s*"([^"]+)"} $design_text -> top]} {
    error "no top in $::env(DESIGN_JSON)"
}
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> listed]} {
    error "no files in $::env(DESIGN_JSON)"
}
set files [regexp -all -inline {"[^"]+"} $listed]
set files [lmap name $files { file join $root [string trim $name \"] }]
set includes {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $design_text -> listed]} {
    set includes [lmap name [regexp -all -inline {"[^"]+"} $listed] { file join $root [string trim $name \"] }]
}

# LIBRARIES
# Standard cells first, since the first library sets the units; macros last.
foreach pattern $::env(KIT_LIBS) {
    foreach lib [lsort [glob $pattern]] { read_liberty $lib }
}
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
set_dont_use $::env(DONT_USE)

# REGISTERS
# Sign-off's RTL check pairs registers by name, so none may be merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options {}
foreach dir $includes { lappend rtl_options -include $dir }

# TOP-LEVEL PARAMETERS
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) {
        if {![regexp {^[A-Za-z_][A-Za-z0-9_]*=\S+$} $setting]} {
            error "SYNTH_PARAMETERS: '$setting' is not NAME=VALUE"
        }
        lappend rtl_options -parameter $setting
        puts "parameter $setting"
    }
}
read_rtl -top $top -blackbox fakeram_256x128 -blackbox fakeregfile_64x64 {*}$rtl_options {*}$files
link_design $top

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# CLOCK GATES
# Instantiated clock gates stay as written, including the always-enabled ones.
set gates [get_cells -quiet -hierarchical *u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} { set_dont_touch $gates }

synthesize

# REPORTS
report_results > [file join $reports synth_results.rpt]
report_cell_usage > [file join $reports synth_cells.rpt]
report_design_area > [file join $reports synth_area.rpt]
report_checks -path_count 20 > [file join $reports synth_checks.rpt]
report_wns > [file join $reports synth_wns.rpt]

write_netlist -flat $netlist
