PYTHON ?= python3

# HAND-OVER REPORTS
# Written from one whole sign-off run, its drop maps and the project's checks on the same layout:
#   make picture-ir handover-reports RUN=so4
# HANDOVER_OUT sends them elsewhere, and HANDOVER_OPTIONS=--other-layouts writes sections whose
# check reports come from another layout, saying so.
HANDOVER_SIGNOFF ?= build/signoff/forestay_rbp
HANDOVER_CHECKS ?= build/checks
HANDOVER_DEF ?= build/flow/final.def
HANDOVER_CHAINS ?= $(firstword $(wildcard build/flow/views/forestay_rbp.scan_chains.txt) build/flow/reports/scan_chains.txt)
HANDOVER_OUT ?= doc/reports
HANDOVER_OPTIONS ?=
# The shell expands the pattern when the reports are written, so maps drawn by picture-ir in the
# same make call are found. A pattern that matches nothing reaches the script as it is, which fails.
HANDOVER_DROP_MAPS ?= $(or $(PICTURE_DIR),build/pictures)/ir_*.png
HANDOVER_WORK ?= build/handover
HANDOVER_CASES := tests/cases/handover
HANDOVER = $(PYTHON) scripts/handover_reports.py --signoff $(HANDOVER_SIGNOFF) --checks $(HANDOVER_CHECKS) \
	--def $(HANDOVER_DEF) --chains $(HANDOVER_CHAINS) --drop-maps $(HANDOVER_DROP_MAPS) $(HANDOVER_OPTIONS)

.PHONY: handover-reports handover-reports-bad

handover-reports:
	@test -n "$(RUN)" || { echo "handover-reports: name the sign-off run, as in make handover-reports RUN=so3" >&2; exit 1; }
	$(HANDOVER) --run $(RUN) --out $(HANDOVER_OUT)

# The bad case is the run's report.json less the figures that the case lists. The script must
# fail on the first of them and write no report.
HANDOVER_BAD := $(HANDOVER_WORK)/bad
handover-reports-bad:
	@mkdir -p $(HANDOVER_BAD)
	@rm -rf $(HANDOVER_BAD)/reports
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		[report["figures"].pop(name) for name in open(sys.argv[2]).read().split()]; \
		json.dump(report, open(sys.argv[3], "w"), indent=1)' \
		$(HANDOVER_SIGNOFF)/report.json $(HANDOVER_CASES)/missing_figure.txt $(HANDOVER_BAD)/report.json
	@if $(HANDOVER) --run bad --report $(HANDOVER_BAD)/report.json --out $(HANDOVER_BAD)/reports \
		> $(HANDOVER_BAD)/handover.log 2>&1; then \
		echo "handover-reports wrote reports from a report.json without $$(head -n 1 $(HANDOVER_CASES)/missing_figure.txt)" >&2; \
		exit 1; fi
	@grep -q "missing figure $$(head -n 1 $(HANDOVER_CASES)/missing_figure.txt)$$" $(HANDOVER_BAD)/handover.log \
		|| { cat $(HANDOVER_BAD)/handover.log >&2; echo "handover-reports failed for another reason" >&2; exit 1; }
	@test ! -e $(HANDOVER_BAD)/reports || { echo "handover-reports left reports in $(HANDOVER_BAD)/reports" >&2; exit 1; }
	@echo "handover-reports failed on the missing figure and wrote no report, as it must"
