# Stripe tile

BLOCKS += spf_stripe
ALL_TARGETS += stripe-place stripe-final stripe-views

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
$(STRIPE_DIR)/2_floorplan.odb $(STRIPE_DIR)/2_floorplan.def &: $(STRIPE_DIR)/1_synth.v $(STRIPE_SCRIPTS) $(STRIPE_SDC) \
  pins/spf_stripe.pins pins/read_pin_order.tcl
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

# Clock tree, then setup and hold repair against the built tree
$(STRIPE_DIR)/4_cts.odb $(STRIPE_DIR)/4_cts.def &: $(STRIPE_DIR)/3_place.odb $(STRIPE_SCRIPTS)
	$(stripe_env) $(PNR) flow/spf_stripe/cts.tcl 2>&1 | tee $(STRIPE_DIR)/4_cts.log

# Global and detailed routing
$(STRIPE_DIR)/5_route.odb $(STRIPE_DIR)/5_route.def &: $(STRIPE_DIR)/4_cts.odb $(STRIPE_SCRIPTS)
	$(stripe_env) $(PNR) flow/spf_stripe/route.tcl 2>&1 | tee $(STRIPE_DIR)/5_route.log

# Hold and setup repair on the extracted routes, and routing of the changes
$(STRIPE_DIR)/5_eco.odb $(STRIPE_DIR)/5_eco.def $(STRIPE_DIR)/5_eco.v &: $(STRIPE_DIR)/5_route.odb $(STRIPE_SCRIPTS)
	$(stripe_env) $(PNR) flow/common/eco.tcl 2>&1 | tee $(STRIPE_DIR)/5_eco.log

# Fill, checks and the final database
$(STRIPE_DIR)/6_final.odb $(STRIPE_DIR)/6_final.def $(STRIPE_DIR)/6_final.v &: $(STRIPE_DIR)/5_eco.odb $(STRIPE_SCRIPTS)
	$(stripe_env) $(PNR) flow/spf_stripe/finish.tcl 2>&1 | tee $(STRIPE_DIR)/6_final.log

# GDS, with the kit's cell layouts merged in
$(STRIPE_DIR)/6_final.gds: $(STRIPE_DIR)/6_final.def scripts/gds_merge.py
	$(GDS_MERGE) $< $@ 2>&1 | tee $(STRIPE_DIR)/6_gds.log

$(STRIPE_DIR)/6_final.png: $(STRIPE_DIR)/6_final.def flow/common/picture.tcl
	$(stripe_env) PICTURE_DEF=$< PICTURE_FILE=$@ $(PICTURE) flow/common/picture.tcl 2>&1 | tee $(STRIPE_DIR)/picture_final.log

# Registers coloured by lane, against their lane bands
$(STRIPE_DIR)/%_lanes.png: $(STRIPE_DIR)/%.def flow/spf_stripe/lane_picture.py
	python3 flow/spf_stripe/lane_picture.py $< $@ $(SC_LEFS) | tee $(basename $@).rpt

stripe-cts: $(STRIPE_DIR)/4_cts.odb
stripe-route: $(STRIPE_DIR)/5_route.odb
stripe-eco: $(STRIPE_DIR)/5_eco.odb
stripe-final: $(STRIPE_DIR)/6_final.odb $(STRIPE_DIR)/6_final.gds $(STRIPE_DIR)/6_final.png
stripe-lanes: $(STRIPE_DIR)/3_place_lanes.png

.PHONY: stripe-cts stripe-route stripe-eco stripe-final stripe-lanes

# Hand-off views from the routed tile, one corner a session
STRIPE_VIEWS := $(STRIPE_DIR)/views

$(STRIPE_VIEWS)/spf_stripe_ss.lib $(STRIPE_VIEWS)/spf_stripe_ss.spef $(STRIPE_VIEWS)/spf_stripe.lef &: $(STRIPE_DIR)/6_final.odb flow/spf_stripe/views.tcl
	@mkdir -p $(STRIPE_VIEWS)
	$(stripe_env) VIEW_CORNER=SS VIEW_LIBS="$(SLOW_LIBS)" $(PNR) flow/spf_stripe/views.tcl 2>&1 | tee $(STRIPE_VIEWS)/views_ss.log

$(STRIPE_VIEWS)/spf_stripe_tt.lib $(STRIPE_VIEWS)/spf_stripe_tt.spef &: $(STRIPE_DIR)/6_final.odb flow/spf_stripe/views.tcl
	@mkdir -p $(STRIPE_VIEWS)
	$(stripe_env) VIEW_CORNER=TT VIEW_LIBS="$(TYPICAL_LIBS)" $(PNR) flow/spf_stripe/views.tcl 2>&1 | tee $(STRIPE_VIEWS)/views_tt.log

$(STRIPE_VIEWS)/spf_stripe_ff.lib $(STRIPE_VIEWS)/spf_stripe_ff.spef &: $(STRIPE_DIR)/6_final.odb flow/spf_stripe/views.tcl
	@mkdir -p $(STRIPE_VIEWS)
	$(stripe_env) VIEW_CORNER=FF VIEW_LIBS="$(FAST_LIBS)" $(PNR) flow/spf_stripe/views.tcl 2>&1 | tee $(STRIPE_VIEWS)/views_ff.log

STRIPE_VIEW_FILES := $(addprefix $(STRIPE_VIEWS)/spf_stripe_,ss.lib tt.lib ff.lib ss.spef tt.spef ff.spef) $(STRIPE_VIEWS)/spf_stripe.lef

stripe-views: $(STRIPE_VIEW_FILES) $(STRIPE_DIR)/6_final.gds

# Clock insertion delay and skew of the routed tile at each corner
stripe-clock-report: $(STRIPE_VIEW_FILES) scripts/clock_report.tcl
	CLOCK_DEF=$(STRIPE_DIR)/6_final.def CLOCK_SPEF_DIR=$(STRIPE_VIEWS) CLOCK_SDC=constraints/spf_stripe_func.sdc \
	CLOCK_REPORT=$(STRIPE_DIR)/clock_report.rpt \
	$(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(STRIPE_DIR)/clock_report.log

.PHONY: stripe-views stripe-clock-report

# Equivalence of the routed netlist with the RTL. The netlist before fill is
# compared, since fill cells are the only difference and the job knows only taps.
STRIPE_FINAL_EQUIV_DIR = $(realpath $(STRIPE_DIR))/equiv_final

stripe-equiv-final: $(STRIPE_DIR)/5_eco.v $(STRIPE_RTL) tools/equiv_job.yaml tools/strip_output.py
	$(call check_equivalence,spf_stripe,$(STRIPE_DIR)/5_eco.v,$(STRIPE_FINAL_EQUIV_DIR),$(realpath $(STRIPE_DIR))/stages,$(STRIPE_RTL))

.PHONY: stripe-equiv-final
