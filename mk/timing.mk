# Port group slacks with and without the bond pad, and the worst paths of a sign-off run

# inputs
# The closing run by default. For an earlier run, point these at its folders, e.g.
# make port-slack TIMING_RUN=s3 TIMING_PNR=/var/cache/sovite_s3/pnr \
#   TIMING_SIGNOFF=/var/cache/sovite_s3/signoff/sovite_txbf
TIMING_RUN       ?= closing
TIMING_PNR       ?= $(BUILD)/pnr
TIMING_SIGNOFF   ?= $(BUILD)/signoff/$(CHIP)
TIMING_NETLIST   ?= $(TIMING_PNR)/6_final.v
TIMING_SPEF_slow ?= $(TIMING_SIGNOFF)/parasitics/slow_1p08V_125C.spef
TIMING_SPEF_fast ?= $(TIMING_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
TIMING_SPEF_typ  ?= $(TIMING_SIGNOFF)/parasitics/typ_1p20V_25C.spef
TIMING_DIR       ?= $(BUILD)/timing/$(TIMING_RUN)
TIMING_JOBS      ?= 2
TIMING_TOLERANCE ?= 0.005

# Kit bond pad (Metal2 to TopMetal2 over substrate) and the pad net of the 30 mA
# output pad cell, both extracted by Magic with the kit's rules (make pad-cap).
# Both are nominal and scaled by the SPEF's own capacitance unit at each corner.
PAD_CAP_PF       ?= 0.143
PAD_CELL_CAP_PF  ?= 0.203

TIMING_MODES   := func shift mbist
TIMING_CORNERS := slow typ fast
TIMING_LOADS   := board pad padcell
TIMING_SESSIONS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS), \
                     $(foreach load,$(TIMING_LOADS),$(TIMING_DIR)/port_slack_$(mode)_$(corner)_$(load).csv)))

.PHONY: port-slack port-slack-sessions worst-paths pad-cap port-slack-selftest

# one session a mode, corner and load case
# A session loads one corner alone, since with several corners the latencies of
# the generated clocks mix them.
word_of = $(word $(1),$(subst _, ,$(2)))

$(TIMING_DIR)/port_slack_%.csv: FORCE
	@mkdir -p $(@D)
	@TIMING_MODE=$(call word_of,1,$*) TIMING_CORNER=$(call word_of,2,$*) TIMING_LOAD=$(call word_of,3,$*) \
	  TIMING_NETLIST=$(TIMING_NETLIST) TIMING_SPEF=$(TIMING_SPEF_$(call word_of,2,$*)) \
	  PAD_CAP_PF=$(PAD_CAP_PF) PAD_CELL_CAP_PF=$(PAD_CELL_CAP_PF) TIMING_OUT=$(@D) \
	  openroad -no_splash -no_init -threads 1 -exit scripts/port_slack.tcl > $(@D)/port_slack_$*.log 2>&1 \
	  || { rm -f $@; grep -h "FAIL\|Error" $(@D)/port_slack_$*.log; exit 1; }
	@tail -1 $(@D)/port_slack_$*.log

port-slack-sessions: $(TIMING_SESSIONS)

port-slack:
	$(MAKE) --no-print-directory -j$(TIMING_JOBS) port-slack-sessions
	python3 scripts/port_slack_table.py --dir $(TIMING_DIR) --run $(TIMING_RUN) --loads "$(TIMING_LOADS)" \
	  --corners "$(TIMING_CORNERS)" \
	  --signoff $(TIMING_SIGNOFF) --tolerance $(TIMING_TOLERANCE)

worst-paths:
	python3 scripts/worst_paths.py --signoff $(TIMING_SIGNOFF) --run $(TIMING_RUN) --out $(TIMING_DIR)

pad-cap:
	python3 scripts/pad_cap.py --out $(BUILD)/timing/pad_cap

# each script must fail on its bad input
# A trigger cut off by a false path leaves the trig group without an endpoint, a
# truncated report cannot be read, and a missing session leaves the table incomplete.
TIMING_SELFTEST := $(BUILD)/timing/selftest

port-slack-selftest:
	rm -rf $(TIMING_SELFTEST); mkdir -p $(TIMING_SELFTEST)/paths/timing $(TIMING_SELFTEST)/table
	TIMING_MODE=func TIMING_CORNER=slow TIMING_LOAD=board TIMING_SDC=tests/cases/port_slack/func_trig_cut.sdc \
	  TIMING_NETLIST=$(TIMING_NETLIST) TIMING_SPEF=$(TIMING_SPEF_slow) PAD_CAP_PF=$(PAD_CAP_PF) \
	  PAD_CELL_CAP_PF=$(PAD_CELL_CAP_PF) TIMING_OUT=$(TIMING_SELFTEST) \
	  openroad -no_splash -no_init -threads 1 -exit scripts/port_slack.tcl > $(TIMING_SELFTEST)/trig_cut.log 2>&1; \
	  test $$? -eq 1
	grep "FAIL func_slow_board group trig reads no setup endpoint" $(TIMING_SELFTEST)/trig_cut.log
	TIMING_MODE=func TIMING_CORNER=slow TIMING_LOAD=board TIMING_NETLIST=$(TIMING_NETLIST) \
	  TIMING_SPEF=$(TIMING_SELFTEST)/none.spef PAD_CAP_PF=$(PAD_CAP_PF) PAD_CELL_CAP_PF=$(PAD_CELL_CAP_PF) \
	  TIMING_OUT=$(TIMING_SELFTEST) openroad -no_splash -no_init -threads 1 -exit scripts/port_slack.tcl \
	  > $(TIMING_SELFTEST)/no_spef.log 2>&1; test $$? -eq 1
	grep "FAIL func_slow_board spef .* cannot be read" $(TIMING_SELFTEST)/no_spef.log
	# every second net of the SPEF left out
	awk '/^\*D_NET/ { block++; skip = block % 2 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(TIMING_SPEF_slow) > $(TIMING_SELFTEST)/half.spef
	TIMING_MODE=func TIMING_CORNER=slow TIMING_LOAD=board TIMING_NETLIST=$(TIMING_NETLIST) \
	  TIMING_SPEF=$(TIMING_SELFTEST)/half.spef PAD_CAP_PF=$(PAD_CAP_PF) PAD_CELL_CAP_PF=$(PAD_CELL_CAP_PF) \
	  TIMING_OUT=$(TIMING_SELFTEST) openroad -no_splash -no_init -threads 1 -exit scripts/port_slack.tcl \
	  > $(TIMING_SELFTEST)/half_spef.log 2>&1; test $$? -eq 1
	grep "FAIL func_slow_board [0-9]* drivers without parasitics, more than the 37 ports" $(TIMING_SELFTEST)/half_spef.log
	rm -f $(TIMING_SELFTEST)/half.spef
	cp -r tests/cases/port_slack/signoff/. $(TIMING_SELFTEST)/paths/
	python3 scripts/worst_paths.py --signoff $(TIMING_SELFTEST)/paths --run selftest \
	  --out $(TIMING_SELFTEST)/paths > $(TIMING_SELFTEST)/paths.log 2>&1; test $$? -eq 1
	grep "FAIL .*setup.rpt:.*cannot read" $(TIMING_SELFTEST)/paths.log
	cp tests/cases/port_slack/port_slack_func_slow_board.csv $(TIMING_SELFTEST)/table/
	python3 scripts/port_slack_table.py --dir $(TIMING_SELFTEST)/table --run selftest --modes func \
	  --corners slow --loads "board pad" > $(TIMING_SELFTEST)/table.log 2>&1; test $$? -eq 1
	grep "FAIL .*port_slack_func_slow_pad.csv is missing" $(TIMING_SELFTEST)/table.log
	@echo "port-slack-selftest: every bad input failed as it must"
