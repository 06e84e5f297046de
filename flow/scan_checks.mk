SCAN_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# flow stage of the simulated netlists: 3_place, 4_cts, 5_route or 6_final.
# Before 6_final the netlists are written from the stage's databases.
SCAN_STAGE ?= 6_final
SCAN_LANE_WORK ?= $(SCAN_CHECKS_ROOT)/build/lane
SCAN_TOP_WORK ?= $(SCAN_CHECKS_ROOT)/build/top
SCAN_SIM_OUT ?= $(SCAN_CHECKS_ROOT)/build/scan_sim
XCHECK_OUT ?= $(SCAN_CHECKS_ROOT)/build/reset_xcheck

SCAN_SIM = python3 $(SCAN_CHECKS_ROOT)/scripts/scan_shift_sim.py --stage $(SCAN_STAGE) \
           --lane-work $(SCAN_LANE_WORK) --top-work $(SCAN_TOP_WORK) --out $(SCAN_SIM_OUT)
XCHECK = $(SCAN_CHECKS_ROOT)/scripts/reset_xcheck.sh --out $(XCHECK_OUT) \
         --lane-work $(SCAN_LANE_WORK) --top-work $(SCAN_TOP_WORK)

.PHONY: scan-sim scan-sim-selftest reset-xcheck reset-xcheck-selftest \
        reset-xcheck-netlist reset-xcheck-netlist-selftest

# shift through the 41 chains of the flat netlist
scan-sim:
	$(SCAN_SIM)

# one chain broken in a copy of the top's netlist must fail, alone
scan-sim-selftest:
	$(SCAN_SIM) --selftest

# four-state reset of the RTL
reset-xcheck:
	$(XCHECK)

# a control flop without its reset, in a copy of the RTL, must fail
reset-xcheck-selftest:
	$(XCHECK) --selftest

# the same on the lane's and top's netlists with Liberty-derived cells
reset-xcheck-netlist:
	$(XCHECK) --netlist $(SCAN_STAGE)

reset-xcheck-netlist-selftest:
	$(XCHECK) --netlist $(SCAN_STAGE) --selftest
