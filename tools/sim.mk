# Testbench recipes: every run of $(DESIGN_JSON)'s bench in Verilator (make sim) and in poppy (make sim-poppy)

SIM_DIR     := $(BUILD)/tb/sim
SIM_THREADS ?= 2
SIM_PERIOD  ?= +period_ns=$(TXBF_CORE_PERIOD_NS)
SIM_JSON    := python3 -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); print(eval(sys.argv[1]))'
SIM_RTL     := $(shell $(SIM_JSON) '" ".join(design["files"])' 2> /dev/null)
SIM_BENCH   := $(shell $(SIM_JSON) '" ".join(design["bench"]["files"])' 2> /dev/null)
SIM_INC     := $(shell $(SIM_JSON) '" ".join(design["bench"]["inc"])' 2> /dev/null)
SIM_CELLS   := tb/models/kit_cells.sv tests/bench/tie_cells.sv
SIM_SOURCES := $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH)

.PHONY: sim sim-poppy

# A run passes when it exits 0, its last line is BENCH PASS (Verilator's own report aside) and
# nothing failed.
define sim_verdict
	if [ $$code -eq 0 ] && grep -v -e '^- ' -e '^FIGURE ' $(1) | grep . | tail -1 | grep -qx 'BENCH PASS' \
	   && ! grep -q -e '%Error' -e 'BENCH FAIL' -e '^ERROR' $(1); then \
	  echo "pass  $$name"; \
	else \
	  echo "FAIL  $$name  ($(1))"; status=1; \
	fi
endef

$(SIM_DIR)/runs.txt: $(DESIGN_JSON)
	mkdir -p $(SIM_DIR)
	$(SIM_JSON) '"\n".join(design["bench"]["plusargs"])' > $@

$(SIM_DIR)/obj/txbf_tb: $(SIM_SOURCES) $(wildcard tb/*.svh) $(DESIGN_JSON)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module txbf_tb $(addprefix -D,$(RTL_DEFINES)) $(addprefix -I,$(SIM_INC)) -Mdir $(SIM_DIR)/obj -o txbf_tb -j $(SIM_THREADS) \
	  $(SIM_SOURCES) > $(SIM_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_DIR)/obj/txbf_tb $(SIM_DIR)/runs.txt
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $(SIM_DIR)/obj/txbf_tb $$args $(SIM_PERIOD) > $(SIM_DIR)/$$name.log 2>&1; code=$$?; \
	  $(call sim_verdict,$(SIM_DIR)/$$name.log); \
	  grep '^FIGURE ' $(SIM_DIR)/$$name.log || true; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status

# four-state runs; Verilator's own plusargs are dropped, and a run that then repeats another is left out
sim-poppy: $(SIM_DIR)/runs.txt
	mkdir -p $(SIM_DIR)/poppy
	printf '%s\n' $(addprefix +define+,$(RTL_DEFINES)) $(addprefix +incdir+,$(SIM_INC)) $(SIM_SOURCES) > $(SIM_DIR)/poppy/files.f
	sed 's/ *+verilator+[^ ]*//g' $(SIM_DIR)/runs.txt | awk '!seen[$$0]++' > $(SIM_DIR)/poppy/runs.txt
	@status=0; \
	while read -r args; do \
	  name=poppy.$$(echo "$$args" | tr -d '+' | sed 's/ *$$//' | tr ' ' ','); \
	  poppy sim -f $(SIM_DIR)/poppy/files.f --top txbf_tb --timescale 1ns/1ps --seed 1 \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache \
	    $$args $(SIM_PERIOD) > $(SIM_DIR)/$$name.log 2>&1; code=$$?; \
	  $(call sim_verdict,$(SIM_DIR)/$$name.log); \
	done < $(SIM_DIR)/poppy/runs.txt; \
	exit $$status

# One four-state run of the bench (SIM_ONE_ARGS, e.g. +test=link) on the RTL, or on a
# patched copy of it in SIM_ONE_PREFIX; its verdict is that of sim-poppy, in SIM_ONE_LOG.
SIM_ONE_ARGS   ?= +test=link
SIM_ONE_PREFIX ?=
SIM_ONE_LOG    ?= $(SIM_DIR)/poppy-one/run.log

.PHONY: sim-poppy-one

sim-poppy-one:
	mkdir -p $(dir $(SIM_ONE_LOG))
	@name="$(SIM_ONE_ARGS)"; status=0; \
	poppy sim --top txbf_tb --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --cache $(dir $(SIM_ONE_LOG))cache $(addprefix +define+,$(RTL_DEFINES)) $(addprefix +incdir+,$(SIM_INC)) \
	  $(addprefix $(SIM_ONE_PREFIX),$(SIM_RTL)) $(SIM_CELLS) $(SIM_BENCH) $(SIM_ONE_ARGS) $(SIM_PERIOD) \
	  > $(SIM_ONE_LOG) 2>&1; code=$$?; \
	$(call sim_verdict,$(SIM_ONE_LOG)); \
	exit $$status

# Reset sweep (mk/reset_sweep.mk): the simulator command lines that scripts/reset_sweep.py
# runs, with the bench, the netlist or RTL and their models; the script adds the period
# and the offsets. One thread a run, so that sweeps run side by side and repeat exactly.
SWEEP_BENCH := tests/bench/sweep_sram_model.sv tests/bench/reset_sweep_tb.sv
SWEEP_SIM    = poppy sim --top reset_sweep_tb --timescale 1ns/1ps --threads 1 --build-threads 2 --seed 1

# $(call sweep_sim_rtl,CACHE[,PREFIX]): the RTL at zero delay, with the bench's check of the burst
# edge; PREFIX names a folder that holds a patched copy of rtl/
sweep_sim_rtl = $(SWEEP_SIM) --cache $(1) +define+SWEEP_RTL $(addprefix +define+,$(RTL_DEFINES)) \
  $(addprefix $(2),$(SIM_RTL)) tb/models/kit_cells.sv tests/bench/tie_cells.sv $(SWEEP_BENCH)

# $(call sweep_sim_generic,NETLIST,GATE_NS,REGISTER_NS,CACHE): a generic-gate netlist with unit delays
sweep_sim_generic = $(SWEEP_SIM) --cache $(4) +define+UNIT_GATE_NS=$(2) +define+UNIT_REG_NS=$(3) \
  $(1) tests/bench/unit_delay_cells.sv $(SWEEP_BENCH)

# $(call sweep_sim_final,NETLIST,SDF,CACHE): the final netlist with the kit's cell models and its
# delays. The kit's models keep 10 ps of precision unless overridden. The delay file holds one
# corner, written as equal minimum and maximum with no typical value, so the maximum is taken.
# Timing checks are off: the reset falls at any instant by design, and a register that then
# samples its changing input takes the old or the new value, not an unknown one.
SWEEP_KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
sweep_sim_final = $(SWEEP_SIM) --timescale-override 1ns/1ps --cache $(3) $(1) $(SWEEP_KIT_MODELS) \
  tests/bench/bondpad_model.sv $(SWEEP_BENCH) -sdf max:reset_sweep_tb.dut=$(2) +notimingchecks
