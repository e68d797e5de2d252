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
