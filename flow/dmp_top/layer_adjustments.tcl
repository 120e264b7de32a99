# ============================================================================
# layer_adjustments.tcl  Global route capacity of each routing layer
# ============================================================================

# With the platform's 0.25 on every layer the global route of run R39 used
# M2 at 46% and M3 at 49% of their capacity and M6 and M7 at 20% and 7%,
# and the detailed router's first pass on the same settings (run R37) left
# 123,257 markers, about 68,000 of them on M2 (36,426 end-of-line
# keep-outs) and 34,000 on M3, against 13,000 on M4 and under 3,000 above.
# M2 and M3 also carry the cells' pin access, which the global route does
# not count, so they get less capacity and the upper layers take more of
# the through routes. With 0.55 on M2 and 0.45 on M3 the overflow passes
# had not ended after 16 of 30 iterations (47 minutes, stopped); with the
# values below the global route of run R40 ended without overflow.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.25
