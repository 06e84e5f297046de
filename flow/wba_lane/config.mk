export DESIGN_NAME = wba_lane
export DESIGN_NICKNAME = wba_lane
export WBA_MEMORIES = fakeram_256x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# synthesis
RTL_DIR ?= $(REPO_DIR)/rtl
LANE_MODULES = wba_lane wba_lane_capture wba_elastic_buffer wba_sync wba_reset_sync \
               wba_clock_gate wba_framer wba_descrambler wba_crc32_check wba_header_parser \
               wba_frame_store wba_descriptor_queue wba_sram_256x64 wba_guard_check \
               wba_beat_packer
export VERILOG_FILES = $(foreach module,$(LANE_MODULES),$(RTL_DIR)/$(module).sv)
export SDC_FILE = $(REPO_DIR)/constraints/wba_lane.func.sdc
export ADDITIONAL_LEFS = $(MEMORY_LEFS)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)

# floorplan
# the outline is derived in the plan's floorplan section from the first
# synthesis at 53% utilization. Width and height are whole sites and rows,
# and the core leaves 1.08 um on each side for the edge pins.
export DIE_AREA = 0 0 48.006 146.34
export CORE_AREA = 1.08 1.08 46.926 145.26
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/lane_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# the rows stop 5 um short of the frame store, on its pin side, which keeps
# standard cells out of its pin access.
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 1.08

# place
# One site of padding on each side of every cell leaves the router room for
# pin access between neighbours. At 0.70 and no padding the cells packed
# into clumps, and detailed routing took ten iterations and three hours with
# global usage under 40% on every layer.
export PLACE_DENSITY = 0.65
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/lane_pdn.tcl

# scan
# one chain a clock domain: bit 0 on rx_clk, bits 3:1 on core_clk.
export WBA_SCAN_CHAINS = rx_clk core_clk core_clk core_clk
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# clock tree
# Clusters of up to 40 flops within 50 um take one leaf buffer each, so that
# a clock gate's branch of 33 or 38 registers is a single cluster. The
# smaller buffer lets the tree size its leaves to their load.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 40 \
                  -sink_clustering_max_diameter 50 \
                  -buf_list {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# repair
# Buffering and sizing leave 10% of each pin's capacitance and slew limit
# free. They work from estimated wires, and the routed lane of the repaired
# RTL had one net over the capacitance limit at FF in sign-off (an
# AOI21x1 driving 17 pins through 68 um: 23.2 fF against 23.04 fF), which
# the estimate had kept within it.
export CAP_MARGIN = 10
export SLEW_MARGIN = 10

# routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/lane_pre_detail_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
