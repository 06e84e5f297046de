export PLATFORM = asap7
export REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(REPO_DIR)/flow/scripts

# run
export NUM_CORES = 4
export OR_SEED = 1
export SYNTH_REPEATABLE_BUILD = 1

# synthesis
# mapped at SS. An empty adder map, no generic ABC pass and all three Vt
# flavours give the 800 MHz logic depth. LVT comes first, so flops, ties and
# clock buffers are LVT, and SLVT is counted against its cap after synthesis.
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# floorplan
# synthesis buffers are dropped before placement, and repair_design buffers
# again from placed wires.
export REMOVE_ABC_BUFFERS = 1

# corners
# setup is repaired at SS and hold at FF. The memories have a typical view
# only, which both corners read, derated in the SDC.
export CORNERS = slow fast
MEMORY_LIBS = $(foreach memory,$(WBA_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
MEMORY_LEFS = $(foreach memory,$(WBA_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)

# TT, for a block's typical timing view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS)

# constraints
# the flow reads the functional SDC with scan_en left free, so that shift
# paths get hold repair. The SDC path is kept under a name of its own for
# the hooks, since the flow unsets SDC_FILE after synthesis.
export WBA_SCAN_FREE = 1
export WBA_SDC = $(SDC_FILE)

# repair
# Hold is repaired to the SDC's uncertainty and no further. Every scan input
# is a direct QN to SI connection within a few ps of its hold limit: a 5 ps
# margin put a buffer on 3,218 of them in the lane, none put one on about
# 700. What routing takes back is repaired by the ECO stage.
export HOLD_SLACK_MARGIN = 0
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl

# final
# The memories have no layout of their own in the kit, so the merge keeps
# their cells empty.
export GDS_ALLOW_EMPTY = fake.*
