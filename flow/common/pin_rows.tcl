# ============================================================================
# pin_rows.tcl  Pin rows along die edges, on routing tracks
# ============================================================================

# Spread ports evenly from "from" to "to" along the die edge on "side",
# which lies at coordinate "at". Pins on west and east edges take a
# horizontal layer, pins on south and north edges a vertical one.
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

  set step  [expr {[llength $usable] / double($count)}]
  set depth 0.36
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $usable [expr {int(($index + 0.5) * $step)}]]
    set name  [lindex $ports $index]
    if {$side eq "west" || $side eq "east"} {
      place_pin -pin_name $name -layer $layer -location [list $at $track] \
                -pin_size [list $depth 0.024] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $track $at] \
                -pin_size [list 0.024 $depth] -force_to_die_boundary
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
