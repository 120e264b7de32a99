# ============================================================================
# pdn.tcl  Top-level power grid, M1 to M7
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# Rails in the top's own rows, M5 and M6 straps, and M7 straps that are the
# block's supply pins. The M5 pitch is 2.16 um so that the narrow rows
# beside the partitions reach a strap of each supply. The vias between M6
# and M7 are spread to 80 nm because the stock 34 nm spacing breaks the
# deck's V6 rule.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -pitch 2.16 -offset 0.3   -spacing 0.072
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -pitch 5.4  -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -pitch 10.8 -offset 2.0   -spacing 0.256

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.08 0.08}

# ============================================================================
# Lane partitions and banks
# ============================================================================

# A partition's supply pins are its M5 straps, which the top's M6 straps
# cross. A bank's are M4 rails, which the top's M5 straps cross.
set partition_masters {}
set bank_masters      {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match fakeregfile* $name]} {
    lappend bank_masters $name
  } else {
    lappend partition_masters $name
  }
}

define_pdn_grid -name partition_grid -voltage_domains CORE -macro \
  -cells [lsort -unique $partition_masters] -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partition_grid -layers {M5 M6}

define_pdn_grid -name bank_grid -voltage_domains CORE -macro \
  -cells [lsort -unique $bank_masters] -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid bank_grid -layers {M4 M5}
