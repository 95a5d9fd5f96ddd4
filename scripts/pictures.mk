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

.PHONY: picture-units picture-congestion picture-units-bad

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
