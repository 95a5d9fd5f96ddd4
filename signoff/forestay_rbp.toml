include = "signoff/forestay_rbp.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/forestay_rbp.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD = "740.7" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS
# Chains begin and end on core_clk registers, so in functional mode the scan ports have the west stream's budget.

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# CORNERS
# The automotive set-up: the kit's Liberty with tightened transition limits, made by scripts/make_kit.tcl.

[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/lib/SS/*.lib"]

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/lib/TT/*.lib"]

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/lib/FF/*.lib"]

# MACROS

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/kit/lib/macros/fakeram_256x128.lib", typical = "build/kit/lib/macros/fakeram_256x128.lib", fast = "build/kit/lib/macros/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/kit/lib/macros/fakeregfile_64x64.lib", typical = "build/kit/lib/macros/fakeregfile_64x64.lib", fast = "build/kit/lib/macros/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# EXTRA BENCH
# A core reset alone with a register write during it, after one and after two transfers.
[[extra_bench]]
top = "core_reset_config_tb"
files = ["tests/resets/core_reset_config_tb.sv"]
plusargs = ["+test=mask +seed=1", "+test=mask_even +seed=2", "+test=enable +seed=3",
            "+test=enable_even +seed=4", "+test=mask +seed=5", "+test=mask_even +seed=6"]

# SCAN
# The chains, their lockup latches and the scan_out buffers are added in the layout. Functional mode holds scan_en low.

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the core_clk and hclk trees"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register file has no wait states and answers every transfer OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every transfer is a word transfer, so byte address and size are not decoded, and NONSEQ and SEQ are alike to a slave with no wait states"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request", "u_config_crossing.acknowledge", "u_config_crossing.running", "u_status_crossing.request", "u_status_crossing.acknowledge"]
reason = "request and acknowledge levels of the configuration and snapshot handshakes, and the core-ready level, each into its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held_config"]
to = ["u_config_crossing.cfg_enable", "u_config_crossing.cfg_tile_size", "u_config_crossing.cfg_offset_mask"]
reason = "held configuration word, loaded only when the last request is acknowledged and captured when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.held_status"]
to = ["u_status_crossing.snapshot"]
reason = "held counter snapshot, captured in the core on a synchronized request and copied on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.sync_stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through three stages"

# Assertion passes through the synchronizer's clear into every synchronous reset and into the s_axis_tready gate.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "reset assertion through the synchronizer's asynchronous clear; the reset then stays low for at least 16 core cycles, so a register that misses the first edge is reset at the next one, and the port gate is meant to act at once"

# HAND-OFF VIEWS
# The abstract and the timing models that the top reads, as make views-copy keeps them.

[[rebuilt]]
committed = "views/forestay_rbp.lef"
built = "build/flow/views/forestay_rbp.lef"

[[rebuilt]]
committed = "views/forestay_rbp.*.lib"
built = "build/flow/views/forestay_rbp.*.lib"

# GOALS
# Area and power of the block, which sits four times in the accelerator: the goals of release 1.1,
# then the budgets of the grade. Power is at the workload at TT, at this configuration's clock.

[[goal]]
figure = "placed_cells"
max = 92000

[[goal]]
figure = "cell_area_um2"
max = 16200

[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 64.0

[[goal]]
figure = "placed_cells"
max = 105000

[[goal]]
figure = "cell_area_um2"
max = 18700

[[goal]]
figure = "standard_cell_power_mw"
max = 67.0
