# ============================================================================
# dmp_lane.sdc  Lane partition constraints, func and shift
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
  error "dmp_lane.sdc: unknown mode $mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set block_view [expr {[info exists ::block_view] && $::block_view}]

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "func"} {
  create_clock -name core_clk   -period 800  [get_ports core_clk]
  create_clock -name lane_rxclk -period 1216 [get_ports lane_rxclk]

  set_clock_uncertainty -setup 24 [get_clocks core_clk]
  set_clock_uncertainty -setup 36 [get_clocks lane_rxclk]
  set_clock_uncertainty -hold  8  [get_clocks {core_clk lane_rxclk}]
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
  set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk lane_rxclk}]
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode selection
# ============================================================================

# Both clock muxes and every entry clock gate follow test_mode, which is
# static in each mode. Block views leave it free. The flow leaves scan_en
# free as well, so that repair buffers its net to every scan flop and
# repairs hold on the shift paths.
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

# The deskew RAM has a typical view only
set deskew_ram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $deskew_ram
set_timing_derate -late  -cell_delay 1.10 $deskew_ram

# ============================================================================
# Drivers and loads
# ============================================================================

# Every input is driven by a top-level repeater (BUFx4) at the pin, and every
# output sees one repeater input (0.5 fF) and about 12 um of M4 or M5 stub
# at 0.19 fF/um. Block views are written without driving cells, because the
# timing model would otherwise count the clock driver into every arc.
set clock_ports [get_ports {core_clk lane_rxclk scan_clk}]
set data_inputs [get_ports {lane_rst_n lane_rxdata[*] core_rst_n scan_en test_mode scan_in[*] cfg_enable dsk_rd_en dsk_realign}]
set outputs     [all_outputs]

if {![info exists ::block_view] || !$::block_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
}
set_load 3 $outputs

# ============================================================================
# Partition budgets
# ============================================================================

# The budgets follow from the top-level budgets and the floorplan.
#
# The lane word reaches the partition pin 425 ps after lane_rxclk_i at the
# notch edge, and the lane clock follows the same top-level route to the
# partition pin. Only the spread between the 64 data repeaters and the one
# clock net is added, 75 ps for the longest route around the arm, so the
# pins get 500 ps of the 1,216 ps period.
#
# dsk_rd_en and dsk_realign leave one register in the corner quadrant. Its
# 60 ps clock-to-output, about 250 ps of buffered wire to the far partition
# and 40 ps of skew between the top and partition trees give 350 ps.
#
# dsk_rdata leaves the RAM unregistered, crosses the arm bus (about 250 ps)
# into a top input register (30 ps setup at SS), with 100 ps kept for the
# skew between the two trees and 20 ps of rounding, so the output delay is
# 400 ps. Inside, 376 ps remain after the 24 ps uncertainty for the 240 ps
# derated RAM clock-to-output and the route to the north pins. The other
# core outputs are registered and take the same budget.
source /opt/signoff/sdc.tcl

# ============================================================================
# Lane interface (lane_rxclk)
# ============================================================================

# The lane words are timed against the clock at the partition pin, so that
# the partition closes their hold behind its own lane tree. The top keeps
# the lane clock within 60 ps after the data at the pin, hence the minimum
# of -60 ps. A larger offset leaves no room between hold at FF and setup at
# SS for the delay cells, whose delay triples from FF to SS.
if {$mode eq "func"} {
  set lane_clock [at_mean_arrival lane_rxclk]
  set_input_delay -clock lane_rxclk -max 500  [get_ports {lane_rxdata[*]}]
  set_input_delay -clock lane_rxclk -min -60  [get_ports {lane_rxdata[*]}]
}

# ============================================================================
# Core interface (core_clk)
# ============================================================================

set core_inputs  [get_ports {dsk_rd_en dsk_realign}]
set core_outputs [get_ports -filter "direction == output" {dsk_* sts_*}]

if {$mode eq "func"} {
  set core_clock [at_mean_arrival core_clk]
  set_input_delay  {*}$core_clock -max 350 $core_inputs
  set_input_delay  {*}$core_clock -min 0   $core_inputs
  set_output_delay {*}$core_clock -max 400 $core_outputs
  set_output_delay {*}$core_clock -min 0   $core_outputs
}

# ============================================================================
# Scan interface (scan_clk)
# ============================================================================

# In shift every data port is driven and sampled by the tester, with 2 ns of
# the 10 ns period on each side.
if {$mode eq "shift"} {
  set shift_clock  [at_mean_arrival scan_clk]
  set shift_inputs [get_ports {lane_rxdata[*] dsk_rd_en dsk_realign scan_in[*]}]
  set_input_delay  {*}$shift_clock -max 2000 $shift_inputs
  set_input_delay  {*}$shift_clock -min 0    $shift_inputs
  set_output_delay {*}$shift_clock -max 2000 [all_outputs]
  set_output_delay {*}$shift_clock -min 0    [all_outputs]
}

# The chain ports are timed in func as well, each against the clock of its
# own chain (0 lane, 1 core), so that no exception depends on whether the
# chains are stitched yet.
if {$mode eq "func"} {
  set_input_delay  {*}$lane_clock -max 400 [get_ports {scan_in[0]}]
  set_input_delay  {*}$lane_clock -min 0   [get_ports {scan_in[0]}]
  set_output_delay {*}$lane_clock -max 400 [get_ports {scan_out[0]}]
  set_output_delay {*}$lane_clock -min 0   [get_ports {scan_out[0]}]
  set_input_delay  {*}$core_clock -max 400 [get_ports {scan_in[1]}]
  set_input_delay  {*}$core_clock -min 0   [get_ports {scan_in[1]}]
  set_output_delay {*}$core_clock -max 400 [get_ports {scan_out[1]}]
  set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[1]}]
}

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# Resets and the lane enable enter through synchronizers. They are bounded to
# 800 ps so that the release reaches every first stage within a core period,
# and have no hold check because their timing is not related to any clock.
set async_inputs [get_ports {lane_rst_n core_rst_n cfg_enable}]
set_max_delay 800 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# The elastic buffer crosses both ways: entries and the write Gray pointer
# into core_clk, the read Gray pointer into lane_rxclk, lock status into
# core_clk. Launch to first synchronizer stage and the entry read path are
# each held to 800 ps, and the clocks are unrelated, so hold is not checked.
if {$mode eq "func"} {
  set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_rxclk] -to [get_clocks core_clk]
  set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks lane_rxclk]
  set_false_path -hold -from [get_clocks lane_rxclk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks lane_rxclk]
}

# In shift the crossings run between the lane and core trees of scan_clk,
# whose insertion differs by about 130 ps. scan_en holds every scan flop on
# SI there, so the functional input of a synchronizer's first stage
# captures nothing and its hold check is false. The scan shift simulation
# (scripts/scan_shift.py) backs this: it drives random data on every input
# in each shift cycle and checks every chain bit, so a capture through D
# would corrupt the chain.
if {$mode eq "shift"} {
  set first_stages [get_pins {u_elastic_buffer.u_read_pointer_sync.stage1*/D
                              u_elastic_buffer.u_write_pointer_sync.stage1*/D
                              u_lock_sync.stage1*/D}]
  set_false_path -hold -to $first_stages
}
