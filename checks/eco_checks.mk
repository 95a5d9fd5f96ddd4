FLOW_DIR ?= build/flow
ECO_DIR ?= build/eco
PYTHON ?= python3

# ECO CHECKS
# The layout before the ECO and the one it wrote. Either can be named on the command line:
#   make check-clock-wiring ECO_DEF=build/flow/final.def
START_DEF ?= $(FLOW_DIR)/final.def
ECO_DEF ?= $(ECO_DIR)/final.def
ECO_REPORTS ?= $(ECO_DIR)/reports
CLOCK_WIRING_REPORT ?= $(ECO_REPORTS)/clock_wiring.txt
CLOCK_WIRING_BAD ?= $(ECO_REPORTS)/clock_wiring_bad
CLOCK_WIRING_SWAPS ?= $(ECO_REPORTS)/resized_cells.txt
ECO_CASES := tests/cases/checks

.PHONY: check-clock-wiring check-clock-wiring-bad

# CLOCK WIRING
CLOCK_WIRING_LINES := ^(CHECK|clock wiring:|clock sinks:|other nets:|  rerouted:|  and [0-9]|DIFFER|unparsed:)
check-clock-wiring:
	@mkdir -p $(dir $(CLOCK_WIRING_REPORT))
	@$(PYTHON) checks/clock_wiring.py --start $(START_DEF) --eco $(ECO_DEF) --swaps $(CLOCK_WIRING_SWAPS) \
		> $(CLOCK_WIRING_REPORT) 2>&1; status=$$?; \
	grep -E "$(CLOCK_WIRING_LINES)" $(CLOCK_WIRING_REPORT); \
	if [ $$status -gt 1 ]; then grep -vE "$(CLOCK_WIRING_LINES)" $(CLOCK_WIRING_REPORT) | tail -n 5 >&2; fi; \
	if [ $$status -ne 0 ]; then echo "check-clock-wiring: FAIL (exit $$status), see $(CLOCK_WIRING_REPORT)" >&2; exit 1; fi

# The bad case is the start layout with one wire of one clock net moved sideways by 0.144 um. The
# copy is deleted afterwards because it is as large as the layout.
check-clock-wiring-bad:
	@rm -rf $(CLOCK_WIRING_BAD)
	@mkdir -p $(CLOCK_WIRING_BAD)
	@net=$$($(PYTHON) $(ECO_CASES)/clock_segment_shifted.py $(START_DEF) $(CLOCK_WIRING_BAD)/shifted.def \
		2> $(CLOCK_WIRING_BAD)/shifted.log) || { cat $(CLOCK_WIRING_BAD)/shifted.log >&2; exit 1; }; \
	$(PYTHON) checks/clock_wiring.py --start $(START_DEF) --eco $(CLOCK_WIRING_BAD)/shifted.def \
		> $(CLOCK_WIRING_BAD)/clock_wiring.txt 2>&1; status=$$?; \
	rm -f $(CLOCK_WIRING_BAD)/shifted.def; \
	cat $(CLOCK_WIRING_BAD)/shifted.log; \
	if [ $$status -eq 0 ]; then echo "check-clock-wiring passed a clock net with a moved wire" >&2; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -qF "DIFFER $$net " $(CLOCK_WIRING_BAD)/clock_wiring.txt \
		|| ! grep -q "^clock wiring: [0-9]* clock nets compared, 1 differ$$" $(CLOCK_WIRING_BAD)/clock_wiring.txt; then \
		tail -n 20 $(CLOCK_WIRING_BAD)/clock_wiring.txt >&2; \
		echo "check-clock-wiring failed for another reason than the moved wire of $$net" >&2; exit 1; \
	fi; \
	grep -F -A3 "DIFFER $$net " $(CLOCK_WIRING_BAD)/clock_wiring.txt; \
	echo "check-clock-wiring failed on $$net, as it must"
