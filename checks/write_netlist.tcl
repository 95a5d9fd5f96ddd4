source [file join [file dirname [info script]] layout.tcl]

write_verilog $::env(CHECK_NETLIST)
