# Scan pattern checks on the routed netlist with poppy: serial simulation at the pins and the injected sample

PATTERN_NETLIST ?= $(BUILD)/pnr/6_final.v
PATTERN_ATPG    ?= $(BUILD)/atpg
PATTERN_DIR     ?= $(PATTERN_ATPG)/check
PATTERN_STIL    ?= $(PATTERN_ATPG)/scan.stil
PATTERN_LIST    ?= $(PATTERN_ATPG)/report/faults_list.txt
PATTERN_FAULTS  ?= $(PATTERN_ATPG)/faults.txt
PATTERN_THREADS ?= 3
PATTERN_LANES   ?= 12
PATTERN_SEED    ?= sovite-1.4
PATTERN_COUNT   ?= 100
PATTERN_CASES   := tests/cases/atpg/check
# a range of patterns (N-M) instead of the whole set
PATTERN_RANGE   ?=

export PATTERN_THREADS

.PHONY: pattern-sim pattern-sample pattern-check pattern-check-selftest pattern-check-cases

# every pattern, every compared bit
pattern-sim:
	PATTERN_LANES=$(PATTERN_LANES) tools/atpg/pattern_sim.sh $(PATTERN_NETLIST) $(PATTERN_STIL) \
	  $(PATTERN_DIR)/sim $(PATTERN_RANGE)

# seeded sample of detected faults, each at its own pin with the pattern that detects it
pattern-sample:
	tools/atpg/pattern_sample.sh $(PATTERN_NETLIST) $(PATTERN_STIL) $(PATTERN_DIR)/sample \
	  --fault-list $(PATTERN_LIST) --faults $(PATTERN_FAULTS) --seed $(PATTERN_SEED) --count $(PATTERN_COUNT)

pattern-check: pattern-sim pattern-sample

# Pattern 1 alone must pass, so that each bad case below fails for its own reason:
# a flipped expected bit, tied and unused faults credited to pattern 1, and a site
# that the netlist does not have.
pattern-check-selftest:
	mkdir -p $(PATTERN_DIR)/selftest
	tools/atpg/pattern_sim.sh $(PATTERN_NETLIST) $(PATTERN_STIL) $(PATTERN_DIR)/selftest/good 1 \
	  > $(PATTERN_DIR)/selftest/good.log
	PATTERN_FLIP=1 tools/atpg/pattern_sim.sh $(PATTERN_NETLIST) $(PATTERN_STIL) \
	  $(PATTERN_DIR)/selftest/flip 1 > $(PATTERN_DIR)/selftest/flip.log; test $$? -eq 1
	grep -q "^PATTERN SIM FAIL: 1 mismatches" $(PATTERN_DIR)/selftest/flip.log
	tools/atpg/pattern_sample.sh $(PATTERN_NETLIST) $(PATTERN_STIL) $(PATTERN_DIR)/selftest/credit \
	  --fault-list $(PATTERN_LIST) --sample-classes TI,UU --count 2 --as-pattern 1 --seed selftest \
	  > $(PATTERN_DIR)/selftest/credit.log; test $$? -eq 1
	grep -q "^PATTERN SAMPLE FAIL: 2 problems" $(PATTERN_DIR)/selftest/credit.log
	python3 scripts/atpg/check/inject.py $(PATTERN_NETLIST) $(PATTERN_CASES)/missing_site.txt \
	  $(PATTERN_DIR)/selftest/missing.v > $(PATTERN_DIR)/selftest/missing.log 2>&1; test $$? -eq 1
	grep -q "no instance" $(PATTERN_DIR)/selftest/missing.log
	@echo "pattern check self-test: a flipped bit, false credits and a missing site each fail"

# Hand-written cases of the 12-element chip, independent of the generator: a chain
# test STIL that must pass, 13 shift-path faults that must each miscompare, and two
# false credits that the sample must refuse.
pattern-check-cases:
	mkdir -p $(PATTERN_DIR)/cases
	tools/atpg/pattern_sim.sh $(PATTERN_NETLIST) $(PATTERN_CASES)/chain_test_sovite_txbf.stil \
	  $(PATTERN_DIR)/cases/chain
	tools/atpg/pattern_sample.sh $(PATTERN_NETLIST) $(PATTERN_CASES)/chain_test_sovite_txbf.stil \
	  $(PATTERN_DIR)/cases/shift_faults --fault-list $(PATTERN_CASES)/chain_faults_sovite_txbf.txt --count 13
	tools/atpg/pattern_sample.sh $(PATTERN_NETLIST) $(PATTERN_CASES)/chain_test_sovite_txbf.stil \
	  $(PATTERN_DIR)/cases/false_credit --fault-list $(PATTERN_LIST) --count 0 --extra $(PATTERN_CASES)/bad_credit_sovite_txbf.txt \
	  > $(PATTERN_DIR)/cases/false_credit.log; test $$? -eq 1
	grep -q "^PATTERN SAMPLE FAIL" $(PATTERN_DIR)/cases/false_credit.log
	@echo "pattern check cases: the chain test passes, the shift-path faults miscompare, the false credits fail"
