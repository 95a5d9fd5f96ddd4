EQUIV_MK := $(lastword $(MAKEFILE_LIST))

ifndef EQUIV_TOOL
include tools/tools.mk
endif

DESIGN_JSON ?= design.json
FLOW_DIR ?= build/flow
KIT_DIR ?= build/kit

.PHONY: equiv equiv-bad equiv-fold-bad equiv-must-differ

# DESIGN
EQUIV_DIR ?= build/eq
EQUIV_IN := $(EQUIV_DIR)/in
EQUIV_NETLIST ?= $(FLOW_DIR)/final.v
EQUIV_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
EQUIV_BOXES := fakeram_256x128 fakeregfile_64x64
EQUIV_LIBS = $(sort $(wildcard $(KIT_DIR)/lib/SS/*.lib)) $(foreach box,$(EQUIV_BOXES),$(KIT_DIR)/lib/macros/$(box).lib)

# Scan is held off in functional mode, and the chains' outputs have no counterpart in the RTL.
EQUIV_CONSTANTS := scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS := scan_out

# BUDGETS
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 780
EQUIV_MEMORY_GB ?= 12
export EQUIV_DIR EQUIV_TOOL EQUIV_THREADS EQUIV_WALL_S EQUIV_MEMORY_GB EQUIV_CONSTANTS EQUIV_REMOVED_PORTS

# REFERENCE
$(EQUIV_IN)/ref.v: $(DESIGN_JSON) $(EQUIV_RTL) $(EQUIV_MK) $(KIT_DIR)/manifest.txt
	@mkdir -p $(@D)
	@$(SYNTH_TOOL) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
		$(addprefix --blackbox ,$(EQUIV_BOXES)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
		--threads $(EQUIV_THREADS) --findings $(EQUIV_IN)/ref.findings -o $@ $(EQUIV_RTL) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; rm -f $@; exit 1; }

# SYNTHESIS STAGES
# The hints come from synthesis with the settings of the flow's synth target. They only guide
# the search, so a drift between the two slows the proof and never makes it pass.
$(EQUIV_IN)/stages/ladder.txt: $(DESIGN_JSON) $(EQUIV_RTL) tools/synth.tcl tools/equiv_stages.tcl \
		constraints/func.sdc $(KIT_DIR)/manifest.txt
	@rm -rf $(EQUIV_IN)/stages
	@mkdir -p $(EQUIV_IN)
	@env DESIGN_JSON=$(DESIGN_JSON) NETLIST=$(EQUIV_DIR)/stages_netlist.v REPORT_DIR=$(EQUIV_DIR)/reports \
		STAGES_DIR=$(EQUIV_IN)/stages THREADS=$(EQUIV_THREADS) \
		KIT_LIBS="$(KIT_DIR)/lib/SS/*.lib" \
		MACRO_LIBS="$(foreach box,$(EQUIV_BOXES),$(KIT_DIR)/lib/macros/$(box).lib)" \
		SDC=constraints/func.sdc SDC_DIR=/opt/signoff \
		DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*" \
		SIGNOFF_MODE=func SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS CORE_CLK_PERIOD=$(FLOW_PERIOD) \
		$(SYNTH_TOOL) tools/equiv_stages.tcl > $(EQUIV_DIR)/stages.log 2>&1 \
		|| { cat $(EQUIV_DIR)/stages.log; exit 1; }
	@test -s $@ || { echo "equiv: synthesis wrote no stages" >&2; exit 1; }

EQUIV_INPUTS := $(EQUIV_IN)/ref.v $(EQUIV_IN)/stages/ladder.txt
EQUIV_RUN = env EQUIV_TOP=$(EQUIV_TOP) EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_LIBS="$(EQUIV_LIBS)" tools/equiv_check.sh

# CHECKS
# A netlist left from an earlier run would say nothing of the current layout. The fill stage writes
# final.v, and its stamp is renewed whenever that stage runs or finds its inputs unchanged, so the
# stamp must be no older than the routed layout after its ECO. A kept stage does not rewrite final.v, so its own
# date says nothing. Clear EQUIV_NEWER_THAN to prove an earlier netlist on purpose.
EQUIV_NEWER_THAN ?= $(wildcard $(FLOW_DIR)/eco.odb)
EQUIV_STAMP ?= $(FLOW_DIR)/stamps/fill.sha256

equiv: $(EQUIV_INPUTS)
	@test -s $(EQUIV_NETLIST) || { echo "equiv: no netlist $(EQUIV_NETLIST)" >&2; exit 1; }
	@for layout in $(EQUIV_NEWER_THAN); do test -e $(EQUIV_STAMP) && test ! $(EQUIV_STAMP) -ot $$layout || \
		{ echo "equiv: the fill stage has not run on $$layout, run it first" >&2; exit 1; }; done
	@$(EQUIV_RUN) $(EQUIV_NETLIST) $(basename $(notdir $(EQUIV_NETLIST)))

# The buffer or inverter driving one output swaps polarity, and the check must name that port.
# Run it on a netlist that passes, or the rejection may come from elsewhere.
EQUIV_BAD_EDIT := tests/cases/equiv/invert_output.py
EQUIV_BAD_PORT := m_axis_tvalid

equiv-bad: $(EQUIV_INPUTS)
	@python3 $(EQUIV_BAD_EDIT) $(EQUIV_NETLIST) $(EQUIV_DIR)/bad_source.v $(EQUIV_BAD_PORT)
	@$(EQUIV_RUN) $(EQUIV_DIR)/bad_source.v bad; status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv-bad: the edited netlist was not rejected (exit $$status)" >&2; exit 1; fi; \
	if ! grep -q "differ.*[ (]$(EQUIV_BAD_PORT)[ ,]" $(EQUIV_DIR)/out/bad.log; then \
		echo "equiv-bad: rejected, but $(EQUIV_BAD_PORT) is not among the points that differ" >&2; exit 1; fi; \
	echo "equiv-bad: the edited netlist was rejected at $(EQUIV_BAD_PORT), as it must be"

# A proof that must fail, of a netlist that differs from the RTL on purpose. It passes only where the
# proof names points that differ, and prints them.
EQUIV_DIFFER_LINE := points that differ

equiv-must-differ: $(EQUIV_INPUTS)
	@test -s $(EQUIV_NETLIST) || { echo "equiv-must-differ: no netlist $(EQUIV_NETLIST)" >&2; exit 1; }
	@name=$(basename $(notdir $(EQUIV_NETLIST))); \
	$(EQUIV_RUN) $(EQUIV_NETLIST) $$name > $(EQUIV_DIR)/must_differ.log 2>&1; status=$$?; \
	tail -n 2 $(EQUIV_DIR)/must_differ.log; \
	if [ $$status -eq 0 ]; then echo "equiv-must-differ: $(EQUIV_NETLIST) was proved equal to the RTL" >&2; exit 1; fi; \
	grep -h "$(EQUIV_DIFFER_LINE)" $(EQUIV_DIR)/out/$$name.log || \
		{ echo "equiv-must-differ: the proof ended (exit $$status) without naming a point that differs" >&2; exit 1; }; \
	echo "equiv-must-differ: $(EQUIV_NETLIST) differs from the RTL, as it must"

# A clock gate copy whose enable comes from another net must not be folded into its original.
EQUIV_FOLD_BAD_EDIT := tests/cases/equiv/rewire_gate_copy.py

equiv-fold-bad:
	@mkdir -p $(EQUIV_DIR)
	@python3 $(EQUIV_FOLD_BAD_EDIT) $(EQUIV_NETLIST) $(EQUIV_DIR)/fold_bad_source.v
	@if python3 tools/equiv_netlist.py $(EQUIV_DIR)/fold_bad_source.v $(EQUIV_DIR)/fold_bad.v \
		--merge-gate-copies > $(EQUIV_DIR)/fold_bad.log 2>&1; then \
		echo "equiv-fold-bad: a rewired clock gate copy was folded" >&2; exit 1; fi; \
	grep -q "pin ENA comes from" $(EQUIV_DIR)/fold_bad.log || { cat $(EQUIV_DIR)/fold_bad.log; exit 1; }; \
	echo "equiv-fold-bad: the rewired clock gate copy was refused, as it must be"
