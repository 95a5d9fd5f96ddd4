# The outline is taken from the frozen settings, so an override left in the environment must not apply.
unset -nocomplain ::env(ESTIMATE_OUTLINE)
source [file join [file dirname [info script]] .. flow settings.tcl]

set summary_file $::env(OUTLINE_SUMMARY)
set override_file $::env(OUTLINE_FILE)
set use_rule $::env(OUTLINE_RULE)
set utilization $::env(OUTLINE_UTILIZATION)
set aspect $::env(OUTLINE_ASPECT)

read_libraries SS
read_verilog $work/synth.v
link_design $design

# AREAS
# Counted as the floorplan stage counts them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$cells == 0 || $macros != 24} {
    error "netlist $work/synth.v holds $cells cells and $macros macros"
}

# OUTLINE BY THE PLAN'S RULE
# Core at the target utilization and aspect, rounded up to whole sites and rows, inside the frozen margins.
lassign $core_outline margin_x margin_y
set rule_area [expr {($cell_area + $macro_area) / $utilization}]
set rule_width [expr {ceil(sqrt($rule_area * $aspect) / $site_width - 1e-6) * $site_width}]
set rule_height [expr {ceil(sqrt($rule_area / $aspect) / $row_height - 1e-6) * $row_height}]
set rule_core [list $margin_x $margin_y [expr {$margin_x + $rule_width}] [expr {$margin_y + $rule_height}]]
set rule_die [list 0.0 0.0 [expr {$rule_width + 2 * $margin_x}] [expr {$rule_height + 2 * $margin_y}]]
set rule_core [lmap value $rule_core { format %.3f $value }]
set rule_die [lmap value $rule_die { format %.3f $value }]

if {$use_rule} {
    set die_outline $rule_die
    set core_outline $rule_core
    lassign $die_outline - - die_width die_height
    # The area limit becomes the die of this outline, which the floorplan stage then holds it to.
    set die_area_limit [format %.3f [expr {ceil($die_width * $die_height * 1000.0) / 1000.0}]]
    set channel [open $override_file w]
    puts $channel "# Outline of the size estimate in [file normalize $work], by the plan's rule"
    puts $channel "if \{\[file normalize \$work\] ne \"[file normalize $work]\"\} \{"
    puts $channel "    error \"ESTIMATE_OUTLINE was written for [file normalize $work], not for \$work\""
    puts $channel "\}"
    puts $channel "set die_outline \{$die_outline\}"
    puts $channel "set core_outline \{$core_outline\}"
    puts $channel "set die_area_limit $die_area_limit"
    puts $channel "puts \"outline: estimate outline, die \$die_outline, core \$core_outline\""
    close $channel
} else {
    file delete $override_file
}

# SUMMARY
lassign $die_outline - - die_right die_top
lassign $core_outline core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set channel [open $summary_file w]
puts $channel "outline [expr {$use_rule ? {rule} : {frozen}}]"
puts $channel "synth_cells $cells"
puts $channel "synth_cell_area_um2 [format %.1f $cell_area]"
puts $channel "macros $macros"
puts $channel "macro_area_um2 [format %.1f $macro_area]"
puts $channel "die_um [format {%.3f %.3f} $die_right $die_top]"
puts $channel "core_um [format {%.3f %.3f} [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]"
puts $channel "core_area_um2 [format %.1f $core_area]"
puts $channel "starting_utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
puts $channel "rule_core_um [format {%.3f %.3f} $rule_width $rule_height]"
close $channel
puts "outline: [expr {$use_rule ? {by the rule} : {frozen}}], $cells cells of [format %.1f $cell_area] um2,\
    core [format %.1f $core_area] um2, the rule's core [format {%.3f x %.3f} $rule_width $rule_height] um"
