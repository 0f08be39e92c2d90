# ASAP7 platform

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS := \
	$(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

# Liberty of one threshold flavour at one corner: $(call cell_libs,LVT,SS)
cell_libs = \
	$(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# LVT first, since it gives the flops and the clock buffers. The regular-Vt
# libraries are read only for the instantiated clock gate and the port driver.
corner_libs = $(call cell_libs,LVT,$(1)) $(call cell_libs,SLVT,$(1)) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)

# Cells kept out of synthesis and repair. Flops without a scan twin are barred, so
# that every register can be swapped for a scan flop after the floorplan.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R

# Cells placed by scripts only
TAP_CELL := TAPCELL_ASAP7_75t_L
TIE_HIGH_CELL := TIEHIx1_ASAP7_75t_L
TIE_LOW_CELL := TIELOx1_ASAP7_75t_L
FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
	DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L

export PLATFORM_DIR TECH_LEF SC_LEFS SLOW_LIBS FAST_LIBS TYPICAL_LIBS DONT_USE_CELLS
export TAP_CELL TIE_HIGH_CELL TIE_LOW_CELL FILL_CELLS
