# ============================================================================
# scan_replace.tcl  Swap plain flops for scan flops
# ============================================================================

# Yosys maps every register without reset to DFFHQNx1..x3, and each has a
# scan twin SDFHx1..x3 with the same QN output. The two differ in pin count,
# so the swap builds the scan flop beside the old one, moves its nets across
# and takes over its name. Reset synchronizer flops (DFFASRHQN) stay as they
# are. SE joins scan_en here and SI is stitched after global placement.

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name        [$inst getName]
  set scan_inst   [odb::dbInst_create $block $scan_master "${name}_scan"]

  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "Scan replace: $swapped flops swapped for SDFH"
