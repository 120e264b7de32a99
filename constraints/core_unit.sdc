# ============================================================================
# core_unit.sdc  One core unit alone, func mode, ideal clocks
# ============================================================================

# Times in ps

# ============================================================================
# Clocks
# ============================================================================

# Unit clock ports and the top clock that dmp_top.sv ties each one to. Every
# core unit's clk is core_clk_top. An input named like a clock that is not
# listed stops the run, so that no register of a new unit is left unclocked.
set clock_of_port {
  clk        core_clk
  core_clk   core_clk
  hclk       hclk
  lane_rxclk lane_rxclk
}
set clock_period      {core_clk 800 hclk 2000 lane_rxclk 1216}
set setup_uncertainty {core_clk 24  hclk 60   lane_rxclk 36}

set clock_ports {}
foreach port [get_ports -quiet *clk*] {
  set name [get_full_name $port]
  if {![dict exists $clock_of_port $name]} {
    error "core_unit.sdc: clock port $name has no clock"
  }
  set clock [dict get $clock_of_port $name]
  create_clock -name $clock -period [dict get $clock_period $clock] $port
  set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
  lappend clock_ports $port
}
if {![llength $clock_ports]} {
  error "core_unit.sdc: no clock port"
}
set_clock_uncertainty -hold 8 [all_clocks]

set unit_clocks [lmap clock [all_clocks] {get_name $clock}]

# ============================================================================
# Inputs and outputs
# ============================================================================

# Inputs arrive 70 ps after their clock and outputs are required 50 ps
# before it, for the launching flop's clock-to-output and the capturing
# flop's setup.
set input_delay  70
set output_delay 50

set data_inputs [get_ports -quiet [lmap port [all_inputs] {
  if {$port in $clock_ports} { continue }
  get_full_name $port
}]]
set data_outputs [all_outputs]

# Bits of one port by the port's name, in the order of first appearance
proc port_groups {ports} {
  set groups [dict create]
  foreach port $ports {
    regsub {\[[0-9]+\]$} [get_full_name $port] {} base
    dict lappend groups $base $port
  }
  return $groups
}

# Clocks whose paths reach a port group, found from paths timed with the
# group's delay on every clock
proc port_domains {groups direction clocks} {
  set domains [dict create]
  dict for {base ports} $groups {
    set reached {}
    foreach clock $clocks {
      if {$direction eq "input"} {
        set ends [find_timing_paths -path_delay max -from $ports -to [get_clocks $clock] -group_path_count 1]
      } else {
        set ends [find_timing_paths -path_delay max -from [get_clocks $clock] -to $ports -group_path_count 1]
      }
      if {[llength $ends]} {
        lappend reached $clock
      }
    }
    # A port that meets no register (a tie or a feed-through) gets every clock
    if {![llength $reached]} {
      set reached $clocks
    }
    dict set domains $base $reached
  }
  return $domains
}

if {[llength $unit_clocks] == 1} {
  if {[llength $data_inputs]} {
    set_input_delay $input_delay -clock [get_clocks $unit_clocks] $data_inputs
  }
  set_output_delay $output_delay -clock [get_clocks $unit_clocks] $data_outputs
} else {
  # A unit on two clocks takes each port on the clock of the registers it
  # meets. The inputs are placed first, so that the outputs can be traced
  # from their launching clock.
  set input_groups [port_groups $data_inputs]
  foreach clock $unit_clocks {
    set_input_delay $input_delay -clock [get_clocks $clock] -add_delay $data_inputs
  }
  set input_domains [port_domains $input_groups input $unit_clocks]
  unset_input_delay $data_inputs
  dict for {base ports} $input_groups {
    foreach clock [dict get $input_domains $base] {
      set_input_delay $input_delay -clock [get_clocks $clock] -add_delay $ports
    }
  }

  set output_groups [port_groups $data_outputs]
  foreach clock $unit_clocks {
    set_output_delay $output_delay -clock [get_clocks $clock] -add_delay $data_outputs
  }
  set output_domains [port_domains $output_groups output $unit_clocks]
  unset_output_delay $data_outputs
  dict for {base ports} $output_groups {
    foreach clock [dict get $output_domains $base] {
      set_output_delay $output_delay -clock [get_clocks $clock] -add_delay $ports
    }
  }

  foreach clock $unit_clocks {
    set inputs  [llength [dict keys [dict filter $input_domains  script {base reached} {expr {$clock in $reached}}]]]
    set outputs [llength [dict keys [dict filter $output_domains script {base reached} {expr {$clock in $reached}}]]]
    puts "core_unit.sdc: $clock takes $inputs input and $outputs output ports"
  }
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The block buffer banks have a typical view only
set bank_ram [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $bank_ram]} {
  set_timing_derate -early -cell_delay 0.90 $bank_ram
  set_timing_derate -late  -cell_delay 1.10 $bank_ram
}

# ============================================================================
# Asynchronous crossings
# ============================================================================

# Bounded as in the top's constraints. Configuration and status cross
# between hclk and core_clk by request and acknowledge, and the lane
# enables cross from hclk into the lane clock, each within 800 ps from
# launch to the first synchronizer stage and without a hold check.
set crossings {
  hclk     core_clk
  core_clk hclk
  hclk     lane_rxclk
}
foreach {launch capture} $crossings {
  if {$launch in $unit_clocks && $capture in $unit_clocks} {
    set_max_delay 800 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
