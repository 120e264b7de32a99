# ============================================================================
# post_cts.tcl  Constraints against the built tree, then repair
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the project SDC is read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
