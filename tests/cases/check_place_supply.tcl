# ============================================================================
# check_place_supply.tcl : placed slice with two open supply pins
# ============================================================================

read_db $::env(PLACED_DB)

set block [ord::get_db_block]

# ---------------------------------------------------------------- faults
# One scan flop loses its VDD pin and one bank macro its VSS pin.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists flop] && [string match SDFH* $master]} {
    set flop $inst
  }
  if {![info exists macro] && [[$inst getMaster] isBlock]} {
    set macro $inst
  }
}
[$flop findITerm VDD] disconnect
[$macro findITerm VSS] disconnect

write_db $::env(BUILD_DIR)/5_place.odb
