# Continuous integration: make ci runs every step, prints PASS or FAIL for each
# and ends with the count of both.

CI_DIR          ?= $(BUILD)/ci
CI_CONFIG       := signoff/$(CHIP).toml
CI_GROUPS       ?= lock,design,bench,mutants,coverage
PLACED_DEF      ?= $(BUILD)/pnr/3_place.def
PLACE_REPORTS   ?= $(BUILD)/pnr/reports
PLACE_LOGS      ?= $(wildcard $(BUILD)/pnr/logs/*.log)
FLOORPLAN_CHECK ?= python3 scripts/check_floorplan.py --def $(PLACED_DEF) --spares $(SPARES_LIST) --chip $(CHIP)
# Forwarded clock ports are clocks, not data, so they have no output delay.
CLOCK_OUTPUTS   := elem_clk rb_clk
CI_CORES        ?= 8

CI_STEPS := signoff-function model-test flow-reports-selftest scan-spares-selftest spares-selftest selftests atpg-selftests \
            revision-bench synth revision-synth place spares-stage flow-reports equivalence early floorplan pinmap \
            revision-placed atpg-placed reset-sweep reset-sweep-selftest four-state-bench four-state-bench-selftest

# the steps that the 16-element chip and its 140 MHz grade repeat
CHIP_STEPS := signoff-function revision-bench synth revision-synth place flow-reports equivalence early floorplan pinmap \
              revision-placed

# once every chip's floorplan is built
LAST_STEPS := spares-list-check

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# $(call ci_step,CHIP,STEP,LOG)
define ci_step
	if $(MAKE) --no-print-directory CHIP=$(1) ci-$(2) > $(3) 2>&1; then \
	  echo "PASS $(1) $(2)"; passed=$$((passed + 1)); \
	else \
	  echo "FAIL $(1) $(2) ($(3))"; tail -25 $(3) | sed 's/^/    /'; failed=$$((failed + 1)); \
	fi
endef

ci:
	@mkdir -p build/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  $(call ci_step,sovite_txbf,$$step,build/ci/$$step.log); \
	done; \
	for chip in sovite_txbf16 sovite_txbf16_140; do \
	  for step in $(CHIP_STEPS); do \
	    $(call ci_step,$$chip,$$step,build/ci/$$chip-$$step.log); \
	  done; \
	done; \
	for step in $(LAST_STEPS); do \
	  $(call ci_step,sovite_txbf,$$step,build/ci/$$step.log); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# design description, testbench and locked files
ci-signoff-function:
	signoff run $(CI_CONFIG) -j $(CI_CORES) --only $(CI_GROUPS) --out $(CI_DIR)/signoff-function

ci-model-test:
	$(MAKE) model-test

# rst_n falling at every instant across the start of a WAVE burst, on the RTL and on
# generic gates with unit delays, and the sweep's bad cases
ci-reset-sweep:
	$(MAKE) reset-sweep-generic

ci-reset-sweep-selftest:
	$(MAKE) reset-sweep-selftest

# The bench's link run in the four-state simulator, where a register that neither a
# reset nor a synchronous clear reaches stays unknown and spreads to the outputs.
# Its bad case holds write_clear low, which the two-state runs of sign-off's mutant
# check let pass (release 1.7, mutant 101).
ci-four-state-bench:
	$(MAKE) sim-poppy-one SIM_ONE_ARGS=+test=link SIM_ONE_LOG=$(CI_DIR)/four-state-bench/run.log

ci-four-state-bench-selftest:
	rm -rf $(CI_DIR)/four-state-bench-bad; mkdir -p $(CI_DIR)/four-state-bench-bad/src
	cp -r rtl $(CI_DIR)/four-state-bench-bad/src/
	patch -s -d $(CI_DIR)/four-state-bench-bad/src -p1 < tests/cases/four_state_bench/write_clear_held_low.patch
	! $(MAKE) sim-poppy-one SIM_ONE_ARGS=+test=link SIM_ONE_PREFIX=$(CI_DIR)/four-state-bench-bad/src/ \
	  SIM_ONE_LOG=$(CI_DIR)/four-state-bench-bad/run.log
	grep -q "unknown output" $(CI_DIR)/four-state-bench-bad/run.log
	@echo "four-state bench self-test: write_clear held low leaves unknown outputs"

# The report check must catch each kind of problem in its bad case, and accept a
# spare flop's held clock only while the list holds that flop.
ci-flow-reports-selftest:
	mkdir -p $(CI_DIR)
	python3 scripts/check_flow_reports.py --setup tests/cases/flow_reports/clean/check_setup.rpt \
	  --placement tests/cases/flow_reports/clean/check_placement.rpt \
	  --grid tests/cases/flow_reports/clean/power_grid.rpt --clock-outputs $(CLOCK_OUTPUTS) -- tests/cases/flow_reports/clean/place.log
	python3 scripts/check_flow_reports.py --setup tests/cases/flow_reports/bad/check_setup.rpt \
	  --placement tests/cases/flow_reports/bad/check_placement.rpt \
	  --grid tests/cases/flow_reports/bad/power_grid.rpt --clock-outputs $(CLOCK_OUTPUTS) -- tests/cases/flow_reports/bad/place.log \
	  > $(CI_DIR)/flow-reports-bad.txt; test $$? -eq 1
	for kind in unconstrained "unmatched constraint" "illegal macro" "unconnected supply"; do \
	  grep -q "^$$kind:" $(CI_DIR)/flow-reports-bad.txt || exit 1; \
	done
	python3 scripts/check_flow_reports.py --setup tests/cases/flow_reports/bad/check_setup.rpt \
	  --placement tests/cases/flow_reports/bad/check_placement.rpt \
	  --grid tests/cases/flow_reports/bad/power_grid.rpt --clock-outputs $(CLOCK_OUTPUTS) \
	  --spares tests/cases/scan/spares.txt -- tests/cases/flow_reports/bad/place.log \
	  > $(CI_DIR)/flow-reports-bad-spares.txt; test $$? -eq 1
	grep -q "^unconstrained: .*unclocked register/latch pin" $(CI_DIR)/flow-reports-bad-spares.txt
	python3 scripts/check_flow_reports.py --setup tests/cases/flow_reports/spares/check_setup.rpt \
	  --placement tests/cases/flow_reports/clean/check_placement.rpt \
	  --grid tests/cases/flow_reports/clean/power_grid.rpt --clock-outputs $(CLOCK_OUTPUTS) \
	  --spares tests/cases/scan/spares.txt -- tests/cases/flow_reports/clean/place.log
	python3 scripts/check_flow_reports.py --setup tests/cases/flow_reports/spares/check_setup.rpt \
	  --placement tests/cases/flow_reports/clean/check_placement.rpt \
	  --grid tests/cases/flow_reports/clean/power_grid.rpt --clock-outputs $(CLOCK_OUTPUTS) \
	  --spares tests/cases/scan/missing_flop.txt -- tests/cases/flow_reports/clean/place.log \
	  > $(CI_DIR)/flow-reports-missing-flop.txt; test $$? -eq 1
	grep -q "^unconstrained: .*(spare_s01_sdff_1/CLK)$$" $(CI_DIR)/flow-reports-missing-flop.txt

# spare flop cases of the scan shift simulation
ci-scan-spares-selftest:
	$(MAKE) scan-spares-selftest DFT_DIR=$(CI_DIR)/dft

# the spare list's own checks and their bad cases
ci-spares-selftest:
	$(MAKE) spares-selftest SPARES_DIR=$(CI_DIR)/spares

# the layout stages' spare comparison on bad copies of the spare stage
ci-spares-stage:
	$(MAKE) spares-stage-selftest SPARES_DIR=$(CI_DIR)/spares

ci-spares-list-check:
	$(MAKE) spares-list-check SPARES_DIR=$(CI_DIR)/spares

# REVISION: the bench on the RTL, and each bit net held to its pair in the netlists
ci-revision-bench:
	$(MAKE) revision-bench REVISION_DIR=$(CI_DIR)/revision

ci-revision-synth:
	$(MAKE) revision-check NETLIST=$(BUILD)/synth/sovite_txbf.v

ci-revision-placed:
	$(MAKE) revision-check NETLIST=$(BUILD)/pnr/3_place.v REVISION_CHECK_DEF=$(PLACED_DEF)

# the own checks' bad cases, which need no layout
ci-selftests:
	$(MAKE) checks-selftest handoff-selftest ir-modes-selftest gds-selftest

ci-synth:
	$(MAKE) synth

ci-place:
	$(MAKE) place

ci-flow-reports:
	python3 scripts/check_flow_reports.py --setup $(PLACE_REPORTS)/3_place_check_setup.rpt \
	  --placement $(PLACE_REPORTS)/3_place_check_placement.rpt \
	  --grid $(PLACE_REPORTS)/3_place_power_grid.rpt --clock-outputs $(CLOCK_OUTPUTS) \
	  --spares $(SPARES_LIST) --chip $(CHIP) -- $(or $(PLACE_LOGS),$(BUILD)/pnr/logs/missing.log)

ci-equivalence:
	$(MAKE) equivalence

# constraints and limits on the placed layout
ci-early:
	signoff run $(CI_CONFIG) -j $(CI_CORES) --early $(PLACED_DEF) --out $(CI_DIR)/early

ci-floorplan:
	$(FLOORPLAN_CHECK)

# pin map against the pads of the placed layout
ci-pinmap:
	$(MAKE) check-pinmap PINMAP_DEF=$(PLACED_DEF)

# test generation bad cases that need no layout
ci-atpg-selftests:
	$(MAKE) atpg-front-selftest atpg-engine-selftest proof-check-selftest strobe-selftest report-check-selftest \
	  ATPG_DIR=$(CI_DIR)/atpg-selftest \
	  PROOF_DIR=$(CI_DIR)/atpg-selftest/proof

# The generator on the placed netlist, and its first patterns simulated at the pins:
# the chains as the generator reads them, its capture model and the netlist agree.
ci-atpg-placed:
	$(MAKE) atpg-generate ATPG_NETLIST=$(BUILD)/pnr/3_place.v ATPG_DIR=$(CI_DIR)/atpg
	$(MAKE) pattern-sim PATTERN_NETLIST=$(BUILD)/pnr/3_place.v PATTERN_STIL=$(CI_DIR)/atpg/scan.stil \
	  PATTERN_DIR=$(CI_DIR)/atpg/check PATTERN_RANGE=0-23 PATTERN_LANES=4
