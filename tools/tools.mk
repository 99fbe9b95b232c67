# Team tools: commands and versions, included by the Makefile

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
PNR_VERSION := $(shell laypnr -version 2>/dev/null | tail -n 1)
SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null | head -n 1)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)
TOOL_VERSIONS := $(SYNTH_VERSION) / $(PNR_VERSION)

# Synthesis: the script reads its settings from the environment.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)

# Layout: OpenROAD scripts run in the place-and-route tool, one log per stage.
PNR = laypnr -exit -no_splash -threads $(NUM_CORES) -log

# Equivalence of the final netlist with the RTL
include tools/equiv.mk
