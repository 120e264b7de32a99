# ============================================================================
# repair_shift_hold.tcl  Hold repair of the shift mode
# ============================================================================

# The stage repair sees the func constraints only. Shift has its own clock
# (scan_clk through both clock muxes) and its own port budgets, and OpenSTA
# cannot remove one mode's constraints in a session, so shift is repaired
# in a session of its own, on the clock tree database and again on the
# global route database, each written back in place.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage cts
if {[env_var_exists_and_non_empty SHIFT_HOLD_STAGE]} {
  set stage $::env(SHIFT_HOLD_STAGE)
}
if {$stage ni {cts grt}} {
  error "repair_shift_hold: unknown SHIFT_HOLD_STAGE $stage"
}
set database   $::env(RESULTS_DIR)/[dict get {cts 4_cts.odb grt 5_1_grt.odb} $stage]
set parasitics [dict get {cts -placement grt -global_routing} $stage]
read_db $database

set ::SIGNOFF_MODE     shift
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics $parasitics

# Register clock pins behind a driver pin, through buffers and inverters
proc tree_sinks {driver} {
  set sinks   {}
  set pending [list $driver]
  while {[llength $pending]} {
    set pin     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    # The tree builder's dummy loads leave some buffer outputs without a net
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set library_cell [get_lib_cells -of_objects $cell]
      if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        lappend pending [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $load is_register_clock] && ![get_property $cell is_memory]} {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# A level may first balance its shift clock legs, once, on the tree
if {$stage eq "cts" && [info exists ::env(SHIFT_BALANCE_TCL)]} {
  source $::env(SHIFT_BALANCE_TCL)
}

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# ============================================================================
# Crossing margin
# ============================================================================

# In shift the status snapshot crosses from the core_clk tree to the hclk
# tree. The estimate reads the deep core_clk tree slower than extraction
# does, and the shallow hclk leg about as fast, so routed hold on that
# crossing came out 42 ps worse than the global route estimate (run R32).
# Those endpoints get a hold uncertainty of their own here, which replaces
# the clock's at those pins.
if {$stage eq "grt" && [env_var_exists_and_non_empty SHIFT_CROSSING_HOLD]} {
  set launch {}
  foreach pin [tree_sinks [get_pins u_core_clock_mux.u_clock_ao22/Y]] {
    dict set launch [get_name [get_cells -of_objects $pin]] 1
  }
  set capture {}
  foreach pin [tree_sinks [get_pins u_hclk_mux.u_clock_ao22/Y]] {
    dict set capture [get_name [get_cells -of_objects $pin]] $pin
  }
  set crossing {}
  set paths [find_timing_paths -path_delay min -slack_max $::env(SHIFT_CROSSING_HOLD) \
               -group_path_count 100000 -endpoint_path_count 1]
  # Only paths whose start and end each give one cell are register to
  # register: in run R39 one startpoint gave three cells, on which get_name
  # stopped the session (STA-2204)
  foreach path $paths {
    set start [get_cells -quiet -of_objects [get_property $path startpoint]]
    set end   [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $start] == 1 && [llength $end] == 1
        && [dict exists $launch [get_name $start]] && [dict exists $capture [get_name $end]]} {
      set end [get_name $end]
      dict set crossing $end [dict get $capture $end]
    }
  }
  puts "Shift crossing: [dict size $crossing] hclk endpoints from the core_clk tree\
 within $::env(SHIFT_CROSSING_HOLD) ps of hold"
  if {[dict size $crossing]} {
    set_clock_uncertainty -hold $::env(SHIFT_CROSSING_HOLD) [dict values $crossing]
  }
}

# ============================================================================
# Repair
# ============================================================================

if {$stage eq "grt"} {
  if {[env_var_exists_and_non_empty GRT_LAYER_TCL]} {
    source $::env(GRT_LAYER_TCL)
  }
  global_route -start_incremental
}

# Nets that func holds constant, such as the scan enable trees, are
# repaired for slew and capacitance only here
if {[env_var_equals SHIFT_REPAIR_DESIGN 1]} {
  report_check_types -max_slew -max_capacitance -violators
  repair_design -verbose
}

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

if {$stage eq "grt"} {
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_shift_hold.rpt
}

estimate_parasitics $parasitics
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $database
