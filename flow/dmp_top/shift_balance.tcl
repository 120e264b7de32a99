# ============================================================================
# shift_balance.tcl  scan_clk legs balanced for shift hold
# ============================================================================

# In shift, scan_clk reaches the top's registers through the core_clk and
# hclk muxes and the partitions through their own scan_clk buffers. The
# core_clk side then carries the whole register tree, which is balanced to
# the partitions, while the hclk mux sits on the port buffer, so the hclk
# registers took scan_clk about 350 ps before the core registers and the
# shift hold repair put 6,463 buffers on the configuration paths between
# them (run R13's clock tree database). Each leg therefore gets delay
# buffers at its input until it is within half a buffer of the latest.
# Sourced by repair_shift_hold.tcl with the shift constraints loaded.

set block        [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Register clock pins behind a driver pin, through buffers and inverters
proc tree_sinks {driver} {
  set sinks   {}
  set pending [list $driver]
  while {[llength $pending]} {
    set pin     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    # The tree builder's dummy loads leave some buffer outputs without a net
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set library_cell [get_lib_cells -of_objects $cell]
      if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        lappend pending [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $load is_register_clock] && ![get_property $cell is_memory]} {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Internal scan_clk insertion of the partition, the mean of its view's
# min and max clock tree paths
proc view_mean_insertion {lib_file pin} {
  set channel [open $lib_file]
  set text    [read $channel]
  close $channel
  set body  [string range $text [string first "pin(\"$pin\")" $text] end]
  set total 0.0
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $body -> value]} {
      error "shift_balance: no ${kind}_clock_tree_path on $pin in $lib_file"
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2.0}]
}

# ============================================================================
# Legs
# ============================================================================

# A leg is the odb input pin where delay goes in, with the mean arrival at
# its registers
set ::partition_insertion [view_mean_insertion $::env(PARTITION_SLOW_LIB) scan_clk]
set legs {}

foreach mux {u_core_clock_mux u_hclk_mux} {
  set ao22 [get_cells $mux.u_clock_ao22]
  set scan_input ""
  foreach pin [get_pins -of_objects $ao22 -filter "direction == input"] {
    if {"scan_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      set scan_input $pin
    }
  }
  if {$scan_input eq ""} {
    error "shift_balance: $mux has no input on scan_clk"
  }
  set sinks [tree_sinks [get_pins -of_objects $ao22 -filter "direction == output"]]
  if {![llength $sinks]} {
    error "shift_balance: $mux reaches no register"
  }
  set iterm [[$block findInst $mux.u_clock_ao22] findITerm [get_property $scan_input lib_pin_name]]
  lappend legs [list $mux $iterm [list top $sinks]]
}

for {set lane 0} {$lane < 8} {incr lane} {
  set buffer [$block findInst clkbuf_scan_clk_lane_$lane]
  if {$buffer eq "NULL"} {
    error "shift_balance: no clkbuf_scan_clk_lane_$lane"
  }
  lappend legs [list u_lane_$lane [$buffer findITerm A] [list partition [get_pins u_lane_$lane/scan_clk]]]
}

proc leg_arrival {leg} {
  lassign [lindex $leg 2] kind pins
  if {$kind eq "top"} {
    return [mean_arrival $pins]
  }
  return [expr {[get_property $pins arrival_max_rise] + $::partition_insertion}]
}

# ============================================================================
# Balance
# ============================================================================

set step 35.0
for {set round 0} {$round < 12} {incr round} {
  set arrivals [lmap leg $legs {leg_arrival $leg}]
  set latest   [tcl::mathfunc::max {*}$arrivals]
  set report   {}
  set added    {}
  foreach leg $legs arrival $arrivals {
    lappend report [format "%s %.1f" [lindex $leg 0] $arrival]
    set count [expr {int(($latest - $arrival) / $step + 0.5)}]
    if {$count == 0} {
      continue
    }
    set load [lindex $leg 1]
    lassign [$load getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $delay_master "clkbuf_scan_balance_${round}_[lindex $leg 0]_$index"]
      set output [odb::dbNet_create $block "clkbuf_scan_balance_${round}_[lindex $leg 0]_${index}_net"]
      $output setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$load getNet]
      [$buffer findITerm Y] connect $output
      $load disconnect
      $load connect $output
    }
    lappend added [list $leg $arrival $count]
  }
  puts "Shift balance $round: [join $report {, }] ps"
  if {![llength $added]} {
    break
  }
  estimate_parasitics -placement

  # The delay of one buffer, as measured on this round's legs
  set measured {}
  foreach entry $added {
    lassign $entry leg before count
    lappend measured [expr {([leg_arrival $leg] - $before) / $count}]
  }
  set step [expr {max(5.0, [tcl::mathfunc::max {*}$measured])}]
}
detailed_placement
estimate_parasitics -placement
