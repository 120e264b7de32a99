# ============================================================================
# clock_report.tcl  Clock insertion and skew at every flop
# ============================================================================

source [file join [file dirname [info script]] load_hierarchy.tcl]

if {$mode ne "func"} {
  error "clock_report.tcl times the func mode, not $mode"
}

# ============================================================================
# Limits
# ============================================================================

# Insertion and skew in ps, per clock name pattern
set limits {
  core_clk      {600 100}
  lane_rxclk*   {350  80}
}

# ============================================================================
# Sinks
# ============================================================================

# Sinks are the edge-triggered flops. Clock gates and the RAM macros are
# loads of the tree but not flops, so they are left out.
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# The partition that holds every sink of a clock, and the arrival at that
# partition's clock input, taken at the leaf pins that its net reaches
# inside the partition
proc partition_clock_origin {clock pins} {
  set owner ""
  foreach pin $pins {
    set name [get_full_name $pin]
    set path ""
    foreach candidate $::partition_paths {
      if {[string match "$candidate/*" $name]} {
        set path $candidate
      }
    }
    if {$path eq ""} {
      error "$clock reaches [get_full_name $pin] outside every partition"
    }
    if {$owner eq ""} {
      set owner $path
    } elseif {$owner ne $path} {
      error "$clock reaches flops in $owner and in $path"
    }
  }

  set net [get_nets -quiet $owner/lane_rxclk]
  if {![llength $net]} {
    error "$clock: no net $owner/lane_rxclk"
  }
  set early_origin ""
  set late_origin  ""
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![string match "$owner/*" [get_full_name $load]]} {
      continue
    }
    if {[get_property [get_cells -of_objects $load] is_hierarchical]} {
      continue
    }
    set early [get_property $load arrival_min_rise]
    set late  [get_property $load arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "$clock has no arrival at [get_full_name $load]"
    }
    if {$early_origin eq "" || $early < $early_origin} {
      set early_origin $early
    }
    if {$late_origin eq "" || $late > $late_origin} {
      set late_origin $late
    }
  }
  if {$early_origin eq ""} {
    error "$clock: $owner/lane_rxclk has no load inside $owner"
  }
  return [list $early_origin $late_origin \
    [format "%s/lane_rxclk (%.1f to %.1f ps from the port)" $owner $early_origin $late_origin]]
}

# ============================================================================
# Measurement
# ============================================================================

# The earliest arrival comes from the early analysis and the latest from the
# late one, as report_clock_latency takes them, so the skew carries the OCV
# derate of the whole tree.
set failures 0
set measured 0

puts ""
puts [format "%-14s %6s %9s %9s %9s %10s %8s  %s" \
  clock sinks min_ps max_ps skew_ps limit_ins limit_sk verdict]

set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clock_names {
  set limit {}
  foreach {pattern values} $limits {
    if {[string match $pattern $clock]} {
      set limit $values
      break
    }
  }
  if {$limit eq ""} {
    continue
  }
  lassign $limit insertion_max skew_max

  set pins [flop_clock_pins $clock]
  if {![llength $pins]} {
    error "$clock reaches no flop"
  }

  # Every clock is measured from its port, as specification 6.8 budgets the
  # lane clocks: 150 ps from the port to the partition pin and 200 ps for the
  # partition's tree. The arrival at a partition's lane_rxclk pin is printed
  # beside the figure.
  set origin_name "the clock port"
  if {[string match lane_rxclk* $clock] && [llength $partition_paths]} {
    set origin_name "the clock port, [lindex [partition_clock_origin $clock $pins] 2]"
  }

  set earliest ""
  set latest   ""
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "$clock has no arrival at [get_full_name $pin]"
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
  }

  set skew    [expr {$latest - $earliest}]
  set verdict [expr {$latest <= $insertion_max && $skew <= $skew_max ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  incr measured

  puts [format "%-14s %6d %9.1f %9.1f %9.1f %10d %8d  %s" \
    $clock [llength $pins] $earliest $latest $skew $insertion_max $skew_max $verdict]
  puts [format "%-14s from     %s" "" $origin_name]
  puts [format "%-14s earliest %s" "" $earliest_pin]
  puts [format "%-14s latest   %s" "" $latest_pin]
}

if {$measured == 0} {
  error "no clock of the limits table is defined in func"
}

# ============================================================================
# Scope
# ============================================================================

# Timed alone, a partition's core_clk starts at its own pin, so the figure
# holds the partition's tree without the top trunk.
if {![llength [get_cells -filter "is_hierarchical == 1" *]]} {
  puts "note: $top_module has no partition instances, so insertion starts at its own clock pins"
}

if {$failures} {
  puts "clock_report: $failures of $measured clocks FAIL"
  exit 1
}
puts "clock_report: all $measured clocks PASS"
