# Functional pattern of the macro pins and test-mode mux inputs (poppy), per chip

FUNCTIONAL_NETLIST ?= $(or $(ATPG_NETLIST),$(BUILD)/pnr/6_final.v)
FUNCTIONAL_DIR     ?= $(or $(ATPG_DIR),$(BUILD)/atpg)/functional
FUNCTIONAL_THREADS ?= 4
FUNCTIONAL_STROBES ?= $(STROBE_TABLE)

.PHONY: functional-pattern functional-smoke functional-selftest

# every fault, with functional.stil, credits.txt and summary.txt in FUNCTIONAL_DIR
functional-pattern:
	FUNCTIONAL_THREADS=$(FUNCTIONAL_THREADS) tools/atpg/functional_run.sh $(FUNCTIONAL_NETLIST) \
	  $(FUNCTIONAL_DIR) $(CHIP) $(FUNCTIONAL_STROBES) all

# The smoke run takes the mux inputs and every 25th macro pin fault, and the bad cases
# run on its results, so neither needs the full run.
functional-smoke functional-selftest:
	FUNCTIONAL_THREADS=$(FUNCTIONAL_THREADS) tools/atpg/functional_run.sh $(FUNCTIONAL_NETLIST) \
	  $(FUNCTIONAL_DIR)-smoke $(CHIP) $(FUNCTIONAL_STROBES) smoke
	FUNCTIONAL_THREADS=$(FUNCTIONAL_THREADS) tools/atpg/functional_selftest.sh $(FUNCTIONAL_DIR)-smoke
