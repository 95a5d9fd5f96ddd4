# SIZE ESTIMATE
# Synthesis and the layout stages up to place at each SORT_WINDOW, each in build/estimate/KEYS.
# At 16 keys the frozen outline holds; at other sizes the outline follows the plan's rule.
ESTIMATE_DIR ?= build/estimate
ESTIMATE_KEYS ?= 16 32
ESTIMATE_FROZEN_KEYS := 16
ESTIMATE_UTILIZATION := 0.58
ESTIMATE_ASPECT := 1.6

.PHONY: size-estimate size-estimate-bad

# Each run goes through the Makefile's own synth and layout targets with FLOW_DIR moved. The kit
# is built once here, so the inner calls take it as made (-o kit). The floorplan stamp does not
# cover the outline file, so a changed outline drops it.
# At a size with an outline of its own, a place stage that fails its setup gate alone still counts:
# placement, repair and the reports have run by then, and that size was never closed in timing. The
# table marks it. At the frozen size every failure stops the estimate.
size-estimate: kit
	@set -e; \
	for keys in $(ESTIMATE_KEYS); do \
		dir=$(ESTIMATE_DIR)/$$keys; \
		mkdir -p $$dir; \
		start=$$(date +%s); touch $$dir/run_start; \
		$(MAKE) --no-print-directory -o kit synth FLOW_DIR=$$dir SYNTH_PARAMETERS=SORT_WINDOW=$$keys; \
		rule=1; override=ESTIMATE_OUTLINE=$$dir/outline.tcl; \
		for frozen in $(ESTIMATE_FROZEN_KEYS); do \
			if [ "$$keys" = "$$frozen" ]; then rule=0; override=; fi; \
		done; \
		before=$$(cat $$dir/outline.tcl 2>/dev/null | cksum); \
		$(STAGE) outline $$dir/outline.txt $$dir/outline.log \
			scripts/size_estimate_outline.tcl $(SETTINGS) $$dir/synth.v -- \
			env FLOW_DIR=$$dir OUTLINE_RULE=$$rule OUTLINE_FILE=$$dir/outline.tcl \
			OUTLINE_SUMMARY=$$dir/outline.txt OUTLINE_UTILIZATION=$(ESTIMATE_UTILIZATION) \
			OUTLINE_ASPECT=$(ESTIMATE_ASPECT) $(PNR) scripts/size_estimate_outline.tcl; \
		if [ "$$(cat $$dir/outline.tcl 2>/dev/null | cksum)" != "$$before" ]; then \
			echo "size-estimate: outline of $$keys keys changed, floorplan is redone"; \
			rm -f $$dir/stamps/floorplan.sha256; \
		fi; \
		if ! $(MAKE) --no-print-directory -o kit -o synth place FLOW_DIR=$$dir $$override; then \
			[ $$rule = 1 ] && [ $$dir/place.log -nt $$dir/run_start ] \
				&& [ "$$(grep -c '^FLOW FAIL' $$dir/place.log)" = 1 ] \
				&& grep -q '^FLOW FAIL: flow-place-setup:' $$dir/place.log \
				|| exit 1; \
			echo "size-estimate: $$keys keys placed, setup at place missed (flow-place-setup), kept as a figure"; \
		fi; \
		echo "$$(( $$(date +%s) - start ))" > $$dir/run_seconds.txt; \
		echo "size-estimate: $$keys keys done in $$(cat $$dir/run_seconds.txt) s"; \
	done
	python3 scripts/size_estimate.py --dir $(ESTIMATE_DIR) --keys $(ESTIMATE_KEYS) \
		--table $(ESTIMATE_DIR)/size_estimate.txt --csv $(ESTIMATE_DIR)/size_estimate.csv
	@cat $(ESTIMATE_DIR)/size_estimate.txt

# Two kept bad cases: a size that synthesis refuses, and a place log without its cell count.
ESTIMATE_BAD_DIR := build/estimate-bad
size-estimate-bad: kit
	@rm -rf $(ESTIMATE_BAD_DIR); mkdir -p $(ESTIMATE_BAD_DIR)/16
	@if $(MAKE) --no-print-directory size-estimate ESTIMATE_DIR=$(ESTIMATE_BAD_DIR) ESTIMATE_KEYS=sixteen \
		> $(ESTIMATE_BAD_DIR)/size.log 2>&1; then \
		echo "size-estimate passed a size that synthesis refuses" >&2; exit 1; \
	else echo "size-estimate failed on SORT_WINDOW=sixteen, as it must"; fi
	@printf 'outline frozen\nsynth_cells 69749\nsynth_cell_area_um2 12188.8\nmacros 24\nmacro_area_um2 14981.1\n%s\n%s\n%s\n%s\n%s\n' \
		'die_um 275.832 172.260' 'core_um 273.672 171.180' 'core_area_um2 46847.2' \
		'starting_utilization 0.5800' 'rule_core_um 273.672 171.180' > $(ESTIMATE_BAD_DIR)/16/outline.txt
	@echo 1 > $(ESTIMATE_BAD_DIR)/16/run_seconds.txt
	@echo "stage place: clock slew 0.0 ps at none, 0 register clock pins over 50 ps" > $(ESTIMATE_BAD_DIR)/16/place.log
	@if python3 scripts/size_estimate.py --dir $(ESTIMATE_BAD_DIR) --keys 16 \
		--table $(ESTIMATE_BAD_DIR)/size_estimate.txt --csv $(ESTIMATE_BAD_DIR)/size_estimate.csv; then \
		echo "the size table was filled without a placed cell count" >&2; exit 1; \
	else echo "the size table failed on a place log without its cell count, as it must"; fi
