# ============================================================================
# config.mk  ORFS settings for the dmp_top level
# ============================================================================

PROJECT_DIR  := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR     := $(PROJECT_DIR)/flow
LANE_RESULTS := $(PROJECT_DIR)/build/dmp_lane/results/asap7/dmp_lane/base

export DESIGN_NAME     = dmp_top
export DESIGN_NICKNAME = dmp_top
export PLATFORM        = asap7
export NUM_CORES      ?= 4

# ============================================================================
# Sources and constraints
# ============================================================================

# dmp_lane is a hardened block, read as its abstract and timing model
export VERILOG_FILES = $(PROJECT_DIR)/rtl/common/cell_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/common/cell_clock_mux.sv \
                       $(PROJECT_DIR)/rtl/common/cell_reset_sync.sv \
                       $(PROJECT_DIR)/rtl/common/cell_sync2.sv \
                       $(PROJECT_DIR)/rtl/common/ram_64x64.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/core/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/regs/*.sv)) \
                       $(PROJECT_DIR)/rtl/dmp_top.sv
export SDC_FILE      = $(PROJECT_DIR)/constraints/dmp_top.sdc
export PROJECT_SDC   = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(LANE_RESULTS)/dmp_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(LANE_RESULTS)/dmp_lane_slow.lib

# The partition's layout is merged into the top's GDS, so that the hand-off
# GDS is whole. The register files have no layout in the kit.
export ADDITIONAL_GDS  = $(LANE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fakeregfile.*

# ============================================================================
# Corners and parasitics
# ============================================================================

# Every repair sees the slow and the fast corner, with the partition's view
# of each and the register file's only view. The typical list serves the
# top's own typical timing view alone.
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                               $(LANE_RESULTS)/dmp_lane_slow.lib
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                               $(LANE_RESULTS)/dmp_lane_fast.lib
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                               $(LANE_RESULTS)/dmp_lane_typical.lib
export HOLD_SLACK_MARGIN     = 6

# Every repair_design aims below the slew and capacitance limits, because
# the routed top's extraction reads more wire than the global route
# estimate on nets of ten or so loads. Run R32 left 3 slew violations at
# global route and 3,652 at sign-off's SS corner, 3,084 of them within
# 40 ps of the 320 ps limit and the worst at 472 ps.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/set_rc.tcl

# ============================================================================
# Synthesis
# ============================================================================

export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HDL_FRONTEND     = slang
# ABC maps for area here, because the top's cell count is held to a limit.
# On the partition it gave 8,218 cells against 9,094 with -noabc.
export SYNTH_ARGS             =
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 800

# Same flop mapping and scan swap as the partition
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
export POST_SYNTH_TCL          = $(FLOW_DIR)/common/scan_replace.tcl

# ============================================================================
# Floorplan
# ============================================================================

# The outline is an L: the bounding box S x S less its south-west quadrant.
# Each arm holds a 2 x 2 array of partitions, so the quadrant side Q is two
# partition sides, one channel and two margins, rounded up to four rows. The
# 6 um margin leaves rows at least 2.9 um wide beside the outer partitions,
# enough to hold one strap of each supply at the top's 2.16 um M5 pitch.
LANE_LEF      = $(LANE_RESULTS)/dmp_lane.lef
ARM_CHANNEL   = 9.5
ARM_MARGIN    = 6
DERIVED_Q    := $(shell awk -v channel=$(ARM_CHANNEL) -v margin=$(ARM_MARGIN) \
                  '$$1 == "SIZE" { side = ($$2 > $$4 ? $$2 : $$4); \
                                   q = 2 * side + channel + 2 * margin; \
                                   printf "%.2f", 1.08 * int(q / 1.08 + 0.999); exit }' $(LANE_LEF))

# Q is also derived from the top's own cells (specification 6.6): they are
# placed in the corner quadrant and the arm margins next to it, at no more
# than 60% of the area left after the five banks and their 2 um halos, so
# Q^2 + 12 Q - BANK_KEEPOUT >= A / 0.6, where A is the synthesized area less
# the partitions and banks. The outline's Q is the larger of the two,
# rounded up to four rows. Before the first synthesis only the partitions'
# Q is known.
TOP_UTIL      = 0.60
BANK_KEEPOUT  = 1977.6
SYNTH_STAT    = $(abspath $(WORK_HOME))/reports/asap7/dmp_top/base/synth_stat.txt
TOP_LOGIC_AREA := $(shell test -s $(SYNTH_STAT) && awk \
                  '/Chip area for module/ { total = $$NF } \
                   $$NF == "dmp_lane" || $$NF == "fakeregfile_64x64" { macros += $$2 } \
                   END { if (total > 0) printf "%.0f", total - macros }' $(SYNTH_STAT))
TOP_Q        := $(if $(TOP_LOGIC_AREA),$(shell awk -v a=$(TOP_LOGIC_AREA) -v u=$(TOP_UTIL) -v k=$(BANK_KEEPOUT) \
                  'BEGIN { q = -6 + sqrt(36 + k + a / u); printf "%.2f", 1.08 * int(q / 1.08 + 0.999) }'))
DERIVED_Q    := $(shell awk -v a=$(DERIVED_Q) -v b=$(or $(TOP_Q),0) 'BEGIN { printf "%.2f", (a > b ? a : b) }')

# An outline of another Q may be set for a trial (runs R5 to R20 used
# 163.08 and 210.60 um). Left empty, the top is built in the derived L.
TRIAL_Q       =
QUADRANT     := $(if $(TRIAL_Q),$(TRIAL_Q),$(DERIVED_Q))
SIDE         := $(shell awk -v q=$(QUADRANT) 'BEGIN { printf "%.2f", 2 * q }')
CORE_IN      := $(shell awk -v q=$(QUADRANT) 'BEGIN { printf "%.2f", q + 2 }')
CORE_OUT     := $(shell awk -v q=$(QUADRANT) 'BEGIN { printf "%.2f", 2 * q - 2 }')

export DIE_AREA  = 0 $(QUADRANT) $(QUADRANT) $(QUADRANT) $(QUADRANT) 0 \
                   $(SIDE) 0 $(SIDE) $(SIDE) 0 $(SIDE)
export CORE_AREA = 2 $(CORE_IN) $(CORE_IN) $(CORE_IN) $(CORE_IN) 2 \
                   $(CORE_OUT) 2 $(CORE_OUT) $(CORE_OUT) 2 $(CORE_OUT)
export ARM_CHANNEL ARM_MARGIN

# Pins are placed by script during floorplan, which also skips the stock
# pin placer of the placement stage
export FOOTPRINT_TCL       = $(FLOW_DIR)/dmp_top/pin_placement.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/dmp_top/macro_placement.tcl
export PDN_TCL             = $(FLOW_DIR)/dmp_top/pdn.tcl

export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ============================================================================
# Placement
# ============================================================================

# Spread to the partition's density (0.10) with a free site beside every
# cell, run R28's router left as many markers after its first pass as R26's
# (114,413 and 113,574) over 18% more wire, and the longer nets missed the
# configuration crossing, so the core stays compact.
export PLACE_DENSITY_LB_ADDON = 0.20

# scan_en and test_mode get placed buffer trees before the placement repair
export PRE_RESIZE_TCL = $(FLOW_DIR)/common/test_input_trees.tcl

# Global placement leaves some lane input buffers where the channels of an
# arm cross, under the channel blockages, more than a partition side from
# the nearest free row
export DETAIL_PLACEMENT_ARGS = -max_displacement 80

# The core misses core_clk in the RTL: the write scheduler's round is not
# within the loop rule of specification 3.7 (review row T3), and runs R8,
# R21 and R22 time it at -637 ps alone. Its setup misses are logic depth,
# which no repair removes: the floorplan's timing repair made 74 ps in its
# first 110 passes against a -1,017 ps miss (run R5), and the timing-driven
# global placement did not finish its first repair in 10 minutes. So no
# stage repairs setup while SETUP_REPAIR = 0 (the margin lets every repair
# pass over those paths; the miss stays open in signoff/pending), while hold
# and the design rules are still repaired, and placement runs for
# routability alone.
SETUP_REPAIR ?= 0
export SETUP_SLACK_MARGIN ?= $(if $(filter 1,$(SETUP_REPAIR)),0,-3000)
export GPL_TIMING_DRIVEN  ?= 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/common/scan_stitch.tcl
export SCAN_CHAINS            = core_clk:16 hclk:17

# ============================================================================
# Clock tree
# ============================================================================

# core_clk runs as a placed trunk from its port to a tap near the inner
# corner. From the tap the tree builder makes the partition branch and the
# register tree, which is then buffered to the partitions' latency read from
# their slow view. The banks' clock pins hang on the register tree. Timing
# is repaired after the SDC is read again against the built tree.
export REGISTER_TREE_MACROS   = fakeregfile_*
export PARTITION_SLOW_LIB     = $(LANE_RESULTS)/dmp_lane_slow.lib
export PRE_CTS_TCL            = $(FLOW_DIR)/dmp_top/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/dmp_top/post_cts.tcl

# The shift session also repairs slew and capacitance, on the scan enable
# nets that func holds constant. On a copy of run R28's clock tree database
# it left 19 of 132 slew violations in shift, the worst from 672 to 444 ps.
export SHIFT_REPAIR_DESIGN    = 1

# Shift hold is repaired again on the global route database. The status
# snapshot's hclk endpoints, captured from the core_clk tree, came out 42 ps
# worse routed than at global route (run R32, -50.9 ps at SS), so they carry
# the clock's 8 ps of hold uncertainty and those 42 ps in this session.
export SHIFT_CROSSING_HOLD    = 50

# ============================================================================
# Routing
# ============================================================================

# A trial (TRIAL = 1) judges a floorplan quickly: the global route keeps
# what overflow remains after three congestion passes (in the outline grown
# to Q = 210.60 um, about 2,600 at the west bank's pin edge, run R7; with
# five passes the router stopped on GRT-0229) and leaves it to the detailed
# router (flow/dmp_top/global_route_trial.tcl), which makes one pass. That
# pass took 58 minutes and 48.2 GB at 8 threads on a congested trial (run
# R20). A full run (TRIAL = 0) takes the flow's own global route, which
# refuses overflow, and routes in detail until the router's markers are
# gone. The router needs most of the machine's memory either way, so
# nothing else should run beside it.
# Repair buffers of the global route step may be legalized up to 200 um
# away, as far as any point of the notch is from a row
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/dmp_top/pre_global_route.tcl
export GRT_PLACEMENT_REACH  = 200
# Capacity of each layer in the global route, read by that step and by the
# incremental global routes of the sessions after it
export GRT_LAYER_TCL        = $(FLOW_DIR)/dmp_top/layer_adjustments.tcl

TRIAL ?= 0
export SKIP_REPORT_METRICS = 1
ifeq ($(TRIAL),1)
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 3 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 0
endif
