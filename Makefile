# Dauntless-DFT build

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
EQUIV_DIR := $(BUILD)/equiv
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef
SIGNOFF_CONFIG := signoff/dauntless.toml
SIGNOFF_JOBS ?= 4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Sources
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SLOW_CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_128x64.lib \
    views/thermal_droop_sensor_ss.lib
LEFS := $(foreach vt,R L SL,$(KIT_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(KIT_LEFS)/fakeram_256x128.lef $(KIT_LEFS)/fakeram_256x64.lef $(KIT_LEFS)/fakeram7_128x64.lef \
    views/thermal_droop_sensor.lef
FLOW_INPUTS := flow/settings.tcl flow/common.tcl constraints/func.sdc views/thermal_droop_sensor.lef \
    views/thermal_droop_sensor_ss.lib views/thermal_droop_sensor_ff.lib

.PHONY: all synth floorplan pdn place cts grt route eco final gds views check_final scan ir picture equiv early check ci model_tests signoff clean FORCE

all: place

# Rebuild a stage only when the content of its inputs changes
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: design.json $(DESIGN_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk $(MACRO_LIBS) FORCE
	$(content_stamp)

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/dauntless.v flow/floorplan.tcl $(FLOW_INPUTS) FORCE
	$(content_stamp)

$(FLOW_DIR)/pdn.sha256: $(FLOW_DIR)/1_floorplan.odb flow/pdn.tcl $(FLOW_INPUTS) FORCE
	$(content_stamp)

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/2_pdn.odb flow/place.tcl $(FLOW_INPUTS) FORCE
	$(content_stamp)

$(FLOW_DIR)/cts.sha256: $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/clock_report.tcl $(FLOW_INPUTS) FORCE
	$(content_stamp)

$(FLOW_DIR)/grt.sha256: $(FLOW_DIR)/4_cts.odb flow/route.tcl $(FLOW_INPUTS) FORCE
	$(content_stamp)

$(FLOW_DIR)/droute.sha256: $(FLOW_DIR)/5_1_grt.odb flow/droute.tcl $(FLOW_INPUTS) FORCE
	$(content_stamp)

$(FLOW_DIR)/eco.sha256: $(FLOW_DIR)/5_2_route.odb flow/eco.tcl $(FLOW_INPUTS) FORCE
	$(content_stamp)

$(FLOW_DIR)/final.sha256: $(FLOW_DIR)/5_3_eco.odb flow/final.tcl flow/clock_report.tcl $(FLOW_INPUTS) FORCE
	$(content_stamp)

# Synthesis
synth: $(SYNTH_DIR)/dauntless.v

$(SYNTH_DIR)/dauntless.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(words $(DESIGN_FILES)) source files"
	@printf '%s\n' $(DESIGN_FILES) > $(SYNTH_DIR)/files.f
	@SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=4 SYNTH_TOP=dauntless SYNTH_FILE_LIST=$(SYNTH_DIR)/files.f \
	SYNTH_SDC=constraints/func.sdc SIGNOFF_SDC_DIR=/opt/signoff \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	TECH_LEF=$(KIT_LEFS)/asap7_tech_1x_201209.lef SYNTH_LEFS="$(LEFS)" \
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# Layout stages
floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	@echo "floorplan: from $(SYNTH_DIR)/dauntless.v"
	@FLOW_OUT=$(FLOW_DIR) NETLIST=$(SYNTH_DIR)/dauntless.v $(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	@grep -h "^floorplan:" $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.sha256
	@echo "pdn: power grid"
	@FLOW_OUT=$(FLOW_DIR) $(LAYOUT) flow/pdn.tcl > $(FLOW_DIR)/pdn.log 2>&1 || { tail -20 $(FLOW_DIR)/pdn.log; exit 1; }
	@grep -h "PSM-0040" $(FLOW_DIR)/pdn.log

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.sha256
	@echo "place: scan, placement and repair"
	@FLOW_OUT=$(FLOW_DIR) $(LAYOUT) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	@grep -h "^place:" $(FLOW_DIR)/place.log

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.sha256
	@echo "cts: clock trees and repair"
	@FLOW_OUT=$(FLOW_DIR) $(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	@grep -h "^cts:" $(FLOW_DIR)/cts.log

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/grt.sha256
	@echo "grt: global routing and repair"
	@FLOW_OUT=$(FLOW_DIR) $(LAYOUT) flow/route.tcl > $(FLOW_DIR)/grt.log 2>&1 || { tail -20 $(FLOW_DIR)/grt.log; exit 1; }
	@grep -h "^grt:" $(FLOW_DIR)/grt.log

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/droute.sha256
	@echo "route: detailed routing"
	@FLOW_OUT=$(FLOW_DIR) $(LAYOUT) flow/droute.tcl > $(FLOW_DIR)/droute.log 2>&1 || { tail -20 $(FLOW_DIR)/droute.log; exit 1; }
	@grep -h "DRT-0199\|violations" $(FLOW_DIR)/droute.log | tail -3

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/eco.sha256
	@echo "eco: repair on extracted wires"
	@FLOW_OUT=$(FLOW_DIR) $(LAYOUT) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
	@grep -h "^eco:" $(FLOW_DIR)/eco.log

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.sha256
	@echo "final: fill, database and reports"
	@FLOW_OUT=$(FLOW_DIR) $(LAYOUT) flow/final.tcl > $(FLOW_DIR)/final.log 2>&1 || { tail -20 $(FLOW_DIR)/final.log; exit 1; }
	@grep -h "^final:" $(FLOW_DIR)/final.log

# GDS merge
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FLOW_DIR)/6_final.def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    $(foreach lef,$(KIT_LEFS)/asap7_tech_1x_201209.lef $(LEFS),--lef $(abspath $(lef))) \
	    $(foreach gds,$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds),--gds $(gds)) \
	    --allow-empty 'fakeram.*|thermal_droop_sensor' --out $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/gds.log

# Hand-off views: the abstract and a timing model a corner, each corner in a session of its own
views: $(BUILD)/views/dauntless_slow.lib $(BUILD)/views/dauntless_fast.lib

$(BUILD)/views/dauntless_%.lib: $(FLOW_DIR)/6_final.odb flow/views.tcl constraints/func.sdc
	@mkdir -p $(BUILD)/views
	@FLOW_OUT=$(FLOW_DIR) VIEWS_OUT=$(BUILD)/views VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(BUILD)/views/$*.log 2>&1 \
	    || { tail -20 $(BUILD)/views/$*.log; exit 1; }
	@grep -h "^views:" $(BUILD)/views/$*.log

# Layout picture
picture: runs/placed.png runs/routed.png

runs/placed.png: $(FLOW_DIR)/3_place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE=$@ $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

runs/routed.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl
	PICTURE_WIDTH=800 PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE=$@ $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture_routed.log 2>&1

# Placed netlist against the RTL
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: $(FLOW_DIR)/3_place.odb
	$(EQUIVALENCE) $(SYNTH_DIR)/dauntless.v $(SYNTH_DIR)/hints $(FLOW_DIR)/3_place.v $(EQUIV_DIR) \
	    $(SLOW_CELL_LIBS) $(MACRO_LIBS)
	touch $@

# Sign-off's early checks and the project's floorplan check
early: $(FLOW_DIR)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff_early -j $(SIGNOFF_JOBS)

check: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def --settings flow/settings.tcl

# Landing checks
# The function checks run beside the flow, because mutants and coverage take about a quarter of an hour each
ci:
	@mkdir -p $(BUILD)
	@echo "ci: function checks in $(BUILD)/signoff_ci.log"
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci -j $(SIGNOFF_JOBS) \
	    > $(BUILD)/signoff_ci.log 2>&1 & function_checks=$$!; \
	flow_status=0; \
	{ $(MAKE) model_tests && $(MAKE) place && $(MAKE) equiv && $(MAKE) early && $(MAKE) check && $(XCHECK); } || flow_status=$$?; \
	function_status=0; \
	wait $$function_checks || function_status=$$?; \
	tail -n 25 $(BUILD)/signoff_ci.log; \
	echo "ci: flow status $$flow_status, function checks status $$function_status"; \
	test $$flow_status -eq 0 && test $$function_status -eq 0

# Reference model tests
model_tests:
	@for test in model/test_*.py; do \
	    echo "model_tests: $$test"; \
	    python3 -m model.$$(basename $$test .py) > $(BUILD)/$$(basename $$test .py).log 2>&1 \
	        || { tail -n 30 $(BUILD)/$$(basename $$test .py).log; exit 1; }; \
	    tail -n 1 $(BUILD)/$$(basename $$test .py).log; \
	done

# Routed layout against the floorplan and scan targets
check_final: $(FLOW_DIR)/6_final.odb
	python3 scripts/check_floorplan.py --final --def $(FLOW_DIR)/6_final.def --settings flow/settings.tcl

# Scan shift simulation of the routed netlist
scan: $(FLOW_DIR)/6_final.odb
	$(SCAN_FLUSH) $(FLOW_DIR)/6_final.v

# Drop at the sensor's pins, from the last whole sign-off run
ir:
	python3 scripts/check_ir.py --ir $(BUILD)/signoff/dauntless/ir --def $(FLOW_DIR)/6_final.def

# Full sign-off with the project's own checks of the targets that it does not measure
signoff: gds
	@status=0; \
	$(MAKE) check_final || status=1; \
	$(MAKE) scan || status=1; \
	$(XCHECK) || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) ir || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(BUILD)/signoff_early $(BUILD)/signoff_ci

FORCE:
