source [file join [file dirname [info script]] settings.tcl]

read_libraries SS
read_stage scan_swap
read_constraints func slow
set_dont_use $dont_use

# GLOBAL PLACEMENT
# This first placement only orders the scan chains, so it is not timing driven.
set_routing_layers -signal $signal_layers
global_placement -density $place_density

save_stage global_place
