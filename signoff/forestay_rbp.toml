include = "signoff/forestay_rbp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/forestay_rbp.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
