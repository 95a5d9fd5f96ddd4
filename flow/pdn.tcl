source [file join [file dirname [info script]] settings.tcl]

read_libraries SS
read_stage floorplan
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and the mesh on M8 and M9 with the block's pins on M9.
# Run so1 read a static drop of 15.7% at the degree macros on the north edge, with M7 to M9 at a
# 21.6 um pitch: the M8 strap nearest the north edge lay 15 um short of it, and the band's
# 170 mA came down M7 alone. M7, M8 and M9 now stand at 10.8 um; M8 and M9 carry no signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 stands at under half the pitch of the straps above it. With 16 um pin channels between the
# buffer macros, rails in the channels ran up to 11 um to the one M5 strap there, and the static
# drop read 2.79% at SS on VDD (so3). At a pitch of 5.4 um the M5 pair in each 7 um pin channel of
# the degree row fell anywhere in it, since the pairs repeat every 23.76 um: in run r12 the one
# pair of a channel lay 3.7 um west of two SRAM clock buffers on one VSS rail at its top, and the
# drop read 19.3 mV there (2.76%), 10 mV of it along that rail. So the pitch is a fifth of the
# degree pairs' period, and a pair stands at the middle of every degree channel.
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set degree_pairs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $degree_macro || [$inst getOrient] ne "MY"} continue
    lappend degree_pairs [expr {[[$inst getBBox] xMax] / double($dbu)}]
}
set degree_pairs [lsort -real $degree_pairs]
set degree_period [expr {[lindex $degree_pairs 1] - [lindex $degree_pairs 0]}]
for {set k 1} {$k < [llength $degree_pairs]} {incr k} {
    set period [expr {[lindex $degree_pairs $k] - [lindex $degree_pairs [expr {$k - 1}]]}]
    if {abs($period - $degree_period) > 0.001} {
        error "degree pairs do not repeat evenly: $period um against $degree_period um"
    }
}
set m5_pitch [expr {$degree_period / 5.0}]
set m5_centre [expr {[lindex $degree_pairs 0] + $degree_channel / 2.0 - $core_x0}]
set m5_offset [expr {fmod($m5_centre - 0.156, $m5_pitch)}]
set m5_offset [expr {round($m5_offset * 1000) / 1000.0}]
puts [format "pdn: M5 pitch %.3f um, offset %.3f um, degree channels every %.3f um" $m5_pitch $m5_offset $degree_period]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from M6 up are spread to the deck's cut spacing (45 nm on V6 and V7, 57 nm on V8),
# which the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros take their supply on M4 rails across their width. The halo above and below is 0.3 um,
# so that the core grid's straps still reach the first row beside a macro (PDN-0257).
# A buffer macro draws about 5.4 mA: one M5 strap a net every 5.4 um joins its rails to the
# core grid's M6, which runs on over it, so signals still cross the bottom half on M6 and M7.
define_pdn_grid -name buffer -macro -cells $buffer_macro \
    -halo [list $macro_halo 0.3 $macro_halo 0.3] -voltage_domains CORE
add_pdn_stripe -grid buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid buffer -layers {M4 M5}
add_pdn_connect -grid buffer -layers {M5 M6}
# A degree macro draws about 10.6 mA (7.4 mW in run so1), and run so1's drop peaked at these
# macros on the north edge. Over each, each net has an M5 strap every 1.08 um, an M6 strap every
# 2.16 um and an M7 strap every 2.16 um, joined to the core grid's M8. No signal crosses the
# north row: the macros' pins are on M4 at their side edges.
define_pdn_grid -name degree -macro -cells $degree_macro \
    -halo [list $macro_halo 0.3 $macro_halo 0.3] -voltage_domains CORE
add_pdn_stripe -grid degree -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid degree -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid degree -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid degree -layers {M4 M5}
add_pdn_connect -grid degree -layers {M5 M6}
add_pdn_connect -grid degree -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid degree -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

save_stage pdn
