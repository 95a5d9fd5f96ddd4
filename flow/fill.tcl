source [file join [file dirname [info script]] settings.tcl]

read_libraries SS
read_stage eco

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage fill
write_def $work/final.def
write_verilog $work/final.v
