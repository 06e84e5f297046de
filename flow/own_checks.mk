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
CLOCK_RUN = $(STA) -no_init -no_splash -exit $(CHECK_ROOT)/scripts/clock_report.tcl

.PHONY: own-checks own-checks-selftest check-flat check-flat-selftest check-slvt check-slvt-selftest \
        check-layout check-layout-selftest check-shift-paths check-shift-paths-selftest \
        clock-report clock-report-selftest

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

# a capture flop in lane 3 behind four buffers must fail the rx_clk3 skew,
# one behind eight the shift hold at its scan input, a memory's write clock
# behind sixteen the core_clk insertion, and the boundary nets left unjoined
# the annotation check.
check-flat-selftest:
	mkdir -p $(CHECKS_DIR)/selftest
	@! FLAT_SELFTEST=1 FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(CHECK_FLAT_LIBS_slow)" \
	  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_LANE_SPEF=$(CHECK_LANE_SPEF) \
	  $(FLAT_RUN) > $(CHECKS_DIR)/selftest/flat.log 2>&1
	grep -v '^Warning' $(CHECKS_DIR)/selftest/flat.log
	grep -q '^FAIL: u_lane3: rx_clk3 skew' $(CHECKS_DIR)/selftest/flat.log
	grep -q '^FLAT FAIL' $(CHECKS_DIR)/selftest/flat.log
	@! FLAT_SELFTEST=scan FLAT_MODE=shift FLAT_CORNER=slow FLAT_LIBS="$(CHECK_FLAT_LIBS_slow)" \
	  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_LANE_SPEF=$(CHECK_LANE_SPEF) \
	  $(FLAT_RUN) > $(CHECKS_DIR)/selftest/flat_scan.log 2>&1
	grep -q '^FAIL: scan_clk hold worst slack .* at u_lane3/u_capture' $(CHECKS_DIR)/selftest/flat_scan.log
	@! FLAT_SELFTEST=wclk FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(CHECK_FLAT_LIBS_slow)" \
	  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_LANE_SPEF=$(CHECK_LANE_SPEF) \
	  $(FLAT_RUN) > $(CHECKS_DIR)/selftest/flat_wclk.log 2>&1
	grep -q '^FAIL: core_clk insertion .* at .*/wclk$$' $(CHECKS_DIR)/selftest/flat_wclk.log
	@! FLAT_SELFTEST=parasitics FLAT_MODE=func FLAT_CORNER=fast FLAT_LIBS="$(CHECK_FLAT_LIBS_fast)" \
	  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_LANE_SPEF=$(CHECK_LANE_SPEF) \
	  $(FLAT_RUN) > $(CHECKS_DIR)/selftest/flat_parasitics.log 2>&1
	grep -q '^FAIL: .* drivers with part of their net annotated' $(CHECKS_DIR)/selftest/flat_parasitics.log
	@echo "check-flat-selftest: the check failed as it must"

# per-lane clock report
# one sta session for each corner. The report is written only when both
# sessions complete; a row that misses its target does not fail the target.
# CLOCK_REPORT_RUN names the run whose results are read.
CLOCK_REPORT ?= $(CHECKS_DIR)/clock_report.txt
CLOCK_REPORT_RUN ?=

clock-report:
	mkdir -p $(CHECKS_DIR)
	rm -f $(CLOCK_REPORT) $(CHECKS_DIR)/clock_report_slow.txt $(CHECKS_DIR)/clock_report_fast.txt
	@for file in $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_LANE_SPEF); do \
	  test -s $$file || { echo "FAIL: missing $$file"; exit 1; }; \
	done
	@status=0; \
	for corner in slow fast; do \
	  libs="$(CHECK_FLAT_LIBS_slow)"; \
	  test $$corner = fast && libs="$(CHECK_FLAT_LIBS_fast)"; \
	  start=$$(date +%s); \
	  CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" \
	    CLOCK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CLOCK_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	    CLOCK_TOP_SPEF=$(CHECK_TOP_SPEF) CLOCK_LANE_SPEF=$(CHECK_LANE_SPEF) \
	    CLOCK_TABLE=$(CHECKS_DIR)/clock_report_$$corner.txt \
	    $(CLOCK_RUN) > $(CHECKS_DIR)/clock_report_$$corner.log 2>&1 || status=1; \
	  echo "clock report session ($$corner): $$(( $$(date +%s) - start )) s" | tee -a $(CHECKS_DIR)/clock_report_$$corner.log; \
	  grep -E '^(FAIL|CLOCK REPORT)' $(CHECKS_DIR)/clock_report_$$corner.log; \
	  if ! grep -q "^CLOCK REPORT COMPLETE ($$corner)" $(CHECKS_DIR)/clock_report_$$corner.log || \
	     ! test -s $(CHECKS_DIR)/clock_report_$$corner.txt; then \
	    echo "FAIL: no $$corner table, see $(CHECKS_DIR)/clock_report_$$corner.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
	@relative() { case $$1 in $(CHECK_ROOT)/*) echo "$${1#$(CHECK_ROOT)/}" ;; *) echo "$$1" ;; esac; }; \
	commit=$$(git -C $(CHECK_ROOT) rev-parse --short HEAD) || { echo "FAIL: no git commit"; exit 1; }; \
	changes=$$(git -C $(CHECK_ROOT) status --porcelain) || { echo "FAIL: no git status"; exit 1; }; \
	test -z "$$changes" || commit="$$commit with uncommitted changes"; \
	{ \
	  echo "Clock report of wba_top, flat, function mode"; \
	  echo ""; \
	  echo "Written by make clock-report (scripts/clock_report.tcl) on $$(date '+%Y-%m-%d %H:%M') from the checkout at $$commit."; \
	  test -z "$(CLOCK_REPORT_RUN)" || echo "Inputs: the results of $(CLOCK_REPORT_RUN)."; \
	  echo "Netlists: $$(relative $(CHECK_TOP_NETLIST)) and $$(relative $(CHECK_LANE_NETLIST)) (u_lane0 to u_lane7)."; \
	  echo "Parasitics: $$(relative $(CHECK_TOP_SPEF)), and $$(relative $(CHECK_LANE_SPEF)) on each lane, the same files at both corners."; \
	  echo "Constraints: constraints/wba_top.func.sdc and constraints/wba_flat.func.sdc with the clock tree built."; \
	  echo "Liberty: the kit's SS or FF views and the memories' typical views, as the flow lists them."; \
	  echo ""; \
	  echo "An arrival is the late propagated arrival of the rising edge at a clock pin, counted from"; \
	  echo "the clock's port, with no source latency and with the constraints' 5% late derate. Min and"; \
	  echo "max are taken over the clock pins of a row, and skew is their difference. Flops and macros"; \
	  echo "count instances; a two-port memory has two clock pins. An rx_clk row covers the flops that"; \
	  echo "first sample the lane's PHY inputs, and a lane's core_clk row its core_clk flops and its"; \
	  echo "frame store. The targets, at SS: rx_clk skew 40 ps at most in each lane, core_clk insertion"; \
	  echo "595 ps at most at every flop and macro, core_clk skew 100 ps at most over the whole block."; \
	  echo "The constraints drive each clock port with a BUFx4_ASAP7_75t_R, whose delay is in every"; \
	  echo "arrival; each table ends with the arrival at the clock ports' first loads."; \
	  echo ""; \
	  cat $(CHECKS_DIR)/clock_report_slow.txt; \
	  echo ""; \
	  cat $(CHECKS_DIR)/clock_report_fast.txt; \
	  echo ""; \
	  echo "Notes"; \
	  echo ""; \
	  echo "None of these figures is a sign-off figure. They come from the project's own flat timing in"; \
	  echo "OpenSTA on the flow's final netlists and parasitics. Sign-off extracts its own parasitics and"; \
	  echo "does not time the block flat. The arrivals at the memories' clock pins, and the rows that"; \
	  echo "hold them, rest on the memories' typical-only views and are estimates."; \
	} > $(CLOCK_REPORT)
	@cat $(CLOCK_REPORT)

# the top's netlist without u_lane5 must fail both sessions, and no report
# may be written.
clock-report-selftest:
	mkdir -p $(CHECKS_DIR)/selftest/clock
	awk '/^ wba_lane u_lane5 \(/ {skip = 1} !skip {print} skip && /\);$$/ {skip = 0}' \
	  $(CHECK_TOP_NETLIST) > $(CHECKS_DIR)/selftest/top_no_lane5.v
	test $$(grep -c '^ wba_lane u_lane' $(CHECKS_DIR)/selftest/top_no_lane5.v) -eq 7
	@! $(MAKE) --no-print-directory -C $(CHECK_ROOT) clock-report CHECKS_DIR=$(abspath $(CHECKS_DIR))/selftest/clock \
	  CHECK_TOP_NETLIST=$(abspath $(CHECKS_DIR))/selftest/top_no_lane5.v > $(CHECKS_DIR)/selftest/clock_report.log 2>&1
	cat $(CHECKS_DIR)/selftest/clock_report.log
	grep -q '^FAIL: u_lane5: no wba_lane instance in wba_top' $(CHECKS_DIR)/selftest/clock/clock_report_slow.log
	grep -q '^FAIL: u_lane5: no wba_lane instance in wba_top' $(CHECKS_DIR)/selftest/clock/clock_report_fast.log
	grep -q '^CLOCK REPORT FAIL (slow)' $(CHECKS_DIR)/selftest/clock_report.log
	grep -q '^CLOCK REPORT FAIL (fast)' $(CHECKS_DIR)/selftest/clock_report.log
	test ! -e $(CHECKS_DIR)/selftest/clock/clock_report.txt
	@echo "clock-report-selftest: the report failed as it must"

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
