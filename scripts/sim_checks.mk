# ============================================================================
# sim_checks.mk  Scan shift, four-state and lockstep simulation targets
# ============================================================================

PYTHON       ?= python3
SIM_THREADS  ?= 2
LANE_RESULTS ?= build/dmp_lane/results/asap7/dmp_lane/base
TOP_RESULTS  ?= build/dmp_top/results/asap7/dmp_top/base

.PHONY: sim-checks scan-shift-lane scan-shift-top four-state-lane four-state-top four-state-top-yosys
.PHONY: retimed-check-top

sim-checks: scan-shift-lane four-state-lane

# ============================================================================
# Scan shift
# ============================================================================

# The most advanced placed or routed database of each level. With none, the
# placement database is named so that the script stops on it.
SCAN_STAGES   = 3_place 4_cts 5_1_grt 5_route 6_final
LANE_SCAN_ODB ?= $(or $(lastword $(wildcard $(SCAN_STAGES:%=$(LANE_RESULTS)/%.odb))),$(LANE_RESULTS)/3_place.odb)
TOP_SCAN_ODB  ?= $(or $(lastword $(wildcard $(SCAN_STAGES:%=$(TOP_RESULTS)/%.odb))),$(TOP_RESULTS)/3_place.odb)

scan-shift-lane:
	$(PYTHON) scripts/scan_shift.py --design designs/dmp_lane.json \
	  --odb $(LANE_SCAN_ODB) --work build/scan/dmp_lane --threads $(SIM_THREADS)

# The top's netlist holds the partitions as blocks, so the lane's netlist
# goes in beside it
scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --design designs/dmp_top.json \
	  --odb $(TOP_SCAN_ODB) --odb $(LANE_SCAN_ODB) --work build/scan/dmp_top --threads $(SIM_THREADS)

# ============================================================================
# Four-state reset check
# ============================================================================

four-state-lane:
	$(PYTHON) scripts/four_state.py --design designs/dmp_lane.json \
	  --work build/four_state/dmp_lane --drive cfg_enable=1

# ahb_hready is held high, as an AHB-Lite bus shows it while no data phase is open.
# The core units index packed arrays by variable, which Icarus cannot read, so
# the second target elaborates the top with Yosys first.
four-state-top:
	$(PYTHON) scripts/four_state.py --design designs/dmp_top.json \
	  --work build/four_state/dmp_top --drive ahb_hready=1 \
	  --pulse flexe_cal_start=core_clk:16 --release-clock hclk

four-state-top-yosys:
	$(PYTHON) scripts/four_state.py --design designs/dmp_top.json --yosys \
	  --work build/four_state/dmp_top_yosys --drive ahb_hready=1 \
	  --pulse flexe_cal_start=core_clk:16 --release-clock hclk

# ============================================================================
# Registers that synthesis replaces
# ============================================================================

# The sign-off comparison of RTL and netlist cannot move what the top's
# [[retimed]] registers feed, so the synthesized top runs beside the RTL on
# the bench's workload instead, with lane RTL in its partitions
RETIMED_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v

retimed-check-top:
	$(PYTHON) scripts/retimed_check.py --netlist $(RETIMED_NETLIST) \
	  --work build/retimed/dmp_top --threads $(SIM_THREADS)
