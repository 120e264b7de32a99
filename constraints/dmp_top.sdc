# ============================================================================
# dmp_top.sdc  Top-level constraints, func and shift
# ============================================================================

# Times in ps, capacitance in fF
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "dmp_top.sdc: unknown mode $mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set block_view [expr {[info exists ::block_view] && $::block_view}]
set lanes      {0 1 2 3 4 5 6 7}

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "func"} {
  create_clock -name core_clk -period 800  [get_ports core_clk]
  create_clock -name hclk     -period 2000 [get_ports hclk]
  foreach lane $lanes {
    create_clock -name lane_rxclk_$lane -period 1216 [get_ports "lane_rxclk\[$lane\]"]
  }
  set lane_clocks [get_clocks lane_rxclk_*]

  set_clock_uncertainty -setup 24 [get_clocks core_clk]
  set_clock_uncertainty -setup 60 [get_clocks hclk]
  set_clock_uncertainty -setup 36 $lane_clocks
  set_clock_uncertainty -hold  8  [all_clocks]
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]

  # Shift has no setup figure of its own, so it takes that of hclk
  set_clock_uncertainty -setup 60 [get_clocks scan_clk]
  set_clock_uncertainty -hold  8  [get_clocks scan_clk]
}

# Block views carry the arcs of both modes in one model, so they are written
# with every clock present. The clock muxes pass one of them at a time.
if {$block_view} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
                   -group [get_clocks {core_clk hclk lane_rxclk_*}]
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode selection
# ============================================================================

# The top's core_clk and hclk muxes, and those inside every partition,
# follow test_mode, which is static in each mode. Block views leave it free.
# The flow leaves scan_en free, as in the partition, so that repair buffers
# its net to every scan flop and repairs hold on the shift paths; sign-off
# fixes it per mode.
set in_signoff [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
if {!$block_view} {
  set test_select [expr {$mode eq "shift"}]
  set_case_analysis $test_select [get_ports test_mode]
  if {$in_signoff} {
    set_case_analysis $test_select [get_ports scan_en]
  }
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The block buffer banks have a typical view only
set bank_ram [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $bank_ram
set_timing_derate -late  -cell_delay 1.10 $bank_ram

# ============================================================================
# Drivers and loads
# ============================================================================

# Every neighbour (SerDes PCS, FlexE shim, AHB fabric, clock and test
# sources) drives through a BUFx4 repeater at the edge, and every output
# sees one neighbour input (0.5 fF) and about 20 um of M5 at 0.17 fF/um.
# Block views are written without driving cells, because the timing model
# would otherwise count the clock driver into every arc.
set clock_ports [get_ports {core_clk lane_rxclk[*] hclk scan_clk}]
set data_inputs [get_ports {core_rst_n lane_rst_n[*] lane_rxdata[*] hresetn ahb_* flexe_cal_start scan_en test_mode scan_in[*]} -filter "direction == input"]
set outputs     [all_outputs]

if {!$block_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
}
set_load 4 $outputs

# ============================================================================
# Lane partitions
# ============================================================================

# A partition's model holds the arcs of both modes, while its own clock muxes
# pass only the clock of the mode in use. The model cannot show those muxes,
# so the other mode's clock pins are held low here in their place. A block
# view keeps every partition clock pin, so that the arcs of both modes pass
# into the top's model.
proc partition_pins {lanes pin} {
  return [get_pins [lmap lane $lanes {string cat u_lane_ $lane / $pin}]]
}
if {!$block_view && $mode eq "func"} {
  set_case_analysis 0 [partition_pins $lanes scan_clk]
} elseif {!$block_view} {
  set_case_analysis 0 [partition_pins $lanes core_clk]
  set_case_analysis 0 [partition_pins $lanes lane_rxclk]
}

source /opt/signoff/sdc.tcl

# ============================================================================
# Lane interface (lane_rxclk_0 to lane_rxclk_7)
# ============================================================================

# Lane i owns lane_rxdata[64i+63:64i] and scan chain 2i
if {$mode eq "func"} {
  foreach lane $lanes {
    set lane_clock [at_mean_arrival lane_rxclk_$lane]
    set lane_word  {}
    for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
      lappend lane_word "lane_rxdata\[$bit\]"
    }
    set lane_word  [get_ports $lane_word]
    set lane_chain [expr {2 * $lane}]
    set_input_delay  {*}$lane_clock -max 425 $lane_word
    set_input_delay  {*}$lane_clock -min 0   $lane_word
    set_input_delay  {*}$lane_clock -max 400 [get_ports "scan_in\[$lane_chain\]"]
    set_input_delay  {*}$lane_clock -min 0   [get_ports "scan_in\[$lane_chain\]"]
    set_output_delay {*}$lane_clock -max 400 [get_ports "scan_out\[$lane_chain\]"]
    set_output_delay {*}$lane_clock -min 0   [get_ports "scan_out\[$lane_chain\]"]
  }
}

# ============================================================================
# FlexE interface (core_clk)
# ============================================================================

if {$mode eq "func"} {
  set core_clock  [at_mean_arrival core_clk]
  set flexe_out   [get_ports {flexe_data[*] flexe_valid flexe_cal_sel}]
  set_output_delay {*}$core_clock -max 400 $flexe_out
  set_output_delay {*}$core_clock -min 0   $flexe_out
  set_input_delay  {*}$core_clock -max 360 [get_ports flexe_cal_start]
  set_input_delay  {*}$core_clock -min 0   [get_ports flexe_cal_start]

  # Core chains: 2i+1 inside lane i, 16 in the top. A partition's core
  # chain runs from the east edge to the partition pin with no top register
  # between, and the partition keeps 400 ps of the period, so these ports
  # get 100 ps and the route up to about 270 ps.
  set lane_core_chains {1 3 5 7 9 11 13 15}
  set lane_core_in     [get_ports [lmap chain $lane_core_chains {string cat "scan_in\[" $chain "\]"}]]
  set lane_core_out    [get_ports [lmap chain $lane_core_chains {string cat "scan_out\[" $chain "\]"}]]
  set_input_delay  {*}$core_clock -max 100 $lane_core_in
  set_input_delay  {*}$core_clock -min 0   $lane_core_in
  set_output_delay {*}$core_clock -max 100 $lane_core_out
  set_output_delay {*}$core_clock -min 0   $lane_core_out
  set_input_delay  {*}$core_clock -max 400 [get_ports {scan_in[16]}]
  set_input_delay  {*}$core_clock -min 0   [get_ports {scan_in[16]}]
  set_output_delay {*}$core_clock -max 400 [get_ports {scan_out[16]}]
  set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[16]}]
}

# Chain outputs carry no transfer in func. The chip's test logic samples
# scan_out only in shift, and in func the port shows the last register of its
# chain, which nothing samples. The setup check is removed in func only, and
# the hold check against the chain's clock stays.
if {$mode eq "func"} {
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# ============================================================================
# AHB-Lite interface (hclk)
# ============================================================================

# hresetn is released synchronously by the fabric and timed like the bus
if {$mode eq "func"} {
  set bus_clock   [at_mean_arrival hclk]
  set bus_inputs  [get_ports {hresetn ahb_*} -filter "direction == input"]
  set bus_outputs [get_ports {ahb_*} -filter "direction == output"]
  set_input_delay  {*}$bus_clock -max 1000 $bus_inputs
  set_input_delay  {*}$bus_clock -min 0    $bus_inputs
  set_output_delay {*}$bus_clock -max 1000 $bus_outputs
  set_output_delay {*}$bus_clock -min 0    $bus_outputs

  # Chain 17 holds the top's hclk flops
  set_input_delay  {*}$bus_clock -max 400 [get_ports {scan_in[17]}]
  set_input_delay  {*}$bus_clock -min 0   [get_ports {scan_in[17]}]
  set_output_delay {*}$bus_clock -max 400 [get_ports {scan_out[17]}]
  set_output_delay {*}$bus_clock -min 0   [get_ports {scan_out[17]}]
}

# ============================================================================
# Scan interface (scan_clk)
# ============================================================================

# In shift every data port is driven and sampled by the tester, with 2 ns of
# the 10 ns period on each side. The chain ports are timed in func as well,
# each against the clock of its own chain, so that no exception depends on
# whether the chains are stitched yet.
if {$mode eq "shift"} {
  set shift_clock  [at_mean_arrival scan_clk]
  set shift_inputs [get_ports {lane_rxdata[*] hresetn ahb_* flexe_cal_start scan_in[*]} -filter "direction == input"]
  set_input_delay  {*}$shift_clock -max 2000 $shift_inputs
  set_input_delay  {*}$shift_clock -min 0    $shift_inputs
  set_output_delay {*}$shift_clock -max 2000 $outputs
  set_output_delay {*}$shift_clock -min 0    $outputs
}

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# The core and lane resets enter through synchronizers, at the top and in
# every partition. They are bounded to 800 ps so that the release reaches
# every first stage within a core period, and have no hold check because
# their timing is not related to any clock.
set async_inputs [get_ports {core_rst_n lane_rst_n[*]}]
set_max_delay 800 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Configuration crosses from hclk to core_clk by a request and acknowledge
# pair and status returns the same way. Both are held to 800 ps launch to
# first synchronizer stage, and the clocks are unrelated, so hold is not
# checked.
if {$mode eq "func"} {
  set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks core_clk]
  set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk]     -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
}

# The lane enables leave hclk registers for each partition's cfg_enable pin,
# where a synchronizer takes them into the lane clock. They are static while
# a lane runs and bounded like the other crossings.
if {$mode eq "func"} {
  set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to $lane_clocks
  set_false_path -hold -from [get_clocks hclk] -to $lane_clocks
}
