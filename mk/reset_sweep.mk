# Reset sweep: rst_n falls at every instant across the start of a WAVE packet's burst
#
# tests/bench/reset_sweep_tb.sv sends a packet to the element table and then one to
# bank 0, and lets rst_n fall at an offset from the core_clk edge that starts the
# bank packet's burst. Every memory must then hold the bank packet whole or not at
# all, and nothing else may be written. scripts/reset_sweep.py runs the sweep and
# judges it.
#
# Each sweep runs from before the check cycle, where the reset decides, through the
# burst's four words and the cycles in which write_clear acts:
#
#   reset-sweep-generic   the RTL at zero delay every 100 ps from 2.1 core periods
#                         before the edge to 8.5 after, then the RTL mapped to generic
#                         gates (scripts/generic_netlist.tcl) with four sets of unit
#                         delays, every 2 ps up to 0.3 periods after the edge and every
#                         20 ps from there to 8.5 periods
#   reset-sweep-final     the final netlist with its typical-corner delays from the
#                         sign-off parasitics, every 10 ps from two periods and 5 ns
#                         before the edge to 1 ns after and every 100 ps from there to
#                         8.5 periods and 5 ns, then every 1 ps within 30 ps of each
#                         change of outcome
#   reset-sweep-selftest  the check on bad inputs: pkt_rx reset straight from the
#                         asynchronous core reset (as release 1.6 had it) and
#                         write_clear raised one cycle into the reset must each give
#                         wrong writes, and a sweep that misses the decision must fail

SWEEP_DIR      := $(BUILD)/reset-sweep
SWEEP_PERIOD   := $(TXBF_CORE_PERIOD_NS)
SWEEP_PS        = $(shell python3 -c 'print(round(($(1)) * 1000))')
# unit delays, gate and register in ps: the first is the reference model, the other
# three move the window in which registers sample a changing input
SWEEP_MODELS   := 10_100 15_60 20_150 5_100
SWEEP_FINAL_SPEF ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
SWEEP_NETLIST  ?= $(PNR_DIR)/6_final.v
GENERIC_TCL    := scripts/generic_netlist.tcl
GENERIC_MODELS := tb/models/kit_cells.sv tests/bench/tie_cells.sv tests/bench/macro_stubs.v

sweep_ns = $(shell python3 -c 'print($(1) / 1000)')

.PHONY: reset-sweep-generic reset-sweep-rtl reset-sweep-final reset-sweep-selftest \
        $(addprefix reset-sweep-generic-,$(SWEEP_MODELS))

# generic-gate netlist of the RTL, rebuilt when a source changes
$(SWEEP_DIR)/generic/netlist.v: $(SIM_RTL) $(GENERIC_TCL) $(GENERIC_MODELS)
	mkdir -p $(@D)
	GENERIC_OUT=$@.tmp GENERIC_DEFINES="$(RTL_DEFINES)" GENERIC_SOURCES="$(SIM_RTL)" \
	  yosys -q -l $(@D)/netlist.log -c $(GENERIC_TCL) > /dev/null
	mv $@.tmp $@

reset-sweep-rtl:
	python3 scripts/reset_sweep.py --label rtl --out $(SWEEP_DIR)/rtl --period $(SWEEP_PERIOD) \
	  --sim "$(call sweep_sim_rtl,$(SWEEP_DIR)/rtl/cache)" \
	  --range=$(call SWEEP_PS,-2.1*$(SWEEP_PERIOD)):$(call SWEEP_PS,8.5*$(SWEEP_PERIOD)):100

$(addprefix reset-sweep-generic-,$(SWEEP_MODELS)): reset-sweep-generic-%: $(SWEEP_DIR)/generic/netlist.v
	python3 scripts/reset_sweep.py --label generic-$* --out $(SWEEP_DIR)/generic/$* --period $(SWEEP_PERIOD) \
	  --sim "$(call sweep_sim_generic,$<,$(call sweep_ns,$(firstword $(subst _, ,$*))),$(call sweep_ns,$(lastword $(subst _, ,$*))),$(SWEEP_DIR)/generic/$*/cache)" \
	  --range=$(call SWEEP_PS,-2.1*$(SWEEP_PERIOD)):$(call SWEEP_PS,0.3*$(SWEEP_PERIOD)):2 \
	  --range=$(call SWEEP_PS,0.3*$(SWEEP_PERIOD)):$(call SWEEP_PS,8.5*$(SWEEP_PERIOD)):20

reset-sweep-generic: $(SWEEP_DIR)/generic/netlist.v
	$(MAKE) --no-print-directory -j5 reset-sweep-rtl $(addprefix reset-sweep-generic-,$(SWEEP_MODELS)) \
	  > $(SWEEP_DIR)/generic/runs.log 2>&1; status=$$?; grep "^RESET SWEEP" $(SWEEP_DIR)/generic/runs.log; \
	  test $$status -eq 0 && test $$(grep -c "^RESET SWEEP PASS" $(SWEEP_DIR)/generic/runs.log) -eq 5

# final netlist, typical corner
reset-sweep-final:
	mkdir -p $(SWEEP_DIR)/final
	SDF_CORNER=typ SDF_NETLIST=$(SWEEP_NETLIST) SDF_SPEF=$(SWEEP_FINAL_SPEF) SDF_OUT=$(SWEEP_DIR)/final/typ.sdf \
	  openroad -no_splash -no_init -threads 4 -exit scripts/write_sdf.tcl > $(SWEEP_DIR)/final/sdf.log 2>&1 \
	  || { grep FAIL $(SWEEP_DIR)/final/sdf.log; exit 1; }
	python3 scripts/reset_sweep.py --label final-typ --out $(SWEEP_DIR)/final --period $(SWEEP_PERIOD) \
	  --sim "$(call sweep_sim_final,$(SWEEP_NETLIST),$(SWEEP_DIR)/final/typ.sdf,$(SWEEP_DIR)/final/cache)" \
	  --range=$(call SWEEP_PS,-2*$(SWEEP_PERIOD)-5):1000:10 --range=1000:$(call SWEEP_PS,8.5*$(SWEEP_PERIOD)+5):100 \
	  --fine-ps 1 --fine-reach-ps 30

# bad inputs
SWEEP_CASE := $(SWEEP_DIR)/selftest

reset-sweep-selftest: $(SWEEP_DIR)/generic/netlist.v
	rm -rf $(SWEEP_CASE); mkdir -p $(SWEEP_CASE)/src
	cp -r rtl $(SWEEP_CASE)/src/
	patch -s -d $(SWEEP_CASE)/src -p1 < tests/cases/reset_sweep/packet_reset_async.patch
	GENERIC_OUT=$(SWEEP_CASE)/async.v GENERIC_DEFINES="$(RTL_DEFINES)" \
	  GENERIC_SOURCES="$(addprefix $(SWEEP_CASE)/src/,$(SIM_RTL))" \
	  yosys -q -l $(SWEEP_CASE)/async.log -c $(GENERIC_TCL) > /dev/null
	# case 1: pkt_rx reset straight from the core reset writes bank words into the last packet's words
	python3 scripts/reset_sweep.py --label selftest-async --out $(SWEEP_CASE)/async --period $(SWEEP_PERIOD) \
	  --sim "$(call sweep_sim_generic,$(SWEEP_CASE)/async.v,0.010,0.100,$(SWEEP_CASE)/async/cache)" \
	  --range=-400:-100:2 > $(SWEEP_CASE)/async.txt; test $$? -eq 1
	grep "^RESET SWEEP FAIL selftest-async: [0-9]* of 151 trials wrong, the first at -[0-9]* ps: macro 0 word 3[6-9] " \
	  $(SWEEP_CASE)/async.txt
	# case 2: a sweep that ends before the decision
	python3 scripts/reset_sweep.py --label selftest-early --out $(SWEEP_CASE)/early --period $(SWEEP_PERIOD) \
	  --sim "$(call sweep_sim_generic,$<,0.010,0.100,$(SWEEP_CASE)/early/cache)" \
	  --range=$(call SWEEP_PS,-2.1*$(SWEEP_PERIOD)):$(call SWEEP_PS,-1.5*$(SWEEP_PERIOD)):500 \
	  > $(SWEEP_CASE)/early.txt; test $$? -eq 1
	grep "^RESET SWEEP FAIL selftest-early: all [0-9]* trials gave NONE, so the sweep misses the reset's decision" \
	  $(SWEEP_CASE)/early.txt
	# case 3: a simulator command that cannot run
	python3 scripts/reset_sweep.py --label selftest-broken --out $(SWEEP_CASE)/broken --period $(SWEEP_PERIOD) \
	  --sim "false" --range=0:10:10 > $(SWEEP_CASE)/broken.txt; test $$? -eq 1
	grep "^RESET SWEEP FAIL selftest-broken: coarse run exited 1" $(SWEEP_CASE)/broken.txt
	# case 4: write_clear raised one cycle into the reset cuts a burst that has started
	rm -rf $(SWEEP_CASE)/early_clear_src; mkdir -p $(SWEEP_CASE)/early_clear_src
	cp -r rtl $(SWEEP_CASE)/early_clear_src/
	patch -s -d $(SWEEP_CASE)/early_clear_src -p1 < tests/cases/reset_sweep/write_clear_early.patch
	python3 scripts/reset_sweep.py --label selftest-early-clear --out $(SWEEP_CASE)/early_clear --period $(SWEEP_PERIOD) \
	  --sim "$(call sweep_sim_rtl,$(SWEEP_CASE)/early_clear/cache,$(SWEEP_CASE)/early_clear_src/)" \
	  --range=0:$(call SWEEP_PS,8.5*$(SWEEP_PERIOD)):500 > $(SWEEP_CASE)/early_clear.txt; test $$? -eq 1
	grep "^RESET SWEEP FAIL selftest-early-clear: [0-9]* of [0-9]* trials wrong, the first at [0-9]* ps: bank words 4 to 7 written" \
	  $(SWEEP_CASE)/early_clear.txt
	@echo "reset sweep self-test: 4 bad cases failed as they should"
