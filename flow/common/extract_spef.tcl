# ============================================================================
# extract_spef.tcl  SPEF of a routed database
# ============================================================================

# The database is not written back. Extraction reorders the wires in memory,
# and the detailed router cannot read such wires again (run R27).

read_db $::env(RESULTS_DIR)/$::env(SPEF_SOURCE).odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(SPEF_SOURCE).spef
