# ============================================================================
# pdn.tcl : partition power grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_floorplan.odb

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on M1, doubled on M2 as the cells' rails are, M5 straps down to the
# rails and over the macros, M6 straps on top as the partition's supply pins.
# The straps cover the core only, so M5 stops at the south band.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $m6_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------- macro grid
# The macros' supply pins are M4 bars across their width, reached by the M5
# straps that pass over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
