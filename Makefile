# Sangamon-ILKN build
CONFIG := signoff/ilkn_bridge.toml
JOBS ?= 8
SIGNOFF := signoff run $(CONFIG) -j $(JOBS)

.PHONY: all ci bench mutants coverage early xcheck xcheck-case pytest signoff lock scan-shift scan-shift-case

all: place

include flow/flow.mk
-include model/model.mk

# Checks that CI runs on every landing
ci: bench mutants coverage pytest xcheck bringup-sweep bringup-sweep-case flow-ci early

lock:
	signoff lock

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

early: global_place
	$(SIGNOFF) --early $(FLOW_BUILD)/5_1_global.odb --out build/signoff/early

pytest:
	python3 -m pytest -q model

xcheck:
	bash scripts/xcheck.sh

# Show that the four-state check fails when the design is never reset
xcheck-case:
	! bash scripts/xcheck.sh +skip_reset

# Project measurements of the final layout: per-lane skew, receive pin slacks, the core_clk tree, utilization and Vt mix
FINAL_DB = $(FLOW_BUILD)/6_final.odb
FINAL_SPEF = $(FLOW_BUILD)/6_final.spef
MEASURE = env MEASURE_DB=$(FINAL_DB) MEASURE_SPEF=$(FINAL_SPEF) MEASURE_OUT=$(FLOW_BUILD)

.PHONY: receive-cells lane-skew clock-report area-report physical-reports report-cases lane-skew-cases clock-report-cases area-report-cases

PHYSICAL_REPORTS = lane-skew clock-report area-report
physical-reports: $(PHYSICAL_REPORTS)

# Per-lane skew at SS and FF, one corner a session, then the report for chip integration
lane-skew: final
	@for corner in SS FF; do \
	  echo "lane-skew: measuring the lanes at $$corner"; \
	  rm -f $(FLOW_BUILD)/lane_skew.$$corner.raw; \
	  $(MEASURE) MEASURE_CORNER=$$corner $(OPENROAD) flow/lane_skew.tcl > $(FLOW_BUILD)/lane_skew.$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/lane_skew.$$corner.log; echo "lane-skew: $$corner FAILED"; exit 1; }; \
	done
	@python3 scripts/lane_skew.py $(FLOW_BUILD)

# Receive pin setup and hold at SS, TT and FF, one corner a session, then the table by lane and corner.
# RECEIVE_PINS_OUT takes the timings and the report into another folder than the build's.
RECEIVE_PINS_OUT ?= $(FLOW_BUILD)
.PHONY: receive-pins receive-pins-case

receive-pins: final
	@mkdir -p $(RECEIVE_PINS_OUT); \
	status=0; \
	for corner in SS TT FF; do \
	  echo "receive-pins: timing the receive pins at $$corner"; \
	  rm -f $(RECEIVE_PINS_OUT)/receive_pins.$$corner.raw; \
	  start=$$(date +%s); \
	  env MEASURE_DB=$(FINAL_DB) MEASURE_SPEF=$(FINAL_SPEF) MEASURE_OUT=$(RECEIVE_PINS_OUT) MEASURE_CORNER=$$corner \
	    $(OPENROAD) flow/receive_pins.tcl > $(RECEIVE_PINS_OUT)/receive_pins.$$corner.log 2>&1 \
	    || { tail -20 $(RECEIVE_PINS_OUT)/receive_pins.$$corner.log; echo "receive-pins: $$corner session FAILED"; status=1; }; \
	  echo "receive-pins: $$corner took $$(($$(date +%s) - start)) s"; \
	done; \
	python3 scripts/receive_pins.py $(RECEIVE_PINS_OUT) || status=1; \
	exit $$status

# Show that the table fails on broken timings and the session on a wrong layout; needs make receive-pins first
receive-pins-case: final
	@bash tests/cases/receive_pins/run.sh $(RECEIVE_PINS_OUT) $(FINAL_DB) $(RECEIVE_PINS_OUT)/receive_pins_cases

# Count the receive delay cells and the buffers behind the capture flops; RECEIVE_CELLS_DB names another database
receive-cells:
	@$(OPENROAD) flow/receive_cells.tcl > $(FLOW_BUILD)/receive_cells.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/receive_cells.log; echo "receive-cells: FAILED"; exit 1; }
	@grep '^receive cells:' $(FLOW_BUILD)/receive_cells.log

# core_clk skew and insertion delay at SS and FF
clock-report: final
	@status=0; \
	for corner in SS FF; do \
	  echo "clock-report: timing the core_clk tree at $$corner"; \
	  rm -f $(FLOW_BUILD)/clock_tree.$$corner.rpt; \
	  $(MEASURE) MEASURE_CORNER=$$corner $(OPENROAD) flow/clock_report.tcl > $(FLOW_BUILD)/clock_tree.$$corner.log 2>&1 || status=1; \
	  if [ -f $(FLOW_BUILD)/clock_tree.$$corner.rpt ]; then cat $(FLOW_BUILD)/clock_tree.$$corner.rpt; \
	  else tail -20 $(FLOW_BUILD)/clock_tree.$$corner.log; status=1; fi; \
	done; \
	cat $(FLOW_BUILD)/clock_tree.SS.rpt $(FLOW_BUILD)/clock_tree.FF.rpt > $(FLOW_BUILD)/clock_tree.rpt 2>/dev/null; \
	echo "clock-report: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Utilization and Vt mix of the routed layout
area-report: final
	@rm -f $(FLOW_BUILD)/area.rpt
	@MEASURE_DB=$(FINAL_DB) MEASURE_OUT=$(FLOW_BUILD) $(OPENROAD) flow/area_report.tcl > $(FLOW_BUILD)/area.log 2>&1; \
	status=$$?; \
	if [ -f $(FLOW_BUILD)/area.rpt ]; then cat $(FLOW_BUILD)/area.rpt; else tail -20 $(FLOW_BUILD)/area.log; status=1; fi; \
	exit $$status

# Show that each measurement fails on a deliberately wrong layout
report-cases: final
	@bash tests/cases/physical_reports/run.sh $(FLOW_BUILD)

lane-skew-cases: final
	@bash tests/cases/physical_reports/run.sh $(FLOW_BUILD) lane

clock-report-cases: place
	@bash tests/cases/physical_reports/run.sh $(FLOW_BUILD) clock

area-report-cases: final
	@bash tests/cases/physical_reports/run.sh $(FLOW_BUILD) area

# Shift a pattern through every scan chain of the final netlist
scan-shift: final
	python3 scripts/scan_shift.py --netlist $(FLOW_BUILD)/6_final.v --order $(FLOW_BUILD)/scan_chains.order --build build/scan-shift

# Count the vias of a hand-written DEF as the GDS stream check does
.PHONY: stream-gds-case
stream-gds-case:
	bash tests/cases/stream_gds/run.sh

# Show that the scan shift simulation fails on broken chains
scan-shift-case: final
	bash tests/cases/scan_shift/run.sh $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/scan_chains.order build/scan-shift-case

# Rebuild every result from the sources and sign it off: the project's own checks and their failing cases, one by
# one beside the command. A failing measurement would stop make before the rest of physical-reports, so each runs alone.
OWN_CHECKS = $(PHYSICAL_REPORTS) receive-pins scan-shift scan-data-hold handoff-sdc-check xoff-latency bringup-sweep xcheck
OWN_CASES = report-cases receive-pins-case stream-gds-case scan-shift-case scan-data-hold-case handoff-sdc-case xoff-latency-case bringup-sweep-case link-loss-case xcheck-case flow-check-cases
OWN_LOG = $(FLOW_BUILD)/own_checks.log

.PHONY: own-checks
own-checks: final gds views
	@status=0; \
	for check in $(OWN_CHECKS) $(OWN_CASES); do \
	  echo "own checks: make $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "own checks: $$check FAILED"; status=1; }; \
	done; \
	echo "own checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

signoff: final gds views
	@echo "signoff: the own checks run beside signoff run, logged in $(OWN_LOG)"
	@status=0; \
	$(MAKE) --no-print-directory own-checks > $(OWN_LOG) 2>&1 & own=$$!; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; \
	grep -E '^own checks:' $(OWN_LOG); \
	exit $$status

# Prove the shift hold exception on the ingress buffer's data inputs from the netlist and the kit's Liberty,
# and show that the proof fails on each deliberately wrong input
SCAN_DATA_HOLD_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_DATA_HOLD_CASES ?= build/scan-data-hold-case

.PHONY: scan-data-hold scan-data-hold-case

scan-data-hold: final
	python3 scripts/scan_data_hold.py --sdc constraints/shift.sdc --netlist $(SCAN_DATA_HOLD_NETLIST)

scan-data-hold-case: final
	bash tests/cases/scan_data_hold/run.sh $(SCAN_DATA_HOLD_NETLIST) $(SCAN_DATA_HOLD_CASES)

# Build the bench, run its XOFF measurement and tabulate the latency by lane and calendar page
XOFF_BUILD = build/xoff
.PHONY: xoff-latency xoff-latency-case

xoff-latency:
	@mkdir -p $(XOFF_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module ilkn_bridge_tb -Mdir $(XOFF_BUILD)/obj \
	  $(RTL_FILES) macros/fakeram_256x128.v macros/fakeregfile_128x64.v tb/ilkn_bench_pkg.sv tb/ilkn_bridge_tb.sv \
	  > $(XOFF_BUILD)/build.log 2>&1 || { tail -20 $(XOFF_BUILD)/build.log; exit 1; }
	$(XOFF_BUILD)/obj/Vilkn_bridge_tb +test=xoff +period_ns=0.889 > $(XOFF_BUILD)/xoff.log 2>&1 || { tail -20 $(XOFF_BUILD)/xoff.log; exit 1; }
	python3 scripts/xoff_latency.py $(XOFF_BUILD)/xoff.log | tee $(XOFF_BUILD)/xoff_latency.rst

# Show that the table script fails on broken logs
xoff-latency-case: xoff-latency
	bash tests/cases/xoff_latency/run.sh $(XOFF_BUILD)/xoff.log $(XOFF_BUILD)/cases

# Build the bench and bring the link up from every bit offset on every lane, in four runs side by side
SWEEP_BUILD = build/bringup-sweep
SWEEP_RUN = $(SWEEP_BUILD)/obj/Vilkn_bridge_tb +test=bringup_sweep +period_ns=0.889
SWEEP_LOGS = $(SWEEP_BUILD)/part0.log $(SWEEP_BUILD)/part1.log $(SWEEP_BUILD)/part2.log $(SWEEP_BUILD)/part3.log
.PHONY: bringup-sweep bringup-sweep-case

$(SWEEP_BUILD)/sweep.done: $(RTL_FILES) macros/fakeram_256x128.v macros/fakeregfile_128x64.v tb/ilkn_bench_pkg.sv tb/ilkn_bridge_tb.sv
	@mkdir -p $(SWEEP_BUILD)
	@rm -f $@
	verilator --binary --timing -j 4 -Wno-fatal --top-module ilkn_bridge_tb -Mdir $(SWEEP_BUILD)/obj \
	  $(RTL_FILES) macros/fakeram_256x128.v macros/fakeregfile_128x64.v tb/ilkn_bench_pkg.sv tb/ilkn_bridge_tb.sv \
	  > $(SWEEP_BUILD)/build.log 2>&1 || { tail -20 $(SWEEP_BUILD)/build.log; exit 1; }
	@echo "bringup-sweep: 67 offsets in four runs, then 64 and 4,095 blocks, a relock and a far die that ignores stop"
	@start=$$(date +%s); \
	$(SWEEP_RUN) +sweep_first=0 +sweep_count=17 +sweep_extra=0 > $(SWEEP_BUILD)/part0.log 2>&1 & first=$$!; \
	$(SWEEP_RUN) +sweep_first=17 +sweep_count=17 +sweep_extra=0 > $(SWEEP_BUILD)/part1.log 2>&1 & second=$$!; \
	$(SWEEP_RUN) +sweep_first=34 +sweep_count=17 +sweep_extra=0 > $(SWEEP_BUILD)/part2.log 2>&1 & third=$$!; \
	$(SWEEP_RUN) +sweep_first=51 +sweep_count=16 +sweep_extra=1 > $(SWEEP_BUILD)/part3.log 2>&1 & fourth=$$!; \
	wait $$first; wait $$second; wait $$third; wait $$fourth; \
	echo "bringup-sweep: the four runs took $$(( $$(date +%s) - start )) s side by side"
	@touch $@

bringup-sweep: $(SWEEP_BUILD)/sweep.done
	@python3 scripts/bringup_sweep.py $(SWEEP_LOGS) > $(SWEEP_BUILD)/bringup_sweep.rst; \
	status=$$?; cat $(SWEEP_BUILD)/bringup_sweep.rst; exit $$status

# Show that the sweep report fails on broken logs
bringup-sweep-case: $(SWEEP_BUILD)/sweep.done
	bash tests/cases/bringup_sweep/run.sh $(SWEEP_BUILD) $(SWEEP_BUILD)/cases

# Show that the bench's link loss bound fails a receiver that needs a fifth missed sync word
.PHONY: link-loss-case
link-loss-case:
	bash tests/cases/link_loss/run.sh build/link-loss-case
