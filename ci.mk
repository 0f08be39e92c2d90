# Continuous integration

CI_DIR := $(BUILD_DIR)/ci

# Bench, mutants and lock at both levels, the tile through placement with its
# constraint and supply checks, equivalence of the placed tile, early sign-off
# of both levels, the floorplan targets and a scan shift of the placed tile,
# and the four-state reset check of both levels
ci:
	scripts/run_steps.sh $(CI_DIR) \
	  "stripe-function=signoff run signoff/spf_stripe.toml --only lock,design,bench,mutants --out $(CI_DIR)/stripe_function" \
	  "fabric-function=signoff run signoff/spf_fabric.toml --only lock,design,bench,mutants --out $(CI_DIR)/fabric_function" \
	  "stripe-place=$(MAKE) ci-stripe-place" \
	  "stripe-equiv=$(MAKE) stripe-equiv" \
	  "stripe-scan-shift=$(MAKE) check-scan-stripe" \
	  "four-state-reset=$(MAKE) check-xprop" \
	  "fabric-early=$(MAKE) fabric-synth && signoff run signoff/spf_fabric.toml --early $(BUILD_DIR)/spf_fabric/1_synth.v --out $(CI_DIR)/fabric_early"

.PHONY: ci
