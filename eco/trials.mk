# Spare-cell trials

# Each case is made in metal on the released routed database of its level.
# The RTL change is a patch in eco/CASE/ that is applied to a copy of rtl/,
# and eco/CASE/wiring.tcl wires the case's spares.
SPARE_TILE_CASES := saturation predicate_select predicate_two_bits added_register context_decode
SPARE_TOP_CASES := packet_check skip_enables drain_credit

# The top's cases were wired on release 2.0's routed top, which release 2.2
# replaces, so they are kept for that layout and run at commit a3d213f
# (git checkout a3d213f && make all spare-trials). The tile is unchanged since,
# and its cases run here.
SPARE_CASES := $(SPARE_TILE_CASES)

TRIAL_DIR := $(BUILD_DIR)/eco
TRIAL_THREADS ?= 4
TRIAL_SIGNOFF_THREADS ?= 4
# The sign-off's logic, timing, layout and decks checks that can judge a
# trial. Power and IR drop take their activity from the released bench on the
# final netlist, which fails where the trial changes the function, so they are
# left out. The goals run apart, with the checks that measure their figures,
# since the specification's bench figure is not measured on a trial.
TRIAL_LOGIC := size,equiv,rtl,structure,crossings,frozen
TRIAL_TIMING := corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
TRIAL_LAYOUT := placement,macros,grid,routing,antenna
TRIAL_CHECKS ?= $(TRIAL_LOGIC),$(TRIAL_TIMING),$(TRIAL_LAYOUT),drc,lvs

# The top's default DRC draw holds a fifth of its windows and takes most of an
# hour, so a top trial's DRC runs only on the seeds that draw its changed
# windows (eco/CASE/drc_seeds)
TRIAL_CHECKS_TOP ?= $(TRIAL_LOGIC),$(TRIAL_TIMING),$(TRIAL_LAYOUT),lvs

trial_level = $(if $(filter $(1),$(SPARE_TILE_CASES)),spf_stripe,spf_fabric)
trial_is_tile = $(filter $(1),$(SPARE_TILE_CASES))
TRIAL_PNR = $(subst -threads $(PNR_THREADS),-threads $(TRIAL_THREADS),$(PNR))
trial_env = $(if $(call trial_is_tile,$(1)),$(stripe_env),$(fabric_env)) BLOCK_BUILD_DIR=$(TRIAL_DIR)/$(1) \
	TRIAL_NAME=$(2) TRIAL_START=$(BUILD_DIR)/$(call trial_level,$(1))/6_final.odb \
	TRIAL_WIRING=eco/$(1)/wiring.tcl
trial_rtl = $(subst $(RTL_DIR)/,$(TRIAL_DIR)/$(1)/rtl/,$(if $(call trial_is_tile,$(1)),$(STRIPE_RTL),$(FABRIC_RTL)))
TRIAL_SCRIPTS := eco/spare_eco.tcl eco/spare_trial.tcl

# The released layouts are never prerequisites, since make would then run the
# levels' flows whenever a flow file is newer. They must have been built
# (make all) before a trial starts.
TRIAL_RELEASED = $(BUILD_DIR)/spf_stripe/6_final.odb $(BUILD_DIR)/spf_stripe/6_final.gds \
	$(STRIPE_VIEWS)/spf_stripe_ss.lib $(STRIPE_VIEWS)/spf_stripe_ff.lib \
	$(BUILD_DIR)/spf_fabric/6_final.odb $(BUILD_DIR)/spf_fabric/6_final.gds
trial_released = @$(if $(filter $(1),$(SPARE_TOP_CASES)),echo "spare trial: $(1) runs on release 2.0's top at commit a3d213f"; exit 1;) \
	mkdir -p $(TRIAL_DIR)/$(1); for file in $(TRIAL_RELEASED); do \
	  test -s $$file || { echo "spare trial: $$file is missing, build the released layouts first"; exit 1; }; done

.SECONDEXPANSION:

# Keep every stage of a trial, though only the sign-off names them
.PRECIOUS: $(TRIAL_DIR)/%/tile/6_final.odb \
  $(TRIAL_DIR)/%/tile/views/spf_stripe_ss.lib $(TRIAL_DIR)/%/tile/views/spf_stripe_tt.lib $(TRIAL_DIR)/%/tile/views/spf_stripe_ff.lib \
  $(TRIAL_DIR)/%/rtl.stamp $(TRIAL_DIR)/%/synth/1_synth.v $(TRIAL_DIR)/%/7_wired.def \
  $(TRIAL_DIR)/%/7_trial.odb $(TRIAL_DIR)/%/7_trial.def $(TRIAL_DIR)/%/7_trial.v $(TRIAL_DIR)/%/7_trial.gds \
  $(TRIAL_DIR)/%/masks.txt $(TRIAL_DIR)/%/paths.txt $(TRIAL_DIR)/%/drc_seed.stamp $(TRIAL_DIR)/%/7_unwired.def

# Patched copy of the RTL and its design file
$(TRIAL_DIR)/%/rtl.stamp: eco/%/rtl.patch $(wildcard $(RTL_DIR)/*.sv $(RTL_DIR)/macros/*)
	rm -rf $(TRIAL_DIR)/$*/rtl
	mkdir -p $(TRIAL_DIR)/$*
	cp -r $(RTL_DIR) $(TRIAL_DIR)/$*/rtl
	patch -d $(TRIAL_DIR)/$* -p1 --no-backup-if-mismatch --fuzz=0 < eco/$*/rtl.patch
	sed -e 's|"$(RTL_DIR)/|"$(TRIAL_DIR)/$*/rtl/|g' designs/$(call trial_level,$*).json > $(TRIAL_DIR)/$*/design.json
	touch $@

# Synthesis of the patched RTL, the reference for equivalence
$(TRIAL_DIR)/%/synth/1_synth.v: $(TRIAL_DIR)/%/rtl.stamp tools/synth.tcl
	@mkdir -p $(TRIAL_DIR)/$*/synth
	$(if $(call trial_is_tile,$*), \
	  SYNTH_TOP=spf_stripe SYNTH_SDC=constraints/spf_stripe.sdc, \
	  SYNTH_TOP=spf_fabric SYNTH_SDC=constraints/spf_fabric.sdc \
	  SLOW_LIBS="$(SLOW_LIBS) $(FABRIC_SRAM_LIBS) $(FABRIC_TILE_SLOW_LIB)") \
	SYNTH_RTL="$(call trial_rtl,$*)" SYNTH_OUT_DIR=$(TRIAL_DIR)/$*/synth \
	  $(SYNTHESIZE) 2>&1 | tee $(TRIAL_DIR)/$*/synth/1_synth.log

# Wired netlist without routes, for the logic checks while a mapping is written
$(TRIAL_DIR)/%/7_wired.def: eco/%/wiring.tcl $(TRIAL_SCRIPTS)
	$(call trial_released,$*)
	$(call trial_env,$*,7_wired) TRIAL_ROUTE=0 $(TRIAL_PNR) eco/spare_trial.tcl 2>&1 | tee $(TRIAL_DIR)/$*/7_wired.log

# Routed trial
$(TRIAL_DIR)/%/7_trial.odb $(TRIAL_DIR)/%/7_trial.def $(TRIAL_DIR)/%/7_trial.v &: eco/%/wiring.tcl $(TRIAL_SCRIPTS)
	$(call trial_released,$*)
	$(call trial_env,$*,7_trial) TRIAL_ROUTE=1 $(TRIAL_PNR) eco/spare_trial.tcl 2>&1 | tee $(TRIAL_DIR)/$*/7_trial.log

$(TRIAL_DIR)/%/7_trial.gds: $(TRIAL_DIR)/%/7_trial.def scripts/gds_merge.py
	$(if $(call trial_is_tile,$*),, \
	  SC_LEFS="$(SC_LEFS) $(FABRIC_SRAM_LEFS) $(FABRIC_TILE_LEF)" GDS_FILES="$(FABRIC_GDS_FILES)" \
	  GDS_ALLOW_EMPTY="fakeram_256x64 fakeregfile_64x64") \
	  $(GDS_MERGE) $< $@ 2>&1 | tee $(TRIAL_DIR)/$*/7_gds.log

# Logic checks on the wired netlist
spare-wired-%: $(TRIAL_DIR)/%/7_wired.def $(TRIAL_DIR)/%/synth/1_synth.v
	signoff run signoff/eco/$*.toml -D stage=7_wired -j $(TRIAL_SIGNOFF_THREADS) --only equiv,rtl,structure \
	  --out $(TRIAL_DIR)/$*/signoff_wired

# Sign-off of one trial. Each judging step leaves a .pass file only when it
# passes, so that make runs again what failed or changed.
$(TRIAL_DIR)/%/signoff.pass: $(TRIAL_DIR)/%/7_trial.gds $(TRIAL_DIR)/%/synth/1_synth.v \
  signoff/eco/%.toml signoff/eco/$$(call trial_level,$$*)_trial.toml
	@rm -f $@
	signoff run signoff/eco/$*.toml -j $(TRIAL_SIGNOFF_THREADS) \
	  --only $(if $(call trial_is_tile,$*),$(TRIAL_CHECKS),$(TRIAL_CHECKS_TOP)) \
	  --out $(TRIAL_DIR)/$*/signoff 2>&1 | tee $(TRIAL_DIR)/$*/signoff.log
	echo "signoff run signoff/eco/$*.toml --only $(if $(call trial_is_tile,$*),$(TRIAL_CHECKS),$(TRIAL_CHECKS_TOP))" \
	  > $(TRIAL_DIR)/$*/signoff/command.txt
	-signoff run signoff/eco/$*.toml -j $(TRIAL_SIGNOFF_THREADS) --only frozen,placement,goals \
	  --out $(TRIAL_DIR)/$*/signoff_goals 2>&1 | tee $(TRIAL_DIR)/$*/signoff_goals.log
	touch $@

spare-trial-%: $(TRIAL_DIR)/%/signoff.pass
	@grep -h '^SIGNOFF' $(TRIAL_DIR)/$*/signoff.log

# Every trial: its sign-off, the slack of its changed paths, its masks and the
# DRC of the windows they touch, the fault that leaves its wiring out, and for
# the saturation case the top's hierarchy checks on the changed tile's views.
# Run it with -k, and with -j for trials side by side; the summary lists each
# step that has passed.
TRIAL_STEPS := $(foreach case,$(SPARE_CASES),$(addprefix $(TRIAL_DIR)/$(case)/,signoff.pass paths.txt drc.pass fault.pass)) \
	$(TRIAL_DIR)/saturation/hier.pass

spare-trials: $(TRIAL_STEPS)
	@for step in $(TRIAL_STEPS); do \
	  if [ -e $$step ]; then echo "spare-trials: PASS $$step"; else echo "spare-trials: FAIL $$step"; fi; \
	done
	@echo "spare-trials: $(words $(TRIAL_STEPS)) steps passed"

.PHONY: spare-trials

# Equivalence must fail on the released layout against the patched RTL, that
# is with the case's wiring left out
$(TRIAL_DIR)/%/7_unwired.def:
	$(call trial_released,$*)
	cp $(BUILD_DIR)/$(call trial_level,$*)/6_final.def $@

$(TRIAL_DIR)/%/fault.pass: $(TRIAL_DIR)/%/7_unwired.def $(TRIAL_DIR)/%/synth/1_synth.v signoff/eco/%.toml
	@rm -f $@
	! signoff run signoff/eco/$*.toml -D stage=7_unwired -j $(TRIAL_SIGNOFF_THREADS) --only equiv \
	  --out $(TRIAL_DIR)/$*/signoff_unwired 2>&1 | tee $(TRIAL_DIR)/$*/signoff_unwired.log
	grep -q '^FAIL  equiv' $(TRIAL_DIR)/$*/signoff_unwired.log
	touch $@

spare-fault-%: $(TRIAL_DIR)/%/fault.pass
	@grep -h '^FAIL  equiv' $(TRIAL_DIR)/$*/signoff_unwired.log

# Lint of each patched copy of the RTL
# The clock gate's cell and the memories take their cycle models. The kit's
# memory model has a specify block, which lint only notes.
TRIAL_LINT_MODELS := formal/icg_enable.sv
TRIAL_LINT_MEMORIES := $(RTL_DIR)/macros/fakeregfile_64x64.v $(PLATFORM_DIR)/verilog/fakeram_256x64.v

$(TRIAL_DIR)/%/lint.log: $(TRIAL_DIR)/%/rtl.stamp $(TRIAL_LINT_MODELS) $(TRIAL_LINT_MEMORIES)
	verilator --lint-only -Wno-SPECIFYIGN --top-module $(call trial_level,$*) \
	  $(subst $(RTL_DIR)/,$(TRIAL_DIR)/$*/rtl/,$(PKG_RTL) \
	    $(filter-out $(PKG_RTL),$(sort $(STRIPE_RTL) $(if $(call trial_is_tile,$*),,$(FABRIC_RTL))))) \
	  $(TRIAL_LINT_MODELS) $(if $(call trial_is_tile,$*),,$(TRIAL_LINT_MEMORIES)) \
	  2>&1 | tee $@.tmp
	mv $@.tmp $@

spare-patch-check: $(foreach case,$(SPARE_CASES),$(TRIAL_DIR)/$(case)/lint.log)

.PHONY: spare-patch-check

# A tile change reaches every instance: the trial tile's views, and the top's
# hierarchy checks on the released top with them
$(TRIAL_DIR)/%/tile/6_final.odb: $(TRIAL_DIR)/%/7_trial.odb $(TRIAL_DIR)/%/7_trial.def $(TRIAL_DIR)/%/7_trial.v
	@mkdir -p $(@D)
	cp $(TRIAL_DIR)/$*/7_trial.def $(@D)/6_final.def
	cp $(TRIAL_DIR)/$*/7_trial.v $(@D)/6_final.v
	cp $(STRIPE_DIR)/spf_stripe_pin_order.txt $(@D)/
	cp $(TRIAL_DIR)/$*/7_trial.odb $@

trial_view = $(stripe_env) BLOCK_BUILD_DIR=$(TRIAL_DIR)/$(1)/tile VIEW_CORNER=$(2) VIEW_LIBS="$(3)" \
	$(PNR) flow/spf_stripe/views.tcl 2>&1 | tee $(TRIAL_DIR)/$(1)/tile/views_$(2).log

$(TRIAL_DIR)/%/tile/views/spf_stripe_ss.lib: $(TRIAL_DIR)/%/tile/6_final.odb flow/spf_stripe/views.tcl
	$(call trial_view,$*,SS,$(SLOW_LIBS))

$(TRIAL_DIR)/%/tile/views/spf_stripe_tt.lib: $(TRIAL_DIR)/%/tile/6_final.odb flow/spf_stripe/views.tcl
	$(call trial_view,$*,TT,$(TYPICAL_LIBS))

$(TRIAL_DIR)/%/tile/views/spf_stripe_ff.lib: $(TRIAL_DIR)/%/tile/6_final.odb flow/spf_stripe/views.tcl
	$(call trial_view,$*,FF,$(FAST_LIBS))

$(TRIAL_DIR)/%/hier.pass: $(foreach corner,ss tt ff,$(TRIAL_DIR)/%/tile/views/spf_stripe_$(corner).lib)
	@rm -f $@
	$(MAKE) --no-print-directory check-hier HIER_DIR=$(TRIAL_DIR)/$*/hier HIER_TILE_DIR=$(TRIAL_DIR)/$*/tile
	touch $@

spare-trial-hier-%: $(TRIAL_DIR)/%/hier.pass
	@grep -h -e ': PASS' -e ': FAIL' $(TRIAL_DIR)/$*/hier/*.log

# Masks that the trial changes, against the released GDS
$(TRIAL_DIR)/%/masks.txt: $(TRIAL_DIR)/%/7_trial.gds scripts/gds_layer_diff.py
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(BUILD_DIR)/$(call trial_level,$*)/6_final.gds $< \
	  --def $(TRIAL_DIR)/$*/7_trial.def --report $@.tmp 2>&1 | tee $(TRIAL_DIR)/$*/masks.log
	mv $@.tmp $@

# DRC of the changed windows: the trial sign-off's own draw, and the extra
# seeds in eco/CASE/drc_seeds, chosen from their clips to draw the rest
trial_seeds = $(if $(wildcard eco/$(1)/drc_seeds),$(shell cat eco/$(1)/drc_seeds))

$(TRIAL_DIR)/%/drc_seed.stamp: $(TRIAL_DIR)/%/7_trial.gds $$(wildcard eco/$$*/drc_seeds)
	for seed in $(call trial_seeds,$*); do \
	  signoff run signoff/eco/$*.toml -j $(TRIAL_SIGNOFF_THREADS) --only drc --seed $$seed \
	    --out $(TRIAL_DIR)/$*/drc_seed$$seed > $(TRIAL_DIR)/$*/drc_seed$$seed.log 2>&1; \
	  echo "signoff run signoff/eco/$*.toml --only drc --seed $$seed" > $(TRIAL_DIR)/$*/drc_seed$$seed/command.txt; \
	  tail -1 $(TRIAL_DIR)/$*/drc_seed$$seed.log; \
	done
	touch $@

$(TRIAL_DIR)/%/drc.pass: $(TRIAL_DIR)/%/masks.txt $(TRIAL_DIR)/%/drc_seed.stamp $(TRIAL_DIR)/%/signoff.pass
	@rm -f $@
	$(PYTHON_EXE) scripts/drc_changed_windows.py --masks $< --def $(TRIAL_DIR)/$*/7_trial.def --jobs 4 \
	  $(if $(call trial_is_tile,$*),$(TRIAL_DIR)/$*/signoff) \
	  $(foreach seed,$(call trial_seeds,$*),$(TRIAL_DIR)/$*/drc_seed$(seed)) 2>&1 | tee $(TRIAL_DIR)/$*/drc_windows.log
	touch $@

spare-drc-%: $(TRIAL_DIR)/%/drc.pass
	@tail -n 1 $(TRIAL_DIR)/$*/drc_windows.log

# Slack of the changed paths on the trial and on the released layout, with the
# router's extraction, in each mode at SS and FF
TRIAL_STA ?= sta -no_init -no_splash -threads 1 -exit
trial_sta_libs = $(if $(call trial_is_tile,$(1)),$($(2)_LIBS),$($(2)_LIBS) $(FABRIC_SRAM_LIBS) $(FABRIC_TILE_VIEWS)/spf_stripe_$(3).lib)
trial_paths = TRIAL_TOP=$(call trial_level,$(1)) TRIAL_CORNER=$(4) TRIAL_MODE=$(5) TRIAL_LABEL=$(2) \
	TRIAL_LIBS="$(call trial_sta_libs,$(1),$(if $(filter ss,$(4)),SLOW,FAST),$(4))" \
	TRIAL_SDC=constraints/$(call trial_level,$(1))_$(5).sdc TRIAL_NETLIST=$(3).v TRIAL_SPEF=$(3).spef \
	TRIAL_NETS=$(TRIAL_DIR)/$(1)/7_trial_nets.txt TRIAL_REPORT=$(TRIAL_DIR)/$(1)/paths/$(2)_$(5)_$(4).txt

trial_stage = $(if $(filter trial,$(2)),$(TRIAL_DIR)/$(1)/7_trial,$(BUILD_DIR)/$(call trial_level,$(1))/6_final)
trial_session = $(call trial_paths,$(1),$(2),$(call trial_stage,$(1),$(2)),$(4),$(3)) \
	TRIAL_ENDPOINTS_IN=$(TRIAL_DIR)/$(1)/paths/endpoints.txt $(TRIAL_STA) scripts/spares/trial_paths.tcl \
	> $(TRIAL_DIR)/$(1)/paths/$(2)_$(3)_$(4).log 2>&1 || { tail -5 $(TRIAL_DIR)/$(1)/paths/$(2)_$(3)_$(4).log; exit 1; }
session_word = $(word $(1),$(subst -, ,$(2)))
TRIAL_SESSIONS := trial-shift-ss trial-func-ff trial-shift-ff release-func-ss release-shift-ss release-func-ff release-shift-ff

$(TRIAL_DIR)/%/paths.txt: $(TRIAL_DIR)/%/7_trial.odb scripts/spares/trial_paths.tcl
	@rm -rf $(TRIAL_DIR)/$*/paths && mkdir -p $(TRIAL_DIR)/$*/paths
	$(call trial_paths,$*,trial,$(TRIAL_DIR)/$*/7_trial,ss,func) TRIAL_ENDPOINTS_OUT=$(TRIAL_DIR)/$*/paths/endpoints.txt \
	  $(TRIAL_STA) scripts/spares/trial_paths.tcl > $(TRIAL_DIR)/$*/paths/trial_func_ss.log 2>&1
	$(foreach session,$(TRIAL_SESSIONS),$(call trial_session,$*,$(call session_word,1,$(session)),$(call session_word,2,$(session)),$(call session_word,3,$(session))) && ) true
	cat $(TRIAL_DIR)/$*/paths/release_*.txt $(TRIAL_DIR)/$*/paths/trial_*.txt | tee $@
