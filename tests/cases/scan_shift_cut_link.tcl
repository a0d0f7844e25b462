# ============================================================================
# scan_shift_cut_link.tcl : final decoder with one scan link cut
# ============================================================================

read_db $::env(FINAL_DB)

# ---------------------------------------------------------------- fault
# The 200th flop of chain 1 loses its scan input, so the chain breaks there.
set chains [open $::env(CHAINS)]
set position 0
while {[gets $chains line] >= 0} {
  lassign $line chain name
  if {$chain == 1 && [incr position] == 200} {
    break
  }
}
close $chains

set flop [[ord::get_db_block] findInst $name]
if {$flop eq "NULL"} {
  error "scan_shift_cut_link: no flop $name"
}
[$flop findITerm SI] disconnect
puts "scan_shift_cut_link: $name has no scan input"

write_db $::env(BUILD_DIR)/final.odb
