FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
SIGNOFF ?= signoff

# the testbench command, run from the project's root.
BENCH_COMMAND ?=

# the platform sets DONT_USE_CELLS with '=', so it is given on the command
# line. It frees the scan flops and clock gates, and bars the Q-output flops,
# which have no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       DONT_USE_CELLS='$(DONT_USE)'

LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/wba_lane/config.mk WORK_HOME=build/lane
LANE_RESULTS = build/lane/results/asap7/wba_lane/base
LANE_REPORTS = build/lane/reports/asap7/wba_lane/base
LANE_LOGS = build/lane/logs/asap7/wba_lane/base

TOP_WORK_HOME ?= build/top
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/wba_top/config.mk WORK_HOME=$(TOP_WORK_HOME)
TOP_RESULTS = $(TOP_WORK_HOME)/results/asap7/wba_top/base

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-eco lane-final \
        lane-report lane-image lane-check lane-early check-floorplan top-synth top-early \
        signoff-validate signoff-ci-lane signoff-ci-top model bench ci signoff clean-lane

# lane flow
lane-synth:
	$(LANE_ORFS) synth
	flow/scripts/report_synth.py $(LANE_REPORTS)/synth_stat.txt | tee $(LANE_REPORTS)/synth_cells.txt

lane-floorplan: lane-synth
	$(LANE_ORFS) floorplan

lane-place: lane-floorplan
	$(LANE_ORFS) place

lane-cts: lane-place
	$(LANE_ORFS) cts

lane-route: lane-cts
	$(LANE_ORFS) route

# Timing ECO on the routed lane, by threshold-voltage swaps that move no
# wire (flow/scripts/eco.tcl), into 5_4_eco.odb. The result stands in for the
# flow's 5_route.odb, which the final stage reads.
lane-eco: lane-route
	$(MAKE) --no-print-directory $(LANE_RESULTS)/5_4_eco.odb

$(LANE_RESULTS)/5_4_eco.odb: $(LANE_RESULTS)/5_3_fillcell.odb flow/scripts/eco.tcl
	rm -f $(LANE_RESULTS)/5_4_eco.spef
	WBA_ECO_PHASE=extract $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	test -s $(LANE_RESULTS)/5_4_eco.spef
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $@
	cp $@ $(LANE_RESULTS)/5_route.odb

# The finished lane's clock nets routed far longer than their pins' span
# (flow/scripts/detours.py), a line each, in clock_detours.txt: a detoured
# leaf net gives its far clock pins a slew that the tree never planned.
lane-final: lane-eco
	$(LANE_ORFS) finish
	flow/scripts/detours.py $(LANE_RESULTS)/6_final.def --use CLOCK >$(LANE_REPORTS)/clock_detours.txt

# timing and utilization of the placed lane, at SS with scan in
lane-report: lane-place
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=place_report

# the flow's own checks on the placed lane, once for each mode's SDC
lane-check: lane-place
	for mode in func shift; do \
	  rm -f $(LANE_LOGS)/place_check_$$mode.log; \
	  WBA_CHECK_SDC=$(CURDIR)/constraints/wba_lane.$$mode.sdc $(LANE_ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=place_check_$$mode; \
	done
	grep -q '^CHECK PASS' $(LANE_LOGS)/place_check_func.log
	grep -q '^CHECK PASS' $(LANE_LOGS)/place_check_shift.log

check-floorplan: lane-place
	rm -f $(LANE_LOGS)/floorplan_check.log
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_check
	grep -q '^CHECK PASS' $(LANE_LOGS)/floorplan_check.log

EARLY_OUT ?= build/signoff_lane_early
lane-early: lane-place
	$(SIGNOFF) run signoff/wba_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(EARLY_OUT)

# layout picture of the final lane
lane-image: lane-final
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd gds=$(LANE_RESULTS)/6_final.gds \
	  -rd out=build/wba_lane_final.png -rd width=600 -rd height=1700 -r flow/scripts/gds_image.py
	test -s build/wba_lane_final.png

clean-lane:
	rm -rf build/lane

# top level
-include flow/wba_top/top.mk

# the project's own checks
include flow/scan_checks.mk
include flow/own_checks.mk

# hand-off views of both levels
include flow/views.mk

top-synth:
	$(TOP_ORFS) synth

TOP_EARLY_OUT ?= build/signoff_top_early
top-early: top-synth
	$(SIGNOFF) run signoff/wba_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_EARLY_OUT)

# sign-off configuration
signoff-validate:
	$(SIGNOFF) validate signoff/wba_lane.toml
	$(SIGNOFF) validate signoff/wba_top.toml

signoff-ci-lane:
	$(SIGNOFF) run signoff/wba_lane.toml --only lock,design,bench --out build/signoff_ci_lane

signoff-ci-top:
	$(SIGNOFF) run signoff/wba_top.toml --only lock,design,bench --out build/signoff_ci_top

# models and testbench
model:
	$(MAKE) -C model

bench:
	@test -n "$(BENCH_COMMAND)" || { echo "bench: BENCH_COMMAND is not set"; exit 1; }
	$(BENCH_COMMAND)

ci:
	scripts/ci_steps.sh

# both levels to GDS, sign-off of each and the project's own checks; hours
signoff:
	scripts/signoff_all.sh
