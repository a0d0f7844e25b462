# ============================================================================
# check_place_spare_flop.tcl : placed slice with a tied flop not named spare_
# ============================================================================

read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set db    [ord::get_db]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set tie_master  [$db findMaster TIELOx1_ASAP7_75t_L]

# ---------------------------------------------------------------- rows
set rows   [$block getRows]
set site   [[[lindex $rows 0] getSite] getWidth]
set height [[[lindex $rows 0] getSite] getHeight]
set bottom [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMin}]] 0]
set need   [expr {[$flop_master getWidth] + [$tie_master getWidth] + 4 * $site}]

# Every placed box by the rows it covers
set boxes [lmap inst [$block getInsts] {$inst getBBox}]
lappend boxes {*}[lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach box $boxes {
  set first [expr {([$box yMin] - $bottom) / $height}]
  set last  [expr {([$box yMax] - $bottom + $height - 1) / $height - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    lappend used($index) [list [$box xMin] [$box xMax]]
  }
}

# ---------------------------------------------------------------- free place
# The first gap in a row piece that takes the flop and the tie cell with two
# free sites on each side.
set place {}
foreach row $rows {
  set box   [$row getBBox]
  set index [expr {([$box yMin] - $bottom) / $height}]
  set x     [$box xMin]
  set taken [expr {[info exists used($index)] ? $used($index) : {}}]
  lappend taken [list [$box xMax] [$box xMax]]
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval low high
    if {$high <= $x} {
      continue
    }
    set left [expr {($x + $site - 1) / $site * $site + 2 * $site}]
    if {min($low, [$box xMax]) - $left >= $need - 2 * $site} {
      set place [list $left [$box yMin] [$row getOrient]]
      break
    }
    set x [expr {max($x, $high)}]
    if {$x >= [$box xMax]} {
      break
    }
  }
  if {[llength $place]} {
    break
  }
}
if {![llength $place]} {
  error "check_place_spare_flop: no free place for the flop"
}
lassign $place x y orient

# ---------------------------------------------------------------- fault
# A scan flop with its clock, data and scan pins tied low, as a spare flop
# has them, but under a name that the check does not leave out. Its output
# stays open.
set low  [odb::dbNet_create $block extra_low]
set vdd  [$block findNet VDD]
set vss  [$block findNet VSS]
if {$vdd eq "NULL" || $vss eq "NULL"} {
  error "check_place_spare_flop: no VDD or VSS net"
}
foreach {name master} [list extra_flop $flop_master extra_tie $tie_master] {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr x [$master getWidth]
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type eq "POWER"} {
      $pin connect $vdd
    } elseif {$type eq "GROUND"} {
      $pin connect $vss
    } elseif {[$pin isInputSignal] || $name eq "extra_tie"} {
      $pin connect $low
    }
  }
}
puts [format "check_place_spare_flop: extra_flop at %.3f %.3f um" \
  [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns $y]]

write_db $::env(BUILD_DIR)/5_place.odb
