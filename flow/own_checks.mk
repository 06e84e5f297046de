CHECKS_DIR ?= build/checks
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta
CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# inputs, the final results by default
CHECK_LANE_RESULTS ?= $(CHECK_ROOT)/build/lane/results/asap7/wba_lane/base
CHECK_TOP_RESULTS ?= $(CHECK_ROOT)/build/top/results/asap7/wba_top/base
CHECK_LANE_DB ?= $(CHECK_LANE_RESULTS)/6_final.odb
CHECK_TOP_DB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_LANE_NETLIST ?= $(CHECK_LANE_RESULTS)/6_final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_LANE_SPEF ?= $(CHECK_LANE_RESULTS)/6_final.spef
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast

# Liberty lists from the flow's own settings. The flat run reads the kit's
# cells and the memories, but not the lane's abstract views.
CHECK_PRINT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
              WORK_HOME=$(abspath $(CHECKS_DIR))/orfs
check_libs = $(shell $(CHECK_PRINT) DESIGN_CONFIG=$(CHECK_ROOT)/flow/$(1)/config.mk $(addprefix print-,$(2)) | sed 's/^[A-Z_]*: //')
CHECK_FLAT_LIBS_slow = $(call check_libs,wba_top,WC_NLDM_LIB_FILES MEMORY_LIBS)
CHECK_FLAT_LIBS_fast = $(call check_libs,wba_top,BC_NLDM_LIB_FILES MEMORY_LIBS)
CHECK_LANE_LIBS = $(call check_libs,wba_lane,SLOW_LIB_FILES)
CHECK_TOP_LIBS = $(call check_libs,wba_top,SLOW_LIB_FILES)

FLAT_RUN = $(STA) -no_init -no_splash -exit $(CHECK_ROOT)/scripts/flat_timing.tcl
SHIFT_RUN = $(OPENROAD) -no_init -no_splash -threads 4 -exit $(CHECK_ROOT)/scripts/check_shift_paths.tcl
LAYOUT_RUN = $(OPENROAD) -no_init -no_splash -threads 4 -exit $(CHECK_ROOT)/scripts/check_layout.tcl

.PHONY: own-checks own-checks-selftest check-flat check-flat-selftest check-slvt check-slvt-selftest \
        check-layout check-layout-selftest check-shift-paths check-shift-paths-selftest

own-checks: check-slvt check-layout check-shift-paths check-flat

own-checks-selftest: check-slvt-selftest check-layout-selftest check-shift-paths-selftest check-flat-selftest

# flat timing
# one session for each mode and corner. Every session runs, and any failure
# fails the target.
check-flat:
	mkdir -p $(CHECKS_DIR)
	for file in $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_LANE_SPEF); do \
	  test -s $$file || { echo "missing $$file"; exit 1; }; \
	done
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    libs="$(CHECK_FLAT_LIBS_slow)"; \
	    test $$corner = fast && libs="$(CHECK_FLAT_LIBS_fast)"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	      FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	      FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_LANE_SPEF=$(CHECK_LANE_SPEF) \
	      $(FLAT_RUN) > $(CHECKS_DIR)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -v '^Warning' $(CHECKS_DIR)/flat_$${mode}_$$corner.log; \
	    grep -q "^FLAT PASS ($$mode, $$corner)" $(CHECKS_DIR)/flat_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# a capture flop in lane 3 behind four buffers must fail the rx_clk3 skew.
check-flat-selftest:
	mkdir -p $(CHECKS_DIR)/selftest
	@! FLAT_SELFTEST=1 FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(CHECK_FLAT_LIBS_slow)" \
	  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_LANE_SPEF=$(CHECK_LANE_SPEF) \
	  $(FLAT_RUN) > $(CHECKS_DIR)/selftest/flat.log 2>&1
	grep -v '^Warning' $(CHECKS_DIR)/selftest/flat.log
	grep -q '^FAIL: u_lane3: rx_clk3 skew' $(CHECKS_DIR)/selftest/flat.log
	grep -q '^FLAT FAIL' $(CHECKS_DIR)/selftest/flat.log
	@echo "check-flat-selftest: the check failed as it must"

# SLVT share
check-slvt:
	python3 $(CHECK_ROOT)/scripts/check_slvt.py --lane $(CHECK_LANE_NETLIST) --top $(CHECK_TOP_NETLIST)

# the lane netlist with every LVT and RVT cell made SLVT must fail.
check-slvt-selftest:
	mkdir -p $(CHECKS_DIR)/selftest
	sed -E 's/(_ASAP7_75t_)[LR]([[:space:]])/\1SL\2/' $(CHECK_LANE_NETLIST) > $(CHECKS_DIR)/selftest/lane_slvt.v
	! python3 $(CHECK_ROOT)/scripts/check_slvt.py --lane $(CHECKS_DIR)/selftest/lane_slvt.v --top $(CHECK_TOP_NETLIST) \
	  > $(CHECKS_DIR)/selftest/slvt.log
	cat $(CHECKS_DIR)/selftest/slvt.log
	grep -q '^lane .*FAIL$$' $(CHECKS_DIR)/selftest/slvt.log
	grep -q '^SLVT FAIL' $(CHECKS_DIR)/selftest/slvt.log
	@echo "check-slvt-selftest: the check failed as it must"

# utilization, channels and routing layers
check-layout:
	@status=0; \
	for db in $(CHECK_LANE_DB) $(CHECK_TOP_DB); do \
	  echo "layout: $$db"; \
	  LAYOUT_DB=$$db $(LAYOUT_RUN) || status=1; \
	done; \
	exit $$status

# spoilt copies: the lane loses a third of its rows and routes one signal
# net on M6, and the top moves lane 3 by 6 um and routes one signal net on M8.
check-layout-selftest:
	mkdir -p $(CHECKS_DIR)/selftest
	@for level in lane top; do \
	  db=$(CHECK_LANE_DB); test $$level = top && db=$(CHECK_TOP_DB); \
	  LAYOUT_DB=$$db LAYOUT_BREAK=$(CHECKS_DIR)/selftest/$${level}_layout.odb $(LAYOUT_RUN) || exit 1; \
	  LAYOUT_DB=$(CHECKS_DIR)/selftest/$${level}_layout.odb $(LAYOUT_RUN) > $(CHECKS_DIR)/selftest/$${level}_layout.log; \
	  cat $(CHECKS_DIR)/selftest/$${level}_layout.log; \
	  grep -q '^LAYOUT FAIL' $(CHECKS_DIR)/selftest/$${level}_layout.log || exit 1; \
	  grep -q '^FAIL  signal_layers' $(CHECKS_DIR)/selftest/$${level}_layout.log || exit 1; \
	done
	grep -q '^FAIL  utilization' $(CHECKS_DIR)/selftest/lane_layout.log
	grep -q '^FAIL  lane row gaps' $(CHECKS_DIR)/selftest/top_layout.log
	@echo "check-layout-selftest: the check failed as it must"

# shift-mode hold false paths
check-shift-paths:
	@status=0; \
	echo "shift paths: $(CHECK_LANE_DB)"; \
	SHIFT_DB=$(CHECK_LANE_DB) SHIFT_SDC=$(CHECK_ROOT)/constraints/wba_lane.shift.sdc \
	  SHIFT_LIBS="$(CHECK_LANE_LIBS)" $(SHIFT_RUN) || status=1; \
	echo "shift paths: $(CHECK_TOP_DB)"; \
	SHIFT_DB=$(CHECK_TOP_DB) SHIFT_SDC=$(CHECK_ROOT)/constraints/wba_top.shift.sdc \
	  SHIFT_LIBS="$(CHECK_TOP_LIBS)" $(SHIFT_RUN) || status=1; \
	exit $$status

# a copy of the lane with SE of one covered scan flop tied low must fail.
check-shift-paths-selftest:
	mkdir -p $(CHECKS_DIR)/selftest
	@SHIFT_DB=$(CHECK_LANE_DB) SHIFT_SDC=$(CHECK_ROOT)/constraints/wba_lane.shift.sdc \
	  SHIFT_LIBS="$(CHECK_LANE_LIBS)" SHIFT_BREAK=$(CHECKS_DIR)/selftest/lane_se.odb $(SHIFT_RUN)
	@! SHIFT_DB=$(CHECKS_DIR)/selftest/lane_se.odb SHIFT_SDC=$(CHECK_ROOT)/constraints/wba_lane.shift.sdc \
	  SHIFT_LIBS="$(CHECK_LANE_LIBS)" $(SHIFT_RUN) > $(CHECKS_DIR)/selftest/shift_paths.log
	cat $(CHECKS_DIR)/selftest/shift_paths.log
	grep -q "whose SE is not scan_en" $(CHECKS_DIR)/selftest/shift_paths.log
	grep -q '^PROOF FAIL' $(CHECKS_DIR)/selftest/shift_paths.log
	@echo "check-shift-paths-selftest: the check failed as it must"
