# ============================================================================
# macro_placement.tcl  Lane partitions on the arms, banks in the corner
# ============================================================================

set block  [ord::get_db_block]
set die    [$block getDieArea]
set side   [ord::dbu_to_microns [$die xMax]]
set corner [expr {$side / 2.0}]

set partitions {}
set banks      {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    dmp_lane          { lappend partitions $inst }
    fakeregfile_64x64 { lappend banks $inst }
  }
}
if {[llength $partitions] != 8 || [llength $banks] != 5} {
  error "macro_placement: found [llength $partitions] partitions and [llength $banks] banks"
}

# ============================================================================
# Lane partitions
# ============================================================================

# Each arm holds a 2 x 2 array in R0 with one channel between columns and
# between rows, in the arm's outer corner at the arm margin from its outer
# edges. The rest of the arm then joins the corner quadrant as one free
# band along the notch, so no top net has to cross a partition to reach the
# core. With the partitions' own Q the array fills the arm, margins
# included. In the west arm lanes 0 and 1 form the south row, next to the
# notch. In the south arm lanes 4 and 5 form the west column, next to the
# notch, with lane 4 in the north row.
set master  [[lindex $partitions 0] getMaster]
set width   [ord::dbu_to_microns [$master getWidth]]
set height  [ord::dbu_to_microns [$master getHeight]]
set channel $::env(ARM_CHANNEL)
set arm_margin $::env(ARM_MARGIN)
set array_x [expr {2 * $width + $channel}]
set array_y [expr {2 * $height + $channel}]
set step_x  [expr {$width + $channel}]
set step_y  [expr {$height + $channel}]

# Lower left corner of each arm's array
set arm_origin [dict create \
                   west  [list $arm_margin [expr {$side - $arm_margin - $array_y}]] \
                   south [list [expr {$side - $arm_margin - $array_x}] $arm_margin]]

#                      quadrant x  quadrant y  column  row
set arm_slot [dict create \
                 0     {0           1           0       0} \
                 1     {0           1           1       0} \
                 2     {0           1           0       1} \
                 3     {0           1           1       1} \
                 4     {1           0           0       1} \
                 5     {1           0           0       0} \
                 6     {1           0           1       1} \
                 7     {1           0           1       0}]

foreach inst $partitions {
  if {![regexp {u_lane_([0-7])$} [$inst getName] -> lane]} {
    error "macro_placement: no slot for [$inst getName]"
  }
  lassign [dict get $arm_slot $lane] quadrant_x quadrant_y column row
  lassign [dict get $arm_origin [expr {$quadrant_x ? "south" : "west"}]] x0 y0
  set x [expr {$x0 + $column * $step_x}]
  set y [expr {$y0 + $row * $step_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# ============================================================================
# Block buffer banks
# ============================================================================

# The five banks stand in a row below the north edge of the corner quadrant,
# each with its west-edge pins facing a strip of logic of its own. A sixth
# strip east of the last bank keeps its rows wide enough for the grid. The
# band above the banks carries the FlexE data to the north edge, and at 5 um
# its global route overflowed above the west bank (run R9), so it is 10 um.
# A bank blocks M1 to M4, and the west arm's buses enter the corner at the
# height of the row, so the row is packed against the east end: with the
# banks spread over the whole edge, 1,803 of the 1,947 overflowed tracks of
# run R10 lay at the west bank.
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set margin      5.0
set strip       16.0
set row_x       [expr {$side - $margin - 5 * $bank_width - 6 * $strip}]
set bank_y      [expr {$side - 10.0 - $bank_height}]
if {$row_x < $corner + $margin} {
  error "macro_placement: the bank row does not fit the corner quadrant"
}

set index 0
foreach name [lsort -dictionary [lmap inst $banks {$inst getName}]] {
  set bank_x [expr {$row_x + ($index + 1) * $strip + $index * $bank_width}]
  place_macro -macro_name $name -location [list $bank_x $bank_y] -orientation R0
  incr index
}

# ============================================================================
# Arm channels
# ============================================================================

# The channels between the partitions of an arm are narrow and carry the
# wires to the partitions' pins, which cannot cross a partition below M6.
# Cells placed there crowd those wires, so the rows are cut out of the
# column and row channel of each arm. A placement blockage would not do: the
# tap cells still go into the rows under it and then fail the placement check.
proc cut_rows_in {block x1 y1 x2 y2} {
  set left   [ord::microns_to_dbu $x1]
  set bottom [ord::microns_to_dbu $y1]
  set right  [ord::microns_to_dbu $x2]
  set top    [ord::microns_to_dbu $y2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set pitch   [$row getSpacing]
    set start   [$box xMin]
    set end     [$box xMax]
    set y       [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $start) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $start $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_start [expr {$start + (($right - $start + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($end - $east_start) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

foreach arm {west south} {
  lassign [dict get $arm_origin $arm] x0 y0
  set x1 [expr {$x0 + $array_x}]
  set y1 [expr {$y0 + $array_y}]
  cut_rows_in $block [expr {$x0 + $width}] $y0 [expr {$x0 + $width + $channel}] $y1
  cut_rows_in $block $x0 [expr {$y0 + $height}] $x1 [expr {$y0 + $height + $channel}]
}

# ============================================================================
# Bank pin edges
# ============================================================================

# A bank has about 150 pins on its west edge, on M4. In runs R7 and R9 the
# global route overflowed along the west bank's edge, where the wires into
# its pins meet the west arm's buses (about 2,300 of 2,630 tracks). Rows
# are cut from a strip along each bank's pin edge, so cell pins there do not
# take the tracks of the wires that turn into the bank.
set pin_strip 6.0
foreach inst $banks {
  set box [$inst getBBox]
  set x2  [ord::dbu_to_microns [$box xMin]]
  cut_rows_in $block [expr {$x2 - $pin_strip}] [ord::dbu_to_microns [$box yMin]] \
    $x2 [ord::dbu_to_microns [$box yMax]]
}

