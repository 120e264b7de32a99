# ============================================================================
# pre_cts.tcl  core_clk trunk, tap and port buffers
# ============================================================================

source [file join [file dirname [info script]] .. common pre_cts.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set side  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set inner [expr {$side / 2.0}]

set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set port_master  [$db findMaster BUFx4_ASAP7_75t_L]

# Buffer placed at x, y (um) between input_net and the given loads, which
# move to a new net of its own
proc insert_clock_buffer {name master x y input_net loads} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  return $output
}

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Input loads of a net, split into partition pins and the rest
proc net_loads {net} {
  set partition_pins {}
  set other_pins     {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_pins $iterm
    } else {
      lappend other_pins $iterm
    }
  }
  return [list $partition_pins $other_pins]
}

# ============================================================================
# core_clk trunk
# ============================================================================

# The trunk runs west from the east-edge port to the tap, a few microns
# inside the corner quadrant from the inner corner of the L. The last trunk
# net feeds the partition branch buffer and the top's clock mux, both at
# the tap.
set core_port [$block findBTerm core_clk]
set port_net  [$core_port getNet]
lassign [port_location $core_port] port_x port_y
lassign [net_loads $port_net] partition_pins mux_pins
if {[llength $partition_pins] != 8 || [llength $mux_pins] != 1} {
  error "pre_cts: core_clk has [llength $partition_pins] partition pins and [llength $mux_pins] other loads"
}
set core_mux [[lindex $mux_pins 0] getInst]

# A BUFx12f stage costs about 30 ps at SS and 45 um of M5 only 5 ps, so
# the buffers, not the wire, set the insertion. The buffer pitch that gives
# the least delay per micron, sqrt(2 t / rc), is about 130 um on M5; the
# trunk and branches use 100 um (45 and 60 um until run R26, whose core_clk
# reached the partitions' flops 654.5 ps after the port).
set tap_x        [expr {$inner + 4.0}]
set tap_y        [expr {$inner + 4.0}]
set trunk_y      [expr {$port_y - 1.0}]
set trunk_pitch  100.0
set trunk_length [expr {$port_x - 4.0 - $tap_x}]
set trunk_stages [expr {int(ceil($trunk_length / $trunk_pitch))}]

set net   $port_net
set loads [concat $partition_pins $mux_pins]
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set x [expr {$port_x - 4.0 - $stage * $trunk_length / $trunk_stages}]
  set net [insert_clock_buffer clkbuf_core_trunk_$stage $trunk_master $x $trunk_y $net $loads]
}
set ::core_tap_net $net

set ::core_lanes_net [insert_clock_buffer clkbuf_core_lanes $trunk_master \
                        $tap_x [expr {$tap_y + 1.08}] $::core_tap_net $partition_pins]
$core_mux setLocation [ord::microns_to_dbu [expr {$tap_x + 3.0}]] [ord::microns_to_dbu $tap_y]

# The mux's select inverter follows the AO22 to the tap, and the test_mode
# buffer that drives it moves half way there. Left where placement put them,
# near the east edge, the inverter drove the AO22 over 200 um with 551 ps of
# slew (run R13); with only the inverter moved, the buffer's wire took 414 ps.
set select_inv [[[[$core_mux findITerm A2] getNet] getFirstOutput] getInst]
set select_drv [[[$select_inv findITerm A] getNet] getFirstOutput]
lassign [$core_mux getLocation] mux_x mux_y
$select_inv setLocation $mux_x [expr {$mux_y + [ord::microns_to_dbu 0.27]}]
if {$select_drv ne "NULL" && [string match BUF* [[[$select_drv getInst] getMaster] getName]]} {
  lassign [[$select_drv getInst] getLocation] drv_x drv_y
  [$select_drv getInst] setLocation [expr {($drv_x + $mux_x) / 2}] [expr {($drv_y + $mux_y) / 2}]
}

# The AO22 of a clock mux is weak, so a trunk buffer beside it drives the
# wire to the root of its tree
proc buffer_mux_output {mux name master} {
  lassign [$mux getLocation] x y
  set net   [[$mux findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  return [insert_clock_buffer $name $master [ord::dbu_to_microns $x] \
            [expr {[ord::dbu_to_microns $y] + 0.27}] $net $loads]
}
set ::core_top_net [buffer_mux_output $core_mux clkbuf_core_top $trunk_master]
puts "core_clk trunk: $trunk_stages stages over [format %.1f $trunk_length] um to the tap at ($tap_x, $tap_y)"

# ============================================================================
# Partition branches
# ============================================================================

# Each branch runs from the tap along x = tap_x to the channel or margin
# above its partition's north edge, then along that channel to the pin,
# with the same number of evenly spaced buffers as the longest branch.
# post_cts.tcl evens out what the different segment loads leave.
set branch_pitch 100.0
set branches     {}
set longest      0.0
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  set pin_x   [ord::dbu_to_microns $x]
  set pin_y   [ord::dbu_to_microns $y]
  set channel [expr {$pin_y + 3.0}]
  set length  [expr {abs($channel - $tap_y) + abs($pin_x - $tap_x)}]
  set longest [expr {max($longest, $length)}]
  lappend branches [list $iterm $pin_x $channel $length]
}
set branch_stages [expr {int(ceil($longest / $branch_pitch))}]

foreach branch $branches {
  lassign $branch iterm pin_x channel length
  set lane [string range [[$iterm getInst] getName] end end]
  set rise [expr {abs($channel - $tap_y)}]
  set step [expr {$channel > $tap_y ? 1.0 : -1.0}]
  set net  $::core_lanes_net
  for {set stage 1} {$stage <= $branch_stages} {incr stage} {
    set distance [expr {$length * $stage / $branch_stages}]
    if {$distance <= $rise} {
      set x $tap_x
      set y [expr {$tap_y + $step * $distance}]
    } else {
      set x [expr {$tap_x + ($pin_x > $tap_x ? 1.0 : -1.0) * ($distance - $rise)}]
      set y $channel
    }
    set net [insert_clock_buffer clkbuf_core_lane_${lane}_$stage $trunk_master $x $y $net [list $iterm]]
  }
}
puts "core_clk branches: $branch_stages stages each, longest [format %.1f $longest] um"

# ============================================================================
# Port buffers
# ============================================================================

# hclk feeds its mux through a buffer at the port, and each lane clock its
# partition pin through one at the port and one at the pin
set hclk_port [$block findBTerm hclk]
lassign [port_location $hclk_port] x y
lassign [net_loads [$hclk_port getNet]] partition_pins other_pins
insert_clock_buffer clkbuf_hclk_port $port_master [expr {$x - 4.0}] $y \
  [$hclk_port getNet] $other_pins
set hclk_mux  [[lindex $other_pins 0] getInst]
set ::hclk_top_net [buffer_mux_output $hclk_mux clkbuf_hclk_top $trunk_master]

for {set lane 0} {$lane < 8} {incr lane} {
  set lane_port [$block findBTerm "lane_rxclk\[$lane\]"]
  lassign [port_location $lane_port] x y
  if {$lane < 4} {
    set y [expr {$y + 2.0}]
  } else {
    set x [expr {$x + 2.0}]
  }
  lassign [net_loads [$lane_port getNet]] partition_pins other_pins
  set net [insert_clock_buffer clkbuf_lane_rxclk_${lane}_port $trunk_master $x $y \
             [$lane_port getNet] $partition_pins]

  # A second buffer beside the partition's west edge drives the pin
  lassign [[lindex $partition_pins 0] getAvgXY] found pin_x pin_y
  insert_clock_buffer clkbuf_lane_rxclk_${lane}_pin $port_master \
    [expr {[ord::dbu_to_microns $pin_x] - 3.0}] [ord::dbu_to_microns $pin_y] $net $partition_pins
}

# scan_clk has its port buffer from the placement stage. Each partition
# pin gets a buffer beside it, which keeps the pin's slew in shift mode off
# the long net across the die.
set scan_net [[$block findBTerm scan_clk] getNet]
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set scan_net [[[$iterm getInst] findITerm Y] getNet]
  }
}

# The placement repair buffers scan_clk as a plain net, so its buffers are
# taken out and every load returns to the port buffer's net, ahead of the
# buffers placed below
set repair_buffers {}
set scan_sinks     {}
set scan_pending   [list $scan_net]
while {[llength $scan_pending]} {
  set net          [lindex $scan_pending 0]
  set scan_pending [lrange $scan_pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend repair_buffers $inst
      lappend scan_pending [[$inst findITerm Y] getNet]
    } else {
      lappend scan_sinks $iterm
    }
  }
}
foreach inst $repair_buffers {
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $output
  odb::dbInst_destroy $inst
}
foreach iterm $scan_sinks {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $scan_net
  }
}
puts "scan_clk: [llength $repair_buffers] placement buffers taken out, [llength $scan_sinks] loads on the port buffer"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "dmp_lane"} {
    continue
  }
  set pin [$inst findITerm scan_clk]
  lassign [$pin getAvgXY] found x y
  set lane [string range [$inst getName] end end]
  insert_clock_buffer clkbuf_scan_clk_lane_$lane $port_master \
    [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 3.0}] [$pin getNet] [list $pin]
}

# The tree builder finds no register behind those buffers, so it left the
# net across the die unbuffered, with 974 ps of slew at the partitions
# (run R9). scan_clk therefore runs as a trunk beside the core_clk trunk
# towards the tap, and from its end one branch goes to each arm's four
# partition buffers. The hclk mux stays on the port buffer.
set scan_port [$block findBTerm scan_clk]
lassign [port_location $scan_port] scan_x scan_y
set scan_loads {}
set arm_loads  [dict create west {} south {}]
foreach iterm [$scan_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set name [[$iterm getInst] getName]
  if {[regexp {^clkbuf_scan_clk_lane_([0-7])$} $name -> lane]} {
    dict lappend arm_loads [expr {$lane < 4 ? "west" : "south"}] $iterm
    lappend scan_loads $iterm
  } elseif {[$iterm getInst] eq $core_mux} {
    lappend scan_loads $iterm
  }
}
if {[llength $scan_loads] != 9} {
  error "pre_cts: scan_clk has [llength $scan_loads] partition buffers and core mux pins, not 9"
}

set scan_trunk_y  [expr {$scan_y - 2.0}]
set scan_length   [expr {$scan_x - 4.0 - $tap_x}]
set scan_stages   [expr {int(ceil($scan_length / $trunk_pitch))}]
set scan_trunk    $scan_net
for {set stage 0} {$stage < $scan_stages} {incr stage} {
  set x [expr {$scan_x - 4.0 - $stage * $scan_length / $scan_stages}]
  set scan_trunk [insert_clock_buffer clkbuf_scan_trunk_$stage $trunk_master $x $scan_trunk_y \
                    $scan_trunk $scan_loads]
}
set scan_end_x [expr {$scan_x - 4.0 - ($scan_stages - 1) * $scan_length / $scan_stages}]

foreach arm {west south} {
  set loads [dict get $arm_loads $arm]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
  }
  set end_x    [expr {$sum_x / [llength $loads]}]
  set end_y    [expr {$sum_y / [llength $loads]}]
  set distance [expr {abs($end_x - $scan_end_x) + abs($end_y - $scan_trunk_y)}]
  set stages   [expr {max(1, int(ceil($distance / $branch_pitch)))}]
  set net      $scan_trunk
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x   [expr {$scan_end_x + ($end_x - $scan_end_x) * $stage / $stages}]
    set y   [expr {$scan_trunk_y + ($end_y - $scan_trunk_y) * $stage / $stages}]
    set net [insert_clock_buffer clkbuf_scan_${arm}_$stage $trunk_master $x $y $net $loads]
  }
  puts "scan_clk $arm branch: $stages stages over [format %.1f $distance] um"
}
puts "scan_clk trunk: $scan_stages stages over [format %.1f $scan_length] um"

detailed_placement

# ============================================================================
# Tree nets
# ============================================================================

# Only the listed nets get trees, so the trunk and the branches are kept
# as placed
set tree_nets [list [$::core_top_net getName] [$::hclk_top_net getName] [$scan_net getName]]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
                          -clk_nets $tree_nets]
puts "Clock tree nets: $tree_nets"
