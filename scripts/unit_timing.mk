# ============================================================================
# unit_timing.mk  Core units and the top timed without wires
# ============================================================================

# Included from the Makefile after flow/flow.mk and timing_checks.mk, whose
# FLOW_HOME, TOP_RESULTS, STA and top_value it uses

TCLSH          ?= tclsh
UNIT_WORK      ?= build/unit_timing
UNIT_JOBS      ?= 4
UNIT_MIN_SLACK ?= 250
TOP_MIN_SLACK  ?= 200

UNIT_STA = $(STA) -no_init -no_splash -threads 1 -exit

.PHONY: unit-timing top-timing-prewire

# ============================================================================
# Units
# ============================================================================

# Core logic instantiated in rtl/dmp_top.sv, then the rate adapter's own
# sub-blocks
CORE_UNITS ?= core_deskew_control core_lane_reorder core_ts_demux core_gmp_demapper \
              core_block_extractor core_rate_adapter core_block_buffer \
              core_output_calendar core_config_sync ahb_registers \
              back_slot_lists back_place_window back_write_queue

# Parameters that each unit's parent instance gives it. dmp_top.sv passes
# its FRONT_LATENCY of 5 to the deskew control and to the rate adapter,
# which is also their default. The rate adapter gives its write pool
# ENTRIES = POOL_ENTRIES and WAIT_MAX = WRITE_BOUND - FRONT_LATENCY -
# PLACE_STAGES - WRITE_SPARE, which with that latency are the pool's
# defaults. Every other unit is instantiated with its defaults.
UNIT_PARAMS_core_deskew_control = FRONT_LATENCY 5
UNIT_PARAMS_core_rate_adapter   = FRONT_LATENCY 5
UNIT_PARAMS_back_write_queue    = ENTRIES 24 WAIT_MAX 4

UNIT_SOURCES = $(wildcard rtl/common/*.sv rtl/core/*.sv rtl/regs/*.sv)
UNIT_ROWS    = $(foreach unit,$(CORE_UNITS),$(UNIT_WORK)/$(unit)/timing.csv)

unit_flow    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/core_unit/config.mk \
               WORK_HOME=$(UNIT_WORK)/$(1) FLOW_VARIANT=base NUM_CORES=1 \
               UNIT=$(1) UNIT_PARAMS="$(UNIT_PARAMS_$(1))"
unit_value   = $(shell $(call unit_flow,$(1)) print-$(2) | sed -n 's/^$(2): //p')

# Every unit runs, so that the table holds every row that could be made,
# and the target then fails on any unit that failed or missed the limit
unit-timing:
	mkdir -p $(UNIT_WORK)
	status=0; \
	$(MAKE) --no-print-directory -k -j $(UNIT_JOBS) -f $(firstword $(MAKEFILE_LIST)) $(UNIT_ROWS) || status=1; \
	$(TCLSH) scripts/unit_table.tcl $(UNIT_MIN_SLACK) $(UNIT_WORK)/table.csv $(UNIT_ROWS) || status=1; \
	exit $$status

# The flow's own synthesis, then one timing session on its netlist
$(UNIT_WORK)/%/timing.csv: $(UNIT_SOURCES) flow/core_unit/config.mk flow/dmp_top/config.mk \
                           constraints/core_unit.sdc scripts/unit_timing.tcl
	rm -f $@
	@echo "unit_timing: $* synthesis"
	@$(call unit_flow,$*) synth > $(UNIT_WORK)/$*.synth.log 2>&1 || \
	  { tail -n 20 $(UNIT_WORK)/$*.synth.log; echo "unit_timing: synthesis of $* failed"; exit 1; }
	@echo "unit_timing: $* timing"
	@TIMING_TOP=$* \
	TIMING_NETLIST=$(UNIT_WORK)/$*/results/asap7/$*/base/1_2_yosys.v \
	TIMING_LIBS="$(call unit_value,$*,LIB_FILES)" \
	TIMING_SDC=constraints/core_unit.sdc \
	TIMING_ROW=$@ TIMING_REPORT=$(UNIT_WORK)/$*/timing.rpt \
	  $(UNIT_STA) scripts/unit_timing.tcl > $(UNIT_WORK)/$*/timing.log 2>&1 || \
	  { tail -n 20 $(UNIT_WORK)/$*/timing.log; echo "unit_timing: timing of $* failed"; exit 1; }
	@tail -n 1 $(UNIT_WORK)/$*/timing.log

# ============================================================================
# Whole top
# ============================================================================

# The netlist is the one that top-synth writes, which this target does not
# rebuild. Another synthesis of the same RTL can be named instead.
TOP_PREWIRE_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v

top-timing-prewire: $(TOP_PREWIRE_NETLIST)
	mkdir -p $(UNIT_WORK)/dmp_top
	rm -f $(UNIT_WORK)/dmp_top/timing.csv
	@status=0; \
	SIGNOFF_MODE=func TIMING_TOP=dmp_top TIMING_NETLIST=$(TOP_PREWIRE_NETLIST) TIMING_BLOCKS=dmp_lane \
	TIMING_LIBS="$(call top_value,LIB_FILES)" \
	TIMING_SDC=constraints/dmp_top.sdc \
	TIMING_ROW=$(UNIT_WORK)/dmp_top/timing.csv TIMING_REPORT=$(UNIT_WORK)/dmp_top/timing.rpt \
	  $(STA) -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/unit_timing.tcl \
	  > $(UNIT_WORK)/dmp_top/timing.log 2>&1 || \
	  { status=1; tail -n 20 $(UNIT_WORK)/dmp_top/timing.log; }; \
	$(TCLSH) scripts/unit_table.tcl $(TOP_MIN_SLACK) $(UNIT_WORK)/top_prewire.csv \
	  $(UNIT_WORK)/dmp_top/timing.csv || status=1; \
	exit $$status

# ============================================================================
# Path groups of one unit
# ============================================================================

# Reads the netlist that unit-timing left for PATHS_UNIT, which this target
# does not rebuild
PATHS_UNIT    ?= core_rate_adapter
PATHS_GROUPS  ?= scripts/$(PATHS_UNIT).paths
PATHS_NETLIST ?= $(UNIT_WORK)/$(PATHS_UNIT)/results/asap7/$(PATHS_UNIT)/base/1_2_yosys.v

.PHONY: unit-paths

unit-paths:
	mkdir -p $(UNIT_WORK)/$(PATHS_UNIT)
	@TIMING_TOP=$(PATHS_UNIT) TIMING_NETLIST=$(PATHS_NETLIST) \
	TIMING_LIBS="$(call unit_value,$(PATHS_UNIT),LIB_FILES)" \
	TIMING_SDC=constraints/core_unit.sdc PATHS_GROUPS=$(PATHS_GROUPS) \
	PATHS_ROW=$(UNIT_WORK)/$(PATHS_UNIT)/paths.csv PATHS_REPORT=$(UNIT_WORK)/$(PATHS_UNIT)/paths.rpt \
	  $(UNIT_STA) scripts/unit_paths.tcl
