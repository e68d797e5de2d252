# Production test: scan patterns, chain test and functional pattern on the final
# netlist, their fault report and the independent checks

ATPG_DIR       ?= $(BUILD)/atpg
ATPG_NETLIST   ?= $(BUILD)/pnr/6_final.v
ATPG_SEED      ?= 1
ATPG_THREADS   ?= 6
ATPG_TIME      ?= 1800
ATPG_BACKTRACKS       ?= 100
ATPG_RERUN_BACKTRACKS ?= 10000
ATPG_ENGINE    := $(ATPG_DIR)/bin/atpg
ATPG_SOURCES   := $(wildcard scripts/atpg/engine/*.cpp scripts/atpg/engine/*.h)
ATPG_CREDITS   := $(ATPG_DIR)/functional/credits.txt

.PHONY: atpg atpg-generate atpg-report atpg-selftest atpg-front-selftest atpg-engine-selftest \
        strobe-windows strobe-selftest report-check-selftest

# generator
# Compiled without -march=native, which gcc 12.2 miscompiles on some hosts.
$(ATPG_ENGINE): $(ATPG_SOURCES)
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $(filter %.cpp,$^)

$(ATPG_DIR)/model.txt: $(ATPG_NETLIST) $(SPARES_LIST) scripts/atpg/model.py scripts/scan/trace_chains.py \
                       scripts/spares/spares.py
	python3 scripts/atpg/model.py $< $(ATPG_DIR) --chip $(CHIP) --spares $(SPARES_LIST)

$(ATPG_DIR)/faults.txt: $(ATPG_DIR)/model.txt scripts/atpg/faults.py
	python3 scripts/atpg/faults.py $(ATPG_DIR)

$(ATPG_DIR)/patterns.txt $(ATPG_DIR)/classes.txt $(ATPG_DIR)/rerun.txt &: $(ATPG_DIR)/faults.txt $(ATPG_ENGINE)
	$(ATPG_ENGINE) $(ATPG_DIR) $(ATPG_DIR) --seed $(ATPG_SEED) --threads $(ATPG_THREADS) \
	  --time-limit $(ATPG_TIME) --backtracks $(ATPG_BACKTRACKS) --rerun-backtracks $(ATPG_RERUN_BACKTRACKS) \
	  | tee $(ATPG_DIR)/engine.log
	@grep -q "^ATPG PASS" $(ATPG_DIR)/engine.log

$(ATPG_DIR)/scan.stil: $(ATPG_DIR)/patterns.txt scripts/atpg/stil.py
	python3 scripts/atpg/stil.py $(ATPG_DIR) $< $@

atpg-generate: $(ATPG_DIR)/scan.stil

# fault report, with the functional pattern's credits, and its check against the spare list
atpg-report: $(ATPG_DIR)/scan.stil
	python3 scripts/atpg/report.py $(ATPG_DIR) $(ATPG_DIR)/classes.txt --patterns $(ATPG_DIR)/patterns.txt \
	  --credits $(ATPG_CREDITS) --rerun $(ATPG_DIR)/rerun.txt --out $(ATPG_DIR)/report | tee $(ATPG_DIR)/report.log
	@grep -q "^ATPG REPORT PASS" $(ATPG_DIR)/report.log
	python3 scripts/atpg/check/report_check.py $(ATPG_DIR)/report/faults_report.txt --spares $(SPARES_LIST) \
	  --chip $(CHIP)

# strobe windows of the functional pattern
# Each output's clock-to-output delay is timed from the core_clk pin on the final
# netlist with the extracted parasitics, the late edge at the slow corner with the
# bond pad on the tester load and the early edge at the fast corner without it. The
# tester period is the chip's own unless a chip states a longer one below.
STROBE_DIR       ?= $(ATPG_DIR)/strobe
# Sign-off's extraction where its run is given (the own checks), else the flow's
STROBE_SPEF_slow ?= $(if $(TIMING_SIGNOFF),$(TIMING_SIGNOFF)/parasitics/slow_1p08V_125C.spef,$(dir $(ATPG_NETLIST))6_final.slow.spef)
STROBE_SPEF_fast ?= $(if $(TIMING_SIGNOFF),$(TIMING_SIGNOFF)/parasitics/fast_1p32V_m40C.spef,$(dir $(ATPG_NETLIST))6_final.fast.spef)
STROBE_MARGIN_NS ?= 0.5
STROBE_TABLE     := $(STROBE_DIR)/strobes.txt

# The grade's slow-corner delays leave elem_clk and rb_data less than twice the
# margin at 7.14 ns, so its pattern runs at 7.5 ns on a tester.
ifeq ($(CHIP),sovite_txbf16_140)
  STROBE_PERIOD_NS ?= 7.5
endif

strobe_extra_slow = $$(PAD_CAP_PF)
strobe_extra_fast = 0

define strobe_delays
$(STROBE_DIR)/delays_$(1).csv: $(ATPG_NETLIST) $(STROBE_SPEF_$(1)) scripts/atpg/functional/strobe_windows.tcl
	@mkdir -p $$(@D)
	STROBE_CORNER=$(1) STROBE_NETLIST=$(ATPG_NETLIST) STROBE_SPEF=$(STROBE_SPEF_$(1)) \
	  STROBE_EXTRA_PF=$(strobe_extra_$(1)) STROBE_OUT=$$@.new \
	  openroad -no_splash -no_init -threads 1 -exit scripts/atpg/functional/strobe_windows.tcl \
	  > $$(@D)/delays_$(1).log 2>&1 || { grep -h "FAIL\|Error" $$(@D)/delays_$(1).log; exit 1; }
	mv $$@.new $$@
	@tail -n 1 $$(@D)/delays_$(1).log
endef
$(foreach corner,slow fast,$(eval $(call strobe_delays,$(corner))))

$(STROBE_TABLE): $(STROBE_DIR)/delays_slow.csv $(STROBE_DIR)/delays_fast.csv scripts/atpg/functional/strobe_windows.py
	python3 scripts/atpg/functional/strobe_windows.py --late $(STROBE_DIR)/delays_slow.csv \
	  --early $(STROBE_DIR)/delays_fast.csv --chip-period $(TXBF_CORE_PERIOD_NS) \
	  $(if $(STROBE_PERIOD_NS),--period $(STROBE_PERIOD_NS)) --margin $(STROBE_MARGIN_NS) --out $@

strobe-windows: $(STROBE_TABLE)
functional-pattern functional-smoke functional-selftest: $(STROBE_TABLE)

# A group with no window and a strobe outside its window must each fail.
strobe-selftest:
	@mkdir -p $(STROBE_DIR)/selftest
	python3 scripts/atpg/functional/strobe_windows.py --late tests/cases/atpg/functional/no_window_slow.csv \
	  --early tests/cases/atpg/functional/no_window_fast.csv --chip-period 8.51 --margin 0.5 \
	  --out $(STROBE_DIR)/selftest/no_window.txt > $(STROBE_DIR)/selftest/no_window.log 2>&1; test $$? -eq 1
	grep "^STROBE WINDOWS FAIL: no window .* for rb_data" $(STROBE_DIR)/selftest/no_window.log
	test ! -e $(STROBE_DIR)/selftest/no_window.txt
	python3 scripts/atpg/functional/strobe_windows.py --check tests/cases/atpg/functional/strobe_outside.txt \
	  > $(STROBE_DIR)/selftest/outside.log 2>&1; test $$? -eq 1
	grep "^STROBE TABLE FAIL: .*strobe of elem_clk .* is not 0.5 ns inside its window" $(STROBE_DIR)/selftest/outside.log
	@echo "strobe-selftest: a group without a window and a strobe outside its window both failed"

# self-tests of the generator's own bad cases
atpg-front-selftest:
	python3 scripts/atpg/model.py --selftest $(ATPG_DIR)/selftest/front

atpg-engine-selftest:
	tests/cases/atpg/engine/run.sh $(ATPG_DIR)/selftest/engine

# fault reports without the spare line, with a spare fault detected or without the
# rerun classes must each fail the report check
report-check-selftest:
	tests/cases/atpg/report/run.sh $(ATPG_DIR)/selftest/report

# The whole production test of one chip. Every step must pass, and the summary
# gathers each step's last line.
ATPG_STEPS := atpg-generate strobe-windows functional-pattern atpg-report pattern-sim pattern-sample proof-check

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
                  proof-check-selftest proof-check-selftest-chip strobe-selftest report-check-selftest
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
