# ============================================================================
# unit_table.tcl  Table of unit timing rows against a slack limit
# ============================================================================

# Usage: tclsh unit_table.tcl MIN_SLACK_PS TABLE_CSV ROW_FILE...

if {[llength $argv] < 3} {
  puts stderr "usage: unit_table.tcl MIN_SLACK_PS TABLE_CSV ROW_FILE..."
  exit 2
}
set rows [lassign $argv min_slack table]
if {![string is double -strict $min_slack]} {
  puts stderr "unit_table: limit '$min_slack' is not a number"
  exit 2
}

set header {unit cells flops clock_wns_ps wns_ps tns_ps levels startpoint endpoint verdict}
set lines  {}
set faults {}
set misses 0

# ============================================================================
# Rows
# ============================================================================

foreach row_file $rows {
  if {![file isfile $row_file]} {
    lappend faults "$row_file: missing"
    continue
  }
  set channel [open $row_file r]
  set text    [string trim [read $channel]]
  close $channel

  set fields [split $text ","]
  if {[string first "\n" $text] >= 0 || [llength $fields] != 9} {
    lappend faults "$row_file: not one row of 9 fields: '$text'"
    continue
  }
  lassign $fields unit cells flops clocks worst total levels start end

  set parsed [expr {[string is integer -strict $cells] && [string is integer -strict $flops]
                    && [string is integer -strict $levels] && [string is double -strict $worst]
                    && [string is double -strict $total] && $start ne "" && $end ne ""}]
  foreach figure [split $clocks " "] {
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*:(-?[0-9]+\.[0-9]|none)$} $figure]} {
      set parsed 0
    }
  }
  if {!$parsed} {
    lappend faults "$row_file: unparsed row '$text'"
    continue
  }

  set verdict [expr {$worst >= $min_slack ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr misses
  }
  lappend lines [list $unit $cells $flops $clocks $worst $total $levels $start $end $verdict]
}

# ============================================================================
# Table
# ============================================================================

set channel [open $table w]
puts $channel [join $header ","]
foreach line $lines {
  puts $channel [join $line ","]
}
close $channel

puts [format "%-22s %8s %7s %9s %12s %6s %-7s  %s" \
  unit cells flops "WNS (ps)" "TNS (ps)" levels verdict "worst path, WNS per clock (ps)"]
foreach line $lines {
  lassign $line unit cells flops clocks worst total levels start end verdict
  puts [format "%-22s %8d %7d %9.1f %12.1f %6d %-7s  %s -> %s" \
    $unit $cells $flops $worst $total $levels $verdict $start $end]
  puts [format "%-22s %8s %7s %9s %12s %6s %-7s  %s" "" "" "" "" "" "" "" $clocks]
}

foreach fault $faults {
  puts "unit_table: $fault"
}
puts "unit_table: [llength $lines] rows, $misses below +$min_slack ps, [llength $faults] faults, table $table"
if {$misses || [llength $faults] || ![llength $lines]} {
  exit 1
}
