# Stripe tile

BLOCKS += spf_stripe
ALL_TARGETS += stripe-place

STRIPE_DIR := $(BUILD_DIR)/spf_stripe
STRIPE_RTL := $(PKG_RTL) $(RTL_DIR)/spf_clock_gate.sv $(sort $(wildcard $(RTL_DIR)/spf_stripe*.sv))
STRIPE_SDC := constraints/spf_stripe.sdc constraints/spf_stripe_interface.sdc
STRIPE_SCRIPTS := $(wildcard flow/common/*.tcl) $(wildcard flow/spf_stripe/*.tcl)

# Settings that every stage of the tile reads
stripe_env = BLOCK=spf_stripe BLOCK_BUILD_DIR=$(STRIPE_DIR) BLOCK_SDC=constraints/spf_stripe.sdc

# Synthesis
$(STRIPE_DIR)/1_synth.v: $(STRIPE_RTL) $(STRIPE_SDC) tools/synth.tcl
	@mkdir -p $(STRIPE_DIR)
	SYNTH_TOP=spf_stripe SYNTH_RTL="$(STRIPE_RTL)" SYNTH_SDC=constraints/spf_stripe.sdc \
	SYNTH_OUT_DIR=$(STRIPE_DIR) $(SYNTHESIZE) 2>&1 | tee $(STRIPE_DIR)/1_synth.log

# Floorplan, pins, power grid and scan flops
$(STRIPE_DIR)/2_floorplan.odb $(STRIPE_DIR)/2_floorplan.def &: $(STRIPE_DIR)/1_synth.v $(STRIPE_SCRIPTS) $(STRIPE_SDC)
	$(stripe_env) $(PNR) flow/spf_stripe/floorplan.tcl 2>&1 | tee $(STRIPE_DIR)/2_floorplan.log

# Global placement, scan stitching and detailed placement
$(STRIPE_DIR)/3_place.odb $(STRIPE_DIR)/3_place.def $(STRIPE_DIR)/3_place.v &: $(STRIPE_DIR)/2_floorplan.odb $(STRIPE_SCRIPTS)
	$(stripe_env) $(PNR) flow/spf_stripe/place.tcl 2>&1 | tee $(STRIPE_DIR)/3_place.log

# Layout picture
$(STRIPE_DIR)/3_place.png: $(STRIPE_DIR)/3_place.def flow/common/picture.tcl
	$(stripe_env) PICTURE_DEF=$< PICTURE_FILE=$@ $(PICTURE) flow/common/picture.tcl 2>&1 | tee $(STRIPE_DIR)/picture.log

stripe-synth: $(STRIPE_DIR)/1_synth.v
stripe-floorplan: $(STRIPE_DIR)/2_floorplan.odb
stripe-place: $(STRIPE_DIR)/3_place.odb $(STRIPE_DIR)/3_place.png

.PHONY: stripe-synth stripe-floorplan stripe-place

# CI: constraints, placement, supplies, floorplan targets and equivalence of the
# placed tile, then the early sign-off on its DEF
STRIPE_CHECK_SDCS := constraints/spf_stripe.sdc constraints/spf_stripe_func.sdc constraints/spf_stripe_shift.sdc

ci-stripe-place: $(STRIPE_DIR)/3_place.odb stripe-check-floorplan stripe-equiv
	$(stripe_env) CHECK_STAGE=3_place CHECK_SDCS="$(STRIPE_CHECK_SDCS)" \
	$(PNR) flow/common/checks.tcl 2>&1 | tee $(STRIPE_DIR)/ci_checks.log
	signoff run signoff/spf_stripe.toml --early $(STRIPE_DIR)/3_place.def

# Floorplan and scan targets on the placed tile
stripe-check-floorplan: $(STRIPE_DIR)/3_place.def scripts/check_floorplan.tcl
	CHECK_BLOCK=spf_stripe CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(STRIPE_DIR)/check_floorplan.log

.PHONY: ci-stripe-place stripe-check-floorplan

# Equivalence of the placed netlist with the RTL
STRIPE_EQUIV_DIR = $(realpath $(STRIPE_DIR))/equiv

stripe-equiv: $(STRIPE_DIR)/3_place.v $(STRIPE_RTL) tools/equiv_job.yaml tools/strip_output.py
	$(call check_equivalence,spf_stripe,$(STRIPE_DIR)/3_place.v,$(STRIPE_EQUIV_DIR),$(realpath $(STRIPE_DIR))/stages,$(STRIPE_RTL))

.PHONY: stripe-equiv
