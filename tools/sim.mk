# Simulator

SIM_EXE ?= poppy
SIM_THREADS ?= 2
SIM_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1

# Four-state run of a testbench: $(call simulate,FILE_LIST,TOP,INCLUDE_DIR)
simulate = $(SIM_EXE) sim $(SIM_OPTIONS) -I $(3) -f $(1) --top $(2)

# Netlist with the kit's cell models, starting from X, without delays or timing checks
simulate_netlist = $(call simulate,$(1),$(2),$(3)) -nospecify
