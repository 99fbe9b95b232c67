# Hand-off views of the final rtm layout for the top level, and their read-backs

ifndef FINAL_DB
$(error flow/handoff.mk needs FINAL_DB and the other layout names of the Makefile: include it after them)
endif

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CHECK := $(HANDOFF_DIR)/check
HANDOFF := $(HANDOFF_DIR)/$(DESIGN_NAME)
HANDOFF_NETLIST_IN := $(FINAL_DIR)/$(DESIGN_NAME)_final.v
HANDOFF_SPEF_IN := $(FINAL_DIR)/$(DESIGN_NAME)_final.spef
INTEGRATION_NOTES ?= doc/integration.rst
BIST_SCHEDULE_TITLE := BIST schedule

# Timing models: every mode at SS and FF, where the top level signs it off, and func at TT
HANDOFF_MODELS := func_ss func_tt func_ff bist_ss bist_ff shift_ss shift_ff
HANDOFF_MODES := func bist shift
HANDOFF_SPEFS := $(foreach corner,ss tt ff,$(HANDOFF)_$(corner).spef)

HANDOFF_VIEWS := $(HANDOFF).gds $(HANDOFF).lef $(HANDOFF).v $(HANDOFF_SPEFS) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)_$(mode).sdc) \
  $(foreach model,$(HANDOFF_MODELS),$(HANDOFF)_$(model).lib) \
  $(HANDOFF)_scan_chains.txt $(HANDOFF_DIR)/bist_schedule.rst

# Mode and corner of a model name such as func_ss
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(lastword $(subst _, ,$(1))))))

# $(call handoff_session,log name,script): a place-and-route session, its log's tail on failure
handoff_session = $(PNR) $(HANDOFF_WORK)/$(1).log $(2) > /dev/null || { tail -n 20 $(HANDOFF_WORK)/$(1).log; exit 1; }

.PHONY: handoff handoff-check handoff-check-gds handoff-check-lef handoff-check-liberty handoff-check-netlist \
  handoff-check-sdc handoff-check-scan handoff-check-schedule

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/README.txt

# Copies of the final layout's stream, netlist and parasitics
# The kit's extraction rules have one RC corner, so one SPEF serves every corner and
# the corner files are links to it.
$(HANDOFF).gds: $(GDS)
	@mkdir -p $(@D)
	cp $(GDS) $@

$(HANDOFF).v: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(HANDOFF_NETLIST_IN) $@

$(HANDOFF)_ss.spef: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(HANDOFF_SPEF_IN) $@

$(HANDOFF)_tt.spef $(HANDOFF)_ff.spef: $(HANDOFF)_ss.spef
	ln -f $< $@

# Abstract and scan order
$(HANDOFF).lef $(HANDOFF)_scan_chains.txt &: $(FINAL_DB) flow/handoff_abstract.tcl flow/handoff_libraries.tcl
	@mkdir -p $(HANDOFF_WORK)
	DB_IN=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF_DIR) $(call handoff_session,abstract,flow/handoff_abstract.tcl)
	@grep -E "^(M7 bands|Scan chains:)" $(HANDOFF_WORK)/abstract.log

# Constraints without set_driving_cell, for the timing models
$(HANDOFF_WORK)/sdc_models/stamp: $(SDC_FILES)
	@mkdir -p $(@D)
	for file in $(SDC_FILES); do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	! grep -l set_driving_cell $(@D)/*.sdc
	touch $@

# Timing models, one session a model with only its own corner loaded
$(HANDOFF)_%.lib: $(FINAL_DB) $(HANDOFF_WORK)/sdc_models/stamp flow/handoff_model.tcl flow/handoff_libraries.tcl
	DB_IN=$(FINAL_DB) SPEF_IN=$(HANDOFF_SPEF_IN) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  SDC_FILE=$(HANDOFF_WORK)/sdc_models/$(DESIGN_NAME)_$(call handoff_mode,$*).sdc \
	  LIBRARY_NAME=$(DESIGN_NAME)_$* MODEL_OUT=$@ $(call handoff_session,model_$*,flow/handoff_model.tcl)

# Constraints of each mode as they apply to the final layout, with the slacks that they
# give there for the read-back
$(HANDOFF)_%.sdc $(HANDOFF_WORK)/%_source_slacks.txt: $(FINAL_DB) $(SDC_FILES) flow/handoff_sdc.tcl flow/handoff_slacks.tcl
	@mkdir -p $(HANDOFF_WORK)
	DB_IN=$(FINAL_DB) SPEF_IN=$(HANDOFF_SPEF_IN) HANDOFF_CORNER=SS SDC_FILE=constraints/$(DESIGN_NAME)_$*.sdc \
	  SDC_OUT=$(HANDOFF)_$*.sdc SLACKS_OUT=$(HANDOFF_WORK)/$*_source_slacks.txt $(call handoff_session,sdc_$*,flow/handoff_sdc.tcl)

# BIST schedule, as the integration notes give it
$(HANDOFF_DIR)/bist_schedule.rst: $(INTEGRATION_NOTES) flow/handoff_section.tcl
	@mkdir -p $(@D)
	tclsh flow/handoff_section.tcl $(INTEGRATION_NOTES) "$(BIST_SCHEDULE_TITLE)" > $@

$(HANDOFF_DIR)/README.txt: $(HANDOFF_VIEWS) flow/handoff_readme.tcl
	tclsh flow/handoff_readme.tcl $(HANDOFF_DIR) $(DESIGN_NAME)

# Read-backs
# Each view is read back once, then a broken copy of it must fail.
handoff-check: handoff-check-gds handoff-check-lef handoff-check-liberty handoff-check-netlist \
  handoff-check-sdc handoff-check-scan handoff-check-schedule

# Stream: top cell, outline and the SRAMs as empty abstracts, then a copy that lost one
handoff-check-gds: $(HANDOFF).gds $(HANDOFF).lef tests/handoff/gds_check.py tests/cases/handoff_gds_faults.py
	@mkdir -p $(HANDOFF_CHECK)
	$(PYTHON_EXE) tests/handoff/gds_check.py $(HANDOFF).gds $(HANDOFF).lef $(DESIGN_NAME)
	$(PYTHON_EXE) tests/cases/handoff_gds_faults.py $(HANDOFF).gds $(HANDOFF_CHECK)/faults.gds
	! $(PYTHON_EXE) tests/handoff/gds_check.py $(HANDOFF_CHECK)/faults.gds $(HANDOFF).lef $(DESIGN_NAME) > $(HANDOFF_CHECK)/gds_faults.txt
	rm -f $(HANDOFF_CHECK)/faults.gds
	@grep -q "^FAIL gds: 46 SRAM instances, not 47" $(HANDOFF_CHECK)/gds_faults.txt \
	  || { echo "handoff-check-gds: the stream without one SRAM was not caught"; exit 1; }
	@echo "handoff-check-gds: stream without one SRAM caught:"; grep "^FAIL" $(HANDOFF_CHECK)/gds_faults.txt

# Abstract in a fresh floorplan: outline, pin edges, supply pins, bands
HANDOFF_LEF_CHECK = FLOW_DIR=flow FINAL_DEF=$(FINAL_DEF) WORK_DIR=$(HANDOFF_CHECK) $(PNR)

handoff-check-lef: $(HANDOFF).lef tests/handoff/lef_check.tcl tests/cases/handoff_lef_faults.awk
	@mkdir -p $(HANDOFF_CHECK)
	LEF_IN=$(HANDOFF).lef $(HANDOFF_LEF_CHECK) $(HANDOFF_CHECK)/lef.log tests/handoff/lef_check.tcl > $(HANDOFF_CHECK)/lef.txt 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|INFO)|^lef_check" $(HANDOFF_CHECK)/lef.txt; \
	  test $$status -eq 0 && grep -q "^lef_check: PASS" $(HANDOFF_CHECK)/lef.txt
	awk -f tests/cases/handoff_lef_faults.awk $(HANDOFF).lef > $(HANDOFF_CHECK)/faults.lef
	-LEF_IN=$(HANDOFF_CHECK)/faults.lef $(HANDOFF_LEF_CHECK) $(HANDOFF_CHECK)/lef_faults.log tests/handoff/lef_check.tcl \
	  > $(HANDOFF_CHECK)/lef_faults.txt 2>&1
	@grep -q "^FAIL pin_edges: 1 off their edge, such as desc_valid (west)" $(HANDOFF_CHECK)/lef_faults.txt \
	  && grep -q "^FAIL m7_bands_open:" $(HANDOFF_CHECK)/lef_faults.txt && grep -q "^lef_check: FAIL" $(HANDOFF_CHECK)/lef_faults.txt \
	  || { echo "handoff-check-lef: the moved pin or the closed bands were not caught"; exit 1; }
	@echo "handoff-check-lef: moved pin and closed bands caught:"; grep "^FAIL" $(HANDOFF_CHECK)/lef_faults.txt

# Liberty models in a wrapper against the flat block's port slacks at the same corner.
# The flat side times the hand-off netlist and SPEF from the clock port's edge, the
# budgets that a model can carry.
HANDOFF_MODEL_TOLERANCE_PS := 3

$(HANDOFF_CHECK)/flat_%_slacks.txt $(HANDOFF_CHECK)/flat_%.sdc: $(HANDOFF).v $(HANDOFF_SPEFS) \
    $(HANDOFF_WORK)/sdc_models/stamp tests/handoff/flat_ports.tcl flow/handoff_slacks.tcl
	@mkdir -p $(HANDOFF_CHECK)
	FLOW_DIR=flow NETLIST=$(HANDOFF).v SPEF_IN=$(HANDOFF)_$(lastword $(subst _, ,$*)).spef \
	  HANDOFF_CORNER=$(call handoff_corner,$*) SDC_IN=$(HANDOFF_WORK)/sdc_models/$(DESIGN_NAME)_$(call handoff_mode,$*).sdc \
	  SDC_OUT=$(HANDOFF_CHECK)/flat_$*.sdc SLACKS_OUT=$(HANDOFF_CHECK)/flat_$*_slacks.txt \
	  $(PNR) $(HANDOFF_CHECK)/flat_$*.log tests/handoff/flat_ports.tcl > /dev/null \
	  || { tail -n 20 $(HANDOFF_CHECK)/flat_$*.log; exit 1; }

# $(call handoff_model_check,model file,flat name,log name)
handoff_model_check = FLOW_DIR=flow MODEL_IN=$(1) LEF_IN=$(HANDOFF).lef NETLIST=$(HANDOFF).v SDC_IN=$(HANDOFF_CHECK)/flat_$(2).sdc \
  FLAT_SLACKS=$(HANDOFF_CHECK)/flat_$(2)_slacks.txt SLACKS_OUT=$(HANDOFF_CHECK)/$(3)_slacks.txt \
  TOLERANCE_PS=$(HANDOFF_MODEL_TOLERANCE_PS) $(PNR) $(HANDOFF_CHECK)/$(3).log tests/handoff/model_check.tcl

# One target a model, so that the read-backs run side by side too
HANDOFF_MODEL_CHECKS := $(addprefix handoff-check-model-,$(HANDOFF_MODELS))
.PHONY: $(HANDOFF_MODEL_CHECKS)

$(HANDOFF_MODEL_CHECKS): handoff-check-model-%: $(HANDOFF)_%.lib $(HANDOFF_CHECK)/flat_%_slacks.txt $(HANDOFF).lef \
    tests/handoff/model_check.tcl tests/handoff/slack_files.tcl
	@$(call handoff_model_check,$(HANDOFF)_$*.lib,$*,model_$*) > $(HANDOFF_CHECK)/model_$*.txt 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|INFO)" $(HANDOFF_CHECK)/model_$*.txt; \
	  test $$status -eq 0 && grep -q "^PASS" $(HANDOFF_CHECK)/model_$*.txt

# Bad cases: the SS func model with a slower egr0_valid, and the SS bist model read back
# at FF, as a model written with the slow corner loaded would read there
handoff-check-liberty: $(HANDOFF_MODEL_CHECKS) $(HANDOFF)_func_ss.lib $(HANDOFF)_bist_ss.lib $(HANDOFF_CHECK)/flat_bist_ff_slacks.txt \
    tests/cases/handoff_liberty_shifted.awk
	awk -f tests/cases/handoff_liberty_shifted.awk $(HANDOFF)_func_ss.lib > $(HANDOFF_CHECK)/shifted.lib
	-$(call handoff_model_check,$(HANDOFF_CHECK)/shifted.lib,func_ss,model_shifted) > $(HANDOFF_CHECK)/model_shifted.txt 2>&1
	@grep -q "^FAIL shifted: .* at egr0_valid " $(HANDOFF_CHECK)/model_shifted.txt \
	  || { echo "handoff-check-liberty: the model with a slower egr0_valid was not caught"; exit 1; }
	@echo "handoff-check-liberty: slower egr0_valid caught:"; grep "^FAIL" $(HANDOFF_CHECK)/model_shifted.txt
	cp $(HANDOFF)_bist_ss.lib $(HANDOFF_CHECK)/slow_at_fast.lib
	-$(call handoff_model_check,$(HANDOFF_CHECK)/slow_at_fast.lib,bist_ff,model_slow_at_fast) > $(HANDOFF_CHECK)/model_slow_at_fast.txt 2>&1
	@grep -Eq "^FAIL slow_at_fast: [0-9]+ port slacks more than" $(HANDOFF_CHECK)/model_slow_at_fast.txt \
	  || { echo "handoff-check-liberty: the SS model read back at FF was not caught"; exit 1; }
	@echo "handoff-check-liberty: SS model at FF caught:"; grep "^FAIL" $(HANDOFF_CHECK)/model_slow_at_fast.txt

# Netlist and SPEF timed as the post-route repair's last report, and against the last
# sign-off run where that run read the same layout. The flow's setup slack and sign-off's
# were 6.7 ps apart on the frozen RTL's layout (run record "Whole sign-off of the frozen
# RTL"), so 10 ps are allowed there. A comparison listed in tests/handoff/open_items.txt
# is a known miss, printed as OPEN; the check fails once such a row is met, and fails
# without the list on sign-off figures far from the netlist's.
HANDOFF_SIGNOFF_REPORT := build/signoff/$(DESIGN_NAME)/report.json
HANDOFF_SIGNOFF_TOLERANCE_PS := 10
HANDOFF_NETLIST_CHECK = FLOW_DIR=flow NETLIST=$(HANDOFF).v SDC_FILE=constraints/$(DESIGN_NAME)_layout.sdc \
  FLOW_SUMMARY=$(REPORTS)/eco_summary.txt RESULTS_DIR=$(HANDOFF_CHECK) $(PNR)

handoff-check-netlist: $(HANDOFF).v $(HANDOFF)_ss.spef tests/handoff/netlist_timing.tcl tests/handoff/signoff_slack.tcl \
    tests/handoff/open_items.txt tests/cases/handoff_spef_double_cap.awk tests/cases/handoff_signoff_report.json \
    tests/cases/handoff_signoff.csv tests/cases/handoff_open_setup.txt
	@mkdir -p $(HANDOFF_CHECK)/netlist $(HANDOFF_CHECK)/netlist_bad
	SPEF_IN=$(HANDOFF)_ss.spef REPORTS_DIR=$(HANDOFF_CHECK)/netlist $(HANDOFF_NETLIST_CHECK) $(HANDOFF_CHECK)/netlist.log \
	  tests/handoff/netlist_timing.tcl > $(HANDOFF_CHECK)/netlist.txt 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|INFO)" $(HANDOFF_CHECK)/netlist.txt; \
	  test $$status -eq 0 && grep -q "^PASS netlist_timing" $(HANDOFF_CHECK)/netlist.txt
	tclsh tests/handoff/signoff_slack.tcl $(HANDOFF_SIGNOFF_REPORT) runs/signoff.csv $(FINAL_DEF) \
	  $$(sha256sum $(FINAL_DEF) | cut -d ' ' -f 1) $(HANDOFF_CHECK)/netlist/handoff_summary.txt $(HANDOFF_SIGNOFF_TOLERANCE_PS) \
	  tests/handoff/open_items.txt
	awk -f tests/cases/handoff_spef_double_cap.awk $(HANDOFF)_ss.spef > $(HANDOFF_CHECK)/double_cap.spef
	-SPEF_IN=$(HANDOFF_CHECK)/double_cap.spef REPORTS_DIR=$(HANDOFF_CHECK)/netlist_bad $(HANDOFF_NETLIST_CHECK) \
	  $(HANDOFF_CHECK)/netlist_bad.log tests/handoff/netlist_timing.tcl > $(HANDOFF_CHECK)/netlist_bad.txt 2>&1
	rm -f $(HANDOFF_CHECK)/double_cap.spef
	@grep -q "^FAIL netlist_timing: .*setup_wns_slow_ps" $(HANDOFF_CHECK)/netlist_bad.txt \
	  || { echo "handoff-check-netlist: the SPEF with doubled capacitance was not caught"; exit 1; }
	@echo "handoff-check-netlist: SPEF with doubled capacitance caught:"; grep "^FAIL" $(HANDOFF_CHECK)/netlist_bad.txt
	sed -e "s|DEF_PATH|$(FINAL_DEF)|" -e "s|DEF_HASH|$$(sha256sum $(FINAL_DEF) | cut -d ' ' -f 1)|" \
	  tests/cases/handoff_signoff_report.json > $(HANDOFF_CHECK)/signoff_report.json
	! tclsh tests/handoff/signoff_slack.tcl $(HANDOFF_CHECK)/signoff_report.json tests/cases/handoff_signoff.csv $(FINAL_DEF) \
	  $$(sha256sum $(FINAL_DEF) | cut -d ' ' -f 1) $(HANDOFF_CHECK)/netlist/handoff_summary.txt $(HANDOFF_SIGNOFF_TOLERANCE_PS) \
	  /dev/null > $(HANDOFF_CHECK)/signoff_bad.txt
	@grep -q "^FAIL signoff_slack: setup" $(HANDOFF_CHECK)/signoff_bad.txt \
	  || { echo "handoff-check-netlist: sign-off figures far from the netlist's were not caught"; exit 1; }
	@echo "handoff-check-netlist: sign-off figures far from the netlist's caught:"; cat $(HANDOFF_CHECK)/signoff_bad.txt
	awk '$$1 == "wns_ps" { s = $$2 } $$1 ~ /^hold_wns_(slow|fast)_ps$$/ && (h == "" || $$2 < h) { h = $$2 } \
	  END { printf "name,figure,value\nrtm,hold_slack_ns,%s\nrtm,setup_slack_ns,%s\n", h / 1000, s / 1000 }' \
	  $(HANDOFF_CHECK)/netlist/handoff_summary.txt > $(HANDOFF_CHECK)/signoff_met.csv
	sed -e "s|DEF_PATH|$(FINAL_DEF)|" -e "s|DEF_HASH|$$(sha256sum $(FINAL_DEF) | cut -d ' ' -f 1)|" \
	  -e "s|\"setup_slack_ns\": [0-9.]*|\"setup_slack_ns\": $$(awk -F, '$$2 == "setup_slack_ns" { print $$3 }' $(HANDOFF_CHECK)/signoff_met.csv)|" \
	  -e "s|\"hold_slack_ns\": [0-9.]*|\"hold_slack_ns\": $$(awk -F, '$$2 == "hold_slack_ns" { print $$3 }' $(HANDOFF_CHECK)/signoff_met.csv)|" \
	  tests/cases/handoff_signoff_report.json > $(HANDOFF_CHECK)/signoff_met.json
	! tclsh tests/handoff/signoff_slack.tcl $(HANDOFF_CHECK)/signoff_met.json $(HANDOFF_CHECK)/signoff_met.csv $(FINAL_DEF) \
	  $$(sha256sum $(FINAL_DEF) | cut -d ' ' -f 1) $(HANDOFF_CHECK)/netlist/handoff_summary.txt $(HANDOFF_SIGNOFF_TOLERANCE_PS) \
	  tests/cases/handoff_open_setup.txt > $(HANDOFF_CHECK)/signoff_listed_met.txt
	@grep -q "^FAIL signoff_slack: setup .* must go" $(HANDOFF_CHECK)/signoff_listed_met.txt \
	  || { echo "handoff-check-netlist: a listed miss that is met was not caught"; exit 1; }
	@echo "handoff-check-netlist: a listed miss that is met caught:"; cat $(HANDOFF_CHECK)/signoff_listed_met.txt

# Each mode's SDC on the hand-off netlist and SPEF, against the source constraints on
# the final layout, then a func SDC whose port delays lost their reference pins
HANDOFF_SDC_CHECK = FLOW_DIR=flow HANDOFF_CORNER=SS NETLIST=$(HANDOFF).v SPEF_IN=$(HANDOFF)_ss.spef $(PNR)

handoff-check-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)_$(mode).sdc $(HANDOFF_WORK)/$(mode)_source_slacks.txt) \
    $(HANDOFF).v $(HANDOFF)_ss.spef tests/handoff/sdc_check.tcl tests/handoff/slack_files.tcl
	@mkdir -p $(HANDOFF_CHECK)
	@for mode in $(HANDOFF_MODES); do \
	  SDC_IN=$(HANDOFF)_$${mode}.sdc REFERENCE_SLACKS=$(HANDOFF_WORK)/$${mode}_source_slacks.txt \
	    SLACKS_OUT=$(HANDOFF_CHECK)/sdc_$${mode}_slacks.txt $(HANDOFF_SDC_CHECK) $(HANDOFF_CHECK)/sdc_$${mode}.log tests/handoff/sdc_check.tcl \
	    > $(HANDOFF_CHECK)/sdc_$${mode}.txt 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(HANDOFF_CHECK)/sdc_$${mode}.txt; \
	  test $$status -eq 0 && grep -q "^PASS" $(HANDOFF_CHECK)/sdc_$${mode}.txt || exit 1; \
	done
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF)_func.sdc > $(HANDOFF_CHECK)/no_reference.sdc
	-SDC_IN=$(HANDOFF_CHECK)/no_reference.sdc REFERENCE_SLACKS=$(HANDOFF_WORK)/func_source_slacks.txt \
	  SLACKS_OUT=$(HANDOFF_CHECK)/sdc_no_reference_slacks.txt $(HANDOFF_SDC_CHECK) $(HANDOFF_CHECK)/sdc_no_reference.log \
	  tests/handoff/sdc_check.tcl > $(HANDOFF_CHECK)/sdc_no_reference.txt 2>&1
	@grep -q "^FAIL no_reference:" $(HANDOFF_CHECK)/sdc_no_reference.txt \
	  || { echo "handoff-check-sdc: the SDC without reference pins was not caught"; exit 1; }
	@echo "handoff-check-sdc: SDC without reference pins caught:"; grep "^FAIL" $(HANDOFF_CHECK)/sdc_no_reference.txt

# Scan order against the chains of the hand-off netlist
handoff-check-scan: $(HANDOFF)_scan_chains.txt $(HANDOFF).v tests/handoff/scan_order.awk tests/cases/handoff_scan_order_faults.awk
	@mkdir -p $(HANDOFF_CHECK)
	awk -f tests/handoff/scan_order.awk $(HANDOFF)_scan_chains.txt $(HANDOFF).v
	awk -f tests/cases/handoff_scan_order_faults.awk $(HANDOFF)_scan_chains.txt > $(HANDOFF_CHECK)/scan_faults.txt
	! awk -f tests/handoff/scan_order.awk $(HANDOFF_CHECK)/scan_faults.txt $(HANDOFF).v > $(HANDOFF_CHECK)/scan_faults.log
	@grep -q "^FAIL scan_order: chain 2 at position 10:" $(HANDOFF_CHECK)/scan_faults.log \
	  && grep -q "^FAIL scan_order: scan flop .* is in no chain" $(HANDOFF_CHECK)/scan_faults.log \
	  || { echo "handoff-check-scan: the swapped or dropped flop was not caught"; exit 1; }
	@echo "handoff-check-scan: swapped and dropped flops caught:"; grep "^FAIL" $(HANDOFF_CHECK)/scan_faults.log

# BIST schedule section: present and holding a table
handoff-check-schedule: $(HANDOFF_DIR)/bist_schedule.rst tests/cases/handoff_integration_no_table.rst
	@echo "handoff-check-schedule: $$(grep -c '' $(HANDOFF_DIR)/bist_schedule.rst) lines from $(INTEGRATION_NOTES)"
	! tclsh flow/handoff_section.tcl tests/cases/handoff_integration_no_table.rst "$(BIST_SCHEDULE_TITLE)" > /dev/null
	! tclsh flow/handoff_section.tcl tests/cases/handoff_integration_no_table.rst "Scan" > /dev/null
	@echo "handoff-check-schedule: a section without a table and a missing section fail"
