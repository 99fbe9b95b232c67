# Build of the rtm block: synthesis, floorplan, placement, clock tree and routing, with their checks
#
# A stage runs again only when the content of one of its inputs changes: each stage
# keeps a stamp with the hash of its inputs, settings and tool versions, and the stamp
# file is rewritten only when that hash moves.

DESIGN_NAME := rtm
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# Layouts repeat exactly only at one thread count, so the count is fixed here and not
# taken from the command line. Sign-off and the mutant check run four jobs, which keeps a
# whole sign-off run within the machine's 48 GiB.
override NUM_CORES := 8
SIGNOFF_JOBS ?= 4
BUILD ?= build/flow

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE := constraints/rtm_layout.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(DESIGN_NAME)_floorplan.odb
PLACE_DB := $(PLACE_DIR)/$(DESIGN_NAME)_placed.odb
PLACE_DEF := $(PLACE_DIR)/$(DESIGN_NAME)_placed.def
CTS_DIR := $(BUILD)/cts
CTS_DB := $(CTS_DIR)/$(DESIGN_NAME)_cts.odb
ROUTE_DIR := $(BUILD)/route
ROUTE_DB := $(ROUTE_DIR)/$(DESIGN_NAME)_routed.odb
FINAL_DIR := $(BUILD)/final
FINAL_DB := $(FINAL_DIR)/$(DESIGN_NAME)_final.odb
FINAL_DEF := $(FINAL_DIR)/$(DESIGN_NAME)_final.def
GDS := $(FINAL_DIR)/$(DESIGN_NAME)_final.gds
PICTURE := doc/images/$(DESIGN_NAME)_placed.png

SETUP_SCRIPTS := flow/setup.tcl flow/settings.tcl
FLOORPLAN_SCRIPTS := $(SETUP_SCRIPTS) flow/floorplan.tcl flow/macro_placement.tcl flow/pdn.tcl
PLACE_SCRIPTS := $(SETUP_SCRIPTS) flow/place.tcl flow/port_gate_enable.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/report_timing.tcl
CTS_SCRIPTS := $(SETUP_SCRIPTS) flow/cts.tcl flow/scan_buffers.tcl flow/scan_tree.tcl flow/scan_stitch.tcl flow/report_timing.tcl
ROUTE_SCRIPTS := $(SETUP_SCRIPTS) flow/route.tcl flow/parasitics.tcl flow/extract.tcl flow/report_timing.tcl
ECO_SCRIPTS := $(SETUP_SCRIPTS) flow/eco.tcl flow/scan_tree.tcl flow/parasitics.tcl flow/extract.tcl flow/report_timing.tcl

export PLATFORM_DIR DESIGN_NAME NUM_CORES SDC_FILE
export QT_QPA_PLATFORM := offscreen

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route final gds signoff picture picture-final picture-congestion check timing-check check-final check-clocks ir-check equiv early bench test-bench test model FORCE

all: gds

# Stamp of a stage: $(1) settings, $(2) input files
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(1)'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES),$(RTL_FILES) $(SDC_FILES) design.json $(SYNTH_SCRIPT))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	DESIGN_TOP=$(DESIGN_NAME) RTL_FILES="$(RTL_FILES)" SYNTH_DIR=$(SYNTH_DIR) \
	  SYNTH_THREADS=$(NUM_CORES) $(SYNTH) > $(LOGS)/synth.log 2>&1 || { tail -n 20 $(LOGS)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/counts.txt

synth: $(NETLIST)

# Floorplan: outline, macros, bands, pins, taps and power grid
$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call stamp,floorplan,$(NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS))

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	@mkdir -p $(FLOORPLAN_DIR) $(REPORTS) $(LOGS)
	NETLIST=$(NETLIST) RESULTS_DIR=$(FLOORPLAN_DIR) REPORTS_DIR=$(REPORTS) \
	  $(PNR) $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -n 20 $(LOGS)/floorplan.log; exit 1; }

floorplan: $(FLOORPLAN_DB)

# Placement: scan swap, global placement, scan chains, repair
$(STAMPS)/place: $(FLOORPLAN_DB) FORCE
	$(call stamp,place,$(FLOORPLAN_DB) $(SDC_FILES) $(PLACE_SCRIPTS))

$(PLACE_DB): $(STAMPS)/place
	@mkdir -p $(PLACE_DIR) $(REPORTS) $(LOGS)
	DB_IN=$(FLOORPLAN_DB) RESULTS_DIR=$(PLACE_DIR) REPORTS_DIR=$(REPORTS) \
	  $(PNR) $(LOGS)/place.log flow/place.tcl > /dev/null || { tail -n 20 $(LOGS)/place.log; exit 1; }
	@cat $(REPORTS)/place_summary.txt

place: $(PLACE_DB)

# Clock tree, with setup and hold repair on propagated clocks
$(STAMPS)/cts: $(PLACE_DB) FORCE
	$(call stamp,cts,$(PLACE_DB) $(SDC_FILES) $(CTS_SCRIPTS))

$(CTS_DB): $(STAMPS)/cts
	@mkdir -p $(CTS_DIR) $(REPORTS) $(LOGS)
	DB_IN=$(PLACE_DB) RESULTS_DIR=$(CTS_DIR) REPORTS_DIR=$(REPORTS) \
	  $(PNR) $(LOGS)/cts.log flow/cts.tcl > /dev/null || { tail -n 20 $(LOGS)/cts.log; exit 1; }
	@cat $(REPORTS)/cts_summary.txt

cts: $(CTS_DB)

# Global and detailed routing, fill
$(STAMPS)/route: $(CTS_DB) FORCE
	$(call stamp,route,$(CTS_DB) $(SDC_FILES) $(ROUTE_SCRIPTS))

$(ROUTE_DB): $(STAMPS)/route
	@mkdir -p $(ROUTE_DIR) $(REPORTS) $(LOGS)
	DB_IN=$(CTS_DB) RESULTS_DIR=$(ROUTE_DIR) REPORTS_DIR=$(REPORTS) \
	  $(PNR) $(LOGS)/route.log flow/route.tcl > /dev/null || { tail -n 20 $(LOGS)/route.log; exit 1; }
	@cat $(REPORTS)/route_summary.txt

route: $(ROUTE_DB)

# Repair on extracted parasitics, with the routes it touches: the final layout
$(STAMPS)/eco: $(ROUTE_DB) FORCE
	$(call stamp,eco,$(ROUTE_DB) $(SDC_FILES) $(ECO_SCRIPTS))

$(FINAL_DB): $(STAMPS)/eco
	@mkdir -p $(FINAL_DIR) $(REPORTS) $(LOGS)
	DB_IN=$(ROUTE_DB) RESULTS_DIR=$(FINAL_DIR) REPORTS_DIR=$(REPORTS) \
	  $(PNR) $(LOGS)/eco.log flow/eco.tcl > /dev/null || { tail -n 20 $(LOGS)/eco.log; exit 1; }
	@cat $(REPORTS)/eco_summary.txt

final: $(FINAL_DB)

# Stream-out: cell layouts merged under the final DEF. The SRAM abstracts have no
# layout in the kit, so they stay empty cells. The technology file names its LEFs
# relative to the DEF's folder, so it is written there.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(GDS): $(FINAL_DB)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FINAL_DIR)/$(DESIGN_NAME).lyt --lef-files $(GDS_LEFS) --reference-dir $(FINAL_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FINAL_DEF) -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$(FINAL_DIR)/partial_$(DESIGN_NAME).gds -rd tech_file=$(FINAL_DIR)/$(DESIGN_NAME).lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || { tail -n 20 $(LOGS)/gds.log; exit 1; }
	mv $(FINAL_DIR)/partial_$(DESIGN_NAME).gds $@

gds: $(GDS)

# Whole sign-off of the level, from the sources to GDS
signoff: $(GDS)
	signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_JOBS) --record

# Layout picture for the documents
picture: $(PLACE_DB)
	DEF_IN=$(PLACE_DEF) IMAGE=$(REPORTS)/place_layout.png CONGESTION_IMAGE=$(REPORTS)/place_congestion.png \
	  openroad -exit -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1
	convert $(REPORTS)/place_layout.png -resize 800x -colors 64 $(PICTURE)

# The same picture of the routed design
picture-final: $(FINAL_DB)
	DEF_IN=$(FINAL_DEF) IMAGE=$(REPORTS)/final_layout.png CONGESTION_IMAGE=$(REPORTS)/final_congestion.png \
	  openroad -exit -no_splash flow/picture.tcl > $(LOGS)/picture_final.log 2>&1
	convert $(REPORTS)/final_layout.png -resize 800x -colors 64 doc/images/$(DESIGN_NAME)_final.png

# Overflow of the first round of global routing by region, and its map
picture-congestion: $(ROUTE_DB)
	python3 flow/congestion_map.py $(REPORTS)/route_congestion-1.rpt $(CTS_DIR)/$(DESIGN_NAME)_cts.def \
	  doc/images/$(DESIGN_NAME)_congestion.png $(PLATFORM_DIR)/lef | tee $(REPORTS)/congestion_regions.txt

# Floorplan and scan targets on the placed design, then on a bad case that must fail
check: $(PLACE_DB)
	DEF_IN=$(PLACE_DEF) SYNTH_COUNTS=$(SYNTH_DIR)/counts.txt PENDING=signoff/pending \
	  openroad -exit -no_splash flow/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt | grep -E "^(PASS|OPEN|FAIL)"
	@grep -q "^check_floorplan: PASS" $(REPORTS)/check_floorplan.txt
	DEF_IN=tests/cases/bad_floorplan.def SYNTH_COUNTS=tests/cases/bad_floorplan_counts.txt PENDING=/dev/null \
	  openroad -exit -no_splash flow/check_floorplan.tcl > $(REPORTS)/check_bad_case.txt 2>&1 || true
	@grep -q "^check_floorplan: FAIL" $(REPORTS)/check_bad_case.txt \
	  || { echo "the bad floorplan case was not caught"; exit 1; }
	@echo "bad floorplan case fails as it must:"; grep "^FAIL" $(REPORTS)/check_bad_case.txt
	DEF_IN=$(PLACE_DEF) SYNTH_COUNTS=$(SYNTH_DIR)/counts.txt PENDING=/dev/null CASE_TCL=tests/cases/release_1_0_bands.tcl \
	  openroad -exit -no_splash flow/check_floorplan.tcl > $(REPORTS)/check_bands_case.txt 2>&1 || true
	@grep -q "^FAIL m7_share:" $(REPORTS)/check_bands_case.txt \
	  || { echo "the bands of release 1.0 were not caught"; exit 1; }
	@echo "bands of release 1.0 fail as they must:"; grep "^FAIL m7_share:" $(REPORTS)/check_bands_case.txt

# The same targets on the routed design, with its wires,
# and the router's and timing reports of the last stage; a placed DEF with bad reports must fail,
# and so must the routed layout with its cells swapped to their SLVT twins.
check-final: $(FINAL_DB)
	DEF_IN=$(FINAL_DEF) SYNTH_COUNTS=$(SYNTH_DIR)/counts.txt PENDING=signoff/pending \
	  ROUTE_DRC=$(REPORTS)/eco_drc.rpt ROUTE_SUMMARY=$(REPORTS)/eco_summary.txt \
	  openroad -exit -no_splash flow/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_final.txt | grep -E "^(OPEN|FAIL)|check_floorplan"
	@grep -q "^check_floorplan: PASS" $(REPORTS)/check_final.txt
	DEF_IN=tests/cases/bad_floorplan.def SYNTH_COUNTS=tests/cases/bad_floorplan_counts.txt PENDING=/dev/null \
	  ROUTE_DRC=tests/cases/bad_route_drc.rpt ROUTE_SUMMARY=tests/cases/bad_route_summary.txt \
	  openroad -exit -no_splash flow/check_floorplan.tcl > $(REPORTS)/check_final_bad_case.txt 2>&1 || true
	@for item in nets_routed router_drc setup_slack hold_slack; do \
	  grep -q "^FAIL $$item:" $(REPORTS)/check_final_bad_case.txt || { echo "check-final: bad case not caught on $$item"; exit 1; }; \
	done
	@echo "check-final: bad routed case fails as it must:"; grep -E "^FAIL (nets_routed|router_drc|setup_slack|hold_slack)" $(REPORTS)/check_final_bad_case.txt
	DEF_IN=$(FINAL_DEF) SYNTH_COUNTS=$(SYNTH_DIR)/counts.txt PENDING=/dev/null CASE_TCL=tests/cases/slvt_heavy.tcl \
	  openroad -exit -no_splash flow/check_floorplan.tcl > $(REPORTS)/check_final_slvt_case.txt 2>&1 || true
	@grep -q "^FAIL slvt_share:" $(REPORTS)/check_final_slvt_case.txt \
	  || { echo "check-final: the layout with SLVT twins was not caught"; exit 1; }
	@echo "check-final: SLVT share case fails as it must:"; grep -E "^(case|FAIL slvt_share)" $(REPORTS)/check_final_slvt_case.txt

# Clock insertion, skew and port registers within 30 ps of their clock's mean arrival on the
# routed design at SS, TT and FF, then a late port register, the same with the open items set
# and a row that gives no figure, and every port register late by the same amount, each of
# which must fail
# The func constraints give the port budgets. The layout constraints also give the scan
# inputs a clocked delay, for hold repair, which would count the first flop of each chain.
CHECK_CLOCKS = DEF_IN=$(FINAL_DEF) SDC_FILE=constraints/rtm_func.sdc $(PNR)

check-clocks: $(FINAL_DB)
	@mkdir -p $(LOGS) $(REPORTS)
	SPEF_IN=$(FINAL_DIR)/$(DESIGN_NAME)_final.spef OPEN_ITEMS=tests/clocks/open_items.txt \
	  $(CHECK_CLOCKS) $(LOGS)/check_clocks.log flow/check_clocks.tcl 2>&1 \
	  | tee $(REPORTS)/check_clocks.txt | grep -E "^(INFO|PASS|OPEN|FAIL)|check_clocks"
	@grep -q "^check_clocks: PASS" $(REPORTS)/check_clocks.txt
	CASE_TCL=tests/cases/late_port_register.tcl $(CHECK_CLOCKS) $(LOGS)/check_clocks_bad.log flow/check_clocks.tcl \
	  > $(REPORTS)/check_clocks_bad.txt 2>&1 || true
	@grep -q "^check_clocks: FAIL" $(REPORTS)/check_clocks_bad.txt || { echo "check-clocks: the late port register case was not caught"; exit 1; }
	@echo "check-clocks: late port register caught:"; grep "^FAIL" $(REPORTS)/check_clocks_bad.txt | head -n 3
	cat tests/clocks/open_items.txt tests/cases/open_items_unparsed_row.txt > $(REPORTS)/open_items_bad.txt
	OPEN_ITEMS=$(REPORTS)/open_items_bad.txt CASE_TCL=tests/cases/late_port_register.tcl $(CHECK_CLOCKS) \
	  $(LOGS)/check_clocks_listed.log flow/check_clocks.tcl > $(REPORTS)/check_clocks_listed.txt 2>&1 || true
	@grep -q "^FAIL port_registers_core_clk_[a-z]*: .*outside and not listed" $(REPORTS)/check_clocks_listed.txt \
	  || { echo "check-clocks: with the open items set, the late port register was not caught"; exit 1; }
	@grep -q "^FAIL open_items: row not understood" $(REPORTS)/check_clocks_listed.txt \
	  || { echo "check-clocks: the open items row without a figure was not refused"; exit 1; }
	@echo "check-clocks: with the open items set, the late port register and a row without a figure caught:"; \
	  grep "^FAIL" $(REPORTS)/check_clocks_listed.txt | cut -c 1-200 | head -n 3
	SPEF_IN=$(FINAL_DIR)/$(DESIGN_NAME)_final.spef CASE_TCL=tests/cases/shifted_port_registers.tcl \
	  $(CHECK_CLOCKS) $(LOGS)/check_clocks_shifted.log flow/check_clocks.tcl > $(REPORTS)/check_clocks_shifted.txt 2>&1 || true
	@for corner in slow typical fast; do \
	  grep -q "^FAIL port_registers_core_clk_$$corner:" $(REPORTS)/check_clocks_shifted.txt \
	    || { echo "check-clocks: the shifted port registers were not caught at $$corner"; exit 1; }; \
	done
	@echo "check-clocks: port registers shifted together caught:"; grep "^FAIL" $(REPORTS)/check_clocks_shifted.txt | cut -c 1-160

# Setup slack of the functional paths into and out of every SRAM macro in func mode, and of the
# collar select paths in the layout constraints, at SS, TT and FF on the final layout. Then a
# late macro clock and a slow select wire, which must fail.
MACRO_CHECK_DIR := $(BUILD)/macro_paths
MACRO_CORNERS := SS TT FF
# The specification's setup margin on the functional macro paths
MACRO_MARGIN_PS := 30
MACRO_CHECK = DEF_IN=$(FINAL_DEF) SPEF_IN=$(FINAL_DIR)/$(DESIGN_NAME)_final.spef MACRO_MARGIN_PS=$(MACRO_MARGIN_PS) $(PNR)

# $(call macro_check,paths,constraints,corner,run name,case)
define macro_check
	@mkdir -p $(MACRO_CHECK_DIR)
	CHECK_PATHS=$(1) SDC_FILE=$(2) CORNER=$(3) CASE_TCL=$(5) $(MACRO_CHECK) $(MACRO_CHECK_DIR)/$(4).log \
	  flow/check_macro_paths.tcl > $(MACRO_CHECK_DIR)/$(4).txt 2>&1; echo $$? > $(MACRO_CHECK_DIR)/$(4).status
	@grep -E "^(case|INFO|NOTE|PASS|FAIL)|^check_macro_paths" $(MACRO_CHECK_DIR)/$(4).txt | cut -c 1-200
endef

# $(call macro_check_passed,run name)
macro_check_passed = test "$$(cat $(MACRO_CHECK_DIR)/$(1).status)" = 0 && grep -q "^check_macro_paths: PASS" $(MACRO_CHECK_DIR)/$(1).txt

.PHONY: check-macros check-macro-faults

check-macros: $(foreach corner,$(MACRO_CORNERS),check-macros-$(corner) check-select-$(corner)) check-macro-faults

check-macros-%: $(FINAL_DB)
	$(call macro_check,macros,constraints/rtm_func.sdc,$*,macros_$*)
	@$(call macro_check_passed,macros_$*)

check-select-%: $(FINAL_DB)
	$(call macro_check,collar_select,constraints/rtm_layout.sdc,$*,select_$*)
	@$(call macro_check_passed,select_$*)

check-macro-faults: $(FINAL_DB)
	$(call macro_check,macros,constraints/rtm_func.sdc,SS,macros_late_clock,tests/cases/late_macro_clock.tcl)
	@grep -q "^FAIL macro_paths_SS: .*u_tracker.u_write_table.u_macro/rd_out" $(MACRO_CHECK_DIR)/macros_late_clock.txt \
	  && ! { $(call macro_check_passed,macros_late_clock); } \
	  || { echo "check-macros: the late macro clock was not caught"; exit 1; }
	$(call macro_check,collar_select,constraints/rtm_layout.sdc,SS,select_faults,tests/cases/collar_select_faults.tcl)
	@grep -q "^FAIL collar_select_setup_SS:" $(MACRO_CHECK_DIR)/select_faults.txt \
	  && grep -q "^FAIL collar_select_hold_SS:" $(MACRO_CHECK_DIR)/select_faults.txt \
	  && ! { $(call macro_check_passed,select_faults); } \
	  || { echo "check-macros: the slow select wire or the late macro clock was not caught"; exit 1; }
	@echo "check-macros: late macro clock and slow select wire caught"

# Static IR drop in BIST mode on the final layout, then tenfold macro power that must fail
IR_DIR := $(BUILD)/ir
IR_CHECK = DB_IN=$(FINAL_DB) SDC_FILE=constraints/rtm_bist.sdc $(PNR)

ir-check: $(FINAL_DB)
	@mkdir -p $(IR_DIR)/bad
	IR_LIMITS=signoff/$(DESIGN_NAME).limits.toml RESULTS_DIR=$(IR_DIR) REPORTS_DIR=$(IR_DIR) \
	  $(IR_CHECK) $(IR_DIR)/check_ir.log flow/check_ir.tcl > $(IR_DIR)/check_ir.txt 2>&1; status=$$?; \
	  grep -E "^(macros|power|PASS|FAIL)|^check_ir" $(IR_DIR)/check_ir.txt; \
	  test $$status -eq 0 && grep -q "^check_ir: PASS" $(IR_DIR)/check_ir.txt
	-IR_LIMITS=tests/cases/bad_ir_limits.toml RESULTS_DIR=$(IR_DIR)/bad REPORTS_DIR=$(IR_DIR)/bad \
	  $(IR_CHECK) $(IR_DIR)/bad/check_ir.log flow/check_ir.tcl > $(IR_DIR)/bad/check_ir.txt 2>&1
	@grep -q "^FAIL ir_bist" $(IR_DIR)/bad/check_ir.txt && grep -q "^check_ir: FAIL" $(IR_DIR)/bad/check_ir.txt \
	  || { echo "ir-check: the tenfold macro power was not caught"; exit 1; }
	@echo "ir-check: tenfold macro power caught:"; grep "^FAIL ir_bist" $(IR_DIR)/bad/check_ir.txt

# Final netlist against the RTL, then a copy with one gate changed, which must fail
EQUIV_DIR := $(BUILD)/equiv
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN_NAME)_final.v

equiv: $(FINAL_DB)
	@mkdir -p $(EQUIV_DIR)
	cp $(FINAL_NETLIST) $(EQUIV_DIR)/$(DESIGN_NAME)_final.v
	@$(EQUIV) $(EQUIV_DIR)/final $(EQUIV_DIR)/$(DESIGN_NAME)_final.v
	awk -f tests/cases/netlist_gate_changed.awk $(EQUIV_DIR)/$(DESIGN_NAME)_final.v $(EQUIV_DIR)/$(DESIGN_NAME)_final.v \
	  > $(EQUIV_DIR)/gate_changed.v
	@$(EQUIV) $(EQUIV_DIR)/gate_changed $(EQUIV_DIR)/gate_changed.v; test $$? -eq 1 \
	  || { echo "equiv: the netlist with one gate changed was not caught"; exit 1; }
	@echo "equiv: the netlist with one gate changed fails as it must"

# Constraints and taps on the placed design
early: $(PLACE_DB)
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACE_DEF)

# Lock, design, testbench, coverage and mutants on the RTL (coverage from RTL freeze on)
BENCH_RUN = signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench
bench:
	$(BENCH_RUN)

# In the test the bench waits for the early check. One compile of the bench's own build
# took 24 GB, and the early check's nine timers with the router beside them about 17 GB,
# so the two must not meet on a 48 GB machine.
test-bench: early
	$(BENCH_RUN)

# Scan shift, control outputs known after reset and BIST, on the routed netlist
CHECK_NETLIST := $(FINAL_DIR)/$(DESIGN_NAME)_final.v
SCAN_CHAINS := $(CTS_DIR)/$(DESIGN_NAME).scan_chains
CHECK_DIR := $(BUILD)/checks
include tests/checks.mk
include tests/latency.mk
include tests/formal.mk
include tests/figures.mk

$(CHECK_NETLIST): $(FINAL_DB)
$(SCAN_CHAINS): $(CTS_DB)

# Placed setup slack within 5% of the core period, then on a bad case that must fail
PLACE_SLACK_FLOOR_PS := -42.5

timing-check: $(PLACE_DB)
	awk -v floor=$(PLACE_SLACK_FLOOR_PS) '$$1 == "wns_ps" { found = 1; if ($$2 < floor) bad = 1 } \
	  END { if (!found || bad) exit 1 }' $(REPORTS)/place_summary.txt \
	  || { echo "timing-check: placed WNS below $(PLACE_SLACK_FLOOR_PS) ps"; exit 1; }
	@! awk -v floor=$(PLACE_SLACK_FLOOR_PS) '$$1 == "wns_ps" { found = 1; if ($$2 < floor) bad = 1 } \
	  END { if (!found || bad) exit 1 }' tests/cases/bad_place_summary.txt \
	  || { echo "timing-check: the bad placement summary was not caught"; exit 1; }
	@echo "timing-check: placed WNS $$(awk '$$1 == "wns_ps" {print $$2}' $(REPORTS)/place_summary.txt) ps, bad case caught"

test: power-shares-check check timing-check check-final check-clocks check-macros ir-check equiv early scan-check x-check bist-check bist-macro-check handoff-check latency-check formal test-bench

# Protocol models, outside CI (Debian package rumur)
model:
	MODEL_BUILD=$(BUILD)/model model/run.sh

# Hand-off views for the top level and their read-backs
include flow/handoff.mk
