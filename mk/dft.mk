# Scan shift simulation of a stitched netlist, and the self-test of both netlist checks

DFT_DIR     ?= $(BUILD)/dft
DFT_THREADS ?= 2
DFT_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DFT_MODELS  := $(DFT_DIR)/models

# Without NETLIST on the command line the scan shift takes the routed netlist, since
# the synthesized one has no chains.
SCAN_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(BUILD)/pnr/6_final.v)

.PHONY: scan-shift scan-shift-selftest dft-selftest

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
scan-shift: $(DFT_MODELS)/cells.v $(DFT_MODELS)/srams.v
	DFT_THREADS=$(DFT_THREADS) scripts/scan/scan_shift.sh $(SCAN_NETLIST) \
	  $(DFT_DIR)/scan-$(notdir $(basename $(SCAN_NETLIST))) $(DFT_MODELS)

# Bad case 1 opens chain 3 at its middle flop, which the trace must report. Bad case 2
# holds the middle flop of chain 5 in reset, which only the simulation can see.
scan-shift-selftest: $(DFT_MODELS)/cells.v $(DFT_MODELS)/srams.v
	DFT_THREADS=$(DFT_THREADS) scripts/scan/scan_shift.sh $(SCAN_NETLIST) $(DFT_DIR)/selftest-good $(DFT_MODELS)
	python3 scripts/scan/break_netlist.py $(SCAN_NETLIST) $(DFT_DIR)/selftest-open.v \
	  --chain-list $(DFT_DIR)/selftest-good/chains.txt --chain 3 --pin SCD --value 0
	! scripts/scan/scan_shift.sh $(DFT_DIR)/selftest-open.v $(DFT_DIR)/selftest-open $(DFT_MODELS)
	grep -q "^TRACE FAIL" $(DFT_DIR)/selftest-open/trace.log
	python3 scripts/scan/break_netlist.py $(SCAN_NETLIST) $(DFT_DIR)/selftest-reset.v \
	  --chain-list $(DFT_DIR)/selftest-good/chains.txt --chain 5 --pin RESET_B --value 0
	! DFT_THREADS=$(DFT_THREADS) scripts/scan/scan_shift.sh $(DFT_DIR)/selftest-reset.v \
	  $(DFT_DIR)/selftest-reset $(DFT_MODELS)
	grep -q "^TRACE PASS" $(DFT_DIR)/selftest-reset/trace.log
	grep -q "^SCAN SHIFT FAIL" $(DFT_DIR)/selftest-reset/shift_1.log
	@echo "scan shift self-test: both bad netlists fail"

dft-selftest: scan-shift-selftest four-state-selftest
