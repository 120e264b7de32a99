# ============================================================================
# write_handoff_sdc.tcl  Stand-alone hand-off SDC of one mode and corner
# ============================================================================

# Run through the ORFS "run" target on the routed database, first with
# HANDOFF_ROLE=write and then with HANDOFF_ROLE=check in a session of its
# own, which reads the written file back without the project's helpers.
# HANDOFF_MODE is func or shift, VIEW_CORNER slow, typical or fast.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] corner_libraries.tcl]

set mode $::env(HANDOFF_MODE)
set role $::env(HANDOFF_ROLE)
set sdc  $::env(HANDOFF_SDC)
if {$mode ni {func shift}} {
  error "write_handoff_sdc: unknown mode $mode"
}
if {$role ni {write check}} {
  error "write_handoff_sdc: unknown role $role"
}

source $::env(PLATFORM_TCL)
foreach library $libraries {
  log_cmd read_liberty $library
}
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
log_cmd read_spef $::env(RESULTS_DIR)/6_final.spef

# ============================================================================
# Constraint counts
# ============================================================================

# Every SDC command is counted while a file is read, by the objects it names
# times the sides it sets (min and max, setup and hold, early and late, and
# the derate types), so that one command over a list and the one command
# per object that write_sdc gives count the same
set counted_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency
  set_clock_uncertainty set_clock_transition set_propagated_clock
  set_case_analysis set_disable_timing
  set_input_delay set_output_delay
  set_false_path set_max_delay set_min_delay set_multicycle_path
  set_timing_derate set_driving_cell set_input_transition set_load
  set_max_transition set_max_capacitance set_max_fanout
}
set single_commands {
  create_clock create_generated_clock set_clock_groups
  set_false_path set_max_delay set_min_delay set_multicycle_path
}
set side_flags {
  set_input_delay       {-max -min}
  set_output_delay      {-max -min}
  set_clock_latency     {-max -min}
  set_clock_transition  {-max -min}
  set_input_transition  {-max -min}
  set_clock_uncertainty {-setup -hold}
  set_timing_derate     {-early -late}
}

array set counts {}
foreach command $counted_commands {
  set counts($command) 0
}

proc count_constraint {call operation} {
  set command [lindex $call 0]
  set words   [lrange $call 1 end]
  if {$command in $::single_commands} {
    incr ::counts($command)
    return
  }

  set objects [lindex $words end]
  if {[string is double -strict $objects]} {
    set number 1
  } else {
    set number [llength $objects]
  }
  if {[dict exists $::side_flags $command]} {
    set sides 0
    foreach flag [dict get $::side_flags $command] {
      if {$flag in $words} {
        incr sides
      }
    }
    set number [expr {$number * ($sides ? $sides : 2)}]
  }

  # A derate without a type covers cell and net delays on the design, and
  # cell delays alone on the objects it names
  if {$command eq "set_timing_derate"} {
    set types 0
    foreach flag {-cell_delay -net_delay -cell_check} {
      if {$flag in $words} {
        incr types
      }
    }
    if {!$types} {
      set types [expr {[string is double -strict $objects] ? 2 : 1}]
    }
    set number [expr {$number * $types}]
  }
  incr ::counts($command) $number
}

proc read_counted {file} {
  foreach command $::counted_commands {
    trace add execution $command enter count_constraint
  }
  log_cmd read_sdc $file
  foreach command $::counted_commands {
    trace remove execution $command enter count_constraint
  }
}

# ============================================================================
# Write
# ============================================================================

# The project SDC gives the port budgets against the mean clock arrival at
# the registers, through a reference pin picked by a helper of the sign-off
# installation. write_sdc keeps that pin, so each such delay is written
# against the clock at the port instead, with the mean arrival of this
# corner added to an input delay and taken off an output delay.
if {$role eq "write"} {
  set ::SIGNOFF_MODE     $mode
  set ::clock_tree_built 1
  read_counted $::env(PROJECT_SDC)
  report_clock_properties

  set raw_file $sdc.raw
  log_cmd write_sdc -no_timestamp -digits 2 $raw_file
  set channel [open $raw_file]
  set raw_lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  file delete $raw_file

  set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*) -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports \{[^\}]+\}\])$}
  set means  [dict create]
  set body   {}
  set shifted 0
  foreach line $raw_lines {
    if {[string first "-reference_pin" $line] < 0} {
      lappend body $line
      continue
    }
    if {![regexp $pattern $line -> command delay clock options ports]} {
      error "write_handoff_sdc: reference pin in an unexpected line: $line"
    }
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock]
    }
    set mean [dict get $means $clock]
    set delay [expr {$command eq "set_input_delay" ? $delay + $mean : $delay - $mean}]
    lappend body [format "%s %.2f -clock \[get_clocks {%s}\] %s %s" $command $delay $clock $options $ports]
    incr shifted
  }
  if {$mode eq "func" && ![dict size $means]} {
    error "write_handoff_sdc: no port delay against a mean clock arrival in func"
  }

  set name [file tail $sdc]
  set rule [string repeat = 76]
  set header [list \
    "# $rule" \
    "# $name  $::env(DESIGN_NAME) constraints, $mode mode, $corner corner" \
    "# $rule" \
    "#" \
    "# Written by write_sdc from the routed database with its SPEF and the" \
    "# clocks propagated. Times in ps, capacitance in fF. Port budgets that the" \
    "# project gives against the mean clock arrival at the registers are given" \
    "# here against the clock at the port, with the mean arrival below added to" \
    "# each input delay and taken off each output delay ($shifted delays)." \
    "#"]
  lappend header "# Mean arrival (ps)"
  dict for {clock mean} $means {
    lappend header [format "#   %-24s %9.2f" $clock $mean]
  }
  lappend header "#" "# Constraints by command (objects times sides)"
  foreach command $counted_commands {
    lappend header [format "#   %-24s %9d" $command $counts($command)]
  }
  lappend header ""

  set channel [open $sdc w]
  puts $channel [join [concat $header $body] "\n"]
  close $channel
  puts "write_handoff_sdc: $sdc, $shifted delays moved to the port clock"
}

# ============================================================================
# Check
# ============================================================================

# The written file is read in a fresh session, where the sign-off helpers
# are not loaded, and must give every command as often as the project SDC
if {$role eq "check"} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*source\s} $text]} {
    error "write_handoff_sdc: $sdc sources another file"
  }
  foreach word {at_mean_arrival mean_clock_arrival -reference_pin SIGNOFF_MODE} {
    if {[string first $word $text] >= 0} {
      error "write_handoff_sdc: $sdc still holds '$word'"
    }
  }
  array set source_counts {}
  foreach line [split $text "\n"] {
    if {[regexp {^#   (\S+)\s+(\d+)$} $line -> command number]} {
      set source_counts($command) $number
    }
  }

  read_counted $sdc

  set lines   [list [format "%-24s %8s %8s" command project hand-off]]
  set differs 0
  foreach command $counted_commands {
    if {![info exists source_counts($command)]} {
      error "write_handoff_sdc: $sdc gives no count for $command"
    }
    set mark ""
    if {$source_counts($command) != $counts($command)} {
      set mark "  differs"
      incr differs
    }
    lappend lines [format "%-24s %8d %8d%s" $command $source_counts($command) $counts($command) $mark]
  }
  puts [join $lines "\n"]
  if {$differs} {
    error "write_handoff_sdc: $differs commands differ between the project SDC and $sdc"
  }

  set channel [open $::env(HANDOFF_COUNTS) w]
  puts $channel [join $lines "\n"]
  close $channel
  puts "write_handoff_sdc: $sdc holds every constraint of the project SDC"
}
