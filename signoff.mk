# Whole sign-off

SIGNOFF_DIR := $(BUILD_DIR)/signoff_all
FINAL_STRIPE_NETLIST := $(BUILD_DIR)/spf_stripe/6_final.v
FINAL_FABRIC_NETLIST := $(BUILD_DIR)/spf_fabric/6_final.v
FINAL_FOLDED_NETLIST := $(BUILD_DIR)/spf_fabric_folded/6_final.v
FOLDED_SIGNOFF_DIR := $(BUILD_DIR)/signoff_folded

# The folded top's sign-off and its project checks, also run alone by
# make folded-signoff
folded_signoff_steps = \
	  "folded-signoff=signoff run signoff/spf_fabric_folded.toml" \
	  "folded-clock=$(MAKE) folded-clock-report" \
	  "folded-memory-timing=$(MAKE) folded-memory-timing" \
	  "folded-floorplan=$(MAKE) folded-check-floorplan" \
	  "folded-feed-points=python3 scripts/bump_sources.py --check --def $(FOLDED_DIR)/6_final.def --toml signoff/spf_fabric_folded.toml" \
	  "folded-channels=$(MAKE) folded-channel-cells" \
	  "folded-hold-cells=$(MAKE) folded-hold-report" \
	  "folded-scan-shift=$(MAKE) check-scan-folded FOLDED_SCAN_NETLIST=$(FINAL_FOLDED_NETLIST) FABRIC_TILE_NETLIST=$(FINAL_STRIPE_NETLIST)" \
	  "folded-hierarchy=$(MAKE) folded-check-hier"

# All three levels to GDS and the tile's views, then the sign-off of the tile
# and of both tops, then the project's own checks on the final layouts. Every
# step runs even when an earlier one fails, and the summary counts them.
signoff: stripe-final stripe-views fabric-final folded-final
	scripts/run_steps.sh $(SIGNOFF_DIR) \
	  "stripe-signoff=signoff run signoff/spf_stripe.toml" \
	  "fabric-signoff=signoff run signoff/spf_fabric.toml" \
	  "stripe-clock=$(MAKE) stripe-clock-report" \
	  "fabric-clock=$(MAKE) fabric-clock-report" \
	  "memory-timing=$(MAKE) fabric-memory-timing" \
	  "stripe-floorplan=$(MAKE) stripe-check-floorplan" \
	  "fabric-floorplan=$(MAKE) fabric-check-floorplan" \
	  "feed-points=python3 scripts/bump_sources.py --check" \
	  "fabric-channels=$(MAKE) fabric-channel-cells" \
	  "hold-cells=$(MAKE) hold-report" \
	  "stripe-scan-shift=$(MAKE) check-scan-stripe STRIPE_SCAN_NETLIST=$(FINAL_STRIPE_NETLIST)" \
	  "fabric-scan-shift=$(MAKE) check-scan-fabric FABRIC_SCAN_NETLIST=$(FINAL_FABRIC_NETLIST) FABRIC_TILE_NETLIST=$(FINAL_STRIPE_NETLIST)" \
	  "four-state-reset=$(MAKE) check-xprop" \
	  "mutant-proofs=$(MAKE) check-mutant-proofs" \
	  "ackq-proof=$(MAKE) check-ackq-proof" \
	  "hierarchy=$(MAKE) check-hier" \
	  $(folded_signoff_steps)

# The folded top alone, from its layout to its sign-off and project checks
folded-signoff: stripe-final stripe-views folded-final
	scripts/run_steps.sh $(FOLDED_SIGNOFF_DIR) $(folded_signoff_steps)

.PHONY: signoff folded-signoff

# Pictures of the routed levels for the README, written into doc/images
doc-pictures: $(BUILD_DIR)/spf_stripe/6_final.def $(BUILD_DIR)/spf_fabric/6_final.def scripts/doc_picture.tcl
	$(fabric_env) PICTURE_DEF=$(BUILD_DIR)/spf_fabric/6_final.def PICTURE_FILE=doc/images/spf_fabric.png \
	  PICTURE_RESOLUTION=0.4 $(PICTURE) scripts/doc_picture.tcl
	$(stripe_env) BLOCK_LEFS= PICTURE_DEF=$(BUILD_DIR)/spf_stripe/6_final.def PICTURE_FILE=doc/images/spf_stripe.png \
	  PICTURE_RESOLUTION=0.2 $(PICTURE) scripts/doc_picture.tcl

# Pictures of the folded top for the README and its run records: the
# floorplan with the turn's repeaters, before placement, and the routed top
folded-pictures: $(FOLDED_DIR)/2_5_turn.def $(FOLDED_DIR)/6_final.def scripts/doc_picture.tcl
	$(folded_env) PICTURE_DEF=$(FOLDED_DIR)/2_5_turn.def PICTURE_FILE=doc/images/spf_fabric_folded_floorplan.png \
	  PICTURE_RESOLUTION=0.25 $(PICTURE) scripts/doc_picture.tcl
	$(folded_env) PICTURE_DEF=$(FOLDED_DIR)/6_final.def PICTURE_FILE=doc/images/spf_fabric_folded.png \
	  PICTURE_RESOLUTION=0.25 $(PICTURE) scripts/doc_picture.tcl

.PHONY: doc-pictures folded-pictures
