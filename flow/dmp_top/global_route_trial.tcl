# ============================================================================
# global_route_trial.tcl  Global route of the top in a trial outline
# ============================================================================

# The flow's own step ends with incremental passes that refuse any overflow
# left by the first route (GRT-0116), and the trial outline keeps some at the
# west bank's pins. This step routes once with the trial's arguments, keeps
# the overflow for the detailed router, and writes what the next step reads.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
             {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db  $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
