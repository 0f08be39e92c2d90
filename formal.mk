# Equivalence proofs of the surviving mutants

FORMAL_DIR := $(BUILD_DIR)/formal
M91_PATCH ?= formal/m91/mutation.patch
M97_PATCH ?= formal/m97/mutation.patch
M98_PATCH ?= formal/m98/mutation.patch

check-mutant-proofs:
	formal/run_proofs.sh $(FORMAL_DIR) $(M91_PATCH) $(M97_PATCH) $(M98_PATCH)

.PHONY: check-mutant-proofs
