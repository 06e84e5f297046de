export DESIGN_NAME = wba_top
export DESIGN_NICKNAME = wba_top
export WBA_MEMORIES = fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# the top's runs take eight threads, fixed so that they repeat exactly
export NUM_CORES = 8
export TOP_FLOW_DIR = $(REPO_DIR)/flow/wba_top

# lane views
# The lane is a hardened block. Its abstract comes from the lane's final
# database (its placed one for the early checks), one corner a session
# (flow/wba_top/lane_views.tcl), and is read from the floorplan on.
export LANE_VIEW_DIR ?= $(REPO_DIR)/build/top/lane_views
export ADDITIONAL_LEFS = $(MEMORY_LEFS) $(LANE_VIEW_DIR)/wba_lane.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export ADDITIONAL_GDS = $(REPO_DIR)/build/lane/results/asap7/wba_lane/base/6_final.gds
export SLOW_LIB_FILES += $(LANE_VIEW_DIR)/wba_lane_slow.lib
export FAST_LIB_FILES += $(LANE_VIEW_DIR)/wba_lane_fast.lib

# synthesis
# The lane's RTL is read too, and kept a black box.
RTL_DIR ?= $(REPO_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_BLACKBOXES = wba_lane
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_blackbox.tcl
export SDC_FILE = $(REPO_DIR)/constraints/wba_top.func.sdc

# floorplan
# The width is eight lanes of 48.006 um with 10 um gaps and 8 um margins. The
# height is the 4.05 um strip under the lanes, the lane's LEF height of
# 146.34 um (EB_DEPTH 48), a 47.25 um logic band and the 42 um macro row, whose
# origin the macro placer puts on a 2.16 um grid, plus 1.08 um margins. Core
# edges lie on the row grid and on a 0.432 um grid in x, and the die height is
# a multiple of 2.16 um.
export DIE_AREA = 0 0 470.016 241.92
export CORE_AREA = 0.864 1.08 469.152 240.84
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/blocked_rows.tcl

# Rows stop 1.08 um short of a macro's side, which keeps its pin mouths free
# of cells. The rest of each channel holds the inputs' hold buffers.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# scan
# Eight chains on core_clk and one on apb_clk, on scan_in[8:0].
export WBA_SCAN_CHAINS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk apb_clk
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# placement
# Global placement is neither timing- nor routability-driven. A timing-driven
# round spends 12 minutes in virtual repair at this size, and setup is
# repaired after resizing instead. The routability loop never met its target
# here (weighted congestion 1.76 down to 1.09 in 50 rounds), and after its
# revert the overflow stayed at 0.11 while the wire length tripled. Without
# it the same floorplan converges in under 400 iterations. Routing
# congestion is judged at global route.
# The band's 21,500 um2 of rows take 84% of the cell area, 35% at global
# placement and 39% after repair. The target density is the lanes' 53% and a
# little over, so the band's logic packs towards its lanes and macros instead
# of spreading thinly over the whole band, and the band's east end stays
# sparse.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/resize.tcl

# clock tree
# The project's own core_clk trunk from the band's centre, with a tap at each
# lane's pin and register taps above each lane, balanced against the lanes'
# insertion that the lane's slow view gives. The memories are hung on the
# register tree after it is built.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# Registers that face a port are kept within this many ps of the mean
# core_clk arrival at SS after the balance; sign-off allows 5% of the
# period (62.5 ps) at every corner, and routing moves the arrivals again.
export WBA_PORT_SKEW_AIM = 25

# reports
# With the port budgets' reference pins behind the clock muxes, the flow's
# metrics report never ended at global route (report_checks in
# findFilteredArrivals for over 15 minutes). Timing is reported by the
# project's own scripts and by sign-off.
export SKIP_REPORT_METRICS = 1

# routing
# Setup and hold are repaired at global route. Without that repair the
# first routed top went from one setup miss at placement (-30.9 ps) to 1,394
# (-267.7 ps): long nets buffered as chains of BUFx16f, such as the merge
# queue's grant, came out slower once routed.
export SKIP_INCREMENTAL_REPAIR = 0
# Margins of the repairs after the tree and at global route, in ps. The
# second routed top came out of global route at +0.2 ps and of detailed
# routing at -91.8 ps on the write path's segment registers (the ECO stage
# took that to -41.3 ps), and missed function-mode hold at FF by 6.1 ps.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 10
# Slew margin of the flow's repair_design, in percent of the Liberty limit.
# The third routed top came out with about 200 data pins at 321 to 412 ps at
# SS against 320 ps: the estimates that the repair reads at placement and
# global route are lower than the routed wires'.
export SLEW_MARGIN = 20
# The ECO stage also speeds up paths with less than 10 ps of setup slack in
# its own view, so that it leaves a margin against sign-off's extraction. The
# third routed top's ECO left one setup miss of -0.44 ps in its own view,
# which sign-off read at the same figure.
export WBA_ECO_SETUP_MARGIN = 10
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_detail_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl
