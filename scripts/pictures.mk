ifndef PNR_TOOL
include tools/tools.mk
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
KIT_DIR ?= build/kit
export PLATFORM_DIR KIT_DIR FLOW_DIR

# LAYOUT PICTURES
# The layout to draw is a variable, so a snapshot can be drawn without rerunning the flow:
#   make picture-units PICTURE_DEF=/var/cache/forestay_rbp/r08/final.def
PICTURE_DIR ?= build/pictures
PICTURE_DEF ?= $(FLOW_DIR)/final.def
PICTURE_ODB ?= $(FLOW_DIR)/global_route.odb
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_THREADS ?= 4
UNITS_PNG ?= $(PICTURE_DIR)/units.png
CONGESTION_PNG ?= $(PICTURE_DIR)/congestion.png
CONGESTION_GRID := $(PICTURE_DIR)/congestion_grid.txt
PICTURE_CASES := tests/cases/pictures
KLAYOUT ?= klayout

.PHONY: picture-units picture-congestion picture-units-bad picture-ir picture-ir-bad picture-eco

picture-units:
	@mkdir -p $(dir $(UNITS_PNG))
	$(PICTURE_PYTHON) scripts/picture_units.py --def $(PICTURE_DEF) --platform $(PLATFORM_DIR) --png $(UNITS_PNG)

# The router's log goes beside the grid, and only its last lines are shown on a failure.
picture-congestion: THREADS = $(PICTURE_THREADS)
picture-congestion:
	@mkdir -p $(PICTURE_DIR) $(dir $(CONGESTION_PNG))
	@rm -f $(CONGESTION_GRID)
	@CONGESTION_ODB=$(PICTURE_ODB) CONGESTION_GRID=$(CONGESTION_GRID) THREADS=$(THREADS) \
		$(PNR) scripts/picture_congestion.tcl > $(PICTURE_DIR)/congestion_grid.log 2>&1 \
		|| { tail -5 $(PICTURE_DIR)/congestion_grid.log >&2; exit 1; }
	@grep "^picture-congestion:" $(PICTURE_DIR)/congestion_grid.log
	$(PICTURE_PYTHON) scripts/picture_congestion.py --grid $(CONGESTION_GRID) --png $(CONGESTION_PNG)

# The bad case has one cell of every class and one cell of no known prefix. It must fail
# on that cell, and draw once the cell is taken out.
picture-units-bad:
	@mkdir -p $(PICTURE_DIR)
	@if $(PICTURE_PYTHON) scripts/picture_units.py --def $(PICTURE_CASES)/unknown_prefix.def \
		--platform $(PLATFORM_DIR) --png $(PICTURE_DIR)/bad.png > $(PICTURE_DIR)/bad.log 2>&1; then \
		echo "picture-units drew a layout with an unknown cell" >&2; exit 1; fi
	@grep -q "no class for cell mystery_cell_0" $(PICTURE_DIR)/bad.log \
		|| { cat $(PICTURE_DIR)/bad.log >&2; echo "picture-units failed for another reason" >&2; exit 1; }
	@grep -v "mystery_cell_0" $(PICTURE_CASES)/unknown_prefix.def > $(PICTURE_DIR)/known_prefix.def
	@$(PICTURE_PYTHON) scripts/picture_units.py --def $(PICTURE_DIR)/known_prefix.def \
		--platform $(PLATFORM_DIR) --png $(PICTURE_DIR)/good.png > $(PICTURE_DIR)/good.log 2>&1 \
		|| { cat $(PICTURE_DIR)/good.log >&2; echo "picture-units failed the case without the unknown cell" >&2; exit 1; }
	@echo "picture-units failed on the unknown cell and drew the case without it, as it must"

# STATIC DROP MAPS
# One map a supply net, ir_VDD.png and ir_VSS.png, from a whole sign-off run and the layout it took:
#   make picture-ir RUN=so4
IR_SIGNOFF ?= build/signoff/forestay_rbp
IR_DEF ?= $(PICTURE_DEF)
IR_RUN ?= $(RUN)
IR_OUT ?= $(PICTURE_DIR)
IR_PICTURE = $(PICTURE_PYTHON) scripts/picture_ir.py --platform $(PLATFORM_DIR)

picture-ir:
	@test -n "$(IR_RUN)" || { echo "picture-ir: name the sign-off run, as in make picture-ir RUN=so4" >&2; exit 1; }
	@mkdir -p $(IR_OUT)
	$(IR_PICTURE) --signoff $(IR_SIGNOFF) --def $(IR_DEF) --run $(IR_RUN) --out $(IR_OUT)

# The bad case is a small sign-off folder whose VSS voltages hold one row cut short before its
# voltage. The picture must fail on that row, and draw once the row is taken out. The good maps
# go one folder down, out of reach of the hand-over reports' ir_*.png.
IR_CASE := $(PICTURE_CASES)/ir_unparsable
IR_BAD := $(PICTURE_DIR)/ir_bad
picture-ir-bad:
	@rm -rf $(IR_BAD)
	@mkdir -p $(IR_BAD)/good/ir
	@if $(IR_PICTURE) --signoff $(IR_CASE) --def $(IR_CASE)/final.def --run bad --out $(IR_BAD) \
		> $(IR_BAD)/bad.log 2>&1; then \
		echo "picture-ir drew a sign-off folder with a row cut short" >&2; exit 1; fi
	@grep -q "VSS.voltage.csv:[0-9]*: unparsed line: FILLER_cut_short," $(IR_BAD)/bad.log \
		|| { cat $(IR_BAD)/bad.log >&2; echo "picture-ir failed for another reason" >&2; exit 1; }
	@test ! -e $(IR_BAD)/ir_VDD.png || { echo "picture-ir drew a map before it failed" >&2; exit 1; }
	@cp $(IR_CASE)/report.json $(IR_BAD)/good/
	@cp $(IR_CASE)/ir/VDD.voltage.csv $(IR_BAD)/good/ir/
	@grep -v "^FILLER_cut_short," $(IR_CASE)/ir/VSS.voltage.csv > $(IR_BAD)/good/ir/VSS.voltage.csv
	@$(IR_PICTURE) --signoff $(IR_BAD)/good --def $(IR_CASE)/final.def --run good --out $(IR_BAD)/good \
		> $(IR_BAD)/good.log 2>&1 \
		|| { cat $(IR_BAD)/good.log >&2; echo "picture-ir failed the case without the row cut short" >&2; exit 1; }
	@echo "picture-ir failed on the VSS row cut short and drew the case without it, as it must"

# ECO
# The layout after the ECO, with the cells that it added, resized or removed against the start layout:
#   make picture-eco ECO_PICTURE_DEF=/tmp/eco_trial.def
ECO_DIR ?= build/eco
ECO_PICTURE_START ?= $(FLOW_DIR)/final.def
ECO_PICTURE_DEF ?= $(ECO_DIR)/final.def
ECO_PNG ?= $(ECO_DIR)/reports/layout_eco.png
ECO_PICTURE_WIDTH ?= 1200

picture-eco:
	@mkdir -p $(dir $(ECO_PNG))
	$(KLAYOUT) -zz -rd start=$(ECO_PICTURE_START) -rd eco=$(ECO_PICTURE_DEF) -rd png=$(ECO_PNG) \
		-rd platform=$(PLATFORM_DIR) -rd width=$(ECO_PICTURE_WIDTH) -r scripts/picture_eco.py
