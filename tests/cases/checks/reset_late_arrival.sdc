# core_rst_n arrives 400 ps after the core_clk edge, more than the slack of its worst paths.
set_input_delay -clock core_clk 400 [get_ports core_rst_n]
