# Whole sign-off: every level from a clean checkout to GDS, the sign-off command,
# then the project's own checks on the same build

SIGNOFF_CONFIG ?= signoff/$(CHIP).toml
SIGNOFF_OUT    ?= $(BUILD)/signoff/$(CHIP)
SIGNOFF_CORES  ?= 8
# --release at a release: nothing may be pending
SIGNOFF_FLAGS  ?=
OWN_CHECKS     := check-floorplan check-floorplan-fails check-pinmap check-pinmap-selftest \
                  check-sram-pins check-sram-pins-selftest check-tm2 check-tm2-selftest \
                  scan-shift scan-shift-selftest four-state four-state-selftest \
                  em-check em-check-selftest port-slack worst-paths port-slack-selftest \
                  clock-tree clock-tree-selftest power-breakdown power-selftest \
                  gating-slack gating-slack-selftest sram-read sram-read-selftest \
                  ir-modes ir-em ir-modes-selftest model-test atpg atpg-selftest \
                  spares-final revision-final revision-final-bench revision-netlist-selftest \
                  spares-selftest spares-stage-selftest scan-stitch-selftest reset-sweep-final

.PHONY: signoff signoff-run own-checks spares-final revision-final revision-final-bench

# spares and revision pairs on the final layout and netlist
spares-final:
	$(MAKE) --no-print-directory spares-check STAGE=6_final

revision-final:
	$(MAKE) --no-print-directory revision-check NETLIST=$(PNR_DIR)/6_final.v REVISION_CHECK_DEF=$(PNR_DIR)/6_final.def

revision-final-bench:
	$(MAKE) --no-print-directory revision-bench REVISION_NETLIST=$(PNR_DIR)/6_final.v

# The command and the own checks both run, so that one failure does not hide another.
signoff: final gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

own-checks:
	@mkdir -p $(BUILD)/checks; passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  case $$check in scan-shift|four-state) netlist="NETLIST=$(PNR_DIR)/6_final.v" ;; \
	    revision-netlist-selftest) netlist="REVISION_NETLIST=$(PNR_DIR)/6_final.v" ;; *) netlist= ;; esac; \
	  if $(MAKE) --no-print-directory $$check $$netlist FINAL_GDS=$(GDS_DIR)/$(GDS_TOP).gds \
	       FINAL_NETLIST=$(PNR_DIR)/6_final.v EM_DIR=$(SIGNOFF_OUT)/ir TIMING_SIGNOFF=$(SIGNOFF_OUT) \
	       IR_SIGNOFF_RUN=$(SIGNOFF_OUT) CLOCK_SIGNOFF=$(SIGNOFF_OUT) POWER_OUT=$(SIGNOFF_OUT) > $(BUILD)/checks/$$check.log 2>&1; then \
	    echo "PASS $$check"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$check ($(BUILD)/checks/$$check.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
