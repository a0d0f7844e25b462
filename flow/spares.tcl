# ============================================================================
# spares.tcl : spare cell groups on a grid over the rows
# ============================================================================

# Sourced by the placement stage of every level after global placement, with
# spare_phase {x y} in um set for the level and, where a region needs twice
# the density, spare_dense_prefixes naming the modules whose cells mark it.
set spare_block  [ord::get_db_block]
set spare_master_db [ord::get_db]
set spare_site   54
set spare_height 270
set spare_pitch  [ord::microns_to_dbu 20.0]
set spare_reach  [ord::microns_to_dbu 22.0]

# ---------------------------------------------------------------- group
# Lower and upper row, west to east
set spare_rows {
  {flop0 SDFHx1 flop1 SDFHx1 nand0 NAND2xp5 nand1 NAND2xp5 tie TIELOx1}
  {nor0 NOR2xp33 nor1 NOR2xp33 inv0 INVx2 inv1 INVx2 aoi22 AOI22xp5 oai22 OAI22xp5
   xnor2 XNOR2xp5 ao21 AO21x1 oa21 OA21x2 buf BUFx4f hold HB1xp67}
}

set spare_width 0
foreach row $spare_rows {
  set row_width 0
  foreach {cell master} $row {
    set found [$spare_master_db findMaster ${master}_ASAP7_75t_L]
    if {$found eq "NULL"} {
      error "spares: no master ${master}_ASAP7_75t_L"
    }
    incr row_width [$found getWidth]
  }
  set spare_width [expr {max($spare_width, $row_width)}]
}
set spare_width [expr {($spare_width + $spare_site - 1) / $spare_site * $spare_site}]

# ============================================================================
# Free sites
# ============================================================================

# ---------------------------------------------------------------- rows
# Row pieces by height, each {x_low x_high}, with the orientation of the row.
set spare_free   [dict create]
set spare_orient [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  if {[$box xMin] % $spare_site} {
    error "spares: row [$row getName] starts off the site grid"
  }
  dict lappend spare_free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set spare_orient [$box yMin] [$row getOrient]
}

# Take x_low..x_high out of the free pieces of the row at y.
proc spare_take {y x_low x_high} {
  global spare_free
  if {![dict exists $spare_free $y]} {
    return
  }
  set kept {}
  foreach piece [dict get $spare_free $y] {
    lassign $piece low high
    if {$x_high <= $low || $x_low >= $high} {
      lappend kept $piece
      continue
    }
    if {$x_low > $low} {
      lappend kept [list $low $x_low]
    }
    if {$x_high < $high} {
      lappend kept [list $x_high $high]
    }
  }
  dict set spare_free $y [lsort -integer -index 0 $kept]
}

# Take a box out of every row it covers.
proc spare_take_box {x_low y_low x_high y_high} {
  global spare_free spare_height
  dict for {y pieces} $spare_free {
    if {$y + $spare_height > $y_low && $y < $y_high} {
      spare_take $y $x_low $x_high
    }
  }
}

# ---------------------------------------------------------------- fixed cells
# Taps, macros and partitions with their halos keep their sites. The logic is
# still where global placement left it and is legalized around the groups.
foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set x_low [$box xMin]
  set y_low [$box yMin]
  set x_high [$box xMax]
  set y_high [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x_low  [expr {$x_low - [$halo xMin]}]
    set y_low  [expr {$y_low - [$halo yMin]}]
    set x_high [expr {$x_high + [$halo xMax]}]
    set y_high [expr {$y_high + [$halo yMax]}]
  }
  spare_take_box $x_low $y_low $x_high $y_high
}
foreach blockage [$spare_block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  spare_take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ---------------------------------------------------------------- search
# Lower left corner of the free two-row place whose middle is nearest to the
# point, within the given Manhattan distance, or an empty list.
proc spare_nearest {x y reach} {
  global spare_free spare_height spare_width spare_site
  set best {}
  set best_distance [expr {$reach + 1}]
  foreach low_y [lsort -integer [dict keys $spare_free]] {
    set middle_y [expr {$low_y + $spare_height}]
    set distance_y [expr {abs($middle_y - $y)}]
    if {$distance_y >= $best_distance || ![dict exists $spare_free $middle_y]} {
      continue
    }
    foreach lower [dict get $spare_free $low_y] {
      foreach upper [dict get $spare_free $middle_y] {
        set low  [expr {max([lindex $lower 0], [lindex $upper 0])}]
        set high [expr {min([lindex $lower 1], [lindex $upper 1]) - $spare_width}]
        if {$high < $low} {
          continue
        }
        set left [expr {round(double($x - $spare_width / 2) / $spare_site) * $spare_site}]
        if {$left < $low} {
          set left [expr {($low + $spare_site - 1) / $spare_site * $spare_site}]
        }
        if {$left > $high} {
          set left [expr {$high / $spare_site * $spare_site}]
        }
        if {$left < $low || $left > $high} {
          continue
        }
        set distance [expr {abs($left + $spare_width / 2 - $x) + $distance_y}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $left $low_y]
        }
      }
    }
  }
  return $best
}

# ============================================================================
# Groups
# ============================================================================

set spare_groups {}
set spare_gates  {}

proc spare_create {left low_y} {
  global spare_gates spare_block spare_master_db spare_rows spare_orient spare_height spare_width spare_groups
  set index [llength $spare_groups]
  set tie_net [odb::dbNet_create $spare_block spare_${index}_low]
  set y $low_y
  foreach row $spare_rows {
    set x $left
    foreach {cell master} $row {
      set found [$spare_master_db findMaster ${master}_ASAP7_75t_L]
      set inst [odb::dbInst_create $spare_block $found spare_${index}_$cell]
      $inst setOrient [dict get $spare_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isInputSignal] || $master eq "TIELOx1"} {
          $iterm connect $tie_net
        }
      }
      if {$master ne "SDFHx1"} {
        lappend spare_gates $inst
      }
      incr x [$found getWidth]
    }
    incr y $spare_height
  }
  spare_take $low_y $left [expr {$left + $spare_width}]
  spare_take [expr {$low_y + $spare_height}] $left [expr {$left + $spare_width}]
  lappend spare_groups [list [expr {$left + $spare_width / 2}] [expr {$low_y + $spare_height}]]
}

# Manhattan distance from a point to the middle of its nearest group
proc spare_distance {x y} {
  global spare_groups
  set best inf
  foreach group $spare_groups {
    set distance [expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# ---------------------------------------------------------------- grid
# A grid point takes the nearest free place within 0.4 of a pitch, unless a
# group already stands within half a pitch of it. Points over macros and
# channels, which no row reaches, stay empty.
proc spare_grid {x_low y_low x_high y_high pitch phase_x phase_y} {
  set made 0
  set first_x [expr {$x_low + ($phase_x - $x_low) % $pitch}]
  set first_y [expr {$y_low + ($phase_y - $y_low) % $pitch}]
  for {set y $first_y} {$y <= $y_high} {incr y $pitch} {
    for {set x $first_x} {$x <= $x_high} {incr x $pitch} {
      if {[spare_distance $x $y] <= $pitch / 2} {
        continue
      }
      set place [spare_nearest $x $y [expr {2 * $pitch / 5}]]
      if {[llength $place]} {
        spare_create {*}$place
        incr made
      }
    }
  }
  return $made
}

set die [$spare_block getDieArea]
lassign [lmap value $spare_phase { ord::microns_to_dbu $value }] phase_x phase_y
set grid_groups [spare_grid [$die xMin] [$die yMin] [$die xMax] [$die yMax] $spare_pitch $phase_x $phase_y]

# ---------------------------------------------------------------- dense region
# Twice the density over the cells of the named modules
set dense_groups 0
if {[info exists spare_dense_prefixes]} {
  set box {}
  foreach inst [$spare_block getInsts] {
    set name [$inst getName]
    foreach prefix $spare_dense_prefixes {
      if {[string first $prefix $name] == 0} {
        lassign [$inst getLocation] x y
        if {![llength $box]} {
          set box [list $x $y $x $y]
        }
        set box [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
                      [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
      }
    }
  }
  if {![llength $box]} {
    error "spares: no cell of $spare_dense_prefixes"
  }
  set dense_groups [spare_grid {*}$box [expr {$spare_pitch / 2}] $phase_x $phase_y]
  puts [format "spares: dense region %.1f %.1f %.1f %.1f um" {*}[lmap value $box { ord::dbu_to_microns $value }]]
}

# ---------------------------------------------------------------- cover
# Every row site still farther than the reach from a group gets one ahead of
# it, or at it where no place ahead covers it.
set cover_groups 0
set sample [ord::microns_to_dbu 1.0]
set spare_row_boxes [lsort -integer -index 1 [lmap row [$spare_block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax]
}]]
foreach row_box $spare_row_boxes {
  lassign $row_box x_low y x_high
  set middle_y [expr {$y + $spare_height / 2}]
  for {set x $x_low} {$x <= $x_high} {incr x $sample} {
    if {[spare_distance $x $middle_y] <= $spare_reach} {
      continue
    }
    set half [expr {$spare_reach / 2}]
    set place [spare_nearest [expr {$x + $half}] [expr {$middle_y + $half}] $spare_reach]
    if {[llength $place]} {
      set middle_x [expr {[lindex $place 0] + $spare_width / 2}]
      set corner_y [expr {[lindex $place 1] + $spare_height}]
      if {abs($middle_x - $x) + abs($corner_y - $middle_y) > $spare_reach} {
        set place {}
      }
    }
    if {![llength $place]} {
      set place [spare_nearest $x $middle_y [expr {4 * $spare_reach}]]
    }
    if {![llength $place]} {
      error [format "spares: no free place for a group near %.2f %.2f um" \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    spare_create {*}$place
    incr cover_groups
  }
}

# ---------------------------------------------------------------- report
# Power pins join the rails before the gates are held.
global_connect
foreach inst $spare_gates {
  $inst setDoNotTouch 1
}

set farthest 0
foreach row_box $spare_row_boxes {
  lassign $row_box x_low y x_high
  for {set x $x_low} {$x <= $x_high} {incr x $sample} {
    set farthest [expr {max($farthest, [spare_distance $x [expr {$y + $spare_height / 2}]])}]
  }
}

set spare_cells 0
set spare_area 0.0
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set index 0
foreach group $spare_groups {
  puts [format "spares: group %d at %.3f %.3f um" $index {*}[lmap value $group { ord::dbu_to_microns $value }]]
  incr index
}
puts [format "spares: %d groups (%d on the grid, %d dense, %d to cover), %d cells, %.2f um2, row sites within %.1f um" \
  [llength $spare_groups] $grid_groups $dense_groups $cover_groups $spare_cells $spare_area [ord::dbu_to_microns $farthest]]
