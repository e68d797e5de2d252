# Four-state simulation of a netlist after reset: poppy with the kit's cell, pad and SRAM models

FOUR_STATE_NETLIST ?= $(NETLIST)
FOUR_STATE_DIR      = $(DFT_DIR)/four-state-$(notdir $(basename $(1)))
FOUR_STATE_THREADS ?= 2

# The kit's models are read where they lie. -nospecify turns their timing checks
# off, so the notifiers stay quiet and every cell has zero delay.
four_state_files = scripts/scan/four_state_tb.sv scripts/scan/bond_pad.v $(1) \
  -v $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(DFT_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  -v $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  -v $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v

# $(call run_four_state,NETLIST): exit status and log of one run
run_four_state = { mkdir -p $(call FOUR_STATE_DIR,$(1)) && \
  poppy sim $(call four_state_files,$(1)) --top four_state_tb -nospecify -DFUNCTIONAL \
  --threads $(FOUR_STATE_THREADS) --build-threads $(FOUR_STATE_THREADS) --seed 1 \
  > $(call FOUR_STATE_DIR,$(1))/run.log 2>&1; }

.PHONY: four-state four-state-selftest

four-state:
	$(call run_four_state,$(FOUR_STATE_NETLIST)); status=$$?; \
	  tail -4 $(call FOUR_STATE_DIR,$(FOUR_STATE_NETLIST))/run.log; exit $$status
	grep -q "^FOUR STATE PASS" $(call FOUR_STATE_DIR,$(FOUR_STATE_NETLIST))/run.log

# The bad netlist loses the reset of the first rb_clk divider bit, so rb_clk and the
# readback port stay unknown after reset.
FOUR_STATE_BAD  = $(DFT_DIR)/four-state-bad.v

four-state-selftest:
	$(call run_four_state,$(FOUR_STATE_NETLIST))
	grep -q "^FOUR STATE PASS" $(call FOUR_STATE_DIR,$(FOUR_STATE_NETLIST))/run.log
	python3 scripts/scan/break_netlist.py $(FOUR_STATE_NETLIST) $(FOUR_STATE_BAD) \
	  --match 'u_clk_rst\.rb_count_q\[0\]' --pin RESET_B --value 1
	! $(call run_four_state,$(FOUR_STATE_BAD))
	grep -q "FOUR STATE FAIL: unknown" $(call FOUR_STATE_DIR,$(FOUR_STATE_BAD))/run.log
	@echo "four-state self-test: the netlist without the divider reset fails"
