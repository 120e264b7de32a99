# ============================================================================
# scan_stitch.tcl  Scan chains by clock, ordered by location
# ============================================================================

# SCAN_CHAINS maps each functional clock port to its chain, for example
# "lane_rxclk:0 core_clk:1". A flop joins the chain of the clock port that
# its clock pin traces back to, through clock gates, buffers and the clock
# mux. Each chain runs in a snake over horizontal bands of the placement.

set block      [ord::get_db_block]
set band_width [ord::microns_to_dbu 2.7]

set chain_of_port {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] port index
  dict set chain_of_port $port $index
}

# ============================================================================
# Clock source of each flop
# ============================================================================

# Walk back from a clock pin to a port: an ICG through CLK, the clock mux
# (AO22) through its functional input A1, buffers and inverters through A
proc clock_port_of {net} {
  for {set hops 0} {$hops < 32} {incr hops} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A1 A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set port_of_net {}
set members     {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name  [$clock_net getName]
  if {![dict exists $port_of_net $net_name]} {
    dict set port_of_net $net_name [clock_port_of $clock_net]
  }
  set port [dict get $port_of_net $net_name]
  if {![dict exists $chain_of_port $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend members [dict get $chain_of_port $port] $inst
}

# ============================================================================
# Order and stitch
# ============================================================================

# Name of a flop without the register type suffix that Yosys adds
proc register_name {inst} {
  return [lindex [split [$inst getName] "\$"] 0]
}

dict for {chain insts} $members {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Snake over bands, starting from the band of the scan input pin
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {abs($y - $pin_y) / $band_width}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order [lmap item $keyed {lindex $item 2}]

  # A synchronizer's first stage is followed by its own second stage, so its
  # output feeds one flop only and no chain ends on it
  set second_of {}
  foreach inst $order {
    set name [register_name $inst]
    if {[string match *.stage2* $name]} {
      dict set second_of [string map {.stage2 .stage1} $name] $inst
    }
  }
  set paired {}
  foreach inst $order {
    set name [register_name $inst]
    if {[string match *.stage2* $name] && [dict exists $second_of $name]} {
      continue
    }
    lappend paired $inst
    if {[string match *.stage1* $name] && [dict exists $second_of [string map {.stage1 .stage2} $name]]} {
      lappend paired [dict get $second_of [string map {.stage1 .stage2} $name]]
    }
  }
  set order $paired
  if {[string match *.stage1* [register_name [lindex $order end]]]} {
    error "scan_stitch: chain $chain ends on a synchronizer first stage"
  }

  # Stitch scan_in, QN to SI along the chain, last QN to scan_out. A port
  # buffer on scan_in, which had no load so far, drives the first flop.
  set from_net [$scan_in getNet]
  foreach iterm [$from_net getITerms] {
    set buffer [$iterm getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set from_net [[$buffer findITerm Y] getNet]
    }
  }
  foreach inst $order {
    [$inst findITerm SI] connect $from_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[register_name $inst]_scan_qn"]
    }
    set from_net [$output getNet]
  }

  # scan_out was tied low in the RTL. Move the port onto the last QN and
  # remove the tie cell and any port buffer left without a load.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $from_net
  while {$old_net ne "NULL"} {
    set driver ""
    set loads  0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$old_net getBTerms]] || $driver eq ""} {
      break
    }
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }

  puts "Scan chain $chain: [llength $order] flops"
}
