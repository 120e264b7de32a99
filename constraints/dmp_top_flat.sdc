# ============================================================================
# dmp_top_flat.sdc  Partition crossings for flat timing of the top
# ============================================================================

# Read after dmp_top.sdc when both levels are timed flat. Each partition
# bounds its own crossings between its lane clock and core_clk, which the
# top's constraints do not name because its partitions are timed through
# their views. Timed flat, the top carries them for every instance, with
# the reasons given in dmp_lane.sdc.
if {[info exists ::SIGNOFF_MODE]} {
  set flat_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set flat_mode $::env(SIGNOFF_MODE)
} else {
  set flat_mode func
}

for {set lane 0} {$lane < 8} {incr lane} {
  if {$flat_mode eq "func"} {
    set lane_clock [get_clocks lane_rxclk_$lane]
    set_max_delay 800 -ignore_clock_latency -from $lane_clock -to [get_clocks core_clk]
    set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clock
    set_false_path -hold -from $lane_clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $lane_clock
  } else {
    set first_stages [get_pins [list u_lane_$lane/u_elastic_buffer.u_read_pointer_sync.stage1*/D \
                                     u_lane_$lane/u_elastic_buffer.u_write_pointer_sync.stage1*/D \
                                     u_lane_$lane/u_lock_sync.stage1*/D]]
    set_false_path -hold -to $first_stages
  }
}
