set platform $::env(PLATFORM_DIR)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
if {$def_file eq "" || ![file exists $def_file]} {
    puts "missing layout: CHECK_DEF='$def_file'"
    exit 2
}
set stage [file rootname [file tail $def_file]]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {[catch {read_def $def_file} message]} {
    puts "cannot read $def_file: $message"
    exit 2
}
# A bad case may edit the layout in memory before it is checked.
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures 0

proc check {name value limit ok} {
    global failures
    puts "CHECK $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]"
    if {!$ok} { incr failures }
}

proc finish {name} {
    global failures
    puts "$name: [expr {$failures ? "FAIL" : "PASS"}]"
    exit [expr {$failures ? 1 : 0}]
}

proc um {value} {
    global dbu
    expr {$value / $dbu}
}

# Cells that carry no logic: fill, decap and well taps.
proc physical_only {master} {
    regexp {^(FILL|DECAP|TAPCELL)} [$master getName]
}
