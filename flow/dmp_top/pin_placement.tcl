# ============================================================================
# pin_placement.tcl  Top-level pins by interface and edge
# ============================================================================

source [file join [file dirname [info script]] .. common pin_rows.tcl]

# The die is S x S less its south-west quadrant of side Q = S / 2
set block  [ord::get_db_block]
set die    [$block getDieArea]
set side   [ord::dbu_to_microns [$die xMax]]
set corner [expr {$side / 2.0}]
set margin 5.0

# Ports of one lane: reset, the low data half, clock, the high data half
proc lane_ports {lane} {
  set word {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
    lappend word "lane_rxdata\[$bit\]"
  }
  return [concat "lane_rst_n\[$lane\]" \
                 [lrange $word 0 31] \
                 "lane_rxclk\[$lane\]" \
                 [lrange $word 32 end]]
}

# ============================================================================
# Lanes 0 to 3, north edge of the notch
# ============================================================================

# West to east: lane 2 up the west margin outside lane 0, lane 3 up the
# column channel outside lane 1, so that no lane bus crosses another
set quarter [expr {$corner / 4.0}]
set index   0
foreach lane {2 0 3 1} {
  set from [expr {$index * $quarter + 1.0}]
  set to   [expr {($index + 1) * $quarter - 1.0}]
  place_pin_row [lane_ports $lane] M5 south $corner $from $to
  incr index
}

# ============================================================================
# Lanes 4 to 7, east edge of the notch
# ============================================================================

# South to north: each west-column lane beside its partition, each
# east-column lane above it, routed over the west column
set index 0
foreach lane {5 7 4 6} {
  set from [expr {$index * $quarter + 1.0}]
  set to   [expr {($index + 1) * $quarter - 1.0}]
  place_pin_row [lane_ports $lane] M4 west $corner $from $to
  incr index
}

# ============================================================================
# FlexE interface, north edge of the corner quadrant
# ============================================================================

set flexe_pins [concat flexe_cal_start flexe_valid flexe_cal_sel \
                       [ports_matching {flexe_data[*]}]]
place_pin_row $flexe_pins M5 north $side [expr {$corner + $margin}] [expr {$side - $margin}]

# ============================================================================
# Clocks, AHB-Lite, test and resets, east edge
# ============================================================================

# core_clk enters at the height of the inner corner, where its trunk taps
set bus_pins [concat core_clk core_rst_n hclk hresetn \
                     [ports_matching {ahb_*}]]
place_pin_row $bus_pins M4 east $side [expr {$corner + $margin}] [expr {$side - $margin}]

set test_pins [concat test_mode scan_clk scan_en \
                      [ports_matching {scan_in[*]}] \
                      [ports_matching {scan_out[*]}]]
place_pin_row $test_pins M4 east $side $margin [expr {$corner - $margin}]

check_pins_placed
