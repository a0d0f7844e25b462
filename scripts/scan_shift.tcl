# ============================================================================
# scan_shift.tcl : logic netlist of a final database
# ============================================================================

read_db $::env(DATABASE)

# ---------------------------------------------------------------- physical cells
# Fill, tap and decap cells have supply pins only. They are left out, so the
# netlist holds every cell that the simulator and the threshold count need.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}
set level [file tail [file dirname $::env(DATABASE)]]
puts "scan_shift: $level: $left_out fill, tap and decap cells left out of the netlist"

# ---------------------------------------------------------------- spare flops
# Spare flops (spare_*) stay in the netlist, because the threshold count takes
# every cell. Their clock and scan pins are tied low, so they stand on no
# chain, and the trace leaves them out by name.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    incr spare_flops
  }
}
puts "scan_shift: $level: $spare_flops spare flops in the netlist, on no chain"

write_verilog -remove_cells $physical $::env(NETLIST)
