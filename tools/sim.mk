# Simulator: four states, exits non-zero on $error or a failed assertion

SIM_THREADS ?= 4
SIM_SEED ?= 1

# $(call simulate,file list,top,include folder,plusargs)
simulate = poppy sim --threads $(SIM_THREADS) --seed $(SIM_SEED) -f $(1) --top $(2) +incdir+$(3) $(4)

# The kit's cell models: zero delay, without their timing checks
simulate_cells = $(call simulate,$(1),$(2),$(3),-nospecify $(4))
