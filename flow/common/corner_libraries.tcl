# ============================================================================
# corner_libraries.tcl  Liberty files of one view corner
# ============================================================================

set corner $::env(VIEW_CORNER)
switch $corner {
  slow    { set libraries $::env(WC_NLDM_LIB_FILES) }
  typical { set libraries $::env(TC_NLDM_LIB_FILES) }
  fast    { set libraries $::env(BC_NLDM_LIB_FILES) }
  default { error "corner_libraries: unknown corner $corner" }
}
set libraries [concat $libraries $::env(ADDITIONAL_LIBS)]

# A level that holds a hardened block lists its libraries per corner, as
# ORFS names them, so that the block is read through its view of the same
# corner and not through the one view in ADDITIONAL_LIBS
set corner_libraries [string toupper $corner]_LIB_FILES
if {[info exists ::env($corner_libraries)]} {
  set libraries $::env($corner_libraries)
}
