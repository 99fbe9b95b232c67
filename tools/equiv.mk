# Equivalence checker: a layout netlist against the RTL, in a folder of its own

EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200

EQUIV = RTL_FILES="$(RTL_FILES)" STAGES_DIR=$(SYNTH_DIR)/stages \
  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh
