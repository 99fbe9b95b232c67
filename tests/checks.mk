# Scan shift through every chain, and control outputs known after reset

include tools/sim.mk

CHECK_DIR ?= $(BUILD)/checks
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(wildcard tb/models/fakeram*.sv)

# Netlist and chain file under test. Until the flow hands over its own, the
# synthesised netlist is swapped and stitched in name order.
SCAN_SOURCE ?= $(NETLIST)
SCAN_NETLIST ?= $(CHECK_DIR)/stitch/$(DESIGN_NAME).v
SCAN_CHAINS ?= $(CHECK_DIR)/stitch/$(DESIGN_NAME).scan_chains

.PHONY: scan-check x-check

$(CHECK_DIR)/stitch/$(DESIGN_NAME).v $(CHECK_DIR)/stitch/$(DESIGN_NAME).scan_chains &: $(SCAN_SOURCE) \
    flow/scan_swap.tcl flow/scan_stitch.tcl tests/scan_shift/stitch_netlist.tcl
	@mkdir -p $(CHECK_DIR)/stitch
	NETLIST=$(SCAN_SOURCE) RESULTS_DIR=$(CHECK_DIR)/stitch \
	  $(PNR) $(CHECK_DIR)/stitch/stitch.log tests/scan_shift/stitch_netlist.tcl > /dev/null \
	  || { tail -n 20 $(CHECK_DIR)/stitch/stitch.log; exit 1; }
	@grep "^Scan chain lengths" $(CHECK_DIR)/stitch/stitch.log

# The kit ships RVT models only: LVT and SLVT copies are made at run time.
$(CHECK_DIR)/cells/cells.f:
	@mkdir -p $(@D)
	ls $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v $(CELL_MODELS)/empty.v > $@
	for flavour in L SL; do \
	  for model in $$(cat $@); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$${flavour}_$$(basename $$model); \
	  done; \
	done
	ls $(@D)/L_*.v $(@D)/SL_*.v >> $@

# Scan shift: the chain file as given, then a broken copy that must fail
$(CHECK_DIR)/scan/good/scan_flops.svh: $(SCAN_CHAINS) tests/scan_shift/scan_flops.awk
	@mkdir -p $(@D)
	cp $(SCAN_CHAINS) $(@D)/chains
	awk -f tests/scan_shift/scan_flops.awk $(@D)/chains > $@

$(CHECK_DIR)/scan/broken/scan_flops.svh: $(SCAN_CHAINS) tests/scan_shift/scan_flops.awk tests/cases/scan_chains_broken.awk
	@mkdir -p $(@D)
	awk -f tests/cases/scan_chains_broken.awk $(SCAN_CHAINS) > $(@D)/chains
	awk -f tests/scan_shift/scan_flops.awk $(@D)/chains > $@

$(CHECK_DIR)/scan/files.f: $(CHECK_DIR)/cells/cells.f $(SCAN_NETLIST) $(MACRO_MODELS) tests/scan_shift/scan_shift_tb.sv
	@mkdir -p $(@D)
	{ cat $<; printf '%s\n' $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan_shift/scan_shift_tb.sv; } > $@

scan-check: $(CHECK_DIR)/scan/files.f $(CHECK_DIR)/scan/good/scan_flops.svh $(CHECK_DIR)/scan/broken/scan_flops.svh
	-$(call simulate_cells,$<,scan_shift_tb,$(CHECK_DIR)/scan/broken,+chains=$(CHECK_DIR)/scan/broken/chains) \
	  > $(CHECK_DIR)/scan/broken/run.log 2>&1
	@grep -q "^chain  3: .*shift FAIL" $(CHECK_DIR)/scan/broken/run.log \
	  && grep -q "^chain 20: .*shift FAIL" $(CHECK_DIR)/scan/broken/run.log \
	  && grep -q "^chain  1: .*shift PASS" $(CHECK_DIR)/scan/broken/run.log \
	  && grep -q "^flops checked in place: 1 wrong" $(CHECK_DIR)/scan/broken/run.log \
	  && grep -q "scan shift: FAIL" $(CHECK_DIR)/scan/broken/run.log \
	  || { echo "scan-check: the broken chain file was not caught"; exit 1; }
	@echo "scan-check: broken chain file caught (chains 3 and 20 in shift, one flop of chain 1 in place)"
	$(call simulate_cells,$<,scan_shift_tb,$(CHECK_DIR)/scan/good,+chains=$(CHECK_DIR)/scan/good/chains) \
	  > $(CHECK_DIR)/scan/good/run.log 2>&1; status=$$?; \
	  grep -E "^chain|^flops checked|scan shift|longer than" $(CHECK_DIR)/scan/good/run.log; \
	  test $$status -eq 0 && grep -q "scan shift: PASS" $(CHECK_DIR)/scan/good/run.log

# Four-state run from an unknown start: resets at their minimum lengths, then a run
# with no reset at all that must fail
$(CHECK_DIR)/xcheck/files.f: $(RTL_FILES) $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_L.sv tests/xcheck/xcheck_tb.sv
	@mkdir -p $(@D)
	{ ls $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v; printf '%s\n' $(filter-out tests/%,$^) tests/xcheck/xcheck_tb.sv; } > $@

x-check: $(CHECK_DIR)/xcheck/files.f
	-$(call simulate_cells,$<,xcheck_tb,$(CHECK_DIR)/xcheck,+core_reset_cycles=0 +fabric_reset_cycles=0) \
	  > $(CHECK_DIR)/xcheck/no_reset.log 2>&1
	@grep -q "is unknown" $(CHECK_DIR)/xcheck/no_reset.log && grep -q "x-check: FAIL" $(CHECK_DIR)/xcheck/no_reset.log \
	  || { echo "x-check: the run without reset was not caught"; exit 1; }
	@echo "x-check: run without reset caught"
	@grep "^x-check: core" $(CHECK_DIR)/xcheck/no_reset.log
	$(call simulate_cells,$<,xcheck_tb,$(CHECK_DIR)/xcheck,) > $(CHECK_DIR)/xcheck/run.log 2>&1; status=$$?; \
	  grep -E "is unknown|^x-check|ERROR" $(CHECK_DIR)/xcheck/run.log | head -n 40; \
	  test $$status -eq 0 && grep -q "x-check: PASS" $(CHECK_DIR)/xcheck/run.log
