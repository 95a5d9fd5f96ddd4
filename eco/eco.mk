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
