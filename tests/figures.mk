# Figures of the specification that no check holds, from the testbench on the RTL:
# the rate of short writes with 8 and with 4 slices, steady (once every write slot is busy)
# and while the slots fill, and the workload with 4 slices.
# Not part of make test. Each run's log stays in FIGURE_DIR, and each figure needs its line.

ifndef simulate
include tools/sim.mk
endif

FIGURE_DIR ?= $(BUILD)/figures
# Writes of 1 to 4 segments enough for both windows to close before the intake runs dry:
# the filling window opens 1,000 cycles after the first completion, the steady window once
# every write slot has been busy for 1,000 cycles in a row (about 9,000 cycles after the
# first completion), and each is 8,000 cycles long
FIGURE_SHORT_RUN := +test=short +writes=3000
FIGURE_WORKLOAD_RUN := +test=workload +writes=600

.PHONY: figures

# The block is built with four slices by the defparam of tests/figures/four_slices.sv
$(FIGURE_DIR)/four_slices.f: $(LATENCY_DIR)/frozen.f tests/figures/four_slices.sv
	@mkdir -p $(@D)
	{ cat $<; echo tests/figures/four_slices.sv; } > $@

figures: $(LATENCY_DIR)/frozen.f $(FIGURE_DIR)/four_slices.f
	$(call simulate,$(LATENCY_DIR)/frozen.f,rtm_tb,tb,$(FIGURE_SHORT_RUN)) > $(FIGURE_DIR)/short_8.log 2>&1; \
	  echo $$? > $(FIGURE_DIR)/short_8.status
	$(call simulate_beside,$(FIGURE_DIR)/four_slices.f,rtm_tb,tb,$(FIGURE_SHORT_RUN),four_slices) > $(FIGURE_DIR)/short_4.log 2>&1; \
	  echo $$? > $(FIGURE_DIR)/short_4.status
	$(call simulate_beside,$(FIGURE_DIR)/four_slices.f,rtm_tb,tb,$(FIGURE_WORKLOAD_RUN),four_slices) > $(FIGURE_DIR)/workload_4.log 2>&1; \
	  echo $$? > $(FIGURE_DIR)/workload_4.status
	@for run in short_8 short_4; do \
	  test "$$(cat $(FIGURE_DIR)/$$run.status)" = 0 && grep -q "^BENCH PASS" $(FIGURE_DIR)/$$run.log \
	    || { echo "figures: $$run did not pass"; exit 1; }; \
	  for figure in short_steady_egress_per_cycle short_steady_start_after_first_completion \
	      short_steady_busy_slots_min short_filling_egress_per_cycle; do \
	    grep -q "^FIGURE $$figure [0-9]" $(FIGURE_DIR)/$$run.log \
	      || { echo "figures: $$run gave no $$figure"; exit 1; }; \
	  done; \
	  echo "$$run: $$(grep -E '^FIGURE short_(steady|filling)_' $(FIGURE_DIR)/$$run.log | tr '\n' ' ')"; \
	done
	@# Four slices miss the workload's 1.8 and must say so; the checks after it assume 8 slices
	@grep -q "^FIGURE egress_per_cycle [0-9]" $(FIGURE_DIR)/workload_4.log \
	  || { echo "figures: workload_4 gave no egress figure"; exit 1; }
	@grep -q "sustained egress .* below 1.8" $(FIGURE_DIR)/workload_4.log \
	  || { echo "figures: workload_4 did not report the miss of 1.8"; exit 1; }
	@echo "workload_4: $$(grep -E '^FIGURE (egress_per_cycle|egress_window_cycles)' $(FIGURE_DIR)/workload_4.log | tr '\n' ' ')"
