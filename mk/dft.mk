# Scan shift simulation of a stitched netlist, and the self-test of both netlist checks

DFT_DIR     ?= $(BUILD)/dft
DFT_THREADS ?= 2
DFT_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DFT_MODELS  := $(DFT_DIR)/models

# Without NETLIST on the command line the scan shift takes the routed netlist, since
# the synthesized one has no chains.
SCAN_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(BUILD)/pnr/6_final.v)

.PHONY: scan-shift scan-shift-selftest scan-spares-selftest scan-stitch-selftest dft-selftest

# cell models from the kit's Liberty
# The clock gates have no function in Liberty, and the pad ring's corner, fillers and
# bond pads are not in it, so these come from scripts/scan. The SRAMs are empty
# shells, because no chain passes through them.
$(DFT_MODELS)/cells.v:
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(DFT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -ignore_miss_func $(DFT_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	  write_verilog -noattr $@"

$(DFT_MODELS)/srams.v:
	mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $(DFT_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	  $(DFT_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib; \
	  write_verilog -blackboxes -noattr $@"

# scan shift
# $(call scan_shift,LIST,CHIP): the chip's spare flops in the list must be off every
# chain and tied
scan_shift = SPARES_LIST=$(1) CHIP=$(2) DFT_THREADS=$(DFT_THREADS) scripts/scan/scan_shift.sh

scan-shift: $(DFT_MODELS)/cells.v $(DFT_MODELS)/srams.v
	$(call scan_shift,$(SPARES_LIST),$(CHIP)) $(SCAN_NETLIST) \
	  $(DFT_DIR)/scan-$(notdir $(basename $(SCAN_NETLIST))) $(DFT_MODELS)

# Bad case 1 opens chain 3 at its middle flop, which the trace must report. Bad case 2
# holds the middle flop of chain 5 in reset, which only the simulation can see. Bad
# case 3 is the spare list with the chip's spare_s00_sdff_1 renamed, so that the
# netlist's flop of that name is missing from the list.
scan-shift-selftest: $(DFT_MODELS)/cells.v $(DFT_MODELS)/srams.v
	$(call scan_shift,$(SPARES_LIST),$(CHIP)) $(SCAN_NETLIST) $(DFT_DIR)/selftest-good $(DFT_MODELS)
	python3 scripts/scan/break_netlist.py $(SCAN_NETLIST) $(DFT_DIR)/selftest-open.v \
	  --chain-list $(DFT_DIR)/selftest-good/chains.txt --chain 3 --pin SCD --value 0
	! $(call scan_shift,$(SPARES_LIST),$(CHIP)) $(DFT_DIR)/selftest-open.v $(DFT_DIR)/selftest-open $(DFT_MODELS)
	grep -q "^TRACE FAIL" $(DFT_DIR)/selftest-open/trace.log
	python3 scripts/scan/break_netlist.py $(SCAN_NETLIST) $(DFT_DIR)/selftest-reset.v \
	  --chain-list $(DFT_DIR)/selftest-good/chains.txt --chain 5 --pin RESET_B --value 0
	! $(call scan_shift,$(SPARES_LIST),$(CHIP)) $(DFT_DIR)/selftest-reset.v $(DFT_DIR)/selftest-reset $(DFT_MODELS)
	grep -q "^TRACE PASS" $(DFT_DIR)/selftest-reset/trace.log
	grep -q "^SCAN SHIFT FAIL" $(DFT_DIR)/selftest-reset/shift_1.log
	sed 's/ spare_s00_sdff_1 / spare_s00_sdff_9 /' $(SPARES_LIST) > $(DFT_DIR)/selftest-spares.txt
	! $(call scan_shift,$(DFT_DIR)/selftest-spares.txt,$(CHIP)) $(SCAN_NETLIST) $(DFT_DIR)/selftest-spares $(DFT_MODELS)
	grep -q "scan flops on no chain, first spare_s00_sdff_1$$" $(DFT_DIR)/selftest-spares/trace.log
	@echo "scan shift self-test: all three bad cases fail"

# spare flop cases of tests/cases/scan, which need no layout
SCAN_CASES := tests/cases/scan

scan-spares-selftest: $(DFT_MODELS)/cells.v $(DFT_MODELS)/srams.v
	$(call scan_shift,$(SCAN_CASES)/spares.txt,sovite_txbf) $(SCAN_CASES)/good.v $(DFT_DIR)/spares-good $(DFT_MODELS)
	! $(call scan_shift,$(SCAN_CASES)/missing_flop.txt,sovite_txbf) $(SCAN_CASES)/good.v $(DFT_DIR)/spares-missing $(DFT_MODELS)
	grep -q "scan flops on no chain, first spare_s01_sdff_1$$" $(DFT_DIR)/spares-missing/trace.log
	! $(call scan_shift,$(SCAN_CASES)/spares.txt,sovite_txbf) $(SCAN_CASES)/live_clock.v $(DFT_DIR)/spares-live-clock $(DFT_MODELS)
	grep -q "spare_s01_sdff_0/CLK is on clock, not on its tie net" $(DFT_DIR)/spares-live-clock/trace.log
	@echo "scan spares self-test: the list without a flop and the clocked spare both fail"

# The stitch must stop on a listed spare flop that the design lacks. It runs on a copy
# of the placed database with the spare list's spare_s00_sdff_1 renamed.
STITCH_CASE = $(DFT_DIR)/stitch-selftest

scan-stitch-selftest: $(BUILD)/pnr/3_1_place_gp.odb
	rm -rf $(STITCH_CASE)
	mkdir -p $(STITCH_CASE)
	cp $< $(STITCH_CASE)/
	sed 's/ spare_s00_sdff_1 / spare_s00_sdff_9 /' $(SPARES_LIST) > $(STITCH_CASE)/spares.txt
	! (export SPARES_LIST=$(STITCH_CASE)/spares.txt; $(call run_pnr_in,flow/scan_stitch.tcl,$(STITCH_CASE),3_2_scan_stitch))
	grep -q "spare flop spare_s00_sdff_9 is not in the design" $(STITCH_CASE)/logs/3_2_scan_stitch.log
	test ! -e $(STITCH_CASE)/3_2_scan_stitch.odb
	@echo "scan stitch self-test: a listed spare flop that the design lacks stops the stitch"

dft-selftest: scan-shift-selftest scan-spares-selftest four-state-selftest
