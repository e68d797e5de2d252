# REVISION bench on the RTL or on a netlist, and its mutants

REVISION_DIR     ?= $(BUILD)/revision
REVISION_THREADS ?= 4
REVISION_NETLIST ?=
REVISION_METAL   ?= 0
REVISION_CODE    := $(patsubst TXBF_LAYOUT_CODE=%,%,$(filter TXBF_LAYOUT_CODE=%,$(RTL_DEFINES)))
REVISION_BENCH   := tb/models/sram_fault_pkg.sv tb/models/sram_model.sv tests/bench/revision_tb.sv
REVISION_RTL     ?= $(SIM_RTL)
REVISION_EXPECT   = -DEXPECT_LAYOUT_CODE=$(REVISION_CODE) -DEXPECT_METAL_REVISION=$(REVISION_METAL)
REVISION_SEEDS   ?= 1 2 3

.PHONY: revision-bench revision-netlist-selftest revision-mutants

revision_verilator = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module revision_tb -j $(REVISION_THREADS)

# The RTL run takes the chip's defines. A netlist runs from a random start with the cells
# from Liberty, the clock gates and pad fillers of the scan shift simulation and the
# bench's own SRAM models, three times with a new start each time.
ifeq ($(REVISION_NETLIST),)
revision-bench:
	@test -n "$(REVISION_CODE)" || { echo "FAIL  $(DESIGN_JSON) gives no TXBF_LAYOUT_CODE"; exit 1; }
	@mkdir -p $(REVISION_DIR)
	@$(revision_verilator) $(addprefix -D,$(RTL_DEFINES)) $(REVISION_EXPECT) -Mdir $(REVISION_DIR)/obj -o revision_tb \
	  $(REVISION_RTL) $(SIM_CELLS) $(REVISION_BENCH) > $(REVISION_DIR)/build.log 2>&1 \
	  || { grep -m 3 -A 3 '%Error' $(REVISION_DIR)/build.log; echo "FAIL  revision bench build ($(REVISION_DIR)/build.log)"; exit 1; }
	@status=0; name="revision $(CHIP) RTL"; \
	  $(REVISION_DIR)/obj/revision_tb +period_ns=$(TXBF_CORE_PERIOD_NS) > $(REVISION_DIR)/run.log 2>&1; code=$$?; \
	  $(call sim_verdict,$(REVISION_DIR)/run.log); \
	  exit $$status
else
REVISION_NETLIST_DIR ?= $(REVISION_DIR)/$(notdir $(basename $(REVISION_NETLIST)))

revision-bench: $(DFT_MODELS)/cells.v
	@test -n "$(REVISION_CODE)" || { echo "FAIL  $(DESIGN_JSON) gives no TXBF_LAYOUT_CODE"; exit 1; }
	@test -f "$(REVISION_NETLIST)" || { echo "FAIL  no netlist $(REVISION_NETLIST)"; exit 1; }
	@mkdir -p $(REVISION_NETLIST_DIR)
	@$(revision_verilator) -Wno-UNOPTFLAT --x-initial unique --x-assign unique --output-split 20000 -CFLAGS -O1 \
	  $(REVISION_EXPECT) -Mdir $(REVISION_NETLIST_DIR)/obj -o revision_tb \
	  $(DFT_MODELS)/cells.v scripts/scan/shift_cells.v scripts/scan/bond_pad.v $(REVISION_NETLIST) $(REVISION_BENCH) \
	  > $(REVISION_NETLIST_DIR)/build.log 2>&1 \
	  || { grep -m 3 -A 3 '%Error' $(REVISION_NETLIST_DIR)/build.log; echo "FAIL  revision bench build ($(REVISION_NETLIST_DIR)/build.log)"; exit 1; }
	@status=0; \
	for seed in $(REVISION_SEEDS); do \
	  name="revision $(CHIP) $(notdir $(REVISION_NETLIST)) seed $$seed"; \
	  $(REVISION_NETLIST_DIR)/obj/revision_tb +verilator+rand+reset+2 +verilator+seed+$$seed +period_ns=$(TXBF_CORE_PERIOD_NS) \
	    > $(REVISION_NETLIST_DIR)/run_$$seed.log 2>&1; code=$$?; \
	  $(call sim_verdict,$(REVISION_NETLIST_DIR)/run_$$seed.log); \
	done; \
	exit $$status
endif

# The netlist with every load of bit 0 moved to the tie-high cell of its pair, as a
# metal fix would move it, must fail the bench at metal revision 0 and pass it at 1.
REVISION_BIT0 := u_core\.u_cfg\.u_rev0

revision-netlist-selftest:
	@test -f "$(REVISION_NETLIST)" || { echo "FAIL  no netlist given as REVISION_NETLIST"; exit 1; }
	@mkdir -p $(REVISION_DIR)/selftest
	sed -e '/^ *wire /b' -e '/\.L_LO(/b' -e 's/\(\\$(REVISION_BIT0)\.\)tie_low /\1tie_high /g' \
	  $(REVISION_NETLIST) > $(REVISION_DIR)/selftest/metal_one.v
	@loads=$$(diff $(REVISION_NETLIST) $(REVISION_DIR)/selftest/metal_one.v | grep -c '^>'); \
	  echo "bit 0: $$loads loads moved to the tie-high cell"; test $$loads -gt 0
	! $(MAKE) -s --no-print-directory revision-bench REVISION_NETLIST=$(REVISION_DIR)/selftest/metal_one.v REVISION_SEEDS=1 \
	  REVISION_NETLIST_DIR=$(REVISION_DIR)/selftest/expect0
	grep -E -q '\(REVISION\) reads [0-9a-f]{3}1, expected [0-9a-f]{3}0' $(REVISION_DIR)/selftest/expect0/run_1.log
	$(MAKE) -s --no-print-directory revision-bench REVISION_NETLIST=$(REVISION_DIR)/selftest/metal_one.v REVISION_SEEDS=1 \
	  REVISION_NETLIST_DIR=$(REVISION_DIR)/selftest/expect1 REVISION_METAL=1
	@echo "revision netlist self-test: bit 0 on the tie-high cell reads metal revision 1"

# Every mutant of the read logic must fail the bench; a survivor fails the target.
revision-mutants:
	@test -n "$(REVISION_CODE)" || { echo "FAIL  $(DESIGN_JSON) gives no TXBF_LAYOUT_CODE"; exit 1; }
	python3 scripts/revision/mutants.py --out $(REVISION_DIR)/mutants --chip $(CHIP) --build $(BUILD) \
	  --rtl "$(SIM_RTL)" --code $(REVISION_CODE) --threads $(REVISION_THREADS) --make "$(MAKE)"
