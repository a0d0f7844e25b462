# ============================================================================
# check_place_used_spare_flop.tcl : placed slice with a used spare flop unclocked
# ============================================================================

read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set flop  [$block findInst spare_0_flop0]
if {$flop eq "NULL"} {
  error "check_place_used_spare_flop: no spare_0_flop0"
}

# ---------------------------------------------------------------- register
# The nearest clocked register other than a spare
lassign [$flop getLocation] flop_x flop_y
set register ""
set nearest 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq "NULL" || [[$inst findITerm D] getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$register eq "" || $distance < $nearest} {
    set register $inst
    set nearest $distance
  }
}
if {$register eq ""} {
  error "check_place_used_spare_flop: no clocked register"
}

# ---------------------------------------------------------------- fault
# The spare flop samples the register's data, and the group's NAND2 gates
# that data with the flop's output into the register. Both are used, but the
# flop's clock stays on the tie net. The NAND2 keeps the register's D timed,
# so that the check fails at the flop alone.
set gate [$block findInst spare_0_nand0]
if {$gate eq "NULL"} {
  error "check_place_used_spare_flop: no spare_0_nand0"
}
$flop setDoNotTouch 0
$gate setDoNotTouch 0
set data [[$register findITerm D] getNet]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $data
set staged [odb::dbNet_create $block spare_0_flop0_q]
[$flop findITerm QN] connect $staged
foreach {pin net} [list A $staged B $data] {
  [$gate findITerm $pin] disconnect
  [$gate findITerm $pin] connect $net
}
set gated [odb::dbNet_create $block spare_0_nand0_y]
[$gate findITerm Y] connect $gated
[$register findITerm D] disconnect
[$register findITerm D] connect $gated
$gate setDoNotTouch 1

puts "check_place_used_spare_flop: spare_0_flop0 and spare_0_nand0 feed [$register getName] D,\
  flop clock on [[[$flop findITerm CLK] getNet] getName]"

write_db $::env(BUILD_DIR)/5_place.odb
