# ============================================================================
# unit_paths.tcl  Worst slack of named path groups in a unit
# ============================================================================

# Run by sta with its inputs in the environment, as unit_timing.mk sets them.
# PATHS_GROUPS holds one group a line: name, then the start set and the end
# set, each a register name prefix, "port:NAME" for the bits of a port, or
# "outside:PREFIX" for every register and input port not under PREFIX.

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
set group_file [required_file [required_env PATHS_GROUPS]]
set row_file   [required_env PATHS_ROW]
set report     [required_env PATHS_REPORT]
file delete -force $row_file

# ============================================================================
# Groups
# ============================================================================

set groups {}
set channel [open $group_file r]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3} {
    close $channel
    error "$group_file:$line_number: expected name, start set and end set, read '$line'"
  }
  lappend groups $line
}
close $channel
if {![llength $groups]} {
  error "$group_file holds no group"
}

# ============================================================================
# Libraries, netlist and constraints
# ============================================================================

suppress_msg 1212

foreach library [required_env TIMING_LIBS] {
  read_liberty [required_file $library]
}
read_verilog [required_file [required_env TIMING_NETLIST]]
link_design $top_module
foreach sdc [required_env TIMING_SDC] {
  read_sdc [required_file $sdc]
}

set registers [all_registers -cells -edge_triggered]

# Registers or ports of one set. A set that matches nothing stops the run,
# so that a renamed register cannot leave a group empty.
proc path_set {spec} {
  if {[regexp {^port:(.+)$} $spec -> port]} {
    set found [get_ports -quiet "${port}*"]
    set found [lsearch -all -inline -regexp [lmap pin $found {get_full_name $pin}] "^[string map {. \\.} $port](\\\[\[0-9\]+\\\])*$"]
    set objects [get_ports -quiet $found]
  } elseif {[regexp {^outside:(.+)$} $spec -> prefix]} {
    set names {}
    foreach cell $::registers {
      set name [get_full_name $cell]
      if {[string first $prefix $name] != 0} {
        lappend names $name
      }
    }
    set objects [concat [get_cells -quiet $names] [all_inputs]]
  } else {
    set names {}
    foreach cell $::registers {
      set name [get_full_name $cell]
      if {[string first $spec $name] == 0} {
        lappend names $name
      }
    }
    set objects [get_cells -quiet $names]
  }
  if {![llength $objects]} {
    error "path set '$spec' matches nothing in $::top_module"
  }
  return $objects
}

# ============================================================================
# Figures
# ============================================================================

set channel [open $report w]
puts $channel "Path groups of $top_module, ideal clocks, no wires"
puts $channel ""
puts $channel "Netlist     $::env(TIMING_NETLIST)"
puts $channel "Constraints $::env(TIMING_SDC)"
puts $channel "Groups      $group_file"
puts $channel ""
close $channel

set rows {}
foreach group $groups {
  lassign $group name from_spec to_spec
  set from_set [path_set $from_spec]
  set to_set   [path_set $to_spec]
  set path_ends [find_timing_paths -path_delay max -from $from_set -to $to_set \
                   -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    error "group $name: no path from '$from_spec' to '$to_spec'"
  }
  set worst_end ""
  foreach path_end $path_ends {
    if {$worst_end eq "" || [$path_end slack] < [$worst_end slack]} {
      set worst_end $path_end
    }
  }
  set slack [picoseconds [$worst_end slack]]
  set start [get_full_name [[[$worst_end path] start_path] pin]]
  set end   [get_full_name [$worst_end pin]]
  lappend rows [list $name $slack $start $end]
  puts [format "unit_paths: %-22s %9s ps  %s -> %s" $name $slack $start $end]

  set channel [open $report a]
  puts $channel [format "Group %s: %s ps" $name $slack]
  close $channel
  report_checks -path_delay max -from $from_set -to $to_set -group_path_count 1 \
    -endpoint_path_count 1 -fields {fanout} -digits 1 >> $report
}

set channel [open $row_file w]
puts $channel "group,slack_ps,startpoint,endpoint"
foreach row $rows {
  puts $channel [join $row ","]
}
close $channel
