# Queued pass ends and the scheduler's busy flag: a proof by k-induction on the RTL, and a bounded run
# from reset on a copy whose busy flag leaves out the queue's last entry for slot 9, which must fail

FORMAL_DIR ?= $(BUILD)/formal
FORMAL_ROOT = $(abspath $(FORMAL_DIR))
FORMAL_RTL := rtl/rtm_pkg.sv rtl/rtm_tx_sched.sv
FORMAL_JOB := tests/formal/pass_busy.sby

# The clock gate cell is replaced by a behavioural latch and AND, run in the solver's multiclock mode
FORMAL_MODELS := tests/formal/rtm_clock_gate.sv tests/formal/rtm_pass_busy.sv

.PHONY: formal

# Sources of one task under a folder: $(call formal_sources,folder,rtl folder)
formal_sources = rm -rf $(1) && mkdir -p $(1)/src && cp $(2)/rtm_pkg.sv $(2)/rtm_tx_sched.sv $(FORMAL_MODELS) $(1)/src/

formal: $(FORMAL_RTL) $(FORMAL_JOB) $(FORMAL_MODELS) tests/formal/pass_entry_dropped.patch
	@$(call formal_sources,$(FORMAL_DIR)/prove,rtl)
	cd $(FORMAL_DIR)/prove/src && sby -f -d ../run $(CURDIR)/$(FORMAL_JOB) prove > ../sby.log 2>&1; \
	  status=$$?; grep -E "summary|DONE" $(FORMAL_ROOT)/prove/sby.log; \
	  test $$status -eq 0 && grep -q "successful proof by k-induction" $(FORMAL_ROOT)/prove/sby.log
	@rm -rf $(FORMAL_DIR)/dropped_rtl && mkdir -p $(FORMAL_DIR)/dropped_rtl
	cp -r rtl $(FORMAL_DIR)/dropped_rtl/
	patch -s -d $(FORMAL_DIR)/dropped_rtl -p1 < tests/formal/pass_entry_dropped.patch
	@$(call formal_sources,$(FORMAL_DIR)/dropped,$(FORMAL_DIR)/dropped_rtl/rtl)
	cd $(FORMAL_DIR)/dropped/src && sby -f -d ../run $(CURDIR)/$(FORMAL_JOB) dropped > ../sby.log 2>&1; \
	  status=$$?; grep -E "summary|DONE" $(FORMAL_ROOT)/dropped/sby.log; \
	  test $$status -eq 2 && grep -q "DONE (FAIL" $(FORMAL_ROOT)/dropped/sby.log
	@echo "formal: queued pass ends hold write_busy (k-induction), and the dropped entry fails from reset"
