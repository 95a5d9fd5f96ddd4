CHECKS_MK := $(lastword $(MAKEFILE_LIST))

ifndef SIM_TOOL
include tools/tools.mk
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
KIT_DIR ?= build/kit
CHECKS_DIR ?= build/checks
CHECK_REPORTS := $(CHECKS_DIR)/reports
CHECK_THREADS ?= 4
OPENROAD ?= openroad
PYTHON ?= python3
export PLATFORM_DIR KIT_DIR

CHECK_RUN := checks/run.sh
CHECK_EXPECT_FAIL := checks/expect_fail.sh
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS)
CASES := tests/cases/checks

# LAYOUT TO READ
# The newest DEF of the placed stages, so a stale one from an earlier run is passed over.
newest = $(firstword $(if $(wildcard $(1)),$(shell ls -t $(wildcard $(1)))))
PLACED_DEFS := $(foreach stage,final detail_route global_route cts place,$(FLOW_DIR)/$(stage).def)
ROUTED_DEFS := $(foreach stage,final detail_route,$(FLOW_DIR)/$(stage).def)
CHECK_DEF ?= $(call newest,$(PLACED_DEFS))
ROUTED_DEF ?= $(or $(call newest,$(ROUTED_DEFS)),$(CHECK_DEF))
FLOORPLAN_DEF ?= $(FLOW_DIR)/floorplan.def
SCAN_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.txt
SYNTH_NETLIST ?= $(FLOW_DIR)/synth.v
CHECK_STAGE = $(basename $(notdir $(CHECK_DEF)))

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_MODELS := models/fakeram_256x128.v models/fakeregfile_64x64.v
CELL_LIBS = $(wildcard $(KIT_DIR)/lib/TT/*.lib)
CELL_LEFS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

.PHONY: checks checks-bad check-scan-shift check-xprop check-figures check-clock-layers \
	check-transition check-clock-skew check-layout-input \
	check-scan-shift-bad check-xprop-bad check-figures-bad check-clock-layers-bad \
	check-transition-bad check-clock-skew-bad check-macro-pin-spacing check-macro-pin-spacing-bad

CHECK_TARGETS := check-scan-shift check-xprop check-figures check-clock-layers check-transition check-clock-skew \
	check-macro-pin-spacing

# Every check runs on the same layout, and the target fails at the end if any of them failed.
checks:
	@failed=""; for target in $(CHECK_TARGETS); do \
		$(MAKE) --no-print-directory -f $(CHECKS_MK) CHECK_DEF=$(CHECK_DEF) ROUTED_DEF=$(ROUTED_DEF) $$target \
			|| failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; echo "checks: PASS"

checks-bad:
	@failed=""; for target in $(addsuffix -bad,$(CHECK_TARGETS)); do \
		$(MAKE) --no-print-directory -f $(CHECKS_MK) CHECK_DEF=$(CHECK_DEF) ROUTED_DEF=$(ROUTED_DEF) $$target \
			|| failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-bad: FAIL:$$failed"; exit 1; fi; echo "checks-bad: PASS"

check-layout-input:
	@test -n "$(CHECK_DEF)" || { echo "no placed layout in $(FLOW_DIR)" >&2; exit 1; }
	@test -f "$(CHECK_DEF)" || { echo "missing $(CHECK_DEF)" >&2; exit 1; }
	@echo "layout: $(CHECK_DEF)"

# SCAN SHIFT
# The stitched netlist and its cell models are written again whenever the DEF is newer.
SCAN_WORK = $(CHECKS_DIR)/scan_shift/$(CHECK_STAGE)
check-scan-shift: check-layout-input
	@mkdir -p $(SCAN_WORK)
	@if [ ! -f $(SCAN_WORK)/netlist.v ] || [ $(CHECK_DEF) -nt $(SCAN_WORK)/netlist.v ]; then \
		CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(SCAN_WORK)/netlist.v \
		$(CHECK_OPENROAD) checks/write_netlist.tcl > $(SCAN_WORK)/netlist.log 2>&1 || \
		{ tail $(SCAN_WORK)/netlist.log; rm -f $(SCAN_WORK)/netlist.v; exit 1; }; \
		$(PYTHON) checks/cell_models.py --netlist $(SCAN_WORK)/netlist.v --liberty $(CELL_LIBS) \
		--defined $(MACRO_MODELS) -o $(SCAN_WORK)/cells.v || { rm -f $(SCAN_WORK)/netlist.v; exit 1; }; \
	fi
	@$(CHECK_RUN) $(SCAN_WORK)/scan_shift.log \
		$(PYTHON) checks/scan_shift.py --netlist $(SCAN_WORK)/netlist.v --chains $(SCAN_CHAINS) \
		--models $(SCAN_WORK)/cells.v $(MACRO_MODELS) --work $(SCAN_WORK) --simulate "$(SIMULATE)"

check-scan-shift-bad:
	@mkdir -p $(CHECKS_DIR)/bad/scan_shift
	@$(PYTHON) checks/cell_models.py --netlist $(CASES)/scan_broken.v --liberty $(CELL_LIBS) \
		-o $(CHECKS_DIR)/bad/scan_shift/cells.v
	@$(CHECK_EXPECT_FAIL) $(CHECKS_DIR)/bad/scan_shift.log scan_chain_1_length \
		$(PYTHON) checks/scan_shift.py --netlist $(CASES)/scan_broken.v --chains $(CASES)/scan_broken_chains.txt \
		--models $(CHECKS_DIR)/bad/scan_shift/cells.v --top scan_block --count 2 --clocks clock \
		--work $(CHECKS_DIR)/bad/scan_shift --simulate "$(SIMULATE)"

# X-PROPAGATION
# The RTL and the synthesized netlist, each from every register at X.
# Kit cells that the RTL instantiates by name (the clock gate, the s_axis_tready gate).
RTL_KIT_CELLS = $(sort $(shell grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' $(RTL_FILES)))

check-xprop:
	@mkdir -p $(CHECKS_DIR)/xprop/rtl $(CHECKS_DIR)/xprop/synth
	@test -n "$(RTL_KIT_CELLS)" || { echo "check-xprop: no kit cell found in the RTL" >&2; exit 1; }
	@$(PYTHON) checks/cell_models.py --cells $(RTL_KIT_CELLS) --liberty $(CELL_LIBS) -o $(CHECKS_DIR)/xprop/rtl/cells.v
	@printf "%s\n" $(abspath $(RTL_FILES) $(MACRO_MODELS) $(CHECKS_DIR)/xprop/rtl/cells.v checks/xprop_tb.sv) \
		> $(CHECKS_DIR)/xprop/rtl/files.f
	@cd $(CHECKS_DIR)/xprop/rtl && $(abspath $(CHECK_RUN)) xprop_rtl.log $(SIMULATE) -f files.f --top xprop_tb
	@test -f $(SYNTH_NETLIST) || { echo "missing $(SYNTH_NETLIST)" >&2; exit 1; }
	@$(PYTHON) checks/cell_models.py --netlist $(SYNTH_NETLIST) --liberty $(CELL_LIBS) --defined $(MACRO_MODELS) \
		-o $(CHECKS_DIR)/xprop/synth/cells.v
	@printf "%s\n" $(abspath $(CHECKS_DIR)/xprop/synth/cells.v $(SYNTH_NETLIST) $(MACRO_MODELS) checks/xprop_tb.sv) \
		> $(CHECKS_DIR)/xprop/synth/files.f
	@cd $(CHECKS_DIR)/xprop/synth && $(abspath $(CHECK_RUN)) xprop_synth.log $(SIMULATE) -f files.f --top xprop_tb

check-xprop-bad:
	@mkdir -p $(CHECKS_DIR)/bad/xprop
	@printf "%s\n" $(abspath $(CASES)/xprop_unreset.v checks/xprop_tb.sv) > $(CHECKS_DIR)/bad/xprop/files.f
	@cd $(CHECKS_DIR)/bad/xprop && $(abspath $(CHECK_EXPECT_FAIL)) xprop.log xprop_m_axis_tvalid_unknown \
		$(SIMULATE) -f files.f --top xprop_tb

# FIGURES
check-figures: check-layout-input
	@status=0; \
	CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) $(CHECK_REPORTS)/cell_count.log $(CHECK_OPENROAD) checks/cell_count.tcl || status=1; \
	CHECK_DEF=$(FLOORPLAN_DEF) $(CHECK_RUN) $(CHECK_REPORTS)/outline_floorplan.log $(CHECK_OPENROAD) checks/outline.tcl || status=1; \
	CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) $(CHECK_REPORTS)/outline.log $(CHECK_OPENROAD) checks/outline.tcl || status=1; \
	CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) $(CHECK_REPORTS)/slvt_share.log $(CHECK_OPENROAD) checks/slvt_share.tcl || status=1; \
	exit $$status

# Each bad case edits the layout in memory before the check reads it.
check-figures-bad: check-layout-input
	@status=0; \
	CHECK_DEF=$(CHECK_DEF) CHECK_EDIT=$(CASES)/too_many_cells.tcl $(CHECK_EXPECT_FAIL) $(CHECKS_DIR)/bad/cell_count.log \
		placed_cells $(CHECK_OPENROAD) checks/cell_count.tcl || status=1; \
	CHECK_DEF=$(CASES)/outline_square.def $(CHECK_EXPECT_FAIL) $(CHECKS_DIR)/bad/outline.log \
		die_aspect $(CHECK_OPENROAD) checks/outline.tcl || status=1; \
	CHECK_DEF=$(CHECK_DEF) CHECK_EDIT=$(CASES)/all_slvt.tcl $(CHECK_EXPECT_FAIL) $(CHECKS_DIR)/bad/slvt_share.log \
		slvt_share_pct $(CHECK_OPENROAD) checks/slvt_share.tcl || status=1; \
	exit $$status

# CLOCK TRUNK LAYERS
check-clock-layers:
	@test -n "$(ROUTED_DEF)" || { echo "no layout in $(FLOW_DIR)" >&2; exit 1; }
	@$(CHECK_RUN) $(CHECK_REPORTS)/clock_layers.log $(PYTHON) checks/clock_layers.py --def $(ROUTED_DEF) \
		--lef $(CELL_LEFS) --report $(CHECK_REPORTS)/clock_layers.rpt

# A trunk on M4 between buffers, and one into a clock gate.
check-clock-layers-bad:
	@$(CHECK_EXPECT_FAIL) $(CHECKS_DIR)/bad/clock_layers.log clock_trunk_nets_off_layers \
		$(PYTHON) checks/clock_layers.py --def $(CASES)/clock_trunk_on_m4.def \
		--lef $(CELL_LEFS) --report $(CHECKS_DIR)/bad/clock_layers.rpt
	@$(CHECK_EXPECT_FAIL) $(CHECKS_DIR)/bad/clock_gate_layers.log clock_trunk_nets_off_layers \
		$(PYTHON) checks/clock_layers.py --def $(CASES)/clock_gate_net_on_m4.def \
		--lef $(CELL_LEFS) --report $(CHECKS_DIR)/bad/clock_gate_layers.rpt

# TRANSITION
check-transition: check-layout-input
	@CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=SS CHECK_REPORT=$(CHECK_REPORTS)/transition.rpt CHECK_SPEF=$(CHECK_REPORTS)/SS.spef \
		$(CHECK_RUN) $(CHECK_REPORTS)/transition.log $(CHECK_OPENROAD) checks/transition.tcl

check-transition-bad: check-layout-input
	@mkdir -p $(CHECKS_DIR)/bad
	@CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=SS CHECK_EDIT=$(CASES)/heavy_data_net.tcl CHECK_SPEF=$(CHECKS_DIR)/bad/SS.spef \
		CHECK_REPORT=$(CHECKS_DIR)/bad/transition.rpt \
		$(CHECK_EXPECT_FAIL) $(CHECKS_DIR)/bad/transition.log data_slew_max_ps $(CHECK_OPENROAD) checks/transition.tcl

# M4 SPACING AT THE TILE BUFFER MACROS
# Stand-in while the sign-off deck's M4.S.2 markers stay open: each must lie between a signal pin
# and its own supply rail inside the kit's abstract of fakeram_256x128. It reads the markers of the
# last whole sign-off run, so it runs after one, on the layout that the run took.
SIGNOFF_DRC ?= build/signoff/forestay_rbp_1450/drc/violations.txt
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

check-macro-pin-spacing:
	@$(CHECK_RUN) $(CHECK_REPORTS)/macro_pin_spacing.log \
		$(PYTHON) checks/macro_pin_spacing.py $(SIGNOFF_DRC) $(ROUTED_DEF) $(MACRO_LEF)

check-macro-pin-spacing-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@cat $(SIGNOFF_DRC) $(CASES)/stray_m4_marker.txt > $(CHECKS_DIR)/bad/violations.txt
	@$(CHECK_EXPECT_FAIL) $(CHECKS_DIR)/bad/macro_pin_spacing.log m4_markers_of_the_layout \
		$(PYTHON) checks/macro_pin_spacing.py $(CHECKS_DIR)/bad/violations.txt $(ROUTED_DEF) $(MACRO_LEF)

# CLOCK SKEW AND INSERTION DELAY
check-clock-skew: check-layout-input
	@status=0; for corner in SS TT FF; do \
		CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=$$corner CHECK_SPEF=$(CHECK_REPORTS)/$$corner.spef \
			$(CHECK_RUN) $(CHECK_REPORTS)/clock_skew_$$corner.log \
			$(CHECK_OPENROAD) checks/clock_skew.tcl || status=1; \
	done; exit $$status

check-clock-skew-bad: check-layout-input
	@mkdir -p $(CHECKS_DIR)/bad
	@CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=SS CHECK_EDIT=$(CASES)/unbalanced_clock.tcl CHECK_SPEF=$(CHECKS_DIR)/bad/SS.spef \
		$(CHECK_EXPECT_FAIL) $(CHECKS_DIR)/bad/clock_skew.log hclk_skew_ps_SS $(CHECK_OPENROAD) checks/clock_skew.tcl

# RESET BOUND
# Only the layout tool reads the flow's databases back, so it runs this timing in place of the
# open timer. The SPEF must be extracted from the same database, as the views stage does.
RESET_BOUND_ODB ?= $(FLOW_DIR)/fill.odb
RESET_BOUND_SPEF ?= $(FLOW_DIR)/views/forestay_rbp.SS.spef
RESET_BOUND_TIMER = $(PNR_TOOL) -threads $(CHECK_THREADS) -no_init -no_splash -exit
reset_bound_env = RESET_BOUND_ODB=$(RESET_BOUND_ODB) RESET_BOUND_SPEF=$(RESET_BOUND_SPEF) \
	THREADS=$(CHECK_THREADS) FLOW_DIR=$(FLOW_DIR) PROJECT_ROOT=$(CURDIR)

.PHONY: reset-bound reset-bound-bad

# The bound is one core_clk period of each grade: 689.6 ps and 740.7 ps.
RESET_BOUND_PERIODS := 689.6 740.7

reset-bound:
	@status=0; for period in $(RESET_BOUND_PERIODS); do \
		rm -f $(CHECK_REPORTS)/reset_bound_$$period.txt; \
		$(reset_bound_env) CHECK_CORE_CLK_PERIOD=$$period RESET_BOUND_REPORT=$(CHECK_REPORTS)/reset_bound_$$period.txt \
			$(CHECK_RUN) $(CHECK_REPORTS)/reset_bound_$$period.log $(RESET_BOUND_TIMER) checks/reset_bound.tcl || status=1; \
		grep "^reset bound" $(CHECK_REPORTS)/reset_bound_$$period.log || { echo "reset-bound: no figure line at $$period ps" >&2; status=1; }; \
	done; exit $$status

reset-bound-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(reset_bound_env) RESET_BOUND_SDC=$(CASES)/reset_late_arrival.sdc RESET_BOUND_REPORT=$(CHECKS_DIR)/bad/reset_bound.txt \
		$(CHECK_EXPECT_FAIL) $(CHECKS_DIR)/bad/reset_bound.log reset_worst_slack_ps $(RESET_BOUND_TIMER) checks/reset_bound.tcl
