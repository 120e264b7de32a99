# ============================================================================
# test_input_trees.tcl  Placed buffer trees on scan_en and test_mode
# ============================================================================

# ============================================================================
# Grouping
# ============================================================================

# Recursive halving along the longer side of each group's box
proc split_loads {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_loads [lrange $sorted $half end] $size]]
}

# Input pins of a net with their locations. A block's pin is placed where
# the pin is, not at the block's origin.
proc load_items {net} {
  set items {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    } else {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend items [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin]
  }
  return $items
}

# One buffer at the centre of each group of at most size loads, level by
# level, until the net's driver sees no more than size loads
proc build_tree {net_name prefix size buffer_cell} {
  set level 0
  set items [load_items [get_nets $net_name]]
  puts "test_input_trees: $net_name has [llength $items] loads"
  while {[llength $items] > $size} {
    incr level
    set groups [split_loads $items $size]
    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] \
        -load_pins [lmap item $group {lindex $item 2}] -location [list $x $y] \
        -buffer_name ${prefix}_${level}_${index} -net_name ${prefix}_${level}_${index}
      incr index
    }
    set items [load_items [get_nets $net_name]]
    puts "test_input_trees: $net_name level $level has [llength $groups] buffers"
  }
}

proc buffer_cell {name} {
  set cell [lindex [get_lib_cells */$name] 0]
  if {$cell eq ""} {
    error "test_input_trees: no $name in the libraries"
  }
  return $cell
}

# ============================================================================
# Scan enable
# ============================================================================

# The scan enable reaches every scan flop. Left to repair_design, each buffer
# it adds on that net re-estimates the whole net's Steiner tree, which on the
# top's 20,000 loads did not finish in hours. The net behind the port buffer
# is split by location into groups of at most SCAN_ENABLE_GROUP loads.
# repair_design then sizes the tree and buffers its long wires.
set group_size [expr {[info exists ::env(SCAN_ENABLE_GROUP)] ? $::env(SCAN_ENABLE_GROUP) : 24}]

set net [get_nets scan_en]
if {[llength $net] != 1} {
  error "test_input_trees: no net scan_en"
}
set loads [get_pins -of_objects $net -filter "direction == input"]
if {[llength $loads] == 1} {
  set port_buffer [get_cells -of_objects $loads]
  if {[get_property [get_lib_cells -of_objects $port_buffer] is_buffer]} {
    set net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
  }
}
build_tree [get_full_name $net] scan_enable $group_size [buffer_cell BUFx4_ASAP7_75t_R]

# ============================================================================
# Test mode
# ============================================================================

# test_mode selects the clock muxes and enters every partition. The flow
# holds it by case analysis, and neither the port buffering nor repair_design
# touches a net held constant, so its dozen loads across the die were left
# on one wire from the port, with slews up to 5 ns (run R9). Each load gets
# a strong buffer beside it, because a partition's test_mode pin has no slew
# limit that repair_design would see. Those buffers are joined two at a time
# up to a buffer at the port, and the case analysis is lifted for this
# session, so that the placement repair that follows buffers the long wires
# of the tree like any other net. The next stage reads the SDC again.
if {[llength [get_ports -quiet test_mode]]} {
  set strong [buffer_cell BUFx12f_ASAP7_75t_R]
  set index  0
  foreach item [load_items [get_nets test_mode]] {
    lassign $item x y pin
    insert_buffer -buffer_cell $strong -load_pins $pin -location [list $x $y] \
      -buffer_name test_mode_load_$index -net_name test_mode_load_$index
    incr index
  }
  build_tree test_mode test_mode 2 $strong

  set port   [sta::sta_to_db_port [get_ports test_mode]]
  set box    [[lindex [$port getBPins] 0] getBBox]
  set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $strong -net [get_nets test_mode] \
    -load_pins [get_pins -of_objects [get_nets test_mode] -filter "direction == input"] \
    -location [list $port_x $port_y] -buffer_name test_mode_port -net_name test_mode_port
  unset_case_analysis [get_ports test_mode]
}
