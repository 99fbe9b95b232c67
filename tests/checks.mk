# Scan shift, control outputs after reset and BIST on one netlist of the block, and BIST per macro on the RTL

include tools/sim.mk

CHECK_DIR ?= $(BUILD)/checks
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(wildcard tb/models/fakeram*.sv)

# The specification's limit on the BIST run, in core cycles
BIST_CYCLE_LIMIT := 25000

.PHONY: scan-check x-check bist-check check-inputs

# Netlist under test and the chain file of its scan stitching, set by the includer
check-inputs:
	@test -n "$(CHECK_NETLIST)" && test -n "$(SCAN_CHAINS)" \
	  || { echo "tests/checks.mk: CHECK_NETLIST and SCAN_CHAINS are not set"; exit 1; }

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

# Cell and macro models with the netlist, then the testbench files: $(call netlist_files,files)
netlist_files = { cat $(CHECK_DIR)/cells/cells.f; printf '%s\n' $(MACRO_MODELS) $(CHECK_NETLIST) $(1); } > $@

# Scan shift
# The chain file as given, a broken copy that must fail, and the fabric chain
# shifted on the core clock, which must fail too.
$(CHECK_DIR)/scan/good/scan_flops.svh: $(SCAN_CHAINS) tests/scan_shift/scan_flops.awk
	@mkdir -p $(@D)
	cp $(SCAN_CHAINS) $(@D)/chains
	awk -f tests/scan_shift/scan_flops.awk $(@D)/chains > $@

$(CHECK_DIR)/scan/broken/scan_flops.svh: $(SCAN_CHAINS) tests/scan_shift/scan_flops.awk tests/cases/scan_chains_broken.awk
	@mkdir -p $(@D)
	awk -f tests/cases/scan_chains_broken.awk $(SCAN_CHAINS) > $(@D)/chains
	awk -f tests/scan_shift/scan_flops.awk $(@D)/chains > $@

$(CHECK_DIR)/scan/files.f: $(CHECK_DIR)/cells/cells.f $(CHECK_NETLIST) $(MACRO_MODELS) tests/scan_shift/scan_shift_tb.sv
	@mkdir -p $(@D)
	$(call netlist_files,tests/scan_shift/scan_shift_tb.sv)

scan-check: $(CHECK_DIR)/scan/files.f $(CHECK_DIR)/scan/good/scan_flops.svh $(CHECK_DIR)/scan/broken/scan_flops.svh \
    tests/scan_shift/unchained_flops.awk | check-inputs
	@! awk -f tests/scan_shift/unchained_flops.awk $(CHECK_DIR)/scan/broken/chains $(CHECK_NETLIST) > $(CHECK_DIR)/scan/broken/unchained.txt \
	  && grep -q "outside the chains: 1$$" $(CHECK_DIR)/scan/broken/unchained.txt \
	  || { echo "scan-check: the flop that the broken chain file drops was not caught"; exit 1; }
	-$(call simulate_cells,$<,scan_shift_tb,$(CHECK_DIR)/scan/broken,+chains=$(CHECK_DIR)/scan/broken/chains) \
	  > $(CHECK_DIR)/scan/broken/run.log 2>&1
	@grep -q "^chain  3: .*shift FAIL" $(CHECK_DIR)/scan/broken/run.log \
	  && grep -q "^chain 20: .*shift FAIL" $(CHECK_DIR)/scan/broken/run.log \
	  && grep -q "^chain  1: .*shift PASS" $(CHECK_DIR)/scan/broken/run.log \
	  && grep -q "^flops checked in place: 1 wrong" $(CHECK_DIR)/scan/broken/run.log \
	  && grep -q "scan shift: FAIL" $(CHECK_DIR)/scan/broken/run.log \
	  || { echo "scan-check: the broken chain file was not caught"; exit 1; }
	@echo "scan-check: broken chain file caught (chains 3 and 20 in shift, one flop of chain 1 in place, one flop outside the chains)"
	-$(call simulate_cells,$<,scan_shift_tb,$(CHECK_DIR)/scan/good,+chains=$(CHECK_DIR)/scan/good/chains +fabric_chain_on_core_clock) \
	  > $(CHECK_DIR)/scan/good/wrong_clock.log 2>&1
	@grep -q "^chain 31: .*shift FAIL" $(CHECK_DIR)/scan/good/wrong_clock.log \
	  && grep -q "^chain 30: .*shift PASS" $(CHECK_DIR)/scan/good/wrong_clock.log \
	  && grep -q "scan shift: FAIL" $(CHECK_DIR)/scan/good/wrong_clock.log \
	  || { echo "scan-check: the fabric chain shifted on the core clock was not caught"; exit 1; }
	@echo "scan-check: fabric chain on the core clock caught"
	awk -f tests/scan_shift/unchained_flops.awk $(CHECK_DIR)/scan/good/chains $(CHECK_NETLIST)
	$(call simulate_cells,$<,scan_shift_tb,$(CHECK_DIR)/scan/good,+chains=$(CHECK_DIR)/scan/good/chains) \
	  > $(CHECK_DIR)/scan/good/run.log 2>&1; status=$$?; \
	  grep -E "^chain|^flops checked|scan shift|longer than" $(CHECK_DIR)/scan/good/run.log; \
	  test $$status -eq 0 && grep -q "scan shift: PASS" $(CHECK_DIR)/scan/good/run.log

# Control outputs after reset
# Four-state run from an unknown start: resets at their minimum lengths, then a run
# with no reset at all that must fail
$(CHECK_DIR)/xcheck/files.f: $(CHECK_DIR)/cells/cells.f $(CHECK_NETLIST) $(MACRO_MODELS) tests/xcheck/xcheck_tb.sv
	@mkdir -p $(@D)
	$(call netlist_files,tests/xcheck/xcheck_tb.sv)

x-check: $(CHECK_DIR)/xcheck/files.f | check-inputs
	-$(call simulate_cells,$<,xcheck_tb,$(CHECK_DIR)/xcheck,+core_reset_cycles=0 +fabric_reset_cycles=0) \
	  > $(CHECK_DIR)/xcheck/no_reset.log 2>&1
	@grep -q "is unknown" $(CHECK_DIR)/xcheck/no_reset.log && grep -q "x-check: FAIL" $(CHECK_DIR)/xcheck/no_reset.log \
	  || { echo "x-check: the run without reset was not caught"; exit 1; }
	@echo "x-check: run without reset caught"
	@grep "^x-check: core" $(CHECK_DIR)/xcheck/no_reset.log
	$(call simulate_cells,$<,xcheck_tb,$(CHECK_DIR)/xcheck,) > $(CHECK_DIR)/xcheck/run.log 2>&1; status=$$?; \
	  grep -E "is unknown|^x-check|ERROR" $(CHECK_DIR)/xcheck/run.log | head -n 40; \
	  test $$status -eq 0 && grep -q "x-check: PASS" $(CHECK_DIR)/xcheck/run.log

# BIST
# The testbench's BIST runs on the netlist. The clean run must pass with no failing
# macro within the cycle limit. The fault runs make one macro instance fail, by the
# model's stuck bit, and must report exactly that instance's bit of the interface
# specification's table on bist_fail and in the BIST_FAIL registers. They cover
# every macro type and every slice. The clean run with the membership macro failing
# is the bad case.
BIST_BENCH := rtl/rtm_pkg.sv tb/rtm_stimulus.sv tb/rtm_ref.sv tb/rtm_tb.sv tests/bist_gate/bist_monitor.sv
BIST_MACROS := tests/bist_gate/macro_bits.txt
NO_FAIL_MASK := 000000000000
BIST_NETLIST_FAULTS := g_slice[0].u_slice.g_data[0].u_data g_slice[1].u_slice.u_link \
  g_slice[2].u_slice.g_data[1].u_data g_slice[3].u_slice.u_link g_slice[4].u_slice.g_data[2].u_data \
  g_slice[5].u_slice.u_link g_slice[6].u_slice.g_data[3].u_data g_slice[7].u_slice.u_link \
  u_tracker.u_write_table u_tracker.g_replica[2].u_replica_table u_wheel.u_slot_table u_membership.u_node_table

$(CHECK_DIR)/bist/files.f: $(CHECK_DIR)/cells/cells.f $(CHECK_NETLIST) $(MACRO_MODELS) $(BIST_BENCH)
	@mkdir -p $(@D)
	$(call netlist_files,$(BIST_BENCH))

# $(call bist_verdict,log,run name,expected mask,cycle limit or 0,faulted instance or empty)
bist_verdict = awk -v run="$(2)" -v expected=$(3) -v limit=$(4) -v instance="$(5)" -f tests/bist_gate/bist_result.awk $(1)

# The table's lines of some instances, in table order: $(call bist_table,instances)
bist_table = awk -v names='$(1)' 'BEGIN { split(names, list, " "); for (i in list) wanted[list[i]] = 1 } \
  /^\#/ || wanted[$$2] { print }' $(BIST_MACROS) > $@

# Runs of a table: $(call bist_runs,table)
bist_runs = awk '!/^\#/ && NF { print "+test=bist_fault +sram_fault=" $$2 }' $(1) > $@

$(CHECK_DIR)/bist/faults/table.txt: $(BIST_MACROS) tests/checks.mk
	@mkdir -p $(@D)
	@$(call bist_table,$(BIST_NETLIST_FAULTS))
	@test $$(grep -c -v '^#' $@) -eq $(words $(BIST_NETLIST_FAULTS)) \
	  || { echo "bist-check: an instance of BIST_NETLIST_FAULTS is not in $(BIST_MACROS)"; rm $@; exit 1; }

$(CHECK_DIR)/bist/faults/runs.txt: $(CHECK_DIR)/bist/faults/table.txt
	@$(call bist_runs,$<)

bist-check: $(CHECK_DIR)/bist/files.f $(CHECK_DIR)/bist/faults/runs.txt tests/bist_gate/bist_result.awk \
    tests/bist_gate/check_runs.sh | check-inputs
	$(call simulate_cells,$<,rtm_tb,tb,+test=bist) > $(CHECK_DIR)/bist/clean.log 2>&1; status=$$?; \
	  $(call bist_verdict,$(CHECK_DIR)/bist/clean.log,clean run,$(NO_FAIL_MASK),$(BIST_CYCLE_LIMIT),) || exit 1; \
	  test $$status -eq 0 || { echo "bist-check: the simulator ended the clean run with status $$status"; exit 1; }
	$(call simulate_each,$<,rtm_tb,tb,$(CHECK_DIR)/bist/faults/runs.txt,$(CHECK_DIR)/bist/faults,-nospecify)
	sh tests/bist_gate/check_runs.sh $(CHECK_DIR)/bist/faults $(CHECK_DIR)/bist/faults/table.txt "bist-check faults"
	-$(call simulate_cells,$<,rtm_tb,tb,+test=bist +sram_fault=u_membership.u_node_table) > $(CHECK_DIR)/bist/bad.log 2>&1
	@! $(call bist_verdict,$(CHECK_DIR)/bist/bad.log,bad case,$(NO_FAIL_MASK),$(BIST_CYCLE_LIMIT),u_membership.u_node_table) \
	  > $(CHECK_DIR)/bist/bad.txt \
	  && grep -q "^bad case: result 1, failing bits 46 (expected none)" $(CHECK_DIR)/bist/bad.txt \
	  && grep -q "^bad case: register read 1, failing bits 46 (expected none)" $(CHECK_DIR)/bist/bad.txt \
	  || { cat $(CHECK_DIR)/bist/bad.txt; echo "bist-check: the bad case did not fail on bit 46"; exit 1; }
	@echo "bist-check: clean run with a failing membership macro caught"
	@grep -E "bench result|result 1|register read 1|: FAIL" $(CHECK_DIR)/bist/bad.txt

# BIST result of each macro instance, on the RTL
# Each instance of the table is faulted alone and must fail exactly its own bit on
# bist_fail and in the BIST_FAIL registers. The bad case is a copy of the RTL whose
# results of macros 4 and 9 are swapped, which must fail on those two instances alone.
BIST_MACRO_DIR ?= $(BUILD)/bist_macro
BIST_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BIST_RTL_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  tests/bist_gate/bist_monitor.sv

# The clock gate model of the testbench maps onto the kit's RVT cell
BIST_RTL_CELLS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)

# File list of the testbench on the RTL under a folder: $(call bist_rtl_files,folder)
bist_rtl_files = { ls tb/models/*.sv; echo $(BIST_RTL_CELLS); for file in $(BIST_RTL); do echo $(1)/$$file; done; \
  echo $(BIST_RTL_BENCH) | tr ' ' '\n'; } > $@

.PHONY: bist-macro-check

$(BIST_MACRO_DIR)/rtl/files.f: $(BIST_RTL) $(BIST_RTL_BENCH) $(wildcard tb/models/*.sv) design.json
	@mkdir -p $(@D)
	@$(call bist_rtl_files,.)

$(BIST_MACRO_DIR)/swapped/files.f: tests/cases/bist_fail_swapped.awk $(BIST_RTL) $(BIST_RTL_BENCH) $(wildcard tb/models/*.sv) design.json
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(BIST_RTL) $(@D)/rtl/
	awk -f tests/cases/bist_fail_swapped.awk rtl/rtm_mbist.sv > $(@D)/rtl/rtm_mbist.sv
	@$(call bist_rtl_files,$(@D))

$(BIST_MACRO_DIR)/runs.txt: $(BIST_MACROS)
	@mkdir -p $(@D)
	@$(call bist_runs,$<)
	@test $$(wc -l < $@) -eq 47 || { echo "bist-macro-check: $(BIST_MACROS) does not list 47 instances"; rm $@; exit 1; }

bist-macro-check: $(BIST_MACRO_DIR)/rtl/files.f $(BIST_MACRO_DIR)/swapped/files.f $(BIST_MACRO_DIR)/runs.txt \
    tests/bist_gate/check_runs.sh tests/bist_gate/bist_result.awk
	@test -n "$(BIST_RTL_CELLS)" || { echo "bist-macro-check: no clock gate model under $(PLATFORM_DIR)"; exit 1; }
	$(call simulate_each,$(BIST_MACRO_DIR)/swapped/files.f,rtm_tb,tb,$(BIST_MACRO_DIR)/runs.txt,$(BIST_MACRO_DIR)/swapped,)
	@! sh tests/bist_gate/check_runs.sh $(BIST_MACRO_DIR)/swapped $(BIST_MACROS) "swapped results" \
	    > $(BIST_MACRO_DIR)/swapped/verdict.txt \
	  && grep -q "^swapped results: 45 of 47 instances pass, failing macros 4 9$$" $(BIST_MACRO_DIR)/swapped/verdict.txt \
	  && grep -q "^macro 4: result 1, failing bits 9 (expected 4)$$" $(BIST_MACRO_DIR)/swapped/verdict.txt \
	  && grep -q "^macro 4: register read 1, failing bits 9 (expected 4)$$" $(BIST_MACRO_DIR)/swapped/verdict.txt \
	  && grep -q "^macro 9: result 1, failing bits 4 (expected 9)$$" $(BIST_MACRO_DIR)/swapped/verdict.txt \
	  && grep -q "^macro 9: register read 1, failing bits 4 (expected 9)$$" $(BIST_MACRO_DIR)/swapped/verdict.txt \
	  || { cat $(BIST_MACRO_DIR)/swapped/verdict.txt; \
	       echo "bist-macro-check: the RTL copy with the results of macros 4 and 9 swapped was not caught"; exit 1; }
	@echo "bist-macro-check: RTL copy with the results of macros 4 and 9 swapped caught:"
	@grep -E "^macro (4|9): (result 1|register read 1)|^swapped results" $(BIST_MACRO_DIR)/swapped/verdict.txt
	$(call simulate_each,$(BIST_MACRO_DIR)/rtl/files.f,rtm_tb,tb,$(BIST_MACRO_DIR)/runs.txt,$(BIST_MACRO_DIR)/rtl,)
	sh tests/bist_gate/check_runs.sh $(BIST_MACRO_DIR)/rtl $(BIST_MACROS) bist-macro-check

# Cell power by group: a table with a short row must fail, a whole one must pass
.PHONY: power-shares-check
power-shares-check: tests/power_shares.py tests/cases/power_good.tsv tests/cases/power_short_row.tsv
	python3 tests/power_shares.py tests/cases/power_good.tsv
	! python3 tests/power_shares.py tests/cases/power_short_row.tsv
	@echo "power-shares: the short row is refused"
