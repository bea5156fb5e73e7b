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

.PHONY: synth floorplan pdn scan global_place place final-image cts cts_repair global_route detail_route eco final flow-image flow-ci flow-check-cases

synth:
	@$(STAGE) synth --build $(FLOW_BUILD) --tools yosys --env BUILD_DIR FLOW_HOME RTL_FILES \
	  --inputs flow/synth.tcl flow/config.tcl $(RTL_FILES) \
	  --outputs $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/synth_stat.json \
	  -- yosys -c flow/synth.tcl
	@ln -sf 1_synth.v $(FLOW_BUILD)/synth.v
	@python3 -c 'import json, sys; text = open(sys.argv[1]).read(); top = json.loads(text[text.index("{"):])["design"]; \
	  print("synth: %d cells, %.1f um2 with the macros" % (top["num_cells"], float(top["area"])))' $(FLOW_BUILD)/synth_stat.json

floorplan: synth
	@$(STAGE) floorplan $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) \
	  --outputs $(FLOW_BUILD)/2_floorplan.odb \
	  -- $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) \
	  --outputs $(FLOW_BUILD)/3_pdn.odb \
	  -- $(OPENROAD) flow/pdn.tcl

scan: pdn
	@$(STAGE) scan $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/3_pdn.odb flow/scan.tcl $(FLOW_COMMON) \
	  --outputs $(FLOW_BUILD)/4_scan.odb \
	  -- $(OPENROAD) flow/scan.tcl

global_place: scan
	@$(STAGE) global_place $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/4_scan.odb flow/global_place.tcl flow/scan_chains.tcl $(FLOW_COMMON) constraints/func.sdc \
	  --outputs $(FLOW_BUILD)/5_1_global.odb $(FLOW_BUILD)/scan_chains.rpt $(FLOW_BUILD)/scan_chains.order \
	  -- $(OPENROAD) flow/global_place.tcl

place: global_place
	@$(STAGE) place $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/5_1_global.odb flow/place.tcl $(FLOW_COMMON) constraints/func.sdc \
	  --outputs $(FLOW_BUILD)/5_place.odb \
	  -- $(OPENROAD) flow/place.tcl
	@for mode in func shift; do \
	  $(STAGE) report_$$mode $(OPENROAD_STAGE) \
	    --inputs $(FLOW_BUILD)/5_place.odb flow/report.tcl $(FLOW_COMMON) $(SDC_FILES) \
	    --outputs $(FLOW_BUILD)/5_place.$$mode.rpt \
	    -- env REPORT_STAGE=5_place REPORT_MODE=$$mode $(OPENROAD) flow/report.tcl || exit 1; \
	  cat $(FLOW_BUILD)/5_place.$$mode.rpt; \
	done

cts: place
	@$(STAGE) cts $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/5_place.odb flow/cts.tcl flow/clock_pins.tcl flow/clock_gate_split.tcl flow/clock_branch_split.tcl \
	    $(FLOW_COMMON) constraints/func.sdc \
	  --outputs $(FLOW_BUILD)/6_1_cts.odb \
	  -- $(OPENROAD) flow/cts.tcl

cts_repair: cts
	@$(STAGE) cts_repair $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/6_1_cts.odb flow/cts_repair.tcl flow/scan_chains.tcl $(FLOW_COMMON) constraints/func.sdc \
	  --outputs $(FLOW_BUILD)/6_2_repair.odb $(FLOW_BUILD)/scan_chains.rpt $(FLOW_BUILD)/scan_chains.order \
	  -- $(OPENROAD) flow/cts_repair.tcl
	@$(MAKE) --no-print-directory -j$(REPORT_JOBS) stage-reports REPORTED=6_2_repair REPORTED_WIRES=placement

# Hold repair in shift mode, in a session of its own, since shift.sdc cannot be read over func.sdc
.PHONY: shift_hold
shift_hold: cts_repair
	@$(STAGE) shift_hold $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/6_2_repair.odb flow/shift_hold.tcl $(FLOW_COMMON) $(SDC_FILES) \
	  --outputs $(FLOW_BUILD)/6_2_shift.odb \
	  -- $(OPENROAD) flow/shift_hold.tcl
	@$(MAKE) --no-print-directory -j$(REPORT_JOBS) stage-reports REPORTED=6_2_shift REPORTED_WIRES=placement

# Forwarded clock delay after the last repair of the output flops, at the slow corner alone
.PHONY: forward_clocks
forward_clocks: shift_hold
	@$(STAGE) forward_clocks $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/6_2_shift.odb flow/forward_clocks.tcl $(FLOW_COMMON) constraints/func.sdc \
	  --outputs $(FLOW_BUILD)/6_2_forward.odb \
	  -- $(OPENROAD) flow/forward_clocks.tcl

global_route: forward_clocks
	@$(STAGE) global_route $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/6_2_forward.odb flow/global_route.tcl flow/clock_pins.tcl $(FLOW_COMMON) constraints/func.sdc \
	  --outputs $(FLOW_BUILD)/6_3_grt.odb \
	  -- $(OPENROAD) flow/global_route.tcl
	@$(MAKE) --no-print-directory -j$(REPORT_JOBS) stage-reports REPORTED=6_3_grt REPORTED_WIRES=global

detail_route: global_route
	@$(STAGE) detail_route $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/6_3_grt.odb flow/detail_route.tcl $(FLOW_COMMON) \
	  --outputs $(FLOW_BUILD)/6_4_route.odb \
	  -- $(OPENROAD) flow/detail_route.tcl

# Timing ECO on the routed database, the last repair of the flow. It reroutes only the nets that it changes,
# among all the routed nets.
eco: detail_route
	@$(STAGE) eco $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/6_4_route.odb flow/eco.sh flow/eco.tcl flow/eco_route.tcl flow/eco_finish.tcl flow/eco_wires.tcl \
	    flow/eco_check.tcl flow/eco_lanes.tcl \
	    flow/lane_timing.tcl flow/extract.tcl flow/extraction.tcl \
	    flow/clock_pins.tcl $(FLOW_COMMON) \
	    constraints/func.sdc \
	  --outputs $(FLOW_BUILD)/6_5_eco.odb $(FLOW_BUILD)/6_5_eco.spef $(FLOW_BUILD)/6_4_route.spef \
	  -- bash flow/eco.sh
	@$(MAKE) --no-print-directory -j$(REPORT_JOBS) stage-reports REPORTED=6_5_eco REPORTED_WIRES=extracted

final: eco
	@$(STAGE) final $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/6_5_eco.odb flow/final.tcl flow/extract.tcl flow/extraction.tcl $(FLOW_COMMON) \
	  --outputs $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.spef \
	  -- $(OPENROAD) flow/final.tcl

# Time a stage after the tree in both modes, one corner a session on 2 threads, four sessions side by side
REPORT_SESSIONS = func.slow func.fast shift.slow shift.fast
REPORT_JOBS ?= 4
stage-reports: $(addprefix stage-report-,$(REPORT_SESSIONS))
	@for session in $(REPORT_SESSIONS); do cat $(FLOW_BUILD)/$(REPORTED).$$session.rpt; done

stage-report-%:
	@$(STAGE) report_$(REPORTED).$* $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/$(REPORTED).odb flow/report.tcl $(FLOW_COMMON) $(SDC_FILES) \
	  --outputs $(FLOW_BUILD)/$(REPORTED).$*.rpt \
	  -- env REPORT_STAGE=$(REPORTED) REPORT_MODE=$(word 1,$(subst ., ,$*)) REPORT_CORNER=$(word 2,$(subst ., ,$*)) \
	  REPORT_WIRES=$(REPORTED_WIRES) $(OPENROAD) flow/report.tcl

flow-image: place
	@$(STAGE) image $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/5_place.odb flow/image.tcl flow/config.tcl \
	  --outputs $(FLOW_BUILD)/5_place.png \
	  -- env IMAGE_STAGE=5_place QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/image.tcl

final-image: final
	@$(STAGE) final_image $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/6_final.odb flow/image.tcl flow/config.tcl \
	  --outputs $(FLOW_BUILD)/6_final.png \
	  -- env IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/image.tcl

# Hold the globally placed design to its constraints, supplies, floorplan and scan targets
flow-ci: global_place
	@bash flow/ci.sh $(FLOW_BUILD) 5_1_global

# Show that the floorplan check fails on each deliberately wrong input
flow-check-cases: place
	@bash tests/cases/check_floorplan/run.sh $(FLOW_BUILD)/5_place.odb

# Hand-off views: GDS, netlists, abstract, parasitics, timing models and constraints
KIT_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
STREAM_VTS = L SL R
STREAM_MACROS = fakeram_256x128 fakeregfile_128x64
STREAM_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(STREAM_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(STREAM_MACROS),$(KIT_DIR)/lef/$(macro).lef)
STREAM_GDS = $(foreach vt,$(STREAM_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(wildcard $(foreach macro,$(STREAM_MACROS),$(KIT_DIR)/gds/$(macro).gds))
VIEWS_DIR = $(FLOW_BUILD)/views
MODEL_CORNER_slow = SS
MODEL_CORNER_fast = FF

.PHONY: gds views views-physical handoff handoff-sdc-check handoff-sdc-case

# Stream the final DEF; macros without a layout stay black boxes of their LEF
gds: final
	@$(STAGE) gds --build $(FLOW_BUILD) --env FLOW_HOME \
	  --inputs $(FLOW_BUILD)/6_final.def scripts/stream_gds.py $(KIT_DIR)/KLayout/asap7.lyt $(STREAM_LEFS) $(STREAM_GDS) \
	  --outputs $(FLOW_BUILD)/6_final.gds \
	  -- $(PYTHON_EXE) scripts/stream_gds.py --def $(FLOW_BUILD)/6_final.def --out $(FLOW_BUILD)/6_final.gds \
	  --top ilkn_bridge --lyt $(KIT_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --gds $(STREAM_GDS) \
	  --black-box $(STREAM_MACROS)
	@grep -E 'black box|GDS has|ports have' $(FLOW_BUILD)/gds.log

views: views-model-slow views-model-fast views-sdc-func views-sdc-shift

# Copy the small hand-off views of this build into handoff/, where sign-off compares each later build with them
HANDOFF_VIEWS = ilkn_bridge.lef ilkn_bridge_SS.lib ilkn_bridge_FF.lib ilkn_bridge.func.sdc ilkn_bridge.shift.sdc
handoff: views
	@for view in $(HANDOFF_VIEWS); do cp $(VIEWS_DIR)/$$view handoff/$$view; echo "handoff: copied $$view"; done

# Write the netlists, the abstract and the extracted parasitics
views-physical: final
	@$(STAGE) views $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef flow/views.tcl $(FLOW_COMMON) \
	  --outputs $(addprefix $(VIEWS_DIR)/ilkn_bridge,.v .pwr.v .lef .spef) \
	  -- $(OPENROAD) flow/views.tcl
	@grep '^views:' $(FLOW_BUILD)/views.log

# Resolve one mode's port delays at one corner (views-delays-func.slow), each in a session of its own
views-delays-%: views-physical
	@$(STAGE) views_delays_$* $(OPENROAD_STAGE) \
	  --inputs $(FLOW_BUILD)/6_final.odb $(VIEWS_DIR)/ilkn_bridge.spef flow/views.tcl $(FLOW_COMMON) \
	    constraints/$(word 1,$(subst ., ,$*)).sdc \
	  --outputs $(VIEWS_DIR)/$(word 1,$(subst ., ,$*)).$(MODEL_CORNER_$(word 2,$(subst ., ,$*))).delays \
	  -- env VIEWS_MODE=$(word 1,$(subst ., ,$*)) VIEWS_CORNER=$(word 2,$(subst ., ,$*)) $(OPENROAD) flow/views.tcl
	@grep '^views:' $(FLOW_BUILD)/views_delays_$*.log

# Write one mode's stand-alone constraints, with the port delays of both corners as plain numbers
views-sdc-%: views-delays-%.slow views-delays-%.fast
	@$(STAGE) views_sdc_$* $(OPENROAD_STAGE) \
	  --inputs $(VIEWS_DIR)/$*.SS.delays $(VIEWS_DIR)/$*.FF.delays flow/views.tcl $(FLOW_COMMON) constraints/$*.sdc \
	  --outputs $(VIEWS_DIR)/ilkn_bridge.$*.sdc \
	  -- env VIEWS_MODE=$* $(OPENROAD) flow/views.tcl
	@grep '^views:' $(FLOW_BUILD)/views_sdc_$*.log

# Write the Liberty model of one corner, each in a session of its own
views-model-%: views-physical
	@$(STAGE) views_$* $(OPENROAD_STAGE) \
	  --inputs $(VIEWS_DIR)/ilkn_bridge.spef flow/views.tcl $(FLOW_COMMON) constraints/func.sdc \
	  --outputs $(VIEWS_DIR)/ilkn_bridge_$(MODEL_CORNER_$*).lib \
	  -- env VIEWS_CORNER=$* $(OPENROAD) flow/views.tcl
	@grep '^views:' $(FLOW_BUILD)/views_$*.log

# Time the hand-off constraints alone against the sign-off constraints on the final layout, both modes at SS and FF
handoff-sdc-check: views
	@python3 scripts/handoff_sdc_check.py --build $(FLOW_BUILD) --out $(FLOW_BUILD)/handoff_sdc_check

# Show that the check fails on a hand-off SDC with one budget changed
handoff-sdc-case: views
	@bash tests/cases/handoff_sdc/run.sh $(FLOW_BUILD)
