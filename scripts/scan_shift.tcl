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
# Spare flops stay in the netlist, because the threshold count takes every
# cell. An unused one has its clock and scan pins tied low and stands on no
# chain, and the trace leaves it out. A used one is traced as any scan flop.
source [file join [file dirname [info script]] spare_cells.tcl]

set spare_flops {unused 0 used 0}
foreach inst [[ord::get_db_block] getInsts] {
  set state [spare_state $inst]
  if {$state ne "none" && [$inst findITerm SI] ne "NULL"} {
    dict incr spare_flops $state
  }
}
puts "scan_shift: $level: [dict get $spare_flops unused] unused spare flops in the netlist, on no chain,\
  and [dict get $spare_flops used] used spare flops"

write_verilog -remove_cells $physical $::env(NETLIST)
