# Scan shift and four-state checks

include tools/sim.mk

CHECKS_DIR := $(BUILD_DIR)/checks
SCAN_CELLS_DIR := $(CHECKS_DIR)/cells
SCAN_CHAINS := 8

# Netlists with stitched chains. The top's tiles are read from the tile netlist.
STRIPE_SCAN_NETLIST ?= $(BUILD_DIR)/spf_stripe/3_place.v
FABRIC_SCAN_NETLIST ?= $(BUILD_DIR)/spf_fabric/3_place.v
FABRIC_TILE_NETLIST ?= $(STRIPE_SCAN_NETLIST)
SRAM_MODELS := $(RTL_DIR)/macros/fakeregfile_64x64.v $(PLATFORM_DIR)/verilog/fakeram_256x64.v

$(SCAN_CELLS_DIR)/done: scripts/scan_shift/cell_models.sh
	scripts/scan_shift/cell_models.sh $(SCAN_CELLS_DIR)
	touch $@

# Trace the chains of a netlist, then shift a pattern through each of them:
# $(call scan_shift,DIR,TOP,NETLISTS,MODELS). Both steps run whatever the
# first finds, and either one fails the check.
define scan_shift
	@rm -rf $(1) && mkdir -p $(1)
	@status=0; \
	for netlist in $(3); do \
	  [ -f $$netlist ] || { echo "check-scan $(2): no netlist $$netlist"; status=1; }; \
	done; \
	python3 scripts/scan_shift/scan_chains.py --top $(2) --chains $(SCAN_CHAINS) --tie-high rst_n \
	  $(addprefix --netlist ,$(3)) --cell-models $(SCAN_CELLS_DIR)/*.v --out $(1) 2>&1 | tee $(1)/trace.log || status=1; \
	printf '%s\n' $(1)/scan_shift_dut.sv scripts/scan_shift/scan_shift_tb.sv $(3) $(4) $(SCAN_CELLS_DIR)/*.v > $(1)/files.f; \
	$(call simulate_netlist,$(1)/files.f,scan_shift_tb,$(1)) 2>&1 | tee $(1)/shift.log || status=1; \
	grep -q '^scan_shift: PASS' $(1)/shift.log || status=1; \
	if [ $$status -eq 0 ]; then echo "check-scan $(2): PASS"; else echo "check-scan $(2): FAIL"; fi; \
	exit $$status
endef

check-scan-stripe: $(SCAN_CELLS_DIR)/done
	$(call scan_shift,$(CHECKS_DIR)/scan_stripe,spf_stripe,$(STRIPE_SCAN_NETLIST))

check-scan-fabric: $(SCAN_CELLS_DIR)/done
	$(call scan_shift,$(CHECKS_DIR)/scan_fabric,spf_fabric,$(FABRIC_SCAN_NETLIST) $(FABRIC_TILE_NETLIST),$(SRAM_MODELS))

FOLDED_SCAN_NETLIST ?= $(BUILD_DIR)/spf_fabric_folded/3_place.v

check-scan-folded: $(SCAN_CELLS_DIR)/done
	$(call scan_shift,$(CHECKS_DIR)/scan_folded,spf_fabric,$(FOLDED_SCAN_NETLIST) $(FABRIC_TILE_NETLIST),$(SRAM_MODELS))

.PHONY: check-scan-stripe check-scan-fabric check-scan-folded

# Floorplan, scan and spare targets on the placed top, read with the
# memories and the tile abstract
fabric-check-floorplan: $(FABRIC_DIR)/3_place.def scripts/check_floorplan.tcl
	$(fabric_env) CHECK_BLOCK=spf_fabric CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FABRIC_DIR)/check_floorplan.log

# The same on the placed folded top, with its tile rows, channels, tile pin
# tracks and memories on the bump rows
folded-check-floorplan: $(FOLDED_DIR)/3_place.def scripts/check_floorplan.tcl
	$(folded_env) CHECK_BLOCK=spf_fabric_folded CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FOLDED_DIR)/check_floorplan.log

.PHONY: fabric-check-floorplan folded-check-floorplan

# RTL of the four-state check, which can be pointed at a modified copy
XPROP_RTL_DIR ?= $(RTL_DIR)
CLOCK_GATE_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_STRIPE_FILES = $(XPROP_RTL_DIR)/spf_pkg.sv $(XPROP_RTL_DIR)/spf_clock_gate.sv \
	$(sort $(wildcard $(XPROP_RTL_DIR)/spf_stripe*.sv)) $(CLOCK_GATE_MODEL) tb/spf_stripe_xcheck_tb.sv
XPROP_FABRIC_FILES = $(XPROP_RTL_DIR)/spf_pkg.sv $(XPROP_RTL_DIR)/spf_clock_gate.sv $(XPROP_RTL_DIR)/spf_reset_sync.sv \
	$(XPROP_RTL_DIR)/spf_sram_2p_64x64.sv $(XPROP_RTL_DIR)/spf_sram_1p_256x64.sv \
	$(sort $(wildcard $(XPROP_RTL_DIR)/spf_fabric*.sv)) $(sort $(wildcard $(XPROP_RTL_DIR)/spf_stripe*.sv)) \
	$(SRAM_MODELS) $(CLOCK_GATE_MODEL) tb/spf_fabric_xcheck_tb.sv

# Run one four-state testbench into the shell's status: $(call xprop_run,DIR,TOP,FILES)
define xprop_run
	mkdir -p $(1); \
	printf '%s\n' $(3) > $(1)/files.f; \
	$(call simulate,$(1)/files.f,$(2),$(1)) 2>&1 | tee $(1)/sim.log || status=1; \
	grep -q '^XCHECK PASS' $(1)/sim.log || status=1;
endef

check-xprop:
	@rm -rf $(CHECKS_DIR)/xprop_stripe $(CHECKS_DIR)/xprop_fabric
	@status=0; \
	$(call xprop_run,$(CHECKS_DIR)/xprop_stripe,spf_stripe_xcheck_tb,$(XPROP_STRIPE_FILES)) \
	$(call xprop_run,$(CHECKS_DIR)/xprop_fabric,spf_fabric_xcheck_tb,$(XPROP_FABRIC_FILES)) \
	if [ $$status -eq 0 ]; then echo "check-xprop: PASS"; else echo "check-xprop: FAIL"; fi; \
	exit $$status

.PHONY: check-xprop

# Hold cells of each routed level, by the class of the pins at which they
# end, against the targets of the Stanchion-SPF specification, section Power
# and hold targets: at most 692 in the tile and 686 at the top, either
# outline
HOLD_TARGET_TILE := 692
HOLD_TARGET_TOP := 686

hold-report: $(BUILD_DIR)/spf_stripe/6_final.def $(BUILD_DIR)/spf_fabric/6_final.def scripts/hold_buffers.tcl
	$(stripe_env) HOLD_BLOCK=spf_stripe HOLD_DEF=$(BUILD_DIR)/spf_stripe/6_final.def HOLD_LIMIT=$(HOLD_TARGET_TILE) \
	  HOLD_REPORT=$(BUILD_DIR)/spf_stripe/hold_buffers.rpt $(OPENROAD) scripts/hold_buffers.tcl
	$(fabric_env) HOLD_BLOCK=spf_fabric HOLD_DEF=$(BUILD_DIR)/spf_fabric/6_final.def HOLD_LIMIT=$(HOLD_TARGET_TOP) \
	  HOLD_REPORT=$(BUILD_DIR)/spf_fabric/hold_buffers.rpt $(OPENROAD) scripts/hold_buffers.tcl

folded-hold-report: $(FOLDED_DIR)/6_final.def scripts/hold_buffers.tcl
	$(folded_env) HOLD_BLOCK=spf_fabric_folded HOLD_DEF=$(FOLDED_DIR)/6_final.def HOLD_LIMIT=$(HOLD_TARGET_TOP) \
	  HOLD_REPORT=$(FOLDED_DIR)/hold_buffers.rpt $(OPENROAD) scripts/hold_buffers.tcl

.PHONY: hold-report folded-hold-report

# Delay that spare cells add with their wire to and from the logic, for the
# reach in the specification's section Spare cells: each spare kind alone, two
# spares of one group in a row, and spare inputs added to a shared net. Each
# wire is timed late at SS and early at FF, the two runs side by side.
SPARE_DETOUR_DIR := $(BUILD_DIR)/spares
SPARE_DETOUR_WIRES := 0 5 10 20 40 50
SPARE_STA ?= sta -no_init -no_splash -threads 1 -exit

# Time one wire at one corner: $(call spare_detour_run,CORNER,LIBS,PATH_DELAY)
define spare_detour_run
SPARE_LIBS="$(2)" SPARE_PATH_DELAY=$(3) SPARE_WIRE_UM=$$wire SPARE_NETLIST=$(SPARE_DETOUR_DIR)/spare_shapes.v \
	  SPARE_SHAPES=$(SPARE_DETOUR_DIR)/shapes.txt SPARE_WIRE_SPEF=$(SPARE_DETOUR_DIR)/wire_$$wire.spef \
	  $(SPARE_STA) scripts/spares/spare_path.tcl > $(SPARE_DETOUR_DIR)/$(1)_wire_$$wire.log 2>&1
endef

spare-detour-timing: scripts/spares/detour_shapes.py scripts/spares/spare_path.tcl scripts/spares/detour_table.py
	@mkdir -p $(SPARE_DETOUR_DIR)
	@rm -f $(SPARE_DETOUR_DIR)/spare_shapes.v $(SPARE_DETOUR_DIR)/shapes.txt $(SPARE_DETOUR_DIR)/wire_*.spef \
	  $(SPARE_DETOUR_DIR)/*_wire_*.log $(SPARE_DETOUR_DIR)/wire_*.log $(SPARE_DETOUR_DIR)/detour.rpt \
	  $(SPARE_DETOUR_DIR)/detour_table.txt
	python3 scripts/spares/detour_shapes.py --wires $(SPARE_DETOUR_WIRES) --out $(SPARE_DETOUR_DIR)
	@status=0; \
	for wire in $(SPARE_DETOUR_WIRES); do \
	  echo "spare-detour-timing: 2 x $$wire um, late at SS and early at FF"; \
	  $(call spare_detour_run,ss,$$SLOW_LIBS,max) & late=$$!; \
	  $(call spare_detour_run,ff,$$FAST_LIBS,min) & early=$$!; \
	  wait $$late || { echo "spare-detour-timing: SS run of $$wire um failed"; status=1; }; \
	  wait $$early || { echo "spare-detour-timing: FF run of $$wire um failed"; status=1; }; \
	done; \
	python3 scripts/spares/detour_table.py --dir $(SPARE_DETOUR_DIR) --wires $(SPARE_DETOUR_WIRES) \
	  --out $(SPARE_DETOUR_DIR)/detour_table.txt || status=1; \
	exit $$status

.PHONY: spare-detour-timing

# Setup slack of the routed levels against the delay of a spare, by endpoint
# and for the endpoints of each case in the specification's section Spare cells
SPARE_LIMITS := 52.2 62.1 95.8 111.3 125
SPARE_STRIPE_CASES := opcode_decode {u_pe*.opcode_r2*/D} saturation_flag {u_pe*.alu_overflow_r3*/D} \
	saturated_result {u_pe*.alu_result_r4*/D} predicate_select {u_pe*.data_r5*/D u_pe*.cond_r5*/D} \
	enable_decode {u_cg_r1.u_icg/ENA}
SPARE_FABRIC_CASES := parser_check {u_parser.state*/D u_parser.packet_legal*/D} \
	skip_enable {u_skip.demand*/D u_skip.mask_result*/D} drain_credit {u_drain.count*/D u_drain.arrival_valid*/D}

spare-endpoint-slack: $(BUILD_DIR)/spf_stripe/6_final.v $(BUILD_DIR)/spf_fabric/6_final.v scripts/spares/endpoint_slack.tcl
	@mkdir -p $(SPARE_DETOUR_DIR)
	SPARE_TOP=spf_stripe SPARE_NETLIST=$(BUILD_DIR)/spf_stripe/6_final.v SPARE_SPEF=$(BUILD_DIR)/spf_stripe/6_final.spef \
	  SPARE_LIBS="$(SLOW_LIBS)" SPARE_SDC=constraints/spf_stripe_interface.sdc SPARE_CASES="$(SPARE_STRIPE_CASES)" \
	  SPARE_LIMITS="$(SPARE_LIMITS)" $(SPARE_STA) scripts/spares/endpoint_slack.tcl 2>&1 | tee $(SPARE_DETOUR_DIR)/stripe_slack.rpt
	SPARE_TOP=spf_fabric SPARE_NETLIST=$(BUILD_DIR)/spf_fabric/6_final.v SPARE_SPEF=$(BUILD_DIR)/spf_fabric/6_final.spef \
	  SPARE_LIBS="$(SLOW_LIBS) $(FABRIC_SRAM_LIBS) $(FABRIC_TILE_SLOW_LIB)" SPARE_SDC=constraints/spf_fabric_interface.sdc \
	  SPARE_CASES="$(SPARE_FABRIC_CASES)" SPARE_LIMITS="$(SPARE_LIMITS)" \
	  $(SPARE_STA) scripts/spares/endpoint_slack.tcl 2>&1 | tee $(SPARE_DETOUR_DIR)/fabric_slack.rpt
	@! grep -q 'FAIL\|Error' $(SPARE_DETOUR_DIR)/stripe_slack.rpt $(SPARE_DETOUR_DIR)/fabric_slack.rpt

.PHONY: spare-endpoint-slack

# Paths from m_axis_tready on the routed top, setup and hold at SS and hold at
# FF. It reads whatever layout build/ holds and never rebuilds it.
TREADY_DIR ?= $(CHECKS_DIR)/tready
TREADY_SDC ?= constraints/spf_fabric_func.sdc
tready_run = $(fabric_env) TREADY_DEF=$(FABRIC_DIR)/6_final.def TREADY_SPEF=$(FABRIC_DIR)/6_final.spef \
	TREADY_SDC=$(TREADY_SDC) TREADY_CORNER=$(1) TREADY_LIBS="$(2)" \
	TREADY_REPORT=$(TREADY_DIR)/tready_$(1).rpt $(OPENROAD) scripts/tready_timing.tcl 2>&1 | tee $(TREADY_DIR)/tready_$(1).log

fabric-tready-timing:
	@rm -rf $(TREADY_DIR) && mkdir -p $(TREADY_DIR)
	$(call tready_run,SS,$(SLOW_LIBS) $(FABRIC_SRAM_LIBS) $(FABRIC_TILE_SLOW_LIB))
	$(call tready_run,FF,$(FAST_LIBS) $(FABRIC_SRAM_LIBS) $(FABRIC_TILE_FAST_LIB))

.PHONY: fabric-tready-timing

# Cells in the channels between tiles of the routed top, which the
# specification keeps plain. It reads whatever layout build/ holds.
fabric-channel-cells:
	python3 scripts/channel_cells.py --def $(FABRIC_DIR)/6_final.def

folded-channel-cells:
	python3 scripts/channel_cells.py --def $(FOLDED_DIR)/6_final.def

.PHONY: fabric-channel-cells folded-channel-cells

# Testbench runs of both levels in the four-state simulator, with the kit's
# cell and memory models
BENCH_SIM_DIR := $(CHECKS_DIR)/bench_sim
bench_sim_run = python3 scripts/bench_sim.py --design designs/$(1).json --sim "$(call simulate,@FILES@,@TOP@,@INC@)" \
	--models $(2) --out $(BENCH_SIM_DIR)/$(1)

bench-sim:
	@rm -rf $(BENCH_SIM_DIR)
	@status=0; \
	$(call bench_sim_run,spf_stripe,$(CLOCK_GATE_MODEL)) || status=1; \
	$(call bench_sim_run,spf_fabric,$(SRAM_MODELS) $(CLOCK_GATE_MODEL)) || status=1; \
	exit $$status

.PHONY: bench-sim
