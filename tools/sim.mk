# Simulator: four states, exits non-zero on $error or a failed assertion

SIM_THREADS ?= 4
SIM_SEED ?= 1

# $(call simulate,file list,top,include folder,plusargs)
simulate = poppy sim --threads $(SIM_THREADS) --seed $(SIM_SEED) -f $(1) --top $(2) +incdir+$(3) $(4)

# The same with a second top beside the first, such as a module of defparams:
# $(call simulate_beside,file list,top,include folder,plusargs,second top)
simulate_beside = $(call simulate,$(1),$(2) --top $(5),$(3),$(4))

# The kit's cell models: zero delay, without their timing checks
simulate_cells = $(call simulate,$(1),$(2),$(3),-nospecify $(4))

# One compile, then a run for each line of plusargs in a file, SIM_JOBS runs at a time.
# Run N (from 0) leaves its output in OUT/N.log and its exit status in OUT/status.txt
# as a line "N STATUS", where STATUS is "none" for a run that timed out.
# $(call simulate_each,file list,top,include folder,plusargs file,out folder,options)
SIM_JOBS ?= 4
SIM_RUN_SECONDS ?= 1800
simulate_each = rm -rf $(5)/batch $(5)/status.txt $(5)/[0-9]*.log; mkdir -p $(5); \
  poppy batch --plain --threads 1 --seed $(SIM_SEED) -j $(SIM_JOBS) --timeout $(SIM_RUN_SECONDS) \
    -f $(1) --top $(2) +incdir+$(3) $(6) --lanes $(4) --out $(5)/batch > $(5)/batch.log 2>&1; \
  awk '$$3 == "EXIT" { sub(/^status=/, "", $$4); print $$1, $$4; next } { print $$1, "none" }' \
    $(5)/batch/records.txt > $(5)/status.txt; \
  for run in $$(cut -d ' ' -f 1 $(5)/batch/rows.txt); do \
    cat $(5)/batch/rows/$$run/stdout $(5)/batch/rows/$$run/stderr > $(5)/$$run.log; \
  done
