# ============================================================================
# write_block_views.tcl  Abstract LEF and one corner's timing model
# ============================================================================

# Run through the ORFS "run" target, once per corner, because a session with
# several corners writes the slow clock-to-output into every view.
# VIEW_CORNER is slow, typical or fast; VIEW_SOURCE is the stage database,
# the routed one with the parasitics that the final report extracted beside
# it, or the clock tree database. VIEW_ABSTRACT names the abstract LEF when
# it is not LEVEL.lef.
#
# The commands below print nothing when they succeed, so each is echoed with
# log_cmd and the session ends with its clocks and annotation, to leave a
# record in the run target's log (views_CORNER.log).

source $::env(SCRIPTS_DIR)/util.tcl

source [file join [file dirname [info script]] corner_libraries.tcl]

source $::env(PLATFORM_TCL)
foreach library $libraries {
  log_cmd read_liberty $library
}
log_cmd read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# The model is written without driving cells, which it would otherwise count
# into every arc, and with every clock of both modes, so that the top can
# time the block's ports in func and in shift, with the clocks propagated
# through the built tree.
set ::block_view       1
set ::clock_tree_built 1
log_cmd read_sdc $::env(PROJECT_SDC)

# Before routing (the clock tree database that CI uses) the wires are
# estimated from placement
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {$::env(VIEW_SOURCE) eq "6_final"} {
  log_cmd read_spef $spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  log_cmd estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Session record
report_clock_properties
report_parasitic_annotation

log_cmd write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
                           -cell_name $::env(DESIGN_NAME) \
                           $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "typical"} {
  set abstract $::env(DESIGN_NAME).lef
  if {[info exists ::env(VIEW_ABSTRACT)]} {
    set abstract $::env(VIEW_ABSTRACT)
  }
  log_cmd write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$abstract
}
