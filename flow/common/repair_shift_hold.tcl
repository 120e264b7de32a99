# ============================================================================
# repair_shift_hold.tcl  Hold repair of the shift mode after the tree
# ============================================================================

# The stage repair sees the func constraints only. Shift has its own clock
# (scan_clk through both clock muxes) and its own port budgets, and OpenSTA
# cannot remove one mode's constraints in a session, so shift is repaired
# in a session of its own on the clock tree database, which it writes back.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(RESULTS_DIR)/4_cts.odb
read_db $database

set ::SIGNOFF_MODE     shift
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# A level may first balance its shift clock legs
if {[info exists ::env(SHIFT_BALANCE_TCL)]} {
  source $::env(SHIFT_BALANCE_TCL)
}

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# ============================================================================
# Repair
# ============================================================================

# Nets that func holds constant, such as the scan enable trees, are
# repaired for slew and capacitance only here
if {[env_var_equals SHIFT_REPAIR_DESIGN 1]} {
  report_check_types -max_slew -max_capacitance -violators
  repair_design -verbose
}

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $database
