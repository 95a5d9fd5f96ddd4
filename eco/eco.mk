# FUNCTIONAL ECO
# The frozen design's rtl/, model/ and tb/ stay as they are. The patches are applied to copies under
# build/eco/src, which eco/design.json names.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES ?= eco/rtl.patch eco/model.patch eco/tb.patch
ECO_CONFIG := signoff/$(DESIGN)_eco1.toml

.PHONY: eco-src

eco-src:
	@mkdir -p $(ECO_DIR)
	@$(STAGE) eco_src $(ECO_SRC)/applied.txt $(ECO_DIR)/eco_src.log rtl model tb $(ECO_PATCHES) scripts/eco_sources.sh -- \
		scripts/eco_sources.sh $(ECO_SRC) $(ECO_PATCHES)

# SYNTHESIS OF THE PATCHED RTL
# The release's own synthesis call. Its netlist is the reference for the ECO's equivalence.
ECO_DESIGN_JSON := eco/design.json
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))')

.PHONY: eco-synth

eco-synth: eco-src kit
	$(call synthesis,$(ECO_DESIGN_JSON),$(ECO_RTL),$(ECO_DIR))

# LAYOUT ECO ON RELEASE 1.1
# The edit starts from the routed and filled database of the flow, with the flow's own extraction
# of it. The route holds every other net's wiring.
ECO_PENDING_KEYS := $(ECO_DIR)/pending_keys.txt
$(shell mkdir -p $(ECO_DIR) && { awk '$$1 ~ /^eco-/ {print $$1}' signoff/pending 2>/dev/null; true; } > $(ECO_PENDING_KEYS))

.PHONY: eco eco-edit eco-route eco-gds eco-views eco-layout

eco-edit: final
	@$(STAGE) eco_edit $(ECO_DIR)/eco_edit.odb $(ECO_DIR)/eco_edit.log \
		flow/eco_edit.tcl flow/eco_endpoints.tcl $(SETTINGS) $(SDC) $(FLOW_DIR)/fill.odb \
		$(FLOW_DIR)/views/$(DESIGN).SS.spef -- \
		env ECO_DIR=$(ECO_DIR) $(PNR) flow/eco_edit.tcl

eco-route: eco-edit
	@$(STAGE) eco_route $(ECO_DIR)/eco.odb $(ECO_DIR)/eco_route.log \
		flow/eco_route.tcl flow/eco_endpoints.tcl flow/report.tcl $(SETTINGS) $(SDC) \
		$(ECO_DIR)/eco_edit.odb $(ECO_PENDING_KEYS) -- \
		env ECO_DIR=$(ECO_DIR) $(PNR) flow/eco_route.tcl
	@mkdir -p $(ECO_DIR)/reports
	@cp -p $(FLOW_DIR)/reports/scan_chains.txt $(ECO_DIR)/reports/scan_chains.txt
	@cp -p $(FLOW_DIR)/floorplan.def $(ECO_DIR)/floorplan.def

eco-gds: eco-route
	@$(STAGE) gds $(ECO_DIR)/$(DESIGN).gds $(ECO_DIR)/gds.log \
		flow/merge_gds.py $(ECO_DIR)/final.def -- \
		$(KLAYOUT) -zz -rd def=$(ECO_DIR)/final.def -rd out=$(ECO_DIR)/$(DESIGN).gds \
		-rd platform=$(PLATFORM_DIR) -r flow/merge_gds.py

eco-views: eco-gds
	@$(MAKE) --no-print-directory -f checks/views.mk views FLOW_DIR=$(ECO_DIR)

eco: eco-synth eco-views

# Synthesis of the patched RTL and the layout ECO need nothing of each other.
eco-layout:
	@$(MAKE) --no-print-directory -j 2 eco-synth eco-route

# CHECKS ON THE ECO'D LAYOUT
# The project's own checks, view checks and equivalence, on the ECO'd layout and the patched RTL.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_EQUIV = $(MAKE) --no-print-directory equiv DESIGN_JSON=$(ECO_DESIGN_JSON) EQUIV_NETLIST=$(ECO_DIR)/final.v \
	EQUIV_NEWER_THAN=$(ECO_DIR)/eco.odb EQUIV_STAMP=$(ECO_DIR)/stamps/eco_route.sha256

.PHONY: eco-checks eco-views-checks eco-equiv eco-equiv-release-1.1 eco-reset-bound

# The macro spacing stand-in reads the marker list of the ECO's own sign-off run.
eco-checks:
	@$(MAKE) --no-print-directory checks FLOW_DIR=$(ECO_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) RTL_FILES="$(ECO_RTL)" \
		SIGNOFF_DRC=build/signoff/$(DESIGN)_eco1/drc/violations.txt

eco-views-checks:
	@$(MAKE) --no-print-directory views-checks FLOW_DIR=$(ECO_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-reset-bound:
	@$(MAKE) --no-print-directory reset-bound FLOW_DIR=$(ECO_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) \
		RESET_BOUND_ODB=$(ECO_DIR)/eco.odb

eco-equiv: eco-synth
	@$(ECO_EQUIV) EQUIV_DIR=$(ECO_DIR)/eq

# The ECO'd netlist against the RTL of release 1.1 must differ.
eco-equiv-release-1.1:
	@$(MAKE) --no-print-directory equiv-must-differ DESIGN_JSON=design.json EQUIV_NETLIST=$(ECO_DIR)/final.v \
		EQUIV_DIR=$(ECO_DIR)/eq_release_1.1

# HAND-OVER REPORTS OF THE ECO'D LAYOUT
# From the whole sign-off run of the ECO's configuration:
#   make eco-handover-reports RUN=so10
ECO_SIGNOFF := build/signoff/$(DESIGN)_eco1

.PHONY: eco-handover-reports

eco-handover-reports:
	@$(MAKE) --no-print-directory picture-ir handover-reports RUN=$(RUN) IR_SIGNOFF=$(ECO_SIGNOFF) \
		PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_DIR=$(ECO_DIR)/pictures HANDOVER_SIGNOFF=$(ECO_SIGNOFF) \
		HANDOVER_CHECKS=$(ECO_CHECKS_DIR) HANDOVER_DEF=$(ECO_DIR)/final.def \
		HANDOVER_CHAINS=$(ECO_DIR)/views/$(DESIGN).scan_chains.txt
