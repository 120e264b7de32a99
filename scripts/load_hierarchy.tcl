# ============================================================================
# load_hierarchy.tcl  Linked netlists, parasitics and constraints for STA
# ============================================================================

# Sourced by the timing scripts in sta, with its inputs in the environment
# as timing_checks.mk sets them

proc required_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc required_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

set top_module [required_env TIMING_TOP]
set corner     [required_env TIMING_CORNER]
set mode       [required_env SIGNOFF_MODE]

# ============================================================================
# Libraries
# ============================================================================

# The kit's Liberty has timing groups on output pins, one warning each
suppress_msg 1212

foreach library [required_env TIMING_LIBS] {
  read_liberty [required_file $library]
}

set standard_libraries [lmap library [get_libs *] {get_name $library}]
foreach library [required_env TIMING_TYPICAL_LIBS] {
  read_liberty [required_file $library]
}
set typical_libraries {}
foreach library [get_libs *] {
  if {[get_name $library] ni $standard_libraries} {
    lappend typical_libraries [get_name $library]
  }
}

# ============================================================================
# Netlists
# ============================================================================

foreach netlist [required_env TIMING_NETLISTS] {
  read_verilog [required_file $netlist]
}
link_design $top_module

# A module without a netlist links as an empty black box and would time as
# nothing at all, so every leaf must have a Liberty cell.
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $black_boxes]} {
  error "[llength $black_boxes] cells have no Liberty or netlist, first [lindex $black_boxes 0]"
}

# ============================================================================
# Parasitics
# ============================================================================

# A partition's SPEF is read once for every instance of that partition,
# under the instance's path, and the top's own SPEF after them
set top_spef       ""
set partition_paths {}
foreach entry [required_env TIMING_SPEF] {
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=(.+)$} $entry -> module spef]} {
    error "TIMING_SPEF entry '$entry' is not MODULE=FILE"
  }
  required_file $spef
  if {$module eq $top_module} {
    set top_spef $spef
    continue
  }
  set instances [get_cells -hierarchical -filter "ref_name == $module"]
  if {![llength $instances]} {
    error "no instance of $module under $top_module for $spef"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
    lappend partition_paths [get_full_name $instance]
  }
}
if {$top_spef eq ""} {
  error "TIMING_SPEF names no SPEF for $top_module"
}
read_spef $top_spef

# Every driver must be annotated, because an unannotated net is timed with
# no wire at all. Outputs left open on purpose (the dummy loads of the clock
# tree) have no net and are not counted.
with_output_to_variable annotation_text { report_parasitic_annotation -report_unannotated }
set missing {}
set section ""
set driver  ""
array set outside_loads {}
array set inside_loads  {}
foreach line [split $annotation_text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section eq "partial" && [regexp {^  +(\S+)$} $line -> load_name]} {
    # A load left out of a partly annotated net, listed under its driver.
    # A load inside a partition is annotated by that partition's SPEF, which
    # joins the top's at the partition pin.
    set inside 0
    foreach path $partition_paths {
      if {[string match "$path/*" $load_name]} {
        set inside 1
      }
    }
    if {$inside} {
      set inside_loads($driver) 1
    } else {
      set outside_loads($driver) 1
    }
    continue
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin]} {
      set net [$pin net]
    } elseif {[llength [get_ports -quiet $pin_name]]} {
      # A port's net carries the port's name in a Verilog netlist
      set net [get_nets -quiet $pin_name]
    } else {
      error "report_parasitic_annotation: unknown pin '$pin_name'"
    }
    # An input that nothing reads has a net without a wire
    if {$net ne "NULL" && $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing "$section $pin_name"
    }
    set driver "$section $pin_name"
  } else {
    error "report_parasitic_annotation: unparsed line '$line'"
  }
}
if {$section ne "partial"} {
  error "report_parasitic_annotation: no summary of partially annotated drivers"
}
set joined 0
set still_missing {}
foreach entry $missing {
  if {[info exists inside_loads($entry)] && ![info exists outside_loads($entry)]} {
    incr joined
  } else {
    lappend still_missing $entry
  }
}
set missing $still_missing
puts "Parasitics: $joined drivers reach partition pins, whose loads inside the partitions are annotated by the partitions' SPEF"

if {[llength $missing]} {
  foreach entry [lrange $missing 0 19] {
    puts "not annotated: $entry"
  }
  error "parasitics incomplete for [llength $missing] drivers, first [lindex $missing 0]"
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
# The level's constraints, and for a hierarchy those of its partitions'
# crossings after them
foreach sdc [required_env TIMING_SDC] {
  read_sdc [required_file $sdc]
}

# The partition constraints derate the deskew RAM and the top's derate the
# bank RAM. Flat, the top's constraints govern every instance, so each cell
# with a typical view only is derated here as well.
foreach library $typical_libraries {
  set typical_cells [get_lib_cells $library/*]
  set_timing_derate -early -cell_delay 0.90 $typical_cells
  set_timing_derate -late  -cell_delay 1.10 $typical_cells
}

# ============================================================================
# Clock gate test enables
# ============================================================================

# Constants are propagated here rather than in the first timing command, so
# a case value that contradicts the netlist stops the run at this point.
# The capture runs its body in a procedure, hence the global names inside.
set clock_gates [get_cells -hierarchical -filter "is_clock_gate == 1"]
set gate_test_pins [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
if {[llength $gate_test_pins] != [llength $clock_gates]} {
  error "[llength $clock_gates] clock gates but [llength $gate_test_pins] SE pins"
}
with_output_to_variable constant_text {
  set ::gate_test_values [lmap pin $::gate_test_pins {sta::pin_sim_logic_value $pin}]
}
if {[string trim $constant_text] ne ""} {
  error "constant propagation: [lindex [split [string trim $constant_text] "\n"] 0]"
}
set held_gates {}
foreach pin $gate_test_pins value $gate_test_values {
  if {$value eq "1"} {
    lappend held_gates [get_cells -of_objects $pin]
  }
}

# With SE at 1, OpenSTA disables the unconditional CLK to GCLK arc of the
# ASAP7 ICG, which is the only one with a rising edge, so every flop behind
# the gate loses its clock. Those gates are timed with SE at 0 instead, as
# in func, where both edges pass and ENA is checked as well.
if {[llength $held_gates]} {
  set held_test_pins [get_pins -of_objects $held_gates -filter "lib_pin_name == SE"]
  set_case_analysis 0 $held_test_pins

  # One warning 1521 is expected for each of these pins and nothing else
  with_output_to_variable override_text {
    set ::held_test_values [lsort -unique [lmap pin $::held_test_pins {sta::pin_sim_logic_value $pin}]]
  }
  set held_test_names [lmap pin $held_test_pins {get_full_name $pin}]
  set warned {}
  foreach line [split [string trim $override_text] "\n"] {
    if {![regexp {^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin (\S+)\.$} \
            $line -> pin_name] || $pin_name ni $held_test_names} {
      error "clock gate test enables: unexpected '$line'"
    }
    lappend warned $pin_name
  }
  if {$held_test_values ne "0" || [llength [lsort -unique $warned]] != [llength $held_test_names]} {
    error "clock gate test enables: SE left at $held_test_values on [llength $held_test_names] gates"
  }
}

puts "loaded $top_module, mode $mode, corner $corner, [llength [get_cells -hierarchical *]] cells, [llength $held_gates] clock gates with SE held at 1"
