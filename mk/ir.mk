# Static IR drop of VDD and VSS in func, mbist and shift, and electromigration on each mode's currents

IR_PNR    ?= $(BUILD)/pnr
IR_DIR    ?= $(BUILD)/ir-modes
IR_CORES  ?= 3
IR_CONFIG ?= signoff/$(CHIP).toml

# The sign-off command runs the bench of the tree it starts in on the layout's netlist.
# For an older layout, IR_COMMIT names the commit that built it, and that commit's
# sources are exported beside the results, so bench and netlist agree.
IR_COMMIT ?=
IR_TREE   := $(if $(IR_COMMIT),$(IR_DIR)/tree-$(IR_COMMIT),.)

# A whole sign-off run of the same layout (IR_SIGNOFF_RUN=build/signoff/sovite_txbf) already
# holds func, so its folder is read instead of a run of its own.
IR_SIGNOFF_RUN ?=
IR_FUNC := $(if $(IR_SIGNOFF_RUN),$(IR_SIGNOFF_RUN),$(IR_DIR)/func)

IR_LAYOUT  = $(abspath $(IR_PNR))
IR_OUT     = $(abspath $(IR_DIR))
IR_SIGNOFF = cd $(IR_TREE) && signoff run
IR_JUDGE   = python3 scripts/ir_modes.py

.PHONY: ir-modes ir-report ir-tree ir-func ir-mbist ir-window ir-shift ir-em ir-modes-selftest

# Every mode runs, so that one failure does not hide another, and the judge has the last word.
ir-modes:
	@status=0; \
	for step in ir-func ir-mbist ir-shift; do $(MAKE) --no-print-directory $$step || status=1; done; \
	$(IR_JUDGE) report --limits signoff/$(CHIP).limits.toml --func $(IR_FUNC) --mbist $(IR_DIR)/mbist --shift $(IR_DIR)/shift || status=1; \
	exit $$status

ir-report:
	$(IR_JUDGE) report --limits signoff/$(CHIP).limits.toml --func $(IR_FUNC) --mbist $(IR_DIR)/mbist --shift $(IR_DIR)/shift

ir-tree:
	$(if $(IR_COMMIT),rm -rf $(IR_TREE) && mkdir -p $(IR_TREE) && git archive $(IR_COMMIT) | tar -x -C $(IR_TREE),@true)

# func: the configuration as it stands, whose power comes from the workload run
ifdef IR_SIGNOFF_RUN
ir-func:
	test -f $(IR_SIGNOFF_RUN)/report.json
else
ir-func: ir-tree
	mkdir -p $(IR_DIR)
	$(IR_SIGNOFF) $(IR_CONFIG) --only ir -D layout=$(IR_LAYOUT) --out $(IR_OUT)/func -j $(IR_CORES) \
	  > $(IR_OUT)/func.log 2>&1; status=$$?; tail -4 $(IR_OUT)/func.log; exit $$status
endif

# mbist: the bench's mbist run, over its first whole MBIST run, timed on mbist's SDC
IR_BENCH_SOURCES = $(shell cd $(IR_TREE) && python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
  import os; cells = [name for name in ["tb/models/kit_cells.sv", "tests/bench/tie_cells.sv"] if os.path.exists(name)]; \
  print(" ".join(design["files"] + cells + design["bench"]["files"]))')

ir-window: ir-tree
	rm -rf $(IR_DIR)/window
	mkdir -p $(IR_DIR)/window
	cd $(IR_TREE) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module ir_mbist_window $(addprefix -D,$(RTL_DEFINES)) -Itb -Mdir $(IR_OUT)/window/obj -o window -j $(IR_CORES) \
	  $(IR_BENCH_SOURCES) $(CURDIR)/scripts/ir_modes.sv > $(IR_OUT)/window/build.log 2>&1
	cd $(IR_TREE) && $(IR_OUT)/window/obj/window +verilator+seed+1 +test=mbist +period_ns=$(TXBF_CORE_PERIOD_NS) \
	  > $(IR_OUT)/window/run.log 2>&1
	$(IR_JUDGE) mbist-config $(IR_DIR)/window/run.log $(IR_DIR)/mbist.toml --config $(IR_CONFIG) \
	  --period $(TXBF_CORE_PERIOD_NS)

ir-mbist: ir-window
	$(IR_SIGNOFF) $(IR_OUT)/mbist.toml --only ir -D layout=$(IR_LAYOUT) --out $(IR_OUT)/mbist -j $(IR_CORES) \
	  > $(IR_OUT)/mbist.log 2>&1; status=$$?; tail -4 $(IR_OUT)/mbist.log; exit $$status

# shift: 25 MHz, scan_en high, every register output toggling on half the edges
# The sign-off power check can't take this mode: its workload is a bench run at the
# functional period with scan_en held low, and the bench has no scan shift.
ir-shift: ir-tree
	rm -rf $(IR_DIR)/shift
	mkdir -p $(IR_DIR)/shift
	for net in VDD VSS; do \
	  IR_DEF=$(IR_PNR)/6_final.def IR_SPEF=$(IR_PNR)/6_final.spef IR_NET=$$net IR_OUT=$(IR_DIR)/shift/$$net \
	  IR_SDC=$(IR_TREE)/constraints/sovite_txbf_shift.sdc \
	  IR_SOURCES="$$($(IR_JUDGE) sources $(IR_TREE)/$(IR_CONFIG) $$net)" \
	  openroad -no_splash -no_init -threads 1 -exit scripts/ir_modes.tcl > $(IR_DIR)/shift/$$net.log 2>&1 & \
	done; wait
	grep -h -A9 "IR report" $(IR_DIR)/shift/VDD.log $(IR_DIR)/shift/VSS.log

# electromigration on each mode's currents, against the technology LEF's limits
ir-em:
	@status=0; \
	for mode in func mbist shift; do \
	  folder=$(IR_DIR)/$$mode; test $$mode = func && folder=$(IR_FUNC); \
	  currents=$$(ls $$folder/ir/*.current.csv $$folder/*.current.csv 2> /dev/null); \
	  $(OPENROAD_PYTHON) scripts/check_em.py $(addprefix --lef ,$(GDS_LEFS)) --def $(IR_PNR)/6_final.def \
	    $$currents > $(IR_DIR)/em-$$mode.log 2>&1 || status=1; \
	  echo "== $$mode"; grep -E "^em:|^PASS|^FAIL" $(IR_DIR)/em-$$mode.log | head -20; \
	done; exit $$status

# Bad cases: mbist without its VSS item, shift with a VSS report that lacks its drop, and func
# whose ir check did not run. Each must fail the judge, and the good set must pass.
IR_CASES := tests/cases/ir_modes

ir-modes-selftest:
	mkdir -p $(IR_DIR)
	$(IR_JUDGE) report --func $(IR_CASES)/good/func --mbist $(IR_CASES)/good/mbist --shift $(IR_CASES)/good/shift
	$(IR_JUDGE) report --func $(IR_CASES)/good/func --mbist $(IR_CASES)/mbist_no_vss --shift $(IR_CASES)/good/shift \
	  > $(IR_DIR)/selftest.log; status=$$?; cat $(IR_DIR)/selftest.log; test $$status -eq 1
	grep -q "FAIL ir_modes: mbist: no result for VSS" $(IR_DIR)/selftest.log
	$(IR_JUDGE) report --func $(IR_CASES)/good/func --mbist $(IR_CASES)/good/mbist --shift $(IR_CASES)/shift_unread \
	  > $(IR_DIR)/selftest.log; status=$$?; cat $(IR_DIR)/selftest.log; test $$status -eq 1
	grep -q "FAIL ir_modes: shift: no IR report for VSS" $(IR_DIR)/selftest.log
	$(IR_JUDGE) report --func $(IR_CASES)/func_not_run --mbist $(IR_CASES)/good/mbist --shift $(IR_CASES)/good/shift \
	  > $(IR_DIR)/selftest.log; status=$$?; cat $(IR_DIR)/selftest.log; test $$status -eq 1
	grep -q "FAIL ir_modes: func: the ir check did not run" $(IR_DIR)/selftest.log
	$(IR_JUDGE) mbist-config $(IR_CASES)/mbist_window/run.log $(IR_DIR)/selftest_mbist.toml \
	  --config signoff/sovite_txbf16_140.toml --period 7.14
	$(IR_JUDGE) mbist-config $(IR_CASES)/mbist_window/run.log $(IR_DIR)/selftest_mbist.toml \
	  --config signoff/sovite_txbf16.toml --period 8.51 > $(IR_DIR)/selftest.log; status=$$?; \
	  cat $(IR_DIR)/selftest.log; test $$status -eq 1
	grep -q "FAIL ir_modes: MBIST run 1 lasts 73249 ns (8607 cycles of 8.51 ns)" $(IR_DIR)/selftest.log
	@echo "ir_modes self-test: the good set passes, all three bad sets fail, and a 140 MHz MBIST window passes at 7.14 ns and fails at 8.51 ns"
