# ============================================================================
# equiv_wrong_gate.tcl : placed slice with one AND gate made an OR
# ============================================================================

read_db $::env(PLACED_DB)

# ---------------------------------------------------------------- fault
set or_gate [[ord::get_db] findMaster OR2x2_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_L"} {
    puts "equiv_wrong_gate: [$inst getName] made an OR"
    $inst swapMaster $or_gate
    break
  }
}

write_db $::env(BUILD_DIR)/5_place.odb
