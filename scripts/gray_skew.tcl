# ============================================================================
# gray_skew.tcl  Gray pointer skew and elastic-buffer crossing delays
# ============================================================================

source [file join [file dirname [info script]] load_hierarchy.tcl]

if {$mode ne "func"} {
  error "gray_skew.tcl times the func mode, not $mode"
}

set report_dir [required_env GRAY_REPORT_DIR]
file mkdir $report_dir

# ============================================================================
# Limits
# ============================================================================

# In ps
set skew_max      200
set crossing_max  800
set read_path_max 800

# Path objects give seconds
proc to_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# ============================================================================
# First synchronizer stages
# ============================================================================

# Synthesis flattens every cell_sync2 wrapper, so a wrapper instance remains
# as the path in front of its stage1 register names. A stage1 register is a
# first synchronizer stage when a crossing path (a set_max_delay path of the
# constraints) ends at its D pin; the reset synchronizers also have stage1
# registers but no such path. A synchronizer fed from a port has no launch
# register and is left out.
set stage1_cells {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[regexp {\.stage1(\\?\[\d+\\?\])?(\$\S*)?$} [get_full_name $cell]]} {
    lappend stage1_cells $cell
  }
}
if {![llength $stage1_cells]} {
  error "no synchronizer stage1 register found"
}

# Bit record: bit, launch registers, launch clock, launch latency, delay,
# capture latency, slack, number of launch registers
array set pointer_bits {}
array set pointer_clock {}
set first_stage_pins {}

foreach cell $stage1_cells {
  set name [get_full_name $cell]
  regexp {^(.*)\.stage1(?:\\?\[(\d+)\\?\])?(?:\$\S*)?$} $name -> wrapper bit
  if {$bit eq ""} {
    set bit 0
  }

  set data_pin  [get_pins -of_objects $cell -filter "name == D"]
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  if {[llength $data_pin] != 1 || [llength $clock_pin] != 1} {
    error "$name has no single D and CLK pin"
  }

  # Path ends are read at once, because a later timing query frees them
  set launch_cells {}
  set worst_delay  ""
  set worst_slack  ""
  set worst_launch ""
  foreach path_end [find_timing_paths -to $data_pin -path_delay max \
                      -group_path_count 16 -endpoint_path_count 16 -unique_paths_to_endpoint] {
    set start_pin [[[$path_end path] start_path] pin]
    if {![$path_end is_path_delay] || [get_property $start_pin is_port]} {
      continue
    }
    set launch_cell [get_cells -of_objects $start_pin]
    lappend launch_cells [get_full_name $launch_cell]
    set slack [to_ps [$path_end slack]]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack  $slack
      set worst_delay  [to_ps [$path_end data_arrival_time]]
      set worst_launch $launch_cell
    }
  }
  if {![llength $launch_cells]} {
    continue
  }
  lappend first_stage_pins $data_pin

  # A Gray bit must come straight from one register of the other clock
  set launch_cells     [lsort -unique $launch_cells]
  set launch_clock_pin [get_pins -of_objects $worst_launch -filter "name == CLK"]
  set launch_clocks    [lmap clock [get_property $launch_clock_pin clocks] {get_name $clock}]
  set capture_clocks   [lmap clock [get_property $clock_pin clocks] {get_name $clock}]

  lappend pointer_bits($wrapper) [list $bit \
    [join $launch_cells ", "] \
    [join $launch_clocks ","] \
    [get_property $launch_clock_pin arrival_max_rise] \
    $worst_delay \
    [get_property $clock_pin arrival_max_rise] \
    $worst_slack \
    [llength $launch_cells]]
  set pointer_clock($wrapper) [join $capture_clocks ","]
}

# ============================================================================
# Gray buses
# ============================================================================

# Relative arrival is the data arrival at D, launch clock latency included,
# less the capture clock latency at the same stage1 register. Its spread over
# the bits is the bit-to-bit skew that the capturing clock sees.
set failures 0
set buses    0
set summary  {}

foreach wrapper [lsort [array names pointer_bits]] {
  set bits [lsort -integer -index 0 $pointer_bits($wrapper)]
  if {[llength $bits] < 2} {
    continue
  }
  incr buses

  set relative_min ""
  set relative_max ""
  set delay_max    ""
  set slack_min    ""
  set single_launch 1
  set lines {}
  foreach record $bits {
    lassign $record bit launch launch_clock launch_ps delay_ps capture_ps slack_ps launch_count
    set relative [expr {$launch_ps + $delay_ps - $capture_ps}]
    if {$relative_min eq "" || $relative < $relative_min} { set relative_min $relative }
    if {$relative_max eq "" || $relative > $relative_max} { set relative_max $relative }
    if {$delay_max eq "" || $delay_ps > $delay_max} { set delay_max $delay_ps }
    if {$slack_min eq "" || $slack_ps < $slack_min} { set slack_min $slack_ps }
    if {$launch_count != 1} {
      set single_launch 0
    }
    lappend lines [format "%4d  %-52s %9.1f %9.1f %10.1f %11.1f %9.1f" \
      $bit $launch $launch_ps $delay_ps $capture_ps $relative $slack_ps]
  }
  set skew [expr {$relative_max - $relative_min}]

  set skew_verdict     [expr {$skew <= $skew_max && $single_launch ? "PASS" : "FAIL"}]
  set crossing_verdict [expr {$delay_max <= $crossing_max && $slack_min >= 0 ? "PASS" : "FAIL"}]
  foreach verdict [list $skew_verdict $crossing_verdict] {
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }

  set launch_clock [lindex [lindex $bits 0] 2]
  set file_name [string map {/ _ . _ [ _ ] _ \\ {}} $wrapper].rpt
  set report [open [file join $report_dir $file_name] w]
  puts $report "Gray bus skew report"
  puts $report ""
  puts $report [format "%-22s %s" "Design"        "$top_module, routed, flat"]
  puts $report [format "%-22s %s" "Mode and corner" "$mode, $corner"]
  puts $report [format "%-22s %s" "Netlists"      $::env(TIMING_NETLISTS)]
  puts $report [format "%-22s %s" "Parasitics"    $::env(TIMING_SPEF)]
  puts $report [format "%-22s %s" "Synchronizer"  $wrapper]
  puts $report [format "%-22s %s" "Launch clock"  $launch_clock]
  puts $report [format "%-22s %s" "Capture clock" $pointer_clock($wrapper)]
  puts $report [format "%-22s %d" "Bits"          [llength $bits]]
  puts $report ""
  puts $report "Times are late arrivals in ps. Delay runs from the launch clock pin to the"
  puts $report "stage1 D pin. Relative is launch latency plus delay less capture latency."
  puts $report "Slack is against the 800 ps set_max_delay, library setup included."
  puts $report ""
  puts $report [format "%4s  %-52s %9s %9s %10s %11s %9s" \
    bit "launch register" launch delay capture relative slack]
  foreach line $lines {
    puts $report $line
  }
  puts $report ""
  puts $report [format "%-30s %8.1f ps  limit %4d ps  %s" \
    "Bit-to-bit skew" $skew $skew_max $skew_verdict]
  puts $report [format "%-30s %8.1f ps  limit %4d ps  %s" \
    "Launch to first synchronizer" $delay_max $crossing_max $crossing_verdict]
  if {!$single_launch} {
    puts $report "A bit has more than one launching register, so the bus is not a Gray code."
  }
  close $report

  lappend summary [format "%-48s %-12s %-12s %4d %8.1f %8.1f %8.1f  %s %s" \
    $wrapper $launch_clock $pointer_clock($wrapper) [llength $bits] $skew $delay_max $slack_min \
    $skew_verdict $crossing_verdict]
}

if {$buses == 0} {
  error "no Gray bus found: no synchronizer wrapper with two or more crossing bits"
}

# ============================================================================
# Elastic-buffer read path
# ============================================================================

# Every crossing into core_clk that does not end at a first synchronizer
# stage is the entry read of an elastic buffer
set core_clock [get_clocks core_clk]
if {![llength $core_clock]} {
  error "core_clk is not defined"
}

set read_lines {}
set lane_clocks [lsort [lmap clock [get_clocks lane_rxclk*] {get_name $clock}]]
foreach launch_clock $lane_clocks {
  set count 0
  set worst_slack ""
  foreach path_end [find_timing_paths -from [get_clocks $launch_clock] -to $core_clock \
                      -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {![$path_end is_path_delay] || [$path_end pin] in $first_stage_pins} {
      continue
    }
    incr count
    set slack [to_ps [$path_end slack]]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_delay [to_ps [$path_end data_arrival_time]]
      set worst_start [get_full_name [get_cells -of_objects [[[$path_end path] start_path] pin]]]
      set worst_end   [get_full_name [$path_end pin]]
    }
  }
  if {!$count} {
    error "no read path from $launch_clock into core_clk"
  }
  set verdict [expr {$worst_delay <= $read_path_max && $worst_slack >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend read_lines [format "%-12s %6d %8.1f %8.1f  %s  %s -> %s" \
    $launch_clock $count $worst_delay $worst_slack $verdict $worst_start $worst_end]
}

# ============================================================================
# Summary
# ============================================================================

set summary_file [open [file join $report_dir summary.rpt] w]
foreach channel [list stdout $summary_file] {
  puts $channel ""
  puts $channel "Gray buses ($top_module, $mode, $corner; ps; limits skew $skew_max, launch to first synchronizer $crossing_max)"
  puts $channel [format "%-48s %-12s %-12s %4s %8s %8s %8s  %s" \
    synchronizer launch capture bits skew delay slack "skew, delay"]
  foreach line $summary {
    puts $channel $line
  }
  puts $channel ""
  puts $channel "Elastic-buffer read path into core flops (ps; limit $read_path_max)"
  puts $channel [format "%-12s %6s %8s %8s  %s" launch paths delay slack "verdict, worst path"]
  foreach line $read_lines {
    puts $channel $line
  }
}
close $summary_file

if {$failures} {
  puts "gray_skew: $failures checks FAIL, reports in $report_dir"
  exit 1
}
puts "gray_skew: all checks PASS, reports in $report_dir"
