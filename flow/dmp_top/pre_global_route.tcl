# ============================================================================
# pre_global_route.tcl  Legalizer reach for the global route's repairs
# ============================================================================

# The global route step legalizes its repair buffers with the placer's
# default reach of 100 rows. A long-wire buffer on a route across an arm's
# channel crossing or the notch lies further than that from a free row, and
# the step then stops on DPL-0036 (run R28), so every bare call in this step
# gets the reach of the placement stage.
rename detailed_placement stage_detailed_placement

proc detailed_placement {args} {
  if {[lsearch -exact $args -max_displacement] < 0} {
    lappend args -max_displacement $::env(GRT_PLACEMENT_REACH)
  }
  stage_detailed_placement {*}$args
}

source $::env(GRT_LAYER_TCL)
