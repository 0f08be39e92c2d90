# Continuous integration

CI_DIR := $(BUILD_DIR)/ci

# The top is placed on provisional views of the placed tile, since CI does not
# route the tile
CI_TILE_VIEWS := $(BUILD_DIR)/spf_fabric/views

# Bench, mutants and lock at both levels, the tile through placement with its
# constraint and supply checks, equivalence of the placed tile, the top through
# placement with its plain channels, early sign-off of both levels, the
# floorplan and spare targets of both
# levels and a scan shift of the placed tile, and the four-state reset check of
# both levels, the acknowledge queue's proof, lint of the tile's spare trials'
# patched RTL, and the folded top's
# lock, design and early sign-off on its floorplan with the turn's repeaters
ci:
	scripts/run_steps.sh $(CI_DIR) \
	  "stripe-function=signoff run signoff/spf_stripe.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/stripe_function" \
	  "fabric-function=signoff run signoff/spf_fabric.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/fabric_function" \
	  "stripe-place=$(MAKE) ci-stripe-place" \
	  "stripe-equiv=$(MAKE) stripe-equiv" \
	  "stripe-scan-shift=$(MAKE) check-scan-stripe" \
	  "four-state-reset=$(MAKE) check-xprop" \
	  "ackq-proof=$(MAKE) check-ackq-proof" \
	  "spare-patches=$(MAKE) spare-patch-check" \
	  "fabric-place=$(MAKE) fabric-place $(CI_TILE_VIEWS)/spf_stripe_tt.lib fabric-check-floorplan FABRIC_TILE_VIEWS=$(CI_TILE_VIEWS) && python3 scripts/channel_cells.py --def $(BUILD_DIR)/spf_fabric/3_place.def" \
	  "fabric-early=signoff run signoff/spf_fabric.toml --early $(BUILD_DIR)/spf_fabric/3_place.def -D tile_views=$(CI_TILE_VIEWS) --out $(CI_DIR)/fabric_early" \
	  "folded-design=signoff run signoff/spf_fabric_folded.toml --only lock,design --out $(CI_DIR)/folded_design" \
	  "folded-floorplan=$(MAKE) folded-floorplan FABRIC_TILE_VIEWS=$(CI_TILE_VIEWS)" \
	  "folded-early=signoff run signoff/spf_fabric_folded.toml --early $(BUILD_DIR)/spf_fabric_folded/2_5_turn.def -D tile_views=$(CI_TILE_VIEWS) --out $(CI_DIR)/folded_early"

.PHONY: ci
