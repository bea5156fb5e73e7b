# Physical flow of ilkn_bridge, from synthesis through detailed placement

FLOW_BUILD ?= build/flow
export BUILD_DIR = $(FLOW_BUILD)
export TMPDIR = /tmp
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

STAGE = python3 flow/run_stage.py
OPENROAD = openroad -no_init -exit
OPENROAD_STAGE = --build $(FLOW_BUILD) --tools openroad --env BUILD_DIR FLOW_HOME
FLOW_COMMON = flow/common.tcl flow/config.tcl
SDC_FILES = constraints/func.sdc constraints/shift.sdc

.PHONY: synth floorplan pdn scan global_place place flow-image flow-ci flow-check-cases

synth:
	@$(STAGE) synth --build $(FLOW_BUILD) --tools yosys --env BUILD_DIR FLOW_HOME RTL_FILES \
	  --inputs design.json flow/synth.tcl flow/config.tcl $(RTL_FILES) \
	  --outputs $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/synth_stat.json \
	  -- yosys -c flow/synth.tcl
	@ln -sf 1_synth.v $(FLOW_BUILD)/synth.v
	@python3 -c 'import json, sys; text = open(sys.argv[1]).read(); top = json.loads(text[text.index("{"):])["design"]; \
	  print("synth: %d cells, %.1f um2 with the macros" % (top["num_cells"], float(top["area"])))' $(FLOW_BUILD)/synth_stat.json

floorplan: synth
	@$(STAGE) floorplan $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/synth.hash flow/floorplan.tcl $(FLOW_COMMON) \
	  --outputs $(FLOW_BUILD)/2_floorplan.odb \
	  -- $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/floorplan.hash flow/pdn.tcl $(FLOW_COMMON) \
	  --outputs $(FLOW_BUILD)/3_pdn.odb \
	  -- $(OPENROAD) flow/pdn.tcl

scan: pdn
	@$(STAGE) scan $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/pdn.hash flow/scan.tcl $(FLOW_COMMON) \
	  --outputs $(FLOW_BUILD)/4_scan.odb \
	  -- $(OPENROAD) flow/scan.tcl

global_place: scan
	@$(STAGE) global_place $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/scan.hash flow/global_place.tcl flow/scan_chains.tcl $(FLOW_COMMON) constraints/func.sdc \
	  --outputs $(FLOW_BUILD)/5_1_global.odb $(FLOW_BUILD)/scan_chains.rpt \
	  -- $(OPENROAD) flow/global_place.tcl

place: global_place
	@$(STAGE) place $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/global_place.hash flow/place.tcl $(FLOW_COMMON) constraints/func.sdc \
	  --outputs $(FLOW_BUILD)/5_place.odb \
	  -- $(OPENROAD) flow/place.tcl
	@for mode in func shift; do \
	  $(STAGE) report_$$mode $(OPENROAD_STAGE) \
	    --inputs $(FLOW_BUILD)/place.hash flow/report.tcl $(FLOW_COMMON) $(SDC_FILES) \
	    --outputs $(FLOW_BUILD)/5_place.$$mode.rpt \
	    -- env REPORT_STAGE=5_place REPORT_MODE=$$mode $(OPENROAD) flow/report.tcl || exit 1; \
	  cat $(FLOW_BUILD)/5_place.$$mode.rpt; \
	done

flow-image: place
	@$(STAGE) image $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/place.hash flow/image.tcl flow/config.tcl \
	  --outputs $(FLOW_BUILD)/5_place.png \
	  -- env IMAGE_STAGE=5_place QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/image.tcl

# Hold the globally placed design to its constraints, supplies, floorplan and scan targets
flow-ci: global_place
	@bash flow/ci.sh $(FLOW_BUILD) 5_1_global

# Show that the floorplan check fails on each deliberately wrong input
flow-check-cases: place
	@bash tests/cases/check_floorplan/run.sh $(FLOW_BUILD)/5_place.odb
