# Proofs of a seeded sample of the faults classed redundant, with eqcheck

PROOF_NETLIST ?= $(BUILD)/pnr/6_final.v
PROOF_ATPG    ?= $(BUILD)/atpg
PROOF_DIR     ?= $(PROOF_ATPG)/proof
PROOF_LIST    ?= $(PROOF_ATPG)/report/faults_list.txt
PROOF_SEED    ?= proof-$(CHIP)
PROOF_COUNT   ?= 20
PROOF_JOBS    ?= 2
PROOF_WALL    ?= 60

.PHONY: proof-check proof-check-selftest proof-check-selftest-chip

# Each proof runs pinned to one CPU (by default the last PROOF_JOBS CPUs), with a
# wall budget of PROOF_WALL seconds, so 20 proofs take about two minutes.
proof-check:
	mkdir -p $(PROOF_DIR)
	python3 scripts/atpg/proof/prove_redundant.py --chip $(CHIP) --netlist $(PROOF_NETLIST) \
	  --faults $(PROOF_LIST) --out $(PROOF_DIR)/sample --seed $(PROOF_SEED) --count $(PROOF_COUNT) \
	  --jobs $(PROOF_JOBS) --wall $(PROOF_WALL) > $(PROOF_DIR)/proof.log 2>&1; \
	  status=$$?; tail -1 $(PROOF_DIR)/proof.log; exit $$status

# The small netlist's cases take about ten seconds.
proof-check-selftest:
	python3 scripts/atpg/proof/selftest.py --out $(PROOF_DIR)/selftest

# Adds a testable flop input and a 0.5 s budget on the chip itself.
proof-check-selftest-chip:
	python3 scripts/atpg/proof/selftest.py --out $(PROOF_DIR)/selftest-chip --chip $(CHIP) \
	  --netlist $(PROOF_NETLIST) --faults $(PROOF_LIST)
