# ============================================================================
# final_report.tcl  Final database, DEF, netlist and SPEF of the L die
# ============================================================================

# The stock final step deletes every obstruction before it writes the DEF,
# and stops on the ones that the polygon die reserves for its notch
# (ODB-1111), so this step deletes only the others.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_2_eco.odb 6_2_eco.sdc
set_propagated_clock [all_clocks]
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

# Routing obstructions
set block   [ord::get_db_block]
set deleted 0
set kept    0
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} {
    incr kept
    continue
  }
  odb::dbObstruction_destroy $obstruction
  incr deleted
}
puts "Deleted $deleted routing obstructions, kept $kept of the die's own"

write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef

# One read for each corner, or the fast corner's hold reads a few ps off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_cell_usage
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
