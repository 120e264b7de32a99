# ============================================================================
# macro_placement.tcl  Deskew RAM against the east edge of the lane partition
# ============================================================================

# The RAM's pins are all on its west edge, so it goes flush against the east
# edge of the core and faces the logic. It is mirrored about the x axis (MX),
# which puts rdata_out at its top, close to the dsk_rdata pins on the north
# edge. Rows above it are kept for the core pins to reach the logic.

set block [ord::get_db_block]
set rams  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams $inst
  }
}
if {[llength $rams] != 1} {
  error "macro_placement: expected one RAM, found [llength $rams]"
}
set ram    [lindex $rams 0]
set master [$ram getMaster]

set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]
set gap    [ord::microns_to_dbu 5.4]

# Lower left corner on the site and row grid
set core_lx [$core xMin]
set core_ly [$core yMin]
set x [expr {$core_lx + (([$core xMax] - [$master getWidth] - $core_lx) / $site_w) * $site_w}]
set y [expr {$core_ly + (([$core yMax] - $gap - [$master getHeight] - $core_ly) / $row_h) * $row_h}]

place_macro -macro_name [$ram getName] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -orientation MX
