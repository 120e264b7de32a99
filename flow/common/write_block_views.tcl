# ============================================================================
# write_block_views.tcl  Abstract LEF and one corner's timing model
# ============================================================================

# Run through the ORFS "run" target, once per corner, because a session with
# several corners writes the slow clock-to-output into every view.
# VIEW_CORNER is slow, typical or fast; VIEW_SOURCE is the stage database,
# the routed one with the parasitics that the final report extracted beside
# it, or the clock tree database. VIEW_ABSTRACT names the abstract LEF when
# it is not the level's hand-off LEF itself.

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
switch $corner {
  slow    { set libraries $::env(WC_NLDM_LIB_FILES) }
  typical { set libraries $::env(TC_NLDM_LIB_FILES) }
  fast    { set libraries $::env(BC_NLDM_LIB_FILES) }
  default { error "write_block_views: unknown corner $corner" }
}
set libraries [concat $libraries $::env(ADDITIONAL_LIBS)]

# A level that holds a hardened block lists its libraries per corner, as
# ORFS names them, so that the block is read through its view of the same
# corner and not through the one view in ADDITIONAL_LIBS
set corner_libraries [string toupper $corner]_LIB_FILES
if {[info exists ::env($corner_libraries)]} {
  set libraries $::env($corner_libraries)
}

source $::env(PLATFORM_TCL)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# The model is written without driving cells, which it would otherwise count
# into every arc, and with every clock of both modes, so that the top can
# time the block's ports in func and in shift, with the clocks propagated
# through the built tree.
set ::block_view       1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

# Before routing (the clock tree database that CI uses) the wires are
# estimated from placement
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {$::env(VIEW_SOURCE) eq "6_final"} {
  read_spef $spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
                   -cell_name $::env(DESIGN_NAME) \
                   $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "typical"} {
  set abstract $::env(DESIGN_NAME).lef
  if {[info exists ::env(VIEW_ABSTRACT)]} {
    set abstract $::env(VIEW_ABSTRACT)
  }
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$abstract
}
