# SRAM reads against one macro cycle, at the slow corner in func and mbist

# inputs
# The same layout as the clock tree table, for example the 16-element layout
# timed with the speed grade's constraints:
# make sram-read CHIP=sovite_txbf16_140 CLOCK_RUN=ds2_140 CLOCK_PNR=build/sovite_txbf16/pnr \
#   CLOCK_SIGNOFF=SIGNOFF_DIR_OF_THAT_RUN
SRAM_READ_NETLIST ?= $(CLOCK_NETLIST)
SRAM_READ_SPEF    ?= $(CLOCK_SPEF_slow)
SRAM_READ_DIR     ?= $(BUILD)/sram-read/$(CLOCK_RUN)
SRAM_READ_TIMEOUT ?= 600
SRAM_READ_DERATE  ?= 1.05
SRAM_READ_MACROS  ?= RM_IHPSG13_1P_512x32_c2_bm_bist=8 RM_IHPSG13_1P_256x48_c2_bm_bist=1

SRAM_READ_MODES := func mbist

.PHONY: sram-read sram-read-sessions sram-read-selftest

# one session a mode
sram_read_session = SRAM_READ_MODE=$(1) SRAM_READ_NETLIST=$(SRAM_READ_NETLIST) SRAM_READ_SPEF=$(or $(3),$(SRAM_READ_SPEF)) \
  SRAM_READ_OUT=$(2) timeout $(SRAM_READ_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit scripts/sram_read.tcl

sram_read_table = python3 scripts/sram_read_table.py --dir $(1) --chip $(CHIP) --modes "$(or $(2),$(SRAM_READ_MODES))" \
  --derate $(SRAM_READ_DERATE) --macros "$(SRAM_READ_MACROS)"

$(SRAM_READ_DIR)/sram_read_%.csv: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@$(call sram_read_session,$*,$(@D)) > $(@D)/sram_read_$*.log 2>&1 \
	  || { status=$$?; rm -f $@; grep -h "^FAIL" $(@D)/sram_read_$*.log \
	       || echo "FAIL sram_read $* stopped with status $$status, see $(@D)/sram_read_$*.log"; exit 1; }
	@test -s $@ || { echo "FAIL sram_read $* wrote no $@"; exit 1; }
	@tail -1 $(@D)/sram_read_$*.log

sram-read-sessions: $(foreach mode,$(SRAM_READ_MODES),$(SRAM_READ_DIR)/sram_read_$(mode).csv)

sram-read:
	$(MAKE) --no-print-directory -j2 sram-read-sessions
	$(call sram_read_table,$(SRAM_READ_DIR))

# each bad input must fail
# A core period of 6.38 ns, shorter than the 512x32 macro's access, a SPEF cut
# off in the middle, a session stopped by the time-out, and tables with a macro
# missing, a read path below zero slack, an access without the derate and a
# missing mode.
SRAM_READ_SELFTEST := $(BUILD)/sram-read/selftest
SRAM_READ_CASES    := tests/cases/sram_read
SRAM_READ_TABLE_CASES := good missing_macro negative_slack no_derate

sram-read-selftest:
	rm -rf $(SRAM_READ_SELFTEST); mkdir -p $(addprefix $(SRAM_READ_SELFTEST)/,short_period $(SRAM_READ_TABLE_CASES))
	TXBF_CORE_PERIOD_NS=6.38 $(call sram_read_session,func,$(SRAM_READ_SELFTEST)/short_period) \
	  > $(SRAM_READ_SELFTEST)/short_period/session.log 2>&1
	$(call sram_read_table,$(SRAM_READ_SELFTEST)/short_period,func) > $(SRAM_READ_SELFTEST)/short_period.log 2>&1; \
	  test $$? -eq 1
	grep "FAIL 8 macros read beyond one macro cycle" $(SRAM_READ_SELFTEST)/short_period.log
	head -c $$(( $$(stat -c %s $(SRAM_READ_SPEF)) / 2 )) $(SRAM_READ_SPEF) > $(SRAM_READ_SELFTEST)/truncated.spef
	$(call sram_read_session,func,$(SRAM_READ_SELFTEST),$(SRAM_READ_SELFTEST)/truncated.spef) \
	  > $(SRAM_READ_SELFTEST)/truncated.log 2>&1; test $$? -eq 1
	grep "^FAIL sram_read func cannot read .*truncated.spef" $(SRAM_READ_SELFTEST)/truncated.log
	rm -f $(SRAM_READ_SELFTEST)/truncated.spef
	$(MAKE) --no-print-directory $(SRAM_READ_SELFTEST)/timeout/sram_read_func.csv \
	  SRAM_READ_DIR=$(SRAM_READ_SELFTEST)/timeout SRAM_READ_TIMEOUT=5 > $(SRAM_READ_SELFTEST)/timeout.log 2>&1; \
	  test $$? -ne 0
	grep "^FAIL sram_read func stopped with status 124" $(SRAM_READ_SELFTEST)/timeout.log
	for case in $(SRAM_READ_TABLE_CASES); do cp $(SRAM_READ_CASES)/$$case/*.csv $(SRAM_READ_SELFTEST)/$$case/; done
	$(call sram_read_table,$(SRAM_READ_SELFTEST)/good) > $(SRAM_READ_SELFTEST)/good.log 2>&1
	$(call sram_read_table,$(SRAM_READ_SELFTEST)/missing_macro) > $(SRAM_READ_SELFTEST)/missing_macro.log 2>&1; \
	  test $$? -eq 1
	grep "FAIL mbist has 7 of the 8 macros RM_IHPSG13_1P_512x32_c2_bm_bist" $(SRAM_READ_SELFTEST)/missing_macro.log
	$(call sram_read_table,$(SRAM_READ_SELFTEST)/negative_slack) > $(SRAM_READ_SELFTEST)/negative_slack.log 2>&1; \
	  test $$? -eq 1
	grep "FAIL 1 read paths below zero slack" $(SRAM_READ_SELFTEST)/negative_slack.log
	$(call sram_read_table,$(SRAM_READ_SELFTEST)/no_derate) > $(SRAM_READ_SELFTEST)/no_derate.log 2>&1; \
	  test $$? -eq 1
	grep "FAIL .*access .* is not derated by 1.05" $(SRAM_READ_SELFTEST)/no_derate.log
	$(call sram_read_table,$(SRAM_READ_SELFTEST)/good,func mbist shift) > $(SRAM_READ_SELFTEST)/missing.log 2>&1; \
	  test $$? -eq 1
	grep "FAIL .*sram_read_shift.csv is missing" $(SRAM_READ_SELFTEST)/missing.log
	@echo "sram-read-selftest: every bad input failed as it must"
