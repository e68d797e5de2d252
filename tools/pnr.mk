# Layout stages: the router runs the Tcl scripts in flow/

PNR_TOOL    ?= laypnr
PNR_THREADS ?= 8
# the router's own commands, which the stage scripts call by name
PNR_HOOKS   ?= tools/pnr_hooks.tcl

# $(call run_pnr_stage,SCRIPT,STAGE)
# Every stage reads the previous stage's database and writes its own; the log goes
# to $(PNR_DIR)/logs/STAGE.log, and its tail is shown when the stage fails.
run_pnr_stage = mkdir -p $(PNR_DIR)/logs && \
  PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(PNR_DIR)/logs/$(2).log 2>&1 || \
  { tail -30 $(PNR_DIR)/logs/$(2).log; exit 1; }

# $(call run_pnr_in,SCRIPT,DIR,LOG): a script outside the stage chain, such as a
# metal-only ECO, with its own folder and the environment that the caller exports
run_pnr_in = mkdir -p $(2)/logs && \
  PNR_DIR=$(2) PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
  $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2)/logs/$(3).log 2>&1 || \
  { tail -30 $(2)/logs/$(3).log; exit 1; }
