# Production test steps that run the simulator and the equivalence checker: the
# functional pattern, the serial scan pattern simulation with its injected sample,
# and the proofs of redundant faults

include tools/atpg/pattern_check.mk
include tools/atpg/functional_pattern.mk
-include tools/atpg/proof_check.mk
