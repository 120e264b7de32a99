# ============================================================================
# post_cts.tcl  Register tree balanced to the partitions
# ============================================================================

# insert_clock_buffer and the tap nets come from pre_cts.tcl, which ran
# earlier in this session
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# Internal core_clk insertion of the partition, min and max, from its view
proc view_insertion {lib_file pin} {
  set channel [open $lib_file]
  set text    [read $channel]
  close $channel
  set body [string range $text [string first "pin(\"$pin\")" $text] end]
  set found {}
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $body -> value]} {
      error "post_cts: no ${kind}_clock_tree_path on $pin in $lib_file"
    }
    lappend found $value
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc arrival_spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# ============================================================================
# Partition branches
# ============================================================================

# The branches have equal buffer counts, but a buffer on a long segment is
# slower than one on a short segment. A branch that arrives more than half
# a buffer early gets one more buffer at its start, by the tap.
set lane_pins    [get_pins u_lane_*/core_clk]
set block        [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

for {set round 0} {$round < 4} {incr round} {
  set latest [tcl::mathfunc::max {*}[lmap pin $lane_pins {get_property $pin arrival_max_rise}]]
  set added  0
  foreach pin $lane_pins {
    if {$latest - [get_property $pin arrival_max_rise] < 15.0} {
      continue
    }
    set lane  [string range [get_full_name [get_cells -of_objects $pin]] end end]
    set first [[$block findInst clkbuf_core_lane_${lane}_1] findITerm A]
    lassign [$first getAvgXY] found x y
    insert_clock_buffer clkbuf_core_lane_${lane}_even_$round $trunk_master \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$first getNet] [list $first]
    incr added
  }
  puts [format "Branches %d: latest %.1f ps, spread %.1f ps, %d buffers added" \
          $round $latest [arrival_spread $lane_pins] $added]
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}

# ============================================================================
# Register tree against the partitions
# ============================================================================

# The top's flops must see core_clk when the partitions' flops do, that is
# at the partition pin plus the partition's own insertion. The two trees
# part at the tap, so the shorter side gets buffers right after the tap,
# one at a time, until the gap is under half a buffer. Timed at the slow
# corner, where the view's insertion is read.
lassign [view_insertion $::env(PARTITION_SLOW_LIB) core_clk] inner_min inner_max
set partition_insertion [expr {($inner_min + $inner_max) / 2.0}]

set core_top_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  if {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend core_top_pins $pin
  }
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set lanes_pin    [[$block findInst clkbuf_core_lanes] findITerm A]
foreach iterm [$::core_tap_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ne $lanes_pin} {
    set core_mux_pin $iterm
  }
}
set step 35.0

for {set round 0} {$round < 24} {incr round} {
  set lane_arrival [mean_arrival $lane_pins]
  set top_arrival  [mean_arrival $core_top_pins]
  set gap [expr {$lane_arrival + $partition_insertion - $top_arrival}]
  puts [format "Balance %2d: partition pins %.1f ps (spread %.1f), partition flops %.1f ps, top flops %.1f ps (spread %.1f), gap %.1f ps" \
          $round $lane_arrival [arrival_spread $lane_pins] [expr {$lane_arrival + $partition_insertion}] \
          $top_arrival [arrival_spread $core_top_pins] $gap]
  if {abs($gap) < $step / 2.0} {
    break
  }
  if {$gap > 0} {
    set load $core_mux_pin
  } else {
    set load $lanes_pin
  }
  lassign [$load getAvgXY] found x y
  insert_clock_buffer clkbuf_core_balance_$round $delay_master \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$load getNet] [list $load]
  estimate_parasitics -placement
  set before $gap
  set after  [expr {[mean_arrival $lane_pins] + $partition_insertion - [mean_arrival $core_top_pins]}]
  set step   [expr {max(5.0, abs($before - $after))}]
}
detailed_placement

source [file join [file dirname [info script]] .. common post_cts.tcl]
