# ============================================================================
# global_route_trial.tcl  Global route of the top in a trial outline
# ============================================================================

# The flow's own step refuses any overflow once its incremental passes end
# (GRT-0116), and the trial outline keeps some. This step runs the same
# route and repairs with the overflow allowed, and writes what the detailed
# route reads. The trial's setup margin leaves setup alone, so the timing
# repair mends hold.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source $::env(GRT_LAYER_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
             {*}$::env(GLOBAL_ROUTE_ARGS)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Slew and capacitance on global-route wires
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
             -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Hold on global-route wires
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
             -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db  $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
