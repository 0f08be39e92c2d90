# Pin order and hand-off views

ALL_TARGETS += handoff

# Regenerate the committed pin order files from the floorplans before the
# pins. Neither database is a prerequisite, because the tile's floorplan
# stage reads the file that this target writes.
PIN_ORDER_STRIPE_DB ?= $(STRIPE_DIR)/2_floorplan_grid.odb
PIN_ORDER_FABRIC_DB ?= $(FABRIC_DIR)/2_3_pdn.odb

pin-order:
	$(stripe_env) PIN_ORDER_DB=$(PIN_ORDER_STRIPE_DB) PIN_ORDER_FILE=pins/spf_stripe.pins \
	  $(PNR) scripts/pin_order.tcl 2>&1 | tee $(STRIPE_DIR)/pin_order.log
	$(fabric_env) PIN_ORDER_DB=$(PIN_ORDER_FABRIC_DB) PIN_ORDER_FILE=pins/spf_fabric.pins \
	  $(PNR) scripts/pin_order.tcl 2>&1 | tee $(FABRIC_DIR)/pin_order.log

.PHONY: pin-order

# Hand-off folder: both levels from their routed final databases, the pin
# order files and a manifest. Only final results are prerequisites, so the
# layout is rerun only where make finds a final result out of date.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CHECK_DIR := $(BUILD_DIR)/handoff_checks
HANDOFF_STA ?= sta -no_init -no_splash -threads 1 -exit
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff

HANDOFF_STRIPE := $(addprefix $(HANDOFF_DIR)/spf_stripe,.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_FABRIC := $(addprefix $(HANDOFF_DIR)/spf_fabric,.gds .lef .v .spef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_PINS := $(HANDOFF_DIR)/spf_stripe.pins $(HANDOFF_DIR)/spf_fabric.pins
HANDOFF_SPARES := $(HANDOFF_DIR)/spf_stripe_spares.csv $(HANDOFF_DIR)/spf_fabric_spares.csv
HANDOFF_FILES := $(HANDOFF_STRIPE) $(HANDOFF_FABRIC) $(HANDOFF_PINS) $(HANDOFF_SPARES)
HANDOFF_CHECKS := $(foreach level,spf_stripe spf_fabric,$(foreach mode,$(HANDOFF_MODES),\
	$(HANDOFF_CHECK_DIR)/$(level)_$(mode).log $(HANDOFF_CHECK_DIR)/$(level)_$(mode)_project.rpt))

# Copies of the final results
handoff_copy = @mkdir -p $(@D) && cp $< $@ && echo "handoff: $< -> $@"

$(HANDOFF_DIR)/spf_stripe.gds: $(STRIPE_DIR)/6_final.gds
	$(handoff_copy)
$(HANDOFF_DIR)/spf_stripe.lef: $(STRIPE_VIEWS)/spf_stripe.lef
	$(handoff_copy)
$(HANDOFF_DIR)/spf_stripe.v: $(STRIPE_DIR)/6_final.v
	$(handoff_copy)
$(HANDOFF_DIR)/spf_stripe_%.lib: $(STRIPE_VIEWS)/spf_stripe_%.lib
	$(handoff_copy)
$(HANDOFF_DIR)/spf_stripe_%.spef: $(STRIPE_VIEWS)/spf_stripe_%.spef
	$(handoff_copy)
$(HANDOFF_DIR)/spf_fabric.gds: $(FABRIC_DIR)/6_final.gds
	$(handoff_copy)
$(HANDOFF_DIR)/spf_fabric.lef: $(FABRIC_DIR)/handoff/spf_fabric.lef
	$(handoff_copy)
$(HANDOFF_DIR)/spf_fabric.v: $(FABRIC_DIR)/6_final.v
	$(handoff_copy)
$(HANDOFF_DIR)/spf_fabric.spef: $(FABRIC_DIR)/6_final.spef
	$(handoff_copy)
$(HANDOFF_DIR)/%.pins: pins/%.pins
	$(handoff_copy)

# Spare cell maps of the routed levels, for metal-only changes, with the
# spares that each trial of a change case takes. The top's trials were wired
# on release 2.0's top, so the top's map marks none.
$(HANDOFF_DIR)/spf_stripe_spares.csv: $(STRIPE_DIR)/6_final.def scripts/spare_map.py $(wildcard eco/*/wiring.tcl)
	@mkdir -p $(@D)
	python3 scripts/spare_map.py $< $@ --trials $(foreach case,$(SPARE_TILE_CASES),eco/$(case)/wiring.tcl)
$(HANDOFF_DIR)/spf_fabric_spares.csv: $(FABRIC_DIR)/6_final.def scripts/spare_map.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py $< $@

# Settings of a timing session on the handed-off netlist, Liberty and SPEF
handoff_stripe_env = HANDOFF_TOP=spf_stripe HANDOFF_NETLIST=$(HANDOFF_DIR)/spf_stripe.v \
	HANDOFF_LIBS_SS="$(SLOW_LIBS)" HANDOFF_LIBS_TT="$(TYPICAL_LIBS)" HANDOFF_LIBS_FF="$(FAST_LIBS)" \
	HANDOFF_SPEF_SS=$(HANDOFF_DIR)/spf_stripe_ss.spef HANDOFF_SPEF_TT=$(HANDOFF_DIR)/spf_stripe_tt.spef \
	HANDOFF_SPEF_FF=$(HANDOFF_DIR)/spf_stripe_ff.spef
handoff_fabric_env = HANDOFF_TOP=spf_fabric HANDOFF_NETLIST=$(HANDOFF_DIR)/spf_fabric.v \
	HANDOFF_LIBS_SS="$(SLOW_LIBS) $(FABRIC_SRAM_LIBS) $(HANDOFF_DIR)/spf_stripe_ss.lib" \
	HANDOFF_LIBS_TT="$(TYPICAL_LIBS) $(FABRIC_SRAM_LIBS) $(HANDOFF_DIR)/spf_stripe_tt.lib" \
	HANDOFF_LIBS_FF="$(FAST_LIBS) $(FABRIC_SRAM_LIBS) $(HANDOFF_DIR)/spf_stripe_ff.lib" \
	HANDOFF_SPEF=$(HANDOFF_DIR)/spf_fabric.spef

# Stand-alone constraints of each mode, written from the project's own on the
# routed level, with the worst slack that the project's constraints give
$(HANDOFF_DIR)/spf_stripe_%.sdc $(HANDOFF_CHECK_DIR)/spf_stripe_%_project.rpt: $(HANDOFF_DIR)/spf_stripe.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spf_stripe_$(corner).spef) constraints/spf_stripe_%.sdc \
  constraints/spf_stripe_interface.sdc scripts/handoff/sdc.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(handoff_stripe_env) HANDOFF_MODE=$* HANDOFF_SDC=constraints/spf_stripe_$*.sdc HANDOFF_WRITE_SDC=$(HANDOFF_DIR)/spf_stripe_$*.sdc \
	  HANDOFF_REPORT=$(HANDOFF_CHECK_DIR)/spf_stripe_$*_project.rpt \
	  $(HANDOFF_STA) scripts/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/spf_stripe_$*_project.log

$(HANDOFF_DIR)/spf_fabric_%.sdc $(HANDOFF_CHECK_DIR)/spf_fabric_%_project.rpt: $(HANDOFF_DIR)/spf_fabric.v \
  $(HANDOFF_DIR)/spf_fabric.spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spf_stripe_$(corner).lib) \
  constraints/spf_fabric_%.sdc constraints/spf_fabric_interface.sdc scripts/handoff/sdc.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(handoff_fabric_env) HANDOFF_MODE=$* HANDOFF_SDC=constraints/spf_fabric_$*.sdc HANDOFF_WRITE_SDC=$(HANDOFF_DIR)/spf_fabric_$*.sdc \
	  HANDOFF_REPORT=$(HANDOFF_CHECK_DIR)/spf_fabric_$*_project.rpt \
	  $(HANDOFF_STA) scripts/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/spf_fabric_$*_project.log

# Read each hand-off SDC in a fresh session and compare its worst slack
# with the project's constraints
$(HANDOFF_CHECK_DIR)/spf_stripe_%.log: $(HANDOFF_DIR)/spf_stripe_%.sdc $(HANDOFF_CHECK_DIR)/spf_stripe_%_project.rpt \
  scripts/handoff/check_sdc.py
	$(handoff_stripe_env) HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_REPORT=$(HANDOFF_CHECK_DIR)/spf_stripe_$*_handoff.rpt \
	  $(HANDOFF_STA) scripts/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/spf_stripe_$*_handoff.log
	python3 scripts/handoff/check_sdc.py --sdc $< --log $(HANDOFF_CHECK_DIR)/spf_stripe_$*_handoff.log \
	  --slack $(HANDOFF_CHECK_DIR)/spf_stripe_$*_handoff.rpt --project-slack $(HANDOFF_CHECK_DIR)/spf_stripe_$*_project.rpt \
	  | tee $@.tmp && mv $@.tmp $@

$(HANDOFF_CHECK_DIR)/spf_fabric_%.log: $(HANDOFF_DIR)/spf_fabric_%.sdc $(HANDOFF_CHECK_DIR)/spf_fabric_%_project.rpt \
  scripts/handoff/check_sdc.py
	$(handoff_fabric_env) HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_REPORT=$(HANDOFF_CHECK_DIR)/spf_fabric_$*_handoff.rpt \
	  $(HANDOFF_STA) scripts/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/spf_fabric_$*_handoff.log
	python3 scripts/handoff/check_sdc.py --sdc $< --log $(HANDOFF_CHECK_DIR)/spf_fabric_$*_handoff.log \
	  --slack $(HANDOFF_CHECK_DIR)/spf_fabric_$*_handoff.rpt --project-slack $(HANDOFF_CHECK_DIR)/spf_fabric_$*_project.rpt \
	  | tee $@.tmp && mv $@.tmp $@

# Folded top, handed off in a folder of its own as spf_fabric_folded, so that
# an SoC library can hold both tops. Its layout is built as spf_fabric, so the
# top of every view is renamed on the way and the sub-cells keep their names.
# A stand-in source (HANDOFF_FOLDED_SRC=$(FABRIC_DIR)) needs a work folder of
# its own in HANDOFF_FOLDED_WORK, or its abstract lands in the folded build.
HANDOFF_FOLDED_SRC ?= $(FOLDED_DIR)
HANDOFF_FOLDED_WORK ?= $(FOLDED_DIR)/handoff
HANDOFF_FOLDED_PINS ?= $(FOLDED_PINS)
HANDOFF_FOLDED_BUILT := spf_fabric
HANDOFF_FOLDED_CELL := spf_fabric_folded
HANDOFF_FOLDED_DIR := $(HANDOFF_DIR)/$(HANDOFF_FOLDED_CELL)
HANDOFF_FOLDED_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_FOLDED_DIR)/$(HANDOFF_FOLDED_CELL)_$(mode).sdc)
HANDOFF_FOLDED := $(addprefix $(HANDOFF_FOLDED_DIR)/$(HANDOFF_FOLDED_CELL),.gds .lef .v .spef .pins _spares.csv) \
	$(HANDOFF_FOLDED_SDCS)
HANDOFF_FOLDED_SDC_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_DIR)/$(HANDOFF_FOLDED_CELL)_$(mode).log)
HANDOFF_FOLDED_CHECKS := $(HANDOFF_FOLDED_SDC_CHECKS) $(HANDOFF_CHECK_DIR)/$(HANDOFF_FOLDED_CELL)_names.log

handoff_rename = python3 scripts/handoff/rename_text.py --from $(HANDOFF_FOLDED_BUILT) --to $(HANDOFF_FOLDED_CELL)

# Abstract with the monitor keep-out opened, before the rename
$(HANDOFF_FOLDED_WORK)/$(HANDOFF_FOLDED_BUILT).lef: $(HANDOFF_FOLDED_SRC)/6_final.odb flow/spf_fabric_folded/abstract.tcl
	@mkdir -p $(@D)
	$(folded_env) ABSTRACT_DB=$< ABSTRACT_LEF=$@ $(PNR) flow/spf_fabric_folded/abstract.tcl 2>&1 | tee $(@D)/abstract.log

# Renamed views
$(HANDOFF_FOLDED_DIR)/$(HANDOFF_FOLDED_CELL).gds: $(HANDOFF_FOLDED_SRC)/6_final.gds scripts/handoff/rename_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff/rename_gds.py --from $(HANDOFF_FOLDED_BUILT) --to $(HANDOFF_FOLDED_CELL) $< $@
$(HANDOFF_FOLDED_DIR)/$(HANDOFF_FOLDED_CELL).lef: $(HANDOFF_FOLDED_WORK)/$(HANDOFF_FOLDED_BUILT).lef scripts/handoff/rename_text.py
	@mkdir -p $(@D)
	$(handoff_rename) --kind lef $< $@
$(HANDOFF_FOLDED_DIR)/$(HANDOFF_FOLDED_CELL).v: $(HANDOFF_FOLDED_SRC)/6_final.v scripts/handoff/rename_text.py
	@mkdir -p $(@D)
	$(handoff_rename) --kind verilog $< $@
$(HANDOFF_FOLDED_DIR)/$(HANDOFF_FOLDED_CELL).spef: $(HANDOFF_FOLDED_SRC)/6_final.spef scripts/handoff/rename_text.py
	@mkdir -p $(@D)
	$(handoff_rename) --kind spef $< $@
$(HANDOFF_FOLDED_DIR)/$(HANDOFF_FOLDED_CELL).pins: $(HANDOFF_FOLDED_PINS) scripts/handoff/rename_text.py
	@mkdir -p $(@D)
	$(handoff_rename) --kind pins $< $@

# Spare cell map. The change cases were tried on release 2.0's layouts only,
# so the folded map has no trial column.
$(HANDOFF_FOLDED_DIR)/$(HANDOFF_FOLDED_CELL)_spares.csv: $(HANDOFF_FOLDED_SRC)/6_final.def scripts/spare_map.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py $< $@

# Constraints and their check, as for the one-row top, on the renamed netlist
# and SPEF. Static pattern rules keep these targets from the one-row top's
# pattern rules, whose stems would also match them.
handoff_folded_env = HANDOFF_TOP=$(HANDOFF_FOLDED_CELL) HANDOFF_NETLIST=$(HANDOFF_FOLDED_DIR)/$(HANDOFF_FOLDED_CELL).v \
	HANDOFF_LIBS_SS="$(SLOW_LIBS) $(FABRIC_SRAM_LIBS) $(STRIPE_VIEWS)/spf_stripe_ss.lib" \
	HANDOFF_LIBS_TT="$(TYPICAL_LIBS) $(FABRIC_SRAM_LIBS) $(STRIPE_VIEWS)/spf_stripe_tt.lib" \
	HANDOFF_LIBS_FF="$(FAST_LIBS) $(FABRIC_SRAM_LIBS) $(STRIPE_VIEWS)/spf_stripe_ff.lib" \
	HANDOFF_SPEF=$(HANDOFF_FOLDED_DIR)/$(HANDOFF_FOLDED_CELL).spef

$(HANDOFF_FOLDED_SDCS): $(HANDOFF_FOLDED_DIR)/$(HANDOFF_FOLDED_CELL)_%.sdc: $(HANDOFF_FOLDED_DIR)/$(HANDOFF_FOLDED_CELL).v \
  $(HANDOFF_FOLDED_DIR)/$(HANDOFF_FOLDED_CELL).spef $(foreach corner,$(HANDOFF_CORNERS),$(STRIPE_VIEWS)/spf_stripe_$(corner).lib) \
  constraints/spf_fabric_%.sdc constraints/spf_fabric_interface.sdc scripts/handoff/sdc.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(handoff_folded_env) HANDOFF_MODE=$* HANDOFF_SDC=constraints/spf_fabric_$*.sdc HANDOFF_WRITE_SDC=$@ \
	  HANDOFF_REPORT=$(HANDOFF_CHECK_DIR)/$(HANDOFF_FOLDED_CELL)_$*_project.rpt \
	  $(HANDOFF_STA) scripts/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/$(HANDOFF_FOLDED_CELL)_$*_project.log

$(HANDOFF_FOLDED_SDC_CHECKS): $(HANDOFF_CHECK_DIR)/$(HANDOFF_FOLDED_CELL)_%.log: $(HANDOFF_FOLDED_DIR)/$(HANDOFF_FOLDED_CELL)_%.sdc \
  scripts/handoff/check_sdc.py
	$(handoff_folded_env) HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_REPORT=$(HANDOFF_CHECK_DIR)/$(HANDOFF_FOLDED_CELL)_$*_handoff.rpt \
	  $(HANDOFF_STA) scripts/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/$(HANDOFF_FOLDED_CELL)_$*_handoff.log
	python3 scripts/handoff/check_sdc.py --sdc $< --log $(HANDOFF_CHECK_DIR)/$(HANDOFF_FOLDED_CELL)_$*_handoff.log \
	  --slack $(HANDOFF_CHECK_DIR)/$(HANDOFF_FOLDED_CELL)_$*_handoff.rpt \
	  --project-slack $(HANDOFF_CHECK_DIR)/$(HANDOFF_FOLDED_CELL)_$*_project.rpt \
	  | tee $@.tmp && mv $@.tmp $@

# Names of the folder's views
$(HANDOFF_CHECK_DIR)/$(HANDOFF_FOLDED_CELL)_names.log: $(HANDOFF_FOLDED) scripts/handoff/check_names.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff/check_names.py $(HANDOFF_FOLDED_DIR) --cell $(HANDOFF_FOLDED_CELL) \
	  --old $(HANDOFF_FOLDED_BUILT) --modes $(HANDOFF_MODES) | tee $@.tmp && mv $@.tmp $@

handoff-folded: $(HANDOFF_FOLDED) $(HANDOFF_FOLDED_CHECKS)

.PHONY: handoff-folded

# Manifest of every handed-off file, the folded top's under its folder,
# written once the constraints and the folded top's names check out
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_FOLDED) $(HANDOFF_CHECKS) $(HANDOFF_FOLDED_CHECKS)
	@{ echo "# Stanchion-SPF hand-off, written by make handoff from commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  echo "# file size_bytes sha256"; \
	  for file in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES) $(HANDOFF_FOLDED)); do \
	    echo "$$file $$(stat -c %s $(HANDOFF_DIR)/$$file) $$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1)"; \
	  done; } > $@.tmp && mv $@.tmp $@
	@cat $@

handoff: $(HANDOFF_DIR)/MANIFEST

.PHONY: handoff
