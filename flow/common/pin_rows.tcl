# ============================================================================
# pin_rows.tcl  Pin rows along die edges, on routing tracks
# ============================================================================

# Spread ports evenly from "from" to "to" along a die edge at coordinate
# "at". The side names the edge by the direction it faces, so the north
# edge of the notch is a south side. Pins on west and east sides take a
# horizontal layer, pins on south and north sides a vertical one.
proc place_pin_row {ports layer side at from to} {
  set block [ord::get_db_block]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$side eq "west" || $side eq "east"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set usable {}
  foreach track $tracks {
    set track [ord::dbu_to_microns $track]
    if {$track >= $from && $track <= $to} {
      lappend usable $track
    }
  }
  set count [llength $ports]
  if {$count > [llength $usable]} {
    error "place_pin_row: $count pins do not fit between $from and $to on $layer"
  }

  # The pin reaches inward from the edge. Its location is its centre, given
  # exactly, because the placer's snap to the die boundary would take the
  # bounding box of an L-shaped die instead of the notch edges.
  set step  [expr {[llength $usable] / double($count)}]
  set depth 0.36
  switch $side {
    west  { set inward [expr {$at + $depth / 2.0}] }
    east  { set inward [expr {$at - $depth / 2.0}] }
    south { set inward [expr {$at + $depth / 2.0}] }
    north { set inward [expr {$at - $depth / 2.0}] }
  }
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $usable [expr {int(($index + 0.5) * $step)}]]
    set name  [lindex $ports $index]
    if {$side eq "west" || $side eq "east"} {
      place_pin -pin_name $name -layer $layer -location [list $inward $track] \
                -pin_size [list $depth 0.024]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $track $inward] \
                -pin_size [list 0.024 $depth]
    }
  }
}

# Port names matching a pattern, buses in bit order
proc ports_matching {pattern} {
  set names [lmap port [get_ports -quiet $pattern] {get_full_name $port}]
  return [lsort -dictionary $names]
}

# Every port must have a place once the rows are done
proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "pin placement: [$bterm getName] has no place"
    }
  }
}
