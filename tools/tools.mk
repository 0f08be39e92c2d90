# Tools of the flow

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQCHECK_EXE ?= eqcheck
OPENROAD_EXE ?= openroad

SYNTH_THREADS ?= 4
export SYNTH_THREADS
PNR_THREADS ?= 8
export PNR_THREADS

# Synthesis: $(SYNTHESIZE) runs tools/synth.tcl on the SYNTH_* variables
SYNTHESIZE = $(SYNTH_EXE) tools/synth.tcl

# Place and route: $(PNR) SCRIPT runs one stage script to its end, with the
# hook that gives the flow the tool's own options
PNR = PNR_HOOK=tools/pnr_hook.tcl $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Open tool for pictures and the floorplan check, which read the DEF, since the
# place and route tool draws no picture and writes a database of its own schema
OPENROAD = $(OPENROAD_EXE) -no_init -no_splash -threads 2 -exit
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD)

# Equivalence: reference, then the job file in tools/
EQCHECK_REFERENCE = $(SYNTH_EXE) ref
EQCHECK = $(EQCHECK_EXE)

# Versions, for tools/README.rst
tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) -version
	@$(EQCHECK_EXE) --version
	@$(OPENROAD_EXE) -version

.PHONY: tool-versions

# Equivalence of a placed netlist with the RTL: $(call check_equivalence,TOP,NETLIST,DIR,STAGES,RTL)
# in capture mode (scan_en held 0) and without the scan outputs. The checker refuses
# paths through links, so DIR must be a real folder.
comma := ,
define check_equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	$(EQCHECK_REFERENCE) --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out -o $(3)/in/ref.v $(5)
	python3 tools/strip_output.py $(2) $(1) scan_out $(3)/in/net.v
	cp -r $(4) $(3)/in/stages
	sed -e 's|@LIBERTY_FILES@|$(subst $() ,$(comma) ,$(SLOW_LIBS))|' -e 's|@TOP@|$(1)|g' tools/equiv_job.yaml > $(3)/job.yaml
	cd $(3) && $(EQCHECK) --config job.yaml 2>&1 | tee run.log
endef

# GDS: the routed DEF with the kit's cell layouts, by KLayout's Python module
PYTHON_EXE ?= python3
GDS_MERGE = $(PYTHON_EXE) scripts/gds_merge.py
