# Equivalence proofs of the surviving mutants

FORMAL_DIR := $(BUILD_DIR)/formal
M91_PATCH ?= formal/m91/mutation.patch
M97_PATCH ?= formal/m97/mutation.patch
M98_PATCH ?= formal/m98/mutation.patch

check-mutant-proofs:
	formal/run_proofs.sh $(FORMAL_DIR) $(M91_PATCH) $(M97_PATCH) $(M98_PATCH)

.PHONY: check-mutant-proofs

# The acknowledge queue against a plain queue of its depth, with a control run
ACKQ_PROOF_DIR := $(BUILD_DIR)/formal_ackq

check-ackq-proof:
	formal/ackq/run.sh $(ACKQ_PROOF_DIR)

.PHONY: check-ackq-proof
