# ============================================================================
# pin_placement.tcl  Lane partition pins grouped by interface
# ============================================================================

source [file join [file dirname [info script]] .. common pin_rows.tcl]

set block  [ord::get_db_block]
set die    [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]

# ============================================================================
# Lane interface, lower half of the west edge
# ============================================================================

# The recovered clock sits in the middle of its data word
set lane_data [ports_matching {lane_rxdata[*]}]
set lane_pins [concat lane_rst_n \
                      [lrange $lane_data 0 31] \
                      lane_rxclk \
                      [lrange $lane_data 32 end]]

set lane_from [expr {$die_ly + 2.0}]
set lane_to   [expr {($die_ly + $die_uy) / 2.0}]
place_pin_row $lane_pins M4 west $die_lx $lane_from $lane_to

# ============================================================================
# Core interface, east half of the north edge
# ============================================================================

# Test, configuration and status pins run west to east, then the deskew
# control, the clock, and the read word at the east end next to the RAM
# outputs
set deskew_control [lsearch -all -inline -not [ports_matching {dsk_*}] {dsk_rdata*}]
set core_pins [concat test_mode \
                      [ports_matching {scan_*}] \
                      [ports_matching {cfg_*}] \
                      core_rst_n \
                      [ports_matching {sts_*}] \
                      $deskew_control \
                      core_clk \
                      [ports_matching {dsk_rdata[*]}]]

set core_from [expr {($die_lx + $die_ux) / 2.0}]
set core_to   [expr {$die_ux - 2.0}]
place_pin_row $core_pins M5 north $die_uy $core_from $core_to

check_pins_placed
