# ============================================================================
# pdn.tcl  Lane partition power grid, M1 to M5
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# The M5 straps are the partition's supply pins, and the top reaches them
# from its M6 straps
define_pdn_grid -name core_grid -voltage_domains CORE -pins M5

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -pitch 5.4  -offset 0.3 -spacing 0.072

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}

# ============================================================================
# Deskew RAM
# ============================================================================

# The RAM's supply pins are M4 rails across its full width, so the M5 straps
# that pass over it are dropped onto every rail they cross
set ram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $ram_masters} {
    lappend ram_masters [$master getName]
  }
}

define_pdn_grid -name ram_grid -voltage_domains CORE -macro -cells $ram_masters \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid ram_grid -layers {M4 M5}
