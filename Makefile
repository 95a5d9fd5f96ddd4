include tools/tools.mk

DESIGN := forestay_rbp
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR := build/kit
FLOW_DIR := build/flow
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CONFIG_1450 := signoff/$(DESIGN)_1450.toml
# The core_clk period in ps at which synthesis and layout close the block: the 1450 MHz grade.
# flow/settings.tcl sets the same figure for the layout stages.
FLOW_PERIOD := 689.6
# Project checks that read constraints/func.sdc outside the layout stages time this grade.
export CORE_CLK_PERIOD := $(FLOW_PERIOD)
DESIGN_JSON ?= design.json
OPENROAD ?= openroad
KLAYOUT ?= klayout

export PLATFORM_DIR KIT_DIR FLOW_DIR THREADS
export PROJECT_ROOT := $(CURDIR)

STAGE := scripts/stage.sh
SETTINGS := flow/settings.tcl
SDC := constraints/func.sdc constraints/shift.sdc
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

# Every stage target runs its step only when the contents of its inputs changed.
.PHONY: ci ci-function ci-function-1450 signoff all kit synth floorplan pdn taps scan_swap global_place scan_stitch place \
	cts global_route detail_route eco fill gds views route final early \
	floorplan-check floorplan-check-bad picture clean-flow versions

all: final

# LANDING CHECKS
# The sign-off command's lock and design checks of both grades, with the bench, mutants and coverage
# on the 1450 MHz grade; the flow at full size through detailed routing and fill, equivalence of its
# netlist with the RTL, the early sign-off of both grades on the placed DEF and the floorplan check.
# Every step runs even after a failure, and the last line counts them.
CI_OUT := build/signoff/ci
CI_STEPS := ci-function ci-function-1450 unit-tests unit-tests-bad fill equiv equiv-bad early early-1450 \
	floorplan-check floorplan-check-bad

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The sign-off command reads the corners' Liberty from the automotive set-up, so that comes first.
ci-function: kit
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out $(CI_OUT)

ci-function-1450: kit
	signoff run $(SIGNOFF_CONFIG_1450) --only lock,design,bench,mutants,coverage --out $(CI_OUT)_1450

# SIGN-OFF
# One layout, closed at 689.6 ps: the whole run of each grade's configuration, one after the other,
# then the project's own checks, the view checks, equivalence and the reset bound at both periods.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from these runs.
# Every step runs even after a failure, and the target fails at the end if any of them failed.
SIGNOFF_FLAGS ?=
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_1450) -j 4 $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_1450 || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory views-checks || status=1; \
	$(MAKE) --no-print-directory equiv || status=1; \
	$(MAKE) --no-print-directory reset-bound || status=1; \
	exit $$status

versions:
	@$(TOOL_VERSIONS)

# AUTOMOTIVE KIT
kit:
	@$(STAGE) kit $(KIT_DIR)/manifest.txt $(FLOW_DIR)/kit.log scripts/make_kit.tcl -- \
		tclsh scripts/make_kit.tcl $(PLATFORM_DIR) $(KIT_DIR)

# SYNTHESIS
# synthesis DESIGN FILE, ITS RTL FILES, OUTPUT FOLDER
define synthesis
	@test -n "$(2)" || { echo "synth: $(1) lists no files" >&2; exit 1; }
	@$(STAGE) synth $(3)/synth.v $(3)/synth.log \
		$(1) $(2) tools/synth.tcl tools/tools.mk constraints/func.sdc $(KIT_DIR)/manifest.txt -- \
		env DESIGN_JSON=$(1) NETLIST=$(3)/synth.v REPORT_DIR=$(3)/reports \
		KIT_LIBS="$(KIT_DIR)/lib/SS/*.lib" \
		MACRO_LIBS="$(KIT_DIR)/lib/macros/fakeram_256x128.lib $(KIT_DIR)/lib/macros/fakeregfile_64x64.lib" \
		SDC=constraints/func.sdc SDC_DIR=/opt/signoff \
		DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*" \
		SIGNOFF_MODE=func SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS CORE_CLK_PERIOD=$(FLOW_PERIOD) \
		$(SYNTHESIZE)
endef

synth: kit
	$(call synthesis,$(DESIGN_JSON),$(RTL_FILES),$(FLOW_DIR))

# LAYOUT STAGES
# stage NAME, PREVIOUS RESULT, EXTRA INPUTS
# The stages that time the layout fail on a miss that signoff/pending does not list. Only the keys
# of the flow's own items (flow-*) decide, so a stage is redone when one of them comes or goes, not
# when a reason is reworded or a sign-off item changes.
PENDING_KEYS := $(FLOW_DIR)/pending_keys.txt
$(shell mkdir -p $(FLOW_DIR) && { awk '$$1 ~ /^flow-/ {print $$1}' signoff/pending 2>/dev/null; true; } > $(PENDING_KEYS))

define layout_stage
	@$(STAGE) $(1) $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).log \
		flow/$(1).tcl $(SETTINGS) $(2) $(3) -- \
		$(PNR) flow/$(1).tcl
endef

floorplan: synth
	$(call layout_stage,floorplan,$(FLOW_DIR)/synth.v,$(SDC))

pdn: floorplan
	$(call layout_stage,pdn,$(FLOW_DIR)/floorplan.odb)

taps: pdn
	$(call layout_stage,taps,$(FLOW_DIR)/pdn.odb)

scan_swap: taps
	$(call layout_stage,scan_swap,$(FLOW_DIR)/taps.odb)

global_place: scan_swap
	$(call layout_stage,global_place,$(FLOW_DIR)/scan_swap.odb,$(SDC))

scan_stitch: global_place
	$(call layout_stage,scan_stitch,$(FLOW_DIR)/global_place.odb)

place: scan_stitch
	$(call layout_stage,place,$(FLOW_DIR)/scan_stitch.odb,$(SDC) flow/report.tcl $(PENDING_KEYS))

cts: place
	$(call layout_stage,cts,$(FLOW_DIR)/place.odb,$(SDC) flow/report.tcl $(PENDING_KEYS))

global_route: cts
	$(call layout_stage,global_route,$(FLOW_DIR)/cts.odb,$(SDC) flow/report.tcl $(PENDING_KEYS))

detail_route: global_route
	$(call layout_stage,detail_route,$(FLOW_DIR)/global_route.odb,$(SDC) flow/report.tcl $(PENDING_KEYS))

# The last fix, an ECO on the routed database: the port path from s_axis_tlast to s_axis_tready.
eco: detail_route
	$(call layout_stage,eco,$(FLOW_DIR)/detail_route.odb,$(SDC) flow/report.tcl $(PENDING_KEYS))

# Bad cases of the ECO stage, each in a folder of its own: a routed database whose ready gate has no
# port buffer must stop the stage, and a slower port buffer (BUFx3 in RVT in place of SLVT) must fail
# its port-path check.
ECO_BAD_DIR := build/eco_bad
.PHONY: eco-bad
eco-bad: detail_route
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)/unbuffered $(ECO_BAD_DIR)/slower
	@ECO_BAD_FROM=$(FLOW_DIR) ECO_BAD_TO=$(ECO_BAD_DIR)/unbuffered $(PNR) tests/cases/eco/unbuffered_gate.tcl \
		> $(ECO_BAD_DIR)/unbuffered/edit.log 2>&1 || { tail -5 $(ECO_BAD_DIR)/unbuffered/edit.log; exit 1; }
	@if FLOW_DIR=$(ECO_BAD_DIR)/unbuffered $(PNR) flow/eco.tcl > $(ECO_BAD_DIR)/unbuffered/eco.log 2>&1; then \
		echo "eco: the stage ran on a gate without its port buffer" >&2; exit 1; fi
	@grep -q "the gate's A1 is not driven by a port buffer" $(ECO_BAD_DIR)/unbuffered/eco.log || \
		{ tail -5 $(ECO_BAD_DIR)/unbuffered/eco.log; echo "eco: stopped for another reason" >&2; exit 1; }
	@echo "eco: stopped on the gate without its port buffer, as it must"
	@cp $(FLOW_DIR)/detail_route.odb $(ECO_BAD_DIR)/slower/detail_route.odb
	@if FLOW_DIR=$(ECO_BAD_DIR)/slower ECO_PORT_BUFFER_MASTER=BUFx3_ASAP7_75t_R $(PNR) flow/eco.tcl \
		> $(ECO_BAD_DIR)/slower/eco.log 2>&1; then echo "eco: the port-path check passed a slower buffer" >&2; exit 1; fi
	@grep -q "FLOW FAIL: flow-eco-port-path" $(ECO_BAD_DIR)/slower/eco.log || \
		{ tail -5 $(ECO_BAD_DIR)/slower/eco.log; echo "eco: failed for another reason" >&2; exit 1; }
	@grep "^eco: port path" $(ECO_BAD_DIR)/slower/eco.log
	@echo "eco: the port-path check failed on the slower buffer, as it must"

fill: eco
	$(call layout_stage,fill,$(FLOW_DIR)/eco.odb)

route: detail_route

# GDS AND HAND-OFF VIEWS
gds: fill
	@$(STAGE) gds $(FLOW_DIR)/$(DESIGN).gds $(FLOW_DIR)/gds.log \
		flow/merge_gds.py $(FLOW_DIR)/final.def -- \
		$(KLAYOUT) -zz -rd def=$(FLOW_DIR)/final.def -rd out=$(FLOW_DIR)/$(DESIGN).gds \
		-rd platform=$(PLATFORM_DIR) -r flow/merge_gds.py

# The views rule is in checks/views.mk.
views: gds

final: gds views

# CHECKS
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def --out build/signoff/$(DESIGN).early

early-1450: place
	signoff run $(SIGNOFF_CONFIG_1450) --early $(FLOW_DIR)/place.def --out build/signoff/$(DESIGN)_1450.early

# The script exits 3 when the densest placed region is its only miss, and only that passes, while
# signoff/pending lists the key floorplan-check-density. The routing layers are checked when the
# DEF holds wires (FLOORPLAN_DEF=$(FLOW_DIR)/final.def).
FLOORPLAN_DEF ?= $(FLOW_DIR)/place.def
FLOORPLAN_REPORT ?= $(FLOW_DIR)/reports/floorplan_check.txt
floorplan-check: place
	@mkdir -p $(dir $(FLOORPLAN_REPORT))
	@CHECK_DEF=$(FLOORPLAN_DEF) CHECK_CHAINS=$(FLOW_DIR)/reports/scan_chains.txt \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/floorplan_check.tcl \
		> $(FLOORPLAN_REPORT) 2>&1; status=$$?; \
	grep -E "^(FAIL|CHECK|  |floorplan check)" $(FLOORPLAN_REPORT); \
	case $$status in \
		0) ;; \
		3) if grep -qs "^floorplan-check-density " signoff/pending; then \
			echo "floorplan-check: only the region density fails, listed in signoff/pending"; \
		else exit 1; fi;; \
		*) echo "floorplan-check: exit $$status, see $(FLOORPLAN_REPORT)"; exit 1;; \
	esac

# A placed layout spoiled by the kept bad case must fail on each figure that the case spoils.
FLOORPLAN_BAD_FIGURES := macro_orientation macro_places macro_fixed pin_sides scan_chains
floorplan-check-bad: place
	@missed=""; for figure in $(FLOORPLAN_BAD_FIGURES); do \
		CHECK_DEF=$(FLOW_DIR)/place.def CHECK_EDIT=tests/cases/floorplan_bad.tcl \
		CHECK_CHAINS=tests/cases/floorplan_bad_chains.txt \
		checks/expect_fail.sh $(FLOW_DIR)/reports/floorplan_bad/$$figure.log $$figure \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/floorplan_check.tcl \
		|| missed="$$missed $$figure"; \
	done; \
	if [ -n "$$missed" ]; then echo "floorplan-check-bad: not seen to fail on$$missed"; exit 1; fi

# The routed layout after its ECO, before fill.
picture: eco
	$(KLAYOUT) -zz -rd def=$(FLOW_DIR)/eco.def -rd png=$(FLOW_DIR)/reports/layout.png \
		-rd platform=$(PLATFORM_DIR) -r scripts/picture.py

clean-flow:
	rm -rf $(FLOW_DIR)

# PROJECT CHECKS
-include checks/checks.mk
-include tools/equiv.mk
-include tests/mutants/mutants.mk
-include scripts/pictures.mk
-include checks/views.mk
-include scripts/handover.mk
-include scripts/size_estimate.mk
-include tests/units/units.mk
