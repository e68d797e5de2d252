# Production test: scan patterns, chain test and functional pattern on the final
# netlist, their fault report and the independent checks

ATPG_DIR       ?= $(BUILD)/atpg
ATPG_NETLIST   ?= $(BUILD)/pnr/6_final.v
ATPG_SEED      ?= 1
ATPG_THREADS   ?= 6
ATPG_TIME      ?= 1800
ATPG_ENGINE    := $(ATPG_DIR)/bin/atpg
ATPG_SOURCES   := $(wildcard scripts/atpg/engine/*.cpp scripts/atpg/engine/*.h)
ATPG_CREDITS   := $(ATPG_DIR)/functional/credits.txt

.PHONY: atpg atpg-generate atpg-report atpg-selftest atpg-front-selftest atpg-engine-selftest

# generator
# Compiled without -march=native, which gcc 12.2 miscompiles on some hosts.
$(ATPG_ENGINE): $(ATPG_SOURCES)
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $(filter %.cpp,$^)

$(ATPG_DIR)/model.txt: $(ATPG_NETLIST) scripts/atpg/model.py scripts/scan/trace_chains.py
	python3 scripts/atpg/model.py $< $(ATPG_DIR) --chip $(CHIP)

$(ATPG_DIR)/faults.txt: $(ATPG_DIR)/model.txt scripts/atpg/faults.py
	python3 scripts/atpg/faults.py $(ATPG_DIR)

$(ATPG_DIR)/patterns.txt $(ATPG_DIR)/classes.txt &: $(ATPG_DIR)/faults.txt $(ATPG_ENGINE)
	$(ATPG_ENGINE) $(ATPG_DIR) $(ATPG_DIR) --seed $(ATPG_SEED) --threads $(ATPG_THREADS) \
	  --time-limit $(ATPG_TIME) | tee $(ATPG_DIR)/engine.log
	@grep -q "^ATPG PASS" $(ATPG_DIR)/engine.log

$(ATPG_DIR)/scan.stil: $(ATPG_DIR)/patterns.txt scripts/atpg/stil.py
	python3 scripts/atpg/stil.py $(ATPG_DIR) $< $@

atpg-generate: $(ATPG_DIR)/scan.stil

# fault report, with the functional pattern's credits
atpg-report: $(ATPG_DIR)/scan.stil
	python3 scripts/atpg/report.py $(ATPG_DIR) $(ATPG_DIR)/classes.txt --patterns $(ATPG_DIR)/patterns.txt \
	  --credits $(ATPG_CREDITS) --out $(ATPG_DIR)/report | tee $(ATPG_DIR)/report.log
	@grep -q "^ATPG REPORT PASS" $(ATPG_DIR)/report.log

# self-tests of the generator's own bad cases
atpg-front-selftest:
	python3 scripts/atpg/model.py --selftest $(ATPG_DIR)/selftest/front

atpg-engine-selftest:
	tests/cases/atpg/engine/run.sh $(ATPG_DIR)/selftest/engine

# The whole production test of one chip. Every step must pass, and the summary
# gathers each step's last line.
ATPG_STEPS := atpg-generate functional-pattern atpg-report pattern-sim pattern-sample proof-check

atpg:
	@mkdir -p $(ATPG_DIR)/logs; failed=0; \
	for step in $(ATPG_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(ATPG_DIR)/logs/$$step.log 2>&1; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s): $$(grep -v '^\s*$$' $(ATPG_DIR)/logs/$$step.log | tail -1)"; \
	  if [ $$verdict = FAIL ]; then break; fi; \
	done; \
	test $$failed -eq 0 && grep "COVERAGE" $(ATPG_DIR)/report.log; \
	test $$failed -eq 0

# bad cases of the generator and of each check
ATPG_SELFTESTS := atpg-front-selftest atpg-engine-selftest pattern-check-selftest functional-selftest \
                  proof-check-selftest proof-check-selftest-chip
# the hand-written scan cases are drawn on the 12-element chip's final netlist
ifeq ($(CHIP),sovite_txbf)
  ATPG_SELFTESTS += pattern-check-cases
endif

atpg-selftest:
	@mkdir -p $(ATPG_DIR)/logs; failed=0; \
	for step in $(ATPG_SELFTESTS); do \
	  if $(MAKE) --no-print-directory $$step > $(ATPG_DIR)/logs/$$step.log 2>&1; then echo "PASS $$step"; \
	  else echo "FAIL $$step ($(ATPG_DIR)/logs/$$step.log)"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0
