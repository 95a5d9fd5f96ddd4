source [file join [file dirname [info script]] layout.tcl]

set limit 32.0

set cells 0
array set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    incr cells
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        puts "unknown threshold flavour: [$master getName]"
        exit 2
    }
    incr flavours($flavour)
}
if {$cells == 0} {
    puts "no cells in $def_file"
    exit 2
}

foreach flavour {R L SL} {
    puts [format "note: %-2s %6d cells, %5.1f%%" $flavour $flavours($flavour) [expr {100.0 * $flavours($flavour) / $cells}]]
}
set share [expr {100.0 * $flavours(SL) / $cells}]
check slvt_share_pct [format %.1f $share] $limit [expr {$share <= $limit}]
finish slvt_share
