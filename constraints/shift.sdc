set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]

# SCAN CLOCK
# Both clock ports carry the scan clock in shift mode, so the two trees form one domain.
create_clock -name scan_clk -period 10000 [get_ports {core_clk hclk}]
set_clock_uncertainty -setup 75 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift mode holds scan_en high, so every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high, so resets bypass their synchronizer and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# TRANSITION LIMITS
set_max_transition 90 [current_design]
set_max_transition 50 -clock_path [all_clocks]

# DERATES
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
switch -- $role {
    fast {
        set_timing_derate -early -cell_delay 0.91
        set_timing_derate -late -cell_delay 1.05
        set_timing_derate -early -cell_delay 0.86 $sram_cells
        set_timing_derate -late -cell_delay 1.10 $sram_cells
    }
    typical {
        set_timing_derate -early -cell_delay 0.95
        set_timing_derate -late -cell_delay 1.05
        set_timing_derate -early -cell_delay 0.90 $sram_cells
        set_timing_derate -late -cell_delay 1.10 $sram_cells
    }
    default {
        set_timing_derate -early -cell_delay 0.95
        set_timing_derate -late -cell_delay 1.12
        set_timing_derate -early -cell_delay 0.90 $sram_cells
        set_timing_derate -late -cell_delay 1.17 $sram_cells
        # Aging lengthens the SRAM setup checks by 7% at the slow corner. Their hold checks keep the Liberty values.
        set_timing_derate -late -cell_check 1.07 $sram_cells
    }
}
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# EVERY PORT
source /opt/signoff/sdc.tcl
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 $inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 $outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $outputs
