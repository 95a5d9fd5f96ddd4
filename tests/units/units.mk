ifndef SIM_TOOL
include tools/tools.mk
endif

UNITS_DIR ?= build/units
UNITS_SECONDS ?= 120
DESIGN_JSON ?= design.json
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

UNIT_RUN := tests/units/run.sh
UNIT_EXPECT_FAIL := tests/units/expect_fail.sh
UNIT_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
UNIT_MACRO_MODELS := models/fakeram_256x128.v models/fakeregfile_64x64.v

.PHONY: unit-tests unit-tests-bad pingpong-bench pingpong-bench-bad

# UNIT TESTS
# Each test names its top, its own files and, for a random start state, the module and seed.
UNIT_TESTS := degree-counters planner formatter formatter-32 credit-loop credit-loop-32 pingpong pingpong-2 \
	config-crossing

UNIT_TOP_degree-counters := degree_counters_tb
UNIT_FILES_degree-counters := tests/units/degree_counters_tb.sv
UNIT_TOP_planner := planner_tb
UNIT_FILES_planner := tests/units/planner_tb.sv
UNIT_TOP_formatter := formatter_tb
UNIT_FILES_formatter := tests/units/formatter_tb.sv
UNIT_TOP_formatter-32 := formatter_32_tb
UNIT_FILES_formatter-32 := tests/units/formatter_tb.sv
UNIT_TOP_credit-loop := credit_loop_tb
UNIT_FILES_credit-loop := tests/units/credit_loop_tb.sv
UNIT_TOP_credit-loop-32 := credit_loop_32_tb
UNIT_FILES_credit-loop-32 := tests/units/credit_loop_tb.sv
UNIT_TOP_config-crossing := config_crossing_tb
UNIT_FILES_config-crossing := tests/units/config_crossing_tb.sv

# The first run is in four states from unknown flops, the second in two states from a random
# start, as the block powers up.
UNIT_TOP_pingpong := pingpong_tb
UNIT_FILES_pingpong := model/rbp_reference_model.sv tests/pingpong/pingpong_tb.sv
UNIT_START_pingpong :=
UNIT_SEED_pingpong := 1
UNIT_TOP_pingpong-2 := pingpong_tb
UNIT_FILES_pingpong-2 := $(UNIT_FILES_pingpong)
UNIT_START_pingpong-2 := forestay_rbp
UNIT_SEED_pingpong-2 := 2

# KIT CELLS AND FILE LISTS
# The RTL instantiates a few kit cells by name. Their models are written from the kit's
# typical Liberty, unpacked for the run and deleted after it.
UNIT_KIT_CELLS = $(sort $(shell grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' $(UNIT_RTL)))
UNIT_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_TT_*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_*.lib*)

$(UNITS_DIR)/cells.v: $(UNIT_RTL) $(DESIGN_JSON)
	@mkdir -p $(UNITS_DIR)
	@test -n "$(UNIT_LIBERTY)" || { echo "units: no typical Liberty under $(PLATFORM_DIR)/lib/NLDM" >&2; exit 1; }
	@zcat -f $(UNIT_LIBERTY) > $(UNITS_DIR)/typical.lib
	@$(PYTHON) checks/cell_models.py --cells $(UNIT_KIT_CELLS) --liberty $(UNITS_DIR)/typical.lib -o $@.part \
		|| { rm -f $(UNITS_DIR)/typical.lib $@.part; exit 1; }
	@rm -f $(UNITS_DIR)/typical.lib
	@mv $@.part $@

$(UNITS_DIR)/models.f: $(UNITS_DIR)/cells.v
	@printf "%s\n" $(abspath $(UNIT_MACRO_MODELS) $(UNITS_DIR)/cells.v) > $@

$(UNITS_DIR)/rtl.f: $(DESIGN_JSON)
	@mkdir -p $(UNITS_DIR)
	@printf "%s\n" $(abspath $(UNIT_RTL)) > $@

# unit_files FOLDER, RTL LIST, TEST
define unit_files
	@mkdir -p $(1)
	@for file in $(UNIT_FILES_$(3)); do \
		test -f $$file || { echo "$(3): missing $$file" >&2; exit 1; }; \
	done
	@cat $(2) $(UNITS_DIR)/models.f > $(1)/files.f
	@printf "%s\n" $(abspath $(UNIT_FILES_$(3))) >> $(1)/files.f
endef

unit_command = $(call SIMULATE_BENCH,$(UNIT_TOP_$(1)),$(2)/files.f,$(UNIT_START_$(1)),$(UNIT_SEED_$(1))) \
	+seed=$(or $(UNIT_SEED_$(1)),1)

$(addprefix unit-,$(UNIT_TESTS)): unit-%: $(UNITS_DIR)/rtl.f $(UNITS_DIR)/models.f
	$(call unit_files,$(UNITS_DIR)/$*,$(UNITS_DIR)/rtl.f,$*)
	@$(UNIT_RUN) $(UNITS_DIR)/$*/$*.log $(UNITS_SECONDS) $(call unit_command,$*,$(UNITS_DIR)/$*)

pingpong-bench: unit-pingpong unit-pingpong-2

# Every test runs even after a failure, and a bench in tests/units that no test names fails too.
unit-tests:
	@passed=0; failed=0; failures=""; \
	for file in $(wildcard tests/units/*_tb.sv); do \
		case " $(foreach test,$(UNIT_TESTS),$(UNIT_FILES_$(test))) " in \
			*" $$file "*) ;; \
			*) echo "$$file: no unit test runs it"; failed=$$((failed + 1)); failures="$$failures $$file";; \
		esac; \
	done; \
	for test in $(UNIT_TESTS); do \
		if $(MAKE) --no-print-directory unit-$$test; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$test"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "unit-tests failed:$$failures"; fi; \
	echo "unit-tests: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# BAD CASES
# Each case runs one test on a copy of the RTL with a fault, and must end in the failure named.
UNIT_BAD_CASES := degree-forward planner-no-tile formatter-ready-ignored formatter-credit-late \
	formatter-credit-slow formatter-credit-twice sorter-credit-stuck degree-stale-words \
	crossing-request-kept crossing-delivered-in-reset

UNIT_BAD_TEST_degree-forward := degree-counters
UNIT_BAD_SEEN_degree-forward := ^mismatch tile
UNIT_BAD_TEST_planner-no-tile := planner
UNIT_BAD_SEEN_planner-no-tile := ^mismatch T=
UNIT_BAD_TEST_formatter-ready-ignored := formatter
UNIT_BAD_SEEN_formatter-ready-ignored := ^BENCH FAIL (stability|order):
UNIT_BAD_TEST_formatter-credit-late := formatter
UNIT_BAD_SEEN_formatter-credit-late := ^BENCH FAIL credit: credit [0-9]+ returned after
UNIT_BAD_TEST_formatter-credit-slow := credit-loop
UNIT_BAD_SEEN_formatter-credit-slow := ^BENCH FAIL rate:
UNIT_BAD_TEST_formatter-credit-twice := credit-loop
UNIT_BAD_SEEN_formatter-credit-twice := ^BENCH FAIL credit: .*went above
UNIT_BAD_TEST_sorter-credit-stuck := credit-loop
UNIT_BAD_SEEN_sorter-credit-stuck := ^BENCH FAIL credit: .*went negative
UNIT_BAD_TEST_degree-stale-words := pingpong
UNIT_BAD_SEEN_degree-stale-words := ^BENCH FAIL model: tile [0-9]+ beat
UNIT_BAD_TEST_crossing-request-kept := config-crossing
UNIT_BAD_SEEN_crossing-request-kept := ^BENCH FAIL stale:
UNIT_BAD_TEST_crossing-delivered-in-reset := config-crossing
UNIT_BAD_SEEN_crossing-delivered-in-reset := ^BENCH FAIL pending:

$(addprefix unit-bad-,$(UNIT_BAD_CASES)): unit-bad-%: $(UNITS_DIR)/models.f
	@$(PYTHON) tests/units/make_bad.py $* $(UNITS_DIR)/bad/$* --design $(DESIGN_JSON) > /dev/null
	$(call unit_files,$(UNITS_DIR)/bad/$*,$(UNITS_DIR)/bad/$*/rtl.f,$(UNIT_BAD_TEST_$*))
	@$(UNIT_EXPECT_FAIL) $(UNITS_DIR)/bad/$*/$*.log $(UNITS_SECONDS) "$(UNIT_BAD_SEEN_$*)" \
		$(call unit_command,$(UNIT_BAD_TEST_$*),$(UNITS_DIR)/bad/$*)

pingpong-bench-bad: unit-bad-degree-stale-words

unit-tests-bad:
	@passed=0; failed=0; failures=""; \
	for case in $(UNIT_BAD_CASES); do \
		if $(MAKE) --no-print-directory unit-bad-$$case; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$case"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "unit-tests-bad: not seen to fail:$$failures"; fi; \
	echo "unit-tests-bad: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
