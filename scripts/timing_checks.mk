# ============================================================================
# timing_checks.mk  Clock, Gray-bus, SLVT and flat timing checks
# ============================================================================

# Included from the Makefile after flow/flow.mk, whose LANE_RESULTS,
# TOP_RESULTS, LANE_FLOW and TOP_FLOW it uses. Every check runs on the
# routed views: the lane alone (suffix -lane) or the top with its eight
# partitions linked in (suffix -top).

STA            ?= sta
TIMING_THREADS ?= 2
TIMING_WORK    ?= build/timing

TIMING_STA = $(STA) -no_init -no_splash -threads $(TIMING_THREADS) -exit

.PHONY: timing-checks-lane timing-checks-top
.PHONY: clock-report-lane clock-report-top gray-skew-lane gray-skew-top
.PHONY: slvt-share-lane slvt-share-top flat-timing-lane flat-timing-top

# ============================================================================
# Libraries
# ============================================================================

# The corner lists come from the platform configuration through ORFS, so
# they follow the flavours that the flow's configuration selects. The top's
# configuration looks for the lane's abstract while it is read, which is
# noise here, so its messages are dropped.
orfs_value = $(shell $(LANE_FLOW) print-$(1) | sed -n 's/^$(1): //p')
top_value  = $(shell $(TOP_FLOW) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

SLOW_LIBS           = $(call orfs_value,WC_NLDM_LIB_FILES)
TYPICAL_CORNER_LIBS = $(call orfs_value,TC_NLDM_LIB_FILES)
FAST_LIBS           = $(call orfs_value,BC_NLDM_LIB_FILES)
corner_libs         = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter typical,$(1)),$(TYPICAL_CORNER_LIBS),$(FAST_LIBS)))

# The kit's register files have a typical view only, used at every corner.
# The top's list also names the lane's own timing views, which are left out
# because the lane is linked from its netlist.
TYPICAL_LIBS = $(sort $(filter $(FLOW_HOME)/platforms/%,$(call orfs_value,ADDITIONAL_LIBS) \
                                                       $(call top_value,ADDITIONAL_LIBS)))

# ============================================================================
# Levels
# ============================================================================

LANE_NETLIST = $(LANE_RESULTS)/6_final.v
LANE_SPEF    = $(LANE_RESULTS)/6_final.spef
TOP_NETLIST  = $(TOP_RESULTS)/6_final.v
TOP_SPEF     = $(TOP_RESULTS)/6_final.spef

LEVEL_lane_TOP      = dmp_lane
LEVEL_lane_NETLISTS = $(LANE_NETLIST)
LEVEL_lane_SPEF     = dmp_lane=$(LANE_SPEF)
LEVEL_lane_SDC      = constraints/dmp_lane.sdc

LEVEL_top_TOP       = dmp_top
LEVEL_top_NETLISTS  = $(TOP_NETLIST) $(LANE_NETLIST)
LEVEL_top_SPEF      = dmp_top=$(TOP_SPEF) dmp_lane=$(LANE_SPEF)
LEVEL_top_SDC       = constraints/dmp_top.sdc constraints/dmp_top_flat.sdc

# Environment of one session: level, corner, mode
timing_env = TIMING_TOP=$(LEVEL_$(1)_TOP) \
             TIMING_NETLISTS="$(LEVEL_$(1)_NETLISTS)" \
             TIMING_SPEF="$(LEVEL_$(1)_SPEF)" \
             TIMING_SDC="$(LEVEL_$(1)_SDC)" \
             TIMING_LIBS="$(call corner_libs,$(2))" \
             TIMING_TYPICAL_LIBS="$(TYPICAL_LIBS)" \
             TIMING_CORNER=$(2) \
             SIGNOFF_MODE=$(3)

# ============================================================================
# Checks
# ============================================================================

timing-checks-lane: clock-report-lane gray-skew-lane slvt-share-lane flat-timing-lane

timing-checks-top: clock-report-top gray-skew-top slvt-share-top flat-timing-top

clock-report-lane clock-report-top: clock-report-%:
	mkdir -p $(TIMING_WORK)/$*
	$(call timing_env,$*,slow,func) $(TIMING_STA) scripts/clock_report.tcl 2>&1 \
	  | tee $(TIMING_WORK)/$*/clock_report.log

gray-skew-lane gray-skew-top: gray-skew-%:
	mkdir -p $(TIMING_WORK)/$*
	$(call timing_env,$*,slow,func) GRAY_REPORT_DIR=$(TIMING_WORK)/$*/gray_skew \
	  $(TIMING_STA) scripts/gray_skew.tcl 2>&1 | tee $(TIMING_WORK)/$*/gray_skew.log

# The hand-off sets take the same reports from the routed netlists and SPEF,
# in one session for each corner (gray_skew/CORNER). They are written beside
# the set and moved in only when every bus passes, so that a failed run
# leaves no report behind.
define gray_handoff
rm -rf $(@D) $(@D).new
mkdir -p $(TIMING_WORK)/$(1)
$(call timing_env,$(1),$*,func) GRAY_REPORT_DIR=$(@D).new \
  $(TIMING_STA) scripts/gray_skew.tcl 2>&1 | tee $(TIMING_WORK)/$(1)/handoff_gray_skew_$*.log
mv $(@D).new $(@D)
endef

GRAY_SOURCES = scripts/gray_skew.tcl scripts/load_hierarchy.tcl

$(LANE_HANDOFF)/gray_skew/%/summary.rpt: $(LEVEL_lane_NETLISTS) $(LANE_SPEF) $(LEVEL_lane_SDC) $(GRAY_SOURCES)
	$(call gray_handoff,lane)

$(TOP_HANDOFF)/gray_skew/%/summary.rpt: $(LEVEL_top_NETLISTS) $(TOP_SPEF) $(LANE_SPEF) $(LEVEL_top_SDC) \
                                        constraints/dmp_lane.sdc $(GRAY_SOURCES)
	$(call gray_handoff,top)

slvt-share-lane slvt-share-top: slvt-share-%:
	mkdir -p $(TIMING_WORK)/$*
	$(PYTHON) scripts/slvt_share.py --top $(LEVEL_$*_TOP) $(LEVEL_$*_NETLISTS) 2>&1 \
	  | tee $(TIMING_WORK)/$*/slvt_share.log

# Setup and hold at the slow corner and hold at the fast corner, in both
# modes. Every session runs, and the target fails if any of them failed.
flat_session = ( $(call timing_env,$(1),$(2),$(3)) FLAT_REPORT_DIR=$(TIMING_WORK)/$(1)/flat_timing \
                   $(TIMING_STA) scripts/flat_timing.tcl > $(TIMING_WORK)/$(1)/flat_$(3)_$(2).log 2>&1; \
                 status=$$?; tail -n 6 $(TIMING_WORK)/$(1)/flat_$(3)_$(2).log; exit $$status )

flat-timing-lane flat-timing-top: flat-timing-%:
	mkdir -p $(TIMING_WORK)/$*
	status=0; \
	$(call flat_session,$*,slow,func)  || status=1; \
	$(call flat_session,$*,fast,func)  || status=1; \
	$(call flat_session,$*,slow,shift) || status=1; \
	$(call flat_session,$*,fast,shift) || status=1; \
	exit $$status
