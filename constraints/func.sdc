set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]

# CORE CLOCK
# The grade sets the period in ps: 740.7 for 1.35 GHz, 689.6 for 1450 MHz. Each sign-off configuration
# gives it as a variable of mode func, and the flow closes the layout at 689.6.
if {![info exists ::env(CORE_CLK_PERIOD)]} {
    error "constraints/func.sdc: CORE_CLK_PERIOD (the core_clk period in ps of the grade) is not set"
}
set core_period $::env(CORE_CLK_PERIOD)
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "constraints/func.sdc: CORE_CLK_PERIOD is '$core_period', not a period in ps"
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# AHB CLOCK
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode holds scan_en low, so every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, so resets pass through their synchronizer and clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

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

# WEST STREAM
source /opt/signoff/sdc.tcl
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}[at_mean_arrival core_clk] -max 300 $west_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $west_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 300 [get_ports s_axis_tready]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports s_axis_tready]

# EAST STREAM
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 370 [get_ports m_axis_tready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports m_axis_tready]
set_output_delay {*}[at_mean_arrival core_clk] -max 370 $east_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $east_outputs

# AHB-LITE
set ahb_word_address [lmap bit {2 3 4 5 6 7 8 9 10 11} { string cat "ahb_haddr\[" $bit "\]" }]
set ahb_inputs [get_ports [concat {ahb_hsel ahb_htrans[1] ahb_hwrite ahb_hwdata[*] ahb_hready hresetn} $ahb_word_address]]
set ahb_unread [get_ports {ahb_haddr[1] ahb_haddr[0] ahb_htrans[0] ahb_hsize[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}[at_mean_arrival hclk] -max 1000 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_inputs
# The register file reads neither the byte address, the size nor htrans[0]. Against a reference pin a port
# without loads counts as an unconstrained endpoint, so these keep the budget against the ideal clock.
set_input_delay -clock hclk -max 1000 $ahb_unread
set_input_delay -clock hclk -min 0 $ahb_unread
set_output_delay {*}[at_mean_arrival hclk] -max 1000 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_outputs

# SCAN PORTS
# Chains begin and end on core_clk registers. The scan ports get the west stream's budget on core_clk, so that each chain end stays a register near the edge.
set_input_delay {*}[at_mean_arrival core_clk] -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_out[*]}]

# CORE RESET
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
# core_rst_n is asserted asynchronously into the reset synchronizer and also forces s_axis_tready low.
# Its paths are bounded to one core_clk period of the grade instead of a budget, and its hold (removal) checks are dropped because assertion has no clock relation.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK CROSSINGS
# Configuration crosses from hclk as held data qualified by a synchronized toggle, so only its delay is bounded, to one core_clk period of the grade.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Status snapshots and acknowledges cross to hclk through synchronizers, so only their delay is bounded, to one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
