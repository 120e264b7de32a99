# ============================================================================
# post_cts.tcl  Macro clocks, constraints against the tree, repair
# ============================================================================

# ============================================================================
# Macro clock pins
# ============================================================================

# Nets that a root net reaches through buffers and inverters alone, which
# leaves out every branch behind a clock gate
proc ungated_tree_nets {root} {
  set nets    [list $root]
  set pending [list $root]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets    [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# A leaf net drives the clock pins of flops. The root drives the tree's
# first buffer only and is never taken as a leaf.
proc drives_flops {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The pins detached before the tree (pre_cts.tcl) of one macro and one old
# net get a buffer of their own. It is a copy of the leaf buffer nearest to
# them, driven from that buffer's input and placed between it and the pins,
# so the macro is clocked one leaf level deep like the flops, and their leaf
# net does not carry its pin capacitance.
set block [ord::get_db_block]
if {![info exists ::detached_clock_pins]} {
  set ::detached_clock_pins {}
}
set pin_groups {}
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend pin_groups [list $inst_name $net_name] $pin_name
}

set macro_buffers 0
dict for {key pin_names} $pin_groups {
  lassign $key inst_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm [lindex $pin_names 0]]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set leaf_driver   ""
  set best_distance 0
  foreach net [ungated_tree_nets [$block findNet $net_name]] {
    if {![drives_flops $net]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf_driver eq "" || $distance < $best_distance} {
          set leaf_driver   [$driver getInst]
          set best_distance $distance
        }
      }
    }
  }
  if {$leaf_driver eq ""} {
    error "post_cts: no register tree leaf for $inst_name"
  }

  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_macro_$macro_buffers"]
  set output [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
  $output setSigType CLOCK
  lassign [$leaf_driver getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + int($pin_x)) / 2}] [expr {($leaf_y + int($pin_y)) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $output
  }
  puts "Clock pins $inst_name/{$pin_names} on [$buffer getName], beside [$leaf_driver getName]"
  incr macro_buffers
}

# ============================================================================
# Constraints and repair
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the project SDC is read again with the tree built
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# Hold is repaired with the kit's delay cells, which the platform's dont-use
# list bars together with the weak cells. The partition's lane inputs need
# the most, about 200 ps behind the lane tree at the fast corner.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

repair_timing_helper
detailed_placement
check_placement -verbose
