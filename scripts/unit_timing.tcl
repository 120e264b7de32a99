# ============================================================================
# unit_timing.tcl  Setup timing of one synthesized netlist
# ============================================================================

# Run by sta with its inputs in the environment, as unit_timing.mk sets them

proc required_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc required_file {path} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    error "missing input $path"
  }
  return $path
}

proc picoseconds {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

set top_module [required_env TIMING_TOP]
set row_file   [required_env TIMING_ROW]
set report     [required_env TIMING_REPORT]
file delete -force $row_file

# ============================================================================
# Libraries and netlist
# ============================================================================

# The kit's Liberty has timing groups on output pins, one warning each
suppress_msg 1212

foreach library [required_env TIMING_LIBS] {
  read_liberty [required_file $library]
}

read_verilog [required_file [required_env TIMING_NETLIST]]
link_design $top_module

# A leaf without a Liberty cell would time as nothing at all
set cells [get_cells *]
foreach cell $cells {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    error "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
  }
}

foreach sdc [required_env TIMING_SDC] {
  read_sdc [required_file $sdc]
}

# ============================================================================
# Constraint coverage
# ============================================================================

# An unclocked register, an unconstrained endpoint or a loop would drop
# paths from the figures below, so each stops the run. Pins of a hardened
# block (TIMING_BLOCKS) are excused. Its model holds the scan_clk checks,
# whose clock pin func mode holds low, so every one of its inputs is listed
# although its func checks are timed.
set block_cells {}
if {[info exists ::env(TIMING_BLOCKS)]} {
  foreach block $::env(TIMING_BLOCKS) {
    set instances [get_cells -quiet -filter "ref_name == $block" *]
    if {![llength $instances]} {
      error "no instance of block $block"
    }
    foreach cell $instances {
      lappend block_cells [get_full_name $cell]
    }
  }
}

with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set setup_issues {}
set excused      0
set heading      ""
foreach line [split $setup_text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.+)\.$} $line -> count heading]} {
    continue
  }
  if {$heading ne "" && [regexp {^  (\S+)$} $line -> pin_name]} {
    if {[file dirname $pin_name] in $block_cells} {
      incr excused
    } else {
      lappend setup_issues "$heading: $pin_name"
    }
    continue
  }
  lappend setup_issues "unparsed: $line"
}
if {[llength $setup_issues]} {
  puts [join [lrange $setup_issues 0 19] "\n"]
  error "check_setup: [llength $setup_issues] issues, first '[lindex $setup_issues 0]'"
}

# ============================================================================
# Figures
# ============================================================================

# Standard cells carry the kit's suffix, and every other register is a
# macro (bank or partition)
set registers [all_registers -cells -edge_triggered]
set flops     [llength [lsearch -all -glob [lmap cell $registers {get_property $cell ref_name}] *_ASAP7_75t_*]]
set register_names [lmap cell $registers {get_full_name $cell}]

# Worst of every path captured by each clock. One end comes back for each
# path group that reaches the clock, the bounded crossings included.
set clock_figures {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set slack ""
  foreach path_end [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] {
    if {$slack eq "" || [$path_end slack] < $slack} {
      set slack [$path_end slack]
    }
  }
  lappend clock_figures "$clock:[expr {$slack eq "" ? "none" : [picoseconds $slack]}]"
}

set worst_end ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  if {$worst_end eq "" || [$path_end slack] < [$worst_end slack]} {
    set worst_end $path_end
  }
}
if {$worst_end eq ""} {
  error "no setup path in $top_module"
}
set worst [picoseconds [$worst_end slack]]

# Cells on the worst path between the launching register (or input) and
# the endpoint, counted by their driving pins. The path is read before any
# other timing command, which would free it.
set path       [$worst_end path]
set start_pin  [[$path start_path] pin]
set end_pin    [$worst_end pin]
set levels     0
foreach pin [$path pins] {
  if {[get_property $pin direction] ne "output" || [get_ports -quiet [get_full_name $pin]] ne ""} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] ni $register_names} {
    incr levels
  }
}

set total [format "%.1f" [total_negative_slack -max]]
if {![string is double -strict $total]} {
  error "no total negative slack in $top_module"
}

set row [list $top_module [llength $cells] $flops [join $clock_figures " "] $worst $total $levels \
           [get_full_name $start_pin] [get_full_name $end_pin]]
foreach field $row {
  if {[string first "," $field] >= 0} {
    error "field '$field' holds a comma"
  }
}

# ============================================================================
# Report
# ============================================================================

set channel [open $report w]
puts $channel "Setup timing of $top_module, ideal clocks, no wires"
puts $channel ""
puts $channel "Netlist     $::env(TIMING_NETLIST)"
puts $channel "Constraints $::env(TIMING_SDC)"
puts $channel "check_setup clean, $excused pins of hardened blocks excused"
puts $channel ""
puts $channel "Summary"
puts $channel [format "  %-24s %s" cells [llength $cells]]
puts $channel [format "  %-24s %s" flops $flops]
foreach figure $clock_figures {
  lassign [split $figure :] clock slack
  puts $channel [format "  %-24s %s" "WNS $clock (ps)" $slack]
}
puts $channel [format "  %-24s %s" "TNS (ps)" $total]
puts $channel [format "  %-24s %s" "worst path levels" $levels]
puts $channel ""
close $channel

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {input_pins fanout} -digits 1 >> $report

set channel [open $row_file w]
puts $channel [join $row ","]
close $channel

puts "unit_timing: $top_module WNS $worst ps, TNS $total ps, $levels levels, [join $clock_figures { }]"
