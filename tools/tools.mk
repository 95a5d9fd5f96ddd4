# SYNTHESIS, PLACE AND ROUTE, SIMULATION, EQUIVALENCE
SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr
SIM_TOOL   ?= poppy
EQUIV_TOOL ?= eqcheck

THREADS ?= 8

# Four-state simulation of a file list (the project's own checks).
SIMULATE_THREADS ?= 4
SIMULATE = $(SIM_TOOL) sim --threads $(SIMULATE_THREADS)

# A testbench top and its file list: $(call SIMULATE_BENCH,TOP,FILE LIST). With MODULE and SEED
# added, MODULE runs in two states from a random start state drawn from SEED.
SIMULATE_BENCH = $(SIMULATE) --top $(1) -f $(2)$(if $(3), --two-state=random:$(4) --two-state-module $(3))

# Synthesis reads its settings from the environment (see synth.tcl). SYNTH_PARAMETERS is also
# written into the command, so that a stage stamp changes with it.
SYNTHESIZE = $(if $(SYNTH_PARAMETERS),env SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)") $(SYNTH_TOOL) tools/synth.tcl

# A stage script runs as: $(PNR) flow/STAGE.tcl
PNR = $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# Stage logs keep the tool's own messages.
PNR_LOG = -log

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
