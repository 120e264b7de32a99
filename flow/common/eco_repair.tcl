# ============================================================================
# eco_repair.tcl  Hold, slew and capacitance ECO on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(ECO_MODE)
if {$mode ni {func shift}} {
  error "eco_repair: unknown ECO_MODE $mode"
}
set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]

# Shift is read with scan_en held, as sign-off and the shift hold repair
# after the tree read it. Func leaves scan_en free, like every stage of
# the flow.
if {$mode eq "shift"} {
  set ::SIGNOFF_MODE shift
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(LAYER_PARASITICS_FILE)

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# ============================================================================
# Figures
# ============================================================================

proc read_corners {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc worst_slack_of {clock_name delay} {
  set ends [find_timing_paths -path_group $clock_name -path_delay $delay \
              -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [format "%.1f" [get_property [lindex $ends 0] slack]]
}

proc timing_figures {} {
  set figures {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    dict set figures "setup $clock" [worst_slack_of $clock max]
  }
  dict set figures "hold worst"      [format "%.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  dict set figures "hold endpoints"  [sta::endpoint_violation_count min]
  dict set figures "slew violations" [sta::max_slew_violation_count]
  dict set figures "cap violations"  [sta::max_capacitance_violation_count]
  return $figures
}

# The input's parasitics come from an extraction session of their own,
# because extraction here would reorder the wires that the router reads
# back (run R27)
read_corners $::env(RESULTS_DIR)/$::env(ECO_SPEF)
set before [timing_figures]
dict for {name value} $before {
  puts [format "Before %-22s %s" $name $value]
}

# ============================================================================
# Repair
# ============================================================================

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [llength [$net getITerms]]
}

if {[env_var_exists_and_non_empty GRT_LAYER_TCL]} {
  source $::env(GRT_LAYER_TCL)
}
global_route -start_incremental

# The flow's setup margin of -3 ns would let hold buffers take setup slack
# from hclk and lane paths, so the ECO holds every setup slack at 0 ps
# instead. Hold endpoints on core_clk paths that miss setup stay open. Nets
# that the repair creates are timed without wires (EST-0027) until they are
# routed and extracted.
if {$mode eq "func"} {
  repair_design_helper
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose

# ============================================================================
# Legalization
# ============================================================================

proc changed_insts {block placed} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      dict set changed $name new
    } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name resized
    } elseif {[lrange [dict get $placed $name] 1 2] ne [$inst getLocation]} {
      dict set changed $name moved
    }
  }
  return $changed
}

set changed [changed_insts $block $placed]
set changed_nets {}

if {[dict size $changed]} {
  remove_fillers

  # Only new and resized cells may move
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved
  set changed [changed_insts $block $placed]
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $net_pins $name]
                              || [dict get $net_pins $name] != [llength [$net getITerms]])} {
      dict set changed_nets $name 1
    }
  }
  foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set counts {new 0 resized 0 moved 0}
dict for {name kind} $changed {
  dict incr counts $kind
}
puts "ECO cells: [dict get $counts new] new, [dict get $counts resized] resized,\
 [dict get $counts moved] moved, [dict size $changed_nets] nets to reroute"

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_6_2_eco_$mode.rpt

# ============================================================================
# Detailed route
# ============================================================================

set drc_report $::env(REPORTS_DIR)/6_2_eco_${mode}_drc.rpt
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_args " -verbose 1"
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_args [concat [list -output_drc $drc_report] $route_args]

# Pin access can fail (DRT-1231) on a pin of a net that the ECO left alone,
# beside a new cell. The wires of the nets named in the router's messages
# are then destroyed as well and the route is run again, a few times at
# most. Destroying every wire instead reroutes the whole block.
proc route_nets {block route_args} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {![llength $pins]} {
      error $message
    }
    set nets {}
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_repair: no net on $pin, named by DRT-1231"
      }
      lappend nets [$iterm getNet]
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO route again after DRT-1231, with the wires of [llength $nets] more nets removed"
  }
  error "eco_repair: DRT-1231 after $attempt routes"
}

file delete $drc_report
if {[dict size $changed_nets]} {
  route_nets $block $route_args
  if {[check_antennas]} {
    repair_antennas
    route_nets $block $route_args
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

if {![design_is_routed]} {
  error "eco_repair: unrouted nets after the ECO"
}
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [llength [regexp -all -inline {violation type:} [read $channel]]]
  close $channel
}

# ============================================================================
# Result
# ============================================================================

# Written ahead of the extraction, which reorders the wires
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
set output_spef [file rootname $output].spef
write_db $output

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output_spef
read_corners $output_spef
set after [timing_figures]

set report_file $::env(REPORTS_DIR)/6_2_eco.rpt
set channel [open $report_file [expr {$mode eq "func" ? "w" : "a"}]]
puts $channel [format "%-6s %-24s %10s %10s" Mode Figure Before After]
dict for {name value} $before {
  puts $channel [format "%-6s %-24s %10s %10s" $mode $name $value [dict get $after $name]]
}
foreach kind {new resized moved} {
  puts $channel [format "%-6s %-24s %10s %10s" $mode "cells $kind" "" [dict get $counts $kind]]
}
puts $channel [format "%-6s %-24s %10s %10s" $mode "nets rerouted" "" [dict size $changed_nets]]
puts $channel [format "%-6s %-24s %10s %10s" $mode "router markers" "" $markers]
puts $channel ""
close $channel

# A clock that met setup before must still meet it
dict for {name value} $before {
  if {[string match "setup *" $name] && $value ne "" && $value >= 0
      && [dict get $after $name] < 0} {
    file delete $output $output_spef
    error "eco_repair: $name went from $value to [dict get $after $name] ps"
  }
}
