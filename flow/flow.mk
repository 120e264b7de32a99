# ============================================================================
# flow.mk  Flow targets of both levels
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 6

LANE_WORK    = build/dmp_lane
TOP_WORK     = build/dmp_top
LANE_RESULTS = $(LANE_WORK)/results/asap7/dmp_lane/base
TOP_RESULTS  = $(TOP_WORK)/results/asap7/dmp_top/base

# ORFS runs one job at a time, also under a parallel make, because its
# synthesis rule names the netlist and its SDC as two targets of one recipe,
# which a parallel make would start twice
LANE_FLOW = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/dmp_lane/config.mk \
            WORK_HOME=$(LANE_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS)
TOP_FLOW  = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/dmp_top/config.mk \
            WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS)

VIEW_CORNERS = slow typical fast

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-views lane-handoff
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-views top-handoff
.PHONY: floorplan-check lane-floorplan-check top-floorplan-check lane-handoff-check top-handoff-check

# ============================================================================
# Lane partition
# ============================================================================

lane-synth:
	$(LANE_FLOW) synth

lane-floorplan: lane-synth
	$(LANE_FLOW) floorplan

lane-place: lane-floorplan
	$(LANE_FLOW) place

lane-cts: lane-place
	$(LANE_FLOW) cts
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LANE_RESULTS)/4_2_shift_hold.done

# Shift hold is repaired in a session of its own on the clock tree database
$(LANE_RESULTS)/4_2_shift_hold.done: $(LANE_RESULTS)/4_cts.odb constraints/dmp_lane.sdc flow/common/repair_shift_hold.tcl
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/repair_shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	touch $@

# Global route alone, to judge timing and overflow before detailed routing
lane-grt: lane-cts
	$(LANE_FLOW) grt

lane-route: lane-grt
	$(LANE_FLOW) route

# The stock finish step merges the GDS again on every call, because its
# merge rule hangs on a phony check, and the new file differs in its
# timestamps from the one that the partition's sign-off judged (the top's
# levels check then fails). The GDS is merged only when the DEF is newer.
LANE_LOGS = $(LANE_WORK)/logs/asap7/dmp_lane/base

lane-final: lane-route
	$(LANE_FLOW) $(LANE_LOGS)/6_report.log $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LANE_RESULTS)/6_final.gds

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.def
	$(LANE_FLOW) do-gds

# Abstract LEF and one timing model per corner, each in its own session,
# from the routed database with its extracted parasitics. CI stops the
# partition at its clock tree and passes LANE_VIEW_SOURCE=4_cts, so that the
# top can be synthesized against views with placement-estimated wires. The
# run target does not pass on the tool's exit status, so each model is
# checked here, as at the top.
LANE_VIEW_SOURCE ?= 6_final
LANE_VIEW_STAGE   = $(if $(filter 6_final,$(LANE_VIEW_SOURCE)),lane-final,lane-cts)

LANE_VIEWS = $(LANE_RESULTS)/dmp_lane.lef \
             $(foreach corner,$(VIEW_CORNERS),$(LANE_RESULTS)/dmp_lane_$(corner).lib)

lane-views: $(LANE_VIEW_STAGE)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LANE_VIEWS)

$(LANE_RESULTS)/dmp_lane_%.lib: $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).odb constraints/dmp_lane.sdc
	rm -f $@
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/write_block_views.tcl \
	  RUN_LOG_NAME_STEM=views_$* VIEW_CORNER=$* VIEW_SOURCE=$(LANE_VIEW_SOURCE)
	test -s $@

$(LANE_RESULTS)/dmp_lane.lef: $(LANE_RESULTS)/dmp_lane_typical.lib

# ============================================================================
# Hand-off constraints and abstracts
# ============================================================================

# One SDC for each mode and corner, written from the routed database by
# write_sdc and read back in a session of its own, which must count every
# constraint of the project SDC. The run target does not pass on the tool's
# exit status, so the file and the count table are checked here. The stem
# of a file is MODE_CORNER.
HANDOFF_MODES = func shift
HANDOFF_SDC_SCRIPTS = flow/common/write_handoff_sdc.tcl flow/common/corner_libraries.tcl
handoff_stems = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

define handoff_sdc
rm -f $@ $(@:.sdc=.counts)
$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/write_handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$* \
  HANDOFF_ROLE=write HANDOFF_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
  HANDOFF_SDC=$(abspath $@)
test -s $@
$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/write_handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_check_$* \
  HANDOFF_ROLE=check HANDOFF_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
  HANDOFF_SDC=$(abspath $@) HANDOFF_COUNTS=$(abspath $(@:.sdc=.counts))
test -s $(@:.sdc=.counts) || { rm -f $@; exit 1; }
endef

# The abstract marks every pin USE SIGNAL. The hand-off copy marks the ports
# that carry a clock in the SDCs USE CLOCK, and the level's own abstract,
# which the flow reads, stays as written.
define handoff_lef
mkdir -p $(@D)
$(PYTHON) flow/common/lef_clock_pins.py $(addprefix --sdc ,$(filter %.sdc,$^)) $< $@
endef

# ============================================================================
# Partition hand-off set
# ============================================================================

# GDS, routed database, abstract, timing views, netlist, SPEF, one SDC per
# mode and corner and the Gray-bus skew reports of each corner
LANE_HANDOFF = build/handoff/dmp_lane
LANE_SDCS    = $(foreach stem,$(handoff_stems),$(LANE_RESULTS)/dmp_lane_$(stem).sdc)

$(LANE_RESULTS)/dmp_lane_%.sdc: $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef \
                                constraints/dmp_lane.sdc $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,$(LANE_FLOW))

$(LANE_HANDOFF)/dmp_lane.lef: $(LANE_RESULTS)/dmp_lane.lef $(LANE_SDCS) flow/common/lef_clock_pins.py
	$(handoff_lef)

lane-handoff: lane-views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LANE_SDCS) $(LANE_HANDOFF)/dmp_lane.lef \
	  $(foreach corner,$(VIEW_CORNERS),$(LANE_HANDOFF)/gray_skew/$(corner)/summary.rpt)
	mkdir -p $(LANE_HANDOFF)
	cp $(LANE_RESULTS)/6_final.gds  $(LANE_HANDOFF)/dmp_lane.gds
	cp $(LANE_RESULTS)/6_final.odb  $(LANE_HANDOFF)/dmp_lane.odb
	cp $(LANE_RESULTS)/6_final.v    $(LANE_HANDOFF)/dmp_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(LANE_HANDOFF)/dmp_lane.spef
	cp $(LANE_RESULTS)/dmp_lane_*.lib $(LANE_SDCS) $(LANE_HANDOFF)/

# ============================================================================
# Top level
# ============================================================================

top-synth: lane-views
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/4_2_shift_hold.done

# The top first balances its scan_clk legs, and then repairs shift hold as
# the partition does
$(TOP_RESULTS)/4_2_shift_hold.done: $(TOP_RESULTS)/4_cts.odb constraints/dmp_top.sdc \
                                    flow/common/repair_shift_hold.tcl flow/dmp_top/shift_balance.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/repair_shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	  SHIFT_BALANCE_TCL=$(CURDIR)/flow/dmp_top/shift_balance.tcl
	touch $@

# The flow's global route step refuses overflow after its incremental
# passes. In a trial, which may keep some, a script of its own routes
# the top globally instead, and the database it writes is checked here
# because the run target does not pass on the tool's exit status.
TOP_TRIAL = $(shell $(TOP_FLOW) print-TRIAL 2>/dev/null | sed -n 's/^TRIAL: //p')

top-grt: top-cts
ifneq ($(TOP_TRIAL),1)
	$(TOP_FLOW) grt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/5_1_shift_hold.done
else
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/5_1_grt.odb
endif

# Shift hold again, with global route parasitics, written back into the
# global route database ahead of the detailed route
$(TOP_RESULTS)/5_1_shift_hold.done: $(TOP_RESULTS)/5_1_grt.odb flow/common/repair_shift_hold.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/repair_shift_hold.tcl RUN_LOG_NAME_STEM=5_1_shift_hold \
	  SHIFT_HOLD_STAGE=grt
	touch $@

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_2_shift_hold.done flow/dmp_top/global_route_trial.tcl
	rm -f $@
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dmp_top/global_route_trial.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -s $@

top-route: top-grt
	$(TOP_FLOW) route

# The stock final step stops on the obstructions that the L die reserves
# for its notch (ODB-1111, run R12), so the top has a final step of its own
# between the stock fill and GDS merge steps. Each step is a file rule, so
# that the views and checks after sign-off leave the judged GDS as it is.
top-final: top-route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc

# Hold, slew and capacitance ECO on the routed database, func first and
# then shift, each in its own session because a session holds one mode's
# constraints. It follows the fill step, which reads 5_route.odb by name
# and only copies it on this kit (no metal fill), and the final report reads
# its database. The input is extracted in a session of its own, which
# leaves the database as it is (run R27). Each ECO session writes the SPEF
# of its own result, which the next one reads.
ECO_RUN = $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_repair.tcl

$(TOP_RESULTS)/6_2_eco.odb: $(TOP_RESULTS)/6_1_fill.odb constraints/dmp_top.sdc \
                            flow/common/eco_repair.tcl flow/common/extract_spef.tcl
	rm -f $@ $(TOP_RESULTS)/6_1_fill.spef $(TOP_RESULTS)/6_2_eco_func.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/extract_spef.tcl \
	  RUN_LOG_NAME_STEM=6_2_eco_extract SPEF_SOURCE=6_1_fill
	test -s $(TOP_RESULTS)/6_1_fill.spef
	$(ECO_RUN) RUN_LOG_NAME_STEM=6_2_eco_func ECO_MODE=func \
	  ECO_INPUT=6_1_fill.odb ECO_SPEF=6_1_fill.spef ECO_OUTPUT=6_2_eco_func.odb
	test -s $(TOP_RESULTS)/6_2_eco_func.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=6_2_eco_shift ECO_MODE=shift \
	  ECO_INPUT=6_2_eco_func.odb ECO_SPEF=6_2_eco_func.spef ECO_OUTPUT=6_2_eco.odb
	test -s $@
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_2_eco.sdc

$(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_2_eco.odb flow/dmp_top/final_report.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dmp_top/final_report.tcl RUN_LOG_NAME_STEM=6_report
	test -s $@

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.spef
	$(TOP_FLOW) do-gds

# Views of the top as for the partition, from the routed database. The
# abstract that write_abstract_lef gives is the bounding box, notch
# included, so the hand-off LEF is made from it with the obstructions
# clipped to the L and the L as the macro's OVERLAP shape. The run target
# does not pass on the tool's exit status, so each model is checked here.
TOP_VIEWS = $(TOP_RESULTS)/dmp_top.lef \
            $(foreach corner,$(VIEW_CORNERS),$(TOP_RESULTS)/dmp_top_$(corner).lib)

top-views: top-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_VIEWS)

$(TOP_RESULTS)/dmp_top_%.lib: $(TOP_RESULTS)/6_final.odb constraints/dmp_top.sdc
	rm -f $@
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/write_block_views.tcl \
	  RUN_LOG_NAME_STEM=views_$* VIEW_CORNER=$* VIEW_SOURCE=6_final VIEW_ABSTRACT=dmp_top_abstract.lef
	test -s $@

$(TOP_RESULTS)/dmp_top_abstract.lef: $(TOP_RESULTS)/dmp_top_typical.lib

$(TOP_RESULTS)/dmp_top.lef: $(TOP_RESULTS)/dmp_top_abstract.lef flow/dmp_top/handoff_lef.py
	$(PYTHON) flow/dmp_top/handoff_lef.py --top-layer M7 $< $@

# Hand-off set of the top, laid out as the partition's. Its SDCs are written
# with the partitions read through their timing views of the same corner.
TOP_HANDOFF = build/handoff/dmp_top
TOP_SDCS    = $(foreach stem,$(handoff_stems),$(TOP_RESULTS)/dmp_top_$(stem).sdc)

$(TOP_RESULTS)/dmp_top_%.sdc: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
                              constraints/dmp_top.sdc $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,$(TOP_FLOW))

$(TOP_HANDOFF)/dmp_top.lef: $(TOP_RESULTS)/dmp_top.lef $(TOP_SDCS) flow/common/lef_clock_pins.py
	$(handoff_lef)

top-handoff: top-views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_SDCS) $(TOP_HANDOFF)/dmp_top.lef \
	  $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/gray_skew/$(corner)/summary.rpt)
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_RESULTS)/6_final.gds  $(TOP_HANDOFF)/dmp_top.gds
	cp $(TOP_RESULTS)/6_final.odb  $(TOP_HANDOFF)/dmp_top.odb
	cp $(TOP_RESULTS)/6_final.v    $(TOP_HANDOFF)/dmp_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_HANDOFF)/dmp_top.spef
	cp $(filter %.lib,$(TOP_VIEWS)) $(TOP_SDCS) $(TOP_HANDOFF)/

# ============================================================================
# Floorplan and scan targets
# ============================================================================

floorplan-check: lane-floorplan-check top-floorplan-check

lane-floorplan-check: lane-place
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --level dmp_lane --odb $(LANE_RESULTS)/3_place.odb --config flow/dmp_lane/config.mk

top-floorplan-check: top-place
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --level dmp_top --odb $(TOP_RESULTS)/3_place.odb --config flow/dmp_top/config.mk

# ============================================================================
# Hand-off sets
# ============================================================================

# Each level's set is checked as it is handed off: its files, the Liberty
# corners, the Gray-bus reports, and the abstract and routed database held
# to the pin sides, outline (the top's L as OVERLAP shape), macro
# orientations and routing layers of the placed design. The top's set is
# made once its routed database exists.
ASAP7_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
TOP_ROUTED     = $(wildcard $(TOP_RESULTS)/5_route.odb)

.PHONY: handoff handoff-check

handoff: lane-handoff $(if $(TOP_ROUTED),top-handoff)
ifeq ($(TOP_ROUTED),)
	@echo "handoff: dmp_top has no routed database, so its set is not made"
endif

handoff-check: lane-handoff-check $(if $(TOP_ROUTED),top-handoff-check)
ifeq ($(TOP_ROUTED),)
	@echo "handoff-check: dmp_top has no routed database, so its set is not checked"
endif

lane-handoff-check: lane-handoff
	openroad -python -no_splash -exit scripts/check_floorplan.py --level dmp_lane \
	  --handoff $(LANE_HANDOFF) --tech-lef $(ASAP7_TECH_LEF) --config flow/dmp_lane/config.mk

top-handoff-check: top-handoff
	openroad -python -no_splash -exit scripts/check_floorplan.py --level dmp_top \
	  --handoff $(TOP_HANDOFF) --tech-lef $(ASAP7_TECH_LEF) --config flow/dmp_top/config.mk
