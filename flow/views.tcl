source [file join [file dirname [info script]] settings.tcl]

# One session a corner, so that no corner's clock-to-output leaks into another's view.
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set views $work/views
file mkdir $views

read_libraries $corner
read_stage fill
set ::clock_tree_built 1
read_constraints func $role
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

write_spef $views/$design.$corner.spef
write_timing_model -library_name ${design}_$corner $views/$design.$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $views/$design.lef
    write_verilog $views/$design.v
    write_sdc $views/$design.sdc
}
