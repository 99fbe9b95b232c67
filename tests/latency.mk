# Grant-to-port latency of the egress pipeline, checked on the RTL and on two slower copies

ifndef simulate
include tools/sim.mk
endif

LATENCY_DIR ?= $(BUILD)/latency
LATENCY_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LATENCY_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LATENCY_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
LATENCY_RUN := +test=egress_latency +period_ns=$(LATENCY_PERIOD)

# The clock gate model of the testbench maps onto the kit's RVT cell
LATENCY_CELLS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)

# One more rail stage makes 6 cycles from grant to port, which the specification allows, and two make 7
LATENCY_ALLOWED := one_rail_stage
LATENCY_BAD := two_rail_stages

.PHONY: latency-check

# File list of the testbench on the RTL under a folder: $(call latency_files,folder)
latency_files = { ls tb/models/*.sv; echo $(LATENCY_CELLS); for file in $(LATENCY_RTL); do echo $(1)/$$file; done; \
  echo $(LATENCY_BENCH) | tr ' ' '\n'; } > $@

$(LATENCY_DIR)/frozen.f: $(LATENCY_RTL) $(LATENCY_BENCH) design.json
	@mkdir -p $(@D)
	@$(call latency_files,.)

$(LATENCY_DIR)/%.f: tests/latency/%.patch $(LATENCY_RTL) $(LATENCY_BENCH) design.json
	@rm -rf $(LATENCY_DIR)/$* && mkdir -p $(LATENCY_DIR)/$*
	cp -r rtl $(LATENCY_DIR)/$*/
	patch -s -d $(LATENCY_DIR)/$* -p1 < $<
	@$(call latency_files,$(LATENCY_DIR)/$*)

latency-check: $(LATENCY_DIR)/frozen.f $(LATENCY_DIR)/$(LATENCY_ALLOWED).f $(LATENCY_DIR)/$(LATENCY_BAD).f
	@test -n "$(LATENCY_CELLS)" || { echo "latency-check: no clock gate model under $(PLATFORM_DIR)"; exit 1; }
	$(call simulate,$(LATENCY_DIR)/frozen.f,rtm_tb,tb,$(LATENCY_RUN)) > $(LATENCY_DIR)/frozen.log 2>&1; status=$$?; \
	  grep -E "^FIGURE|^ERROR|BENCH" $(LATENCY_DIR)/frozen.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(LATENCY_DIR)/frozen.log
	$(call simulate,$(LATENCY_DIR)/$(LATENCY_ALLOWED).f,rtm_tb,tb,$(LATENCY_RUN)) > $(LATENCY_DIR)/$(LATENCY_ALLOWED).log 2>&1; status=$$?; \
	  grep -E "^FIGURE|BENCH" $(LATENCY_DIR)/$(LATENCY_ALLOWED).log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(LATENCY_DIR)/$(LATENCY_ALLOWED).log \
	  && grep -q "^FIGURE egress_latency_max_cycles 6$$" $(LATENCY_DIR)/$(LATENCY_ALLOWED).log \
	  || { echo "latency-check: one more rail stage, 6 cycles from grant to port, must pass"; exit 1; }
	-$(call simulate,$(LATENCY_DIR)/$(LATENCY_BAD).f,rtm_tb,tb,$(LATENCY_RUN)) > $(LATENCY_DIR)/$(LATENCY_BAD).log 2>&1
	@grep -q "uncontended segment missed the port register" $(LATENCY_DIR)/$(LATENCY_BAD).log \
	  && grep -q "left the port 24 cycles after its last beat, allowed 23" $(LATENCY_DIR)/$(LATENCY_BAD).log \
	  && grep -q "^BENCH FAIL" $(LATENCY_DIR)/$(LATENCY_BAD).log \
	  || { echo "latency-check: two more rail stages were not caught"; exit 1; }
	@echo "latency-check: two more rail stages caught by the assertion and the testbench:"
	@grep -m 2 -E "uncontended segment|left the port" $(LATENCY_DIR)/$(LATENCY_BAD).log
