VIEWS_DIR ?= build/views
STA ?= sta
VIEWS_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/views
VIEWS_LANE_RESULTS ?= build/lane/results/asap7/wba_lane/base
VIEWS_TOP_RESULTS ?= build/top/results/asap7/wba_top/base
VIEWS_DESIGNS = wba_lane wba_top
VIEWS_FILES = $(foreach design,$(VIEWS_DESIGNS),$(addprefix $(VIEWS_DIR)/$(design)/$(design), \
                .gds .v .lef .spef _ss.lib _tt.lib _ff.lib .func.sdc .shift.sdc))
VIEWS_LANE_LIBS = $(addprefix $(VIEWS_DIR)/wba_lane/wba_lane_,ss.lib tt.lib ff.lib)

# flow settings
# read from each design's config; an empty answer stops make
VIEWS_PRINT = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
              WORK_HOME=$(abspath $(VIEWS_DIR))/flow
views_setting = $(or $(strip $(shell $(VIEWS_PRINT) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
                  $(addprefix print-,$(2)) | sed 's/^[A-Z_]*: //')),$(error no $(2) in the $(1) config))

# The kit's cells and the memories at each corner. The top reads the lane's
# views of this set, not those of its own build.
VIEWS_KIT_ss = WC_NLDM_LIB_FILES
VIEWS_KIT_tt = TC_NLDM_LIB_FILES
VIEWS_KIT_ff = BC_NLDM_LIB_FILES
views_libs = $(call views_setting,$(1),$(VIEWS_KIT_$(2)) MEMORY_LIBS) \
             $(if $(filter wba_top,$(1)),$(VIEWS_DIR)/wba_lane/wba_lane_$(2).lib)

# one session: script, log name, and sta in place of openroad if given
views_run = $(or $(3),$(OPENROAD)) -no_init -no_splash -threads 4 -exit $(VIEWS_SCRIPTS)/$(1).tcl \
            > $(VIEWS_DIR)/logs/$(2).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }

.PHONY: views views-check

# two sessions at a time at most, whatever -j the caller gives
views:
	$(MAKE) --no-print-directory -j2 $(VIEWS_FILES)

# views of one design: name, results folder, views it reads besides its own
# The platform has one extraction corner (one model in the kit's rules),
# so one SPEF serves SS, TT and FF. The Liberty views come one corner to a
# session, since with several corners loaded the fast view gets the slow
# delays.
define design_views
$(VIEWS_DIR)/$(1)/$(1).gds: $(2)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1).v: $(2)/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1).lef: $(2)/6_final.odb $(VIEWS_SCRIPTS)/abstract.tcl
	mkdir -p $$(@D) $(VIEWS_DIR)/logs
	VIEW_DB=$$< VIEW_OUT=$$@.part $$(call views_run,abstract,$(1)_abstract)
	test -s $$@.part
	mv $$@.part $$@

$(VIEWS_DIR)/$(1)/$(1).spef: $(2)/6_final.odb $(VIEWS_SCRIPTS)/extract.tcl
	mkdir -p $$(@D) $(VIEWS_DIR)/logs
	VIEW_DB=$$< VIEW_OUT=$$@.part RCX_RULES=$$(call views_setting,$(1),RCX_RULES) \
	  $$(call views_run,extract,$(1)_extract)
	test -s $$@.part
	mv $$@.part $$@

$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(2)/6_final.odb $(VIEWS_DIR)/$(1)/$(1).spef constraints/$(1).func.sdc \
                              $(VIEWS_SCRIPTS)/liberty.tcl $(3)
	VIEW_DB=$$< VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1).spef VIEW_SDC=constraints/$(1).func.sdc \
	VIEW_LIBS="$$(call views_libs,$(1),$$*)" VIEW_LIBRARY=$(1)_$$* VIEW_CELL=$(1) VIEW_OUT=$$@.part \
	  $$(call views_run,liberty,$(1)_liberty_$$*)
	test -s $$@.part
	mv $$@.part $$@

$(VIEWS_DIR)/$(1)/$(1).%.sdc: $(2)/6_final.odb $(VIEWS_DIR)/$(1)/$(1).spef constraints/$(1).%.sdc \
                              $(VIEWS_SCRIPTS)/constraints.tcl $(3)
	VIEW_DB=$$< VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1).spef VIEW_SDC=constraints/$(1).$$*.sdc \
	VIEW_LIBS_ss="$$(call views_libs,$(1),ss)" VIEW_LIBS_tt="$$(call views_libs,$(1),tt)" \
	VIEW_LIBS_ff="$$(call views_libs,$(1),ff)" VIEW_OUT=$$@.part \
	  $$(call views_run,constraints,$(1)_constraints_$$*)
	test -s $$@.part
	! grep -nE '^[[:space:]]*source|env\(|/opt/|/work/|/var/|build/' $$@.part
	mv $$@.part $$@
endef

$(eval $(call design_views,wba_lane,$(VIEWS_LANE_RESULTS),))
$(eval $(call design_views,wba_top,$(VIEWS_TOP_RESULTS),$(VIEWS_LANE_LIBS)))

# read-back
# design mode
views_timing = VIEW_DESIGN=$(1) VIEW_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1).spef \
               VIEW_SDC=$(VIEWS_DIR)/$(1)/$(1).$(2).sdc VIEW_MODELS="$(addprefix $(VIEWS_DIR)/$(1)/$(1)_,ss.lib tt.lib ff.lib)" \
               VIEW_LIBS="$(call views_libs,$(1),ss)" $(call views_run,check_timing,check_$(1)_$(2),$(STA)) && \
               grep 'slack\|^Found\|^liberty:\|^views check' $(VIEWS_DIR)/logs/check_$(1)_$(2).log
# design
views_gds = klayout -b -rd gds=$(VIEWS_DIR)/$(1)/$(1).gds -rd lef=$(VIEWS_DIR)/$(1)/$(1).lef \
              -r $(VIEWS_SCRIPTS)/check_gds.py > $(VIEWS_DIR)/logs/check_$(1)_gds.log 2>&1; \
            status=$$?; cat $(VIEWS_DIR)/logs/check_$(1)_gds.log; exit $$status

# Both abstracts and the lane's Liberty in openroad with the top's netlist,
# as the top's build reads them; each design's netlist, SPEF and SDC in sta
# at SS, once for each mode, with its own Liberty views' ports checked
# against the netlist; each GDS in KLayout against its abstract's size.
views-check: views
	VIEW_LEFS="$(filter-out %/wba_lane.lef,$(call views_setting,wba_top,TECH_LEF SC_LEF ADDITIONAL_LEFS)) \
	  $(VIEWS_DIR)/wba_lane/wba_lane.lef" VIEW_TOP_LEF=$(VIEWS_DIR)/wba_top/wba_top.lef \
	VIEW_LIBS_ss="$(call views_libs,wba_top,ss)" VIEW_LIBS_tt="$(call views_libs,wba_top,tt)" \
	VIEW_LIBS_ff="$(call views_libs,wba_top,ff)" VIEW_NETLIST=$(VIEWS_DIR)/wba_top/wba_top.v \
	  $(call views_run,check_abstract,check_abstract)
	grep '^lef:\|^liberty:\|^netlist:\|^views check' $(VIEWS_DIR)/logs/check_abstract.log
	$(call views_timing,wba_lane,func)
	$(call views_timing,wba_lane,shift)
	$(call views_timing,wba_top,func)
	$(call views_timing,wba_top,shift)
	$(call views_gds,wba_lane)
	$(call views_gds,wba_top)
