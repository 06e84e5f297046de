TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
TOP_BUILD = $(TOP_ROOT)/build/top
TOP_WORK = $(TOP_BUILD)/results/asap7/wba_top/base
TOP_LOGS = $(TOP_BUILD)/logs/asap7/wba_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/wba_top/base
LANE_VIEW_DIR = $(TOP_BUILD)/lane_views
# the lane database that the views come from: final for the top's layout,
# placed (LANE_VIEW_STAGE=3_place) for the early checks
LANE_VIEW_STAGE ?= 6_final
LANE_VIEW_DB = $(TOP_ROOT)/build/lane/results/asap7/wba_lane/base/$(LANE_VIEW_STAGE).odb

TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
TOP_ORFS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
               DONT_USE_CELLS='$(TOP_DONT_USE)' LANE_VIEW_DIR=$(LANE_VIEW_DIR)
TOP_FLOW = $(TOP_ORFS_RUN) DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(TOP_BUILD)
LANE_FLOW = $(TOP_ORFS_RUN) DESIGN_CONFIG=$(TOP_ROOT)/flow/wba_lane/config.mk \
            WORK_HOME=$(TOP_ROOT)/build/lane LOG_DIR=$(TOP_BUILD)/lane_views

# A lane's own cells at TT for the top's IR analysis, on top of its frame
# store's 4 mW. The timer gave 16.1 mW for the placed lane with its default
# activity (0.1 at the inputs), clock tree not yet built.
LANE_LOGIC_MW ?= 16

.PHONY: top-views top-floorplan top-place top-cts top-route top-eco top-final top-final-image top-place-report top-ir top-image top-cells

# lane abstract, one session a corner
top-views: $(LANE_VIEW_DIR)/$(LANE_VIEW_STAGE).stamp

$(LANE_VIEW_DIR)/$(LANE_VIEW_STAGE).stamp: $(LANE_VIEW_DB) $(TOP_FLOW_DIR)/lane_views.tcl
	mkdir -p $(LANE_VIEW_DIR)
	rm -f $(LANE_VIEW_DIR)/*.stamp
	for corner in slow fast typical; do \
	  rm -f $(LANE_VIEW_DIR)/wba_lane_$$corner.lib; \
	  LANE_VIEW_CORNER=$$corner LANE_VIEW_DB=$(LANE_VIEW_DB) $(LANE_FLOW) run \
	    RUN_SCRIPT=$(TOP_FLOW_DIR)/lane_views.tcl RUN_LOG_NAME_STEM=lane_views_$$corner; \
	  test -s $(LANE_VIEW_DIR)/wba_lane_$$corner.lib || exit 1; \
	done
	test -s $(LANE_VIEW_DIR)/wba_lane.lef
	touch $@

top-cells: top-synth
	python3 $(TOP_ROOT)/flow/scripts/report_synth.py $(TOP_REPORTS)/synth_stat.txt | tee $(TOP_REPORTS)/synth_cells.txt

top-floorplan: top-views
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

# timing ECO on the routed top, with the lanes' final views: threshold-voltage
# swaps that move no wire (5_4_eco.odb), then buffering and sizing for what
# the swaps leave, with the top routed again (5_5_eco_repair.odb), then a
# second round of swaps on the new routing (5_6_eco.odb), then swaps of
# capture registers for setup and of drivers for slew (5_7_eco.odb), which
# stands in for the flow's 5_route.odb
top-eco: top-route
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile $(TOP_WORK)/5_7_eco.odb

$(TOP_WORK)/5_4_eco.odb: $(TOP_WORK)/5_3_fillcell.odb $(TOP_ROOT)/flow/scripts/eco.tcl
	rm -f $(TOP_WORK)/5_4_eco.spef
	WBA_ECO_PHASE=extract $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	test -s $(TOP_WORK)/5_4_eco.spef
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $@

$(TOP_WORK)/5_5_eco_repair.odb: $(TOP_WORK)/5_4_eco.odb $(TOP_ROOT)/flow/scripts/eco_repair.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_5_eco_repair
	test -s $@

$(TOP_WORK)/5_6_eco.odb: $(TOP_WORK)/5_5_eco_repair.odb $(TOP_ROOT)/flow/scripts/eco.tcl
	rm -f $(TOP_WORK)/5_6_eco.spef
	WBA_ECO_PHASE=extract WBA_ECO_INPUT=5_5_eco_repair.odb WBA_ECO_OUTPUT=5_6_eco \
	  $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_6_eco_extract
	test -s $(TOP_WORK)/5_6_eco.spef
	WBA_ECO_INPUT=5_5_eco_repair.odb WBA_ECO_OUTPUT=5_6_eco \
	  $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_6_eco
	test -s $@

# no new extraction: the swaps move no wire, and 5_6_eco.spef still holds
$(TOP_WORK)/5_7_eco.odb: $(TOP_WORK)/5_6_eco.odb $(TOP_FLOW_DIR)/eco_final.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_final.tcl RUN_LOG_NAME_STEM=5_7_eco
	test -s $@
	cp $@ $(TOP_WORK)/5_route.odb

top-final: top-eco
	$(TOP_FLOW) finish

# timing at placement, setup at SS and hold at FF, per clock
top-place-report: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=place_report
	grep -q '^core_clk' $(TOP_LOGS)/place_report.log

# static IR on the placed grid at TT
top-ir: top-place
	rm -rf $(TOP_BUILD)/ir
	IR_DIR=$(TOP_BUILD)/ir IR_DB=$(TOP_WORK)/3_place.odb IR_SDC=$(TOP_WORK)/3_place.sdc \
	  LANE_LOGIC_MW=$(LANE_LOGIC_MW) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -threads 4 -exit $(TOP_FLOW_DIR)/ir.tcl 2>&1 | tee $(TOP_BUILD)/ir.log
	test -s $(TOP_BUILD)/ir/summary.rpt

# layout picture of the placed top
top-image: top-place
	IMAGE_DB=$(TOP_WORK)/3_place.odb IMAGE_BOXES=$(TOP_BUILD)/place_boxes.txt \
	  $(OPENROAD) -no_init -exit $(TOP_FLOW_DIR)/image.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd boxes=$(TOP_BUILD)/place_boxes.txt \
	  -rd out=$(TOP_BUILD)/wba_top_place.png -rd width=2400 -rd height=1160 -r $(TOP_FLOW_DIR)/image.py
	test -s $(TOP_BUILD)/wba_top_place.png

# layout picture of the final top
top-final-image: top-final
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd gds=$(TOP_WORK)/6_final.gds \
	  -rd out=$(TOP_BUILD)/wba_top_final.png -rd width=2400 -rd height=1200 -r $(TOP_ROOT)/flow/scripts/gds_image.py
	test -s $(TOP_BUILD)/wba_top_final.png
