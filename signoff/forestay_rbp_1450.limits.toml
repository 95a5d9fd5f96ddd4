kind = "block"
kit = "asap7"

# Ceiling at twice the planned 82,000 placed cells
cells = 164000

[limits]
ir_drop_pct = 2.5
# Requirements, automotive set-up: 50 ps on clock nets (the command reads registers' clock pins at the typical corner)
clock_slew_ps = 50

[timing]
max_slew_ns = 0.090

# CLOCKS
# Speed grade 1450 MHz: core_clk at 1.45 GHz, on the same automotive set-up

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# PORT BUDGETS
# The neighbours' budgets in ps stay as at 1.35 GHz

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# DRIVERS AND LOADS

[[timing.port]]
name = ["core_clk", "hclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Requirements' macro power at full rate, scaled from 1.35 to 1.45 GHz and rounded up
macro_mw.fakeram_256x128 = 5.38
macro_mw.fakeregfile_64x64 = 1.62

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_cycles_per_tile"
max = 256

[[goal]]
figure = "bench_latency_cycles"
max = 48

# OUTLINE
# Drop-in for release 1.2: the frozen outline, die 275.83 x 172.26 um
[[goal]]
figure = "die_area_um2"
max = 47813
