MUTANTS_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: proof-mutant-106 proof-mutant-106-unreset proof-mutant-bad mutant-pair-106 proof-row-index proof-row-index-bad

MUTANT_DIR ?= build/mut
MUTANT_PROOF := tests/mutants/proof/prove.sh
MUTANT_PROOF_BUDGET_S ?= 1800
MUTANT_BUILD_THREADS ?= 4

# PROOFS
# The readout and sorter sides are properties of the design alone, and the
# ingest side is the mutant's. All three must be proved.
MUTANT_SIDES = PROOF_BUDGET_S=$(MUTANT_PROOF_BUDGET_S) $(MUTANT_PROOF) readout design $(MUTANT_DIR)/proof_readout && \
	PROOF_BUDGET_S=$(MUTANT_PROOF_BUDGET_S) $(MUTANT_PROOF) sorter design $(MUTANT_DIR)/proof_sorter

proof-mutant-106:
	@$(MUTANT_SIDES)
	@PROOF_BUDGET_S=$(MUTANT_PROOF_BUDGET_S) $(MUTANT_PROOF) ingest 106 $(MUTANT_DIR)/proof_ingest_106

# The same reset taken away from recent_a instead.
proof-mutant-106-unreset:
	@$(MUTANT_SIDES)
	@PROOF_BUDGET_S=$(MUTANT_PROOF_BUDGET_S) $(MUTANT_PROOF) ingest 106-unreset $(MUTANT_DIR)/proof_ingest_106_unreset

# Without its reset half_busy may power up busy, and the ingest side must find
# the row write that differs.
proof-mutant-bad:
	@PROOF_BUDGET_S=$(MUTANT_PROOF_BUDGET_S) $(MUTANT_PROOF) ingest half-busy-unreset $(MUTANT_DIR)/proof_ingest_bad \
		> $(MUTANT_DIR)/proof_ingest_bad.txt; status=$$?; cat $(MUTANT_DIR)/proof_ingest_bad.txt; \
	if [ $$status -eq 0 ]; then echo "proof-mutant-bad: the bad mutant was proved" >&2; exit 1; fi; \
	if ! grep -q "guarantee breaks: .*mutant_row_write == row_write" $(MUTANT_DIR)/proof_ingest_bad.txt; then \
		echo "proof-mutant-bad: the proof failed, but not on the row write" >&2; exit 1; fi; \
	echo "proof-mutant-bad: the bad mutant writes a row that the design does not, as it must"

# SORTER ROW INDEX
# A mutant of the row index increment changes the next index only at a valid
# row that leaves its window open while the index is already 1. The proof
# shows that the readout never sends such a row at 16 keys.
ROW_INDEX_PROOF := tests/mutants/proof/row_index.sh

proof-row-index:
	@PROOF_BUDGET_S=$(MUTANT_PROOF_BUDGET_S) $(ROW_INDEX_PROOF) design $(MUTANT_DIR)/proof_row_index

proof-row-index-bad:
	@if PROOF_BUDGET_S=$(MUTANT_PROOF_BUDGET_S) $(ROW_INDEX_PROOF) bad $(MUTANT_DIR)/proof_row_index; then \
		echo "proof-row-index-bad: the bad case was proved" >&2; exit 1; \
	else echo "proof-row-index-bad: the bad case failed, as it must"; fi

# SIDE BY SIDE
# Every run of the bench with design and mutant behind the ports; a run fails
# on the first sample where a port differs.
MUTANT_PAIR = $(MUTANT_DIR)/pair
MUTANT_RUNS = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
MUTANT_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

mutant-pair-106:
	@mkdir -p $(MUTANT_PAIR)
	@python3 tests/mutants/make_mutant.py none $(MUTANT_PAIR)/design --suffix _design
	@python3 tests/mutants/make_mutant.py 106 $(MUTANT_PAIR)/mutant --suffix _mutant
	@cat $(MUTANT_PAIR)/design/files.f $(MUTANT_PAIR)/mutant/files.f > $(MUTANT_PAIR)/files.f
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(MUTANT_BUILD_THREADS) --Mdir $(MUTANT_PAIR)/obj \
		--top-module forestay_rbp_tb -o bench tests/mutants/cells.v models/fakeram_256x128.v models/fakeregfile_64x64.v \
		-f $(MUTANT_PAIR)/files.f tests/mutants/pair.sv model/rbp_reference_model.sv tb/forestay_rbp_tb.sv \
		> $(MUTANT_PAIR)/build.log 2>&1 || { tail -n 20 $(MUTANT_PAIR)/build.log; exit 1; }
	@failed=0; for run in $(MUTANT_RUNS); do \
		$(MUTANT_PAIR)/obj/bench $$(echo $$run | tr , ' ') +period_ns=$(MUTANT_PERIOD) > $(MUTANT_PAIR)/$$run.log 2>&1; \
		status=$$?; summary=$$(grep -E "^MUTANT" $(MUTANT_PAIR)/$$run.log | tail -n 1); \
		echo "$$run: $${summary:-no comparison}"; \
		if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(MUTANT_PAIR)/$$run.log || \
			! grep -q "^MUTANT SAME" $(MUTANT_PAIR)/$$run.log; then failed=1; fi; \
	done; exit $$failed
