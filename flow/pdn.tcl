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
# rails, M6 straps on top as the partition's supply pins. The straps cover
# the core only, so M5 stops at the south band.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $m6_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------- macro grid
# The macros' supply pins are M4 bars across their width, and the drop
# analysis feeds each bar at its middle. Over a macro the core straps give
# way to 0.216 um pairs at 1.8 um, with the middle pair straddling the centre
# line. At that width each M4 crossing takes two 0.216 um bar cuts, which
# count as eight cuts each, where a core strap has two small cuts.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.0 0.5 0.0 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.8 -offset 0.436
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ---------------------------------------------------------------- row ends
# Rows stop 1.08 um short of a macro, and the macro's clock leaf (BUFx12f) is
# placed at that end, up to 1.9 um past the last core strap on rails fed from
# one side. A pair of core-width straps is added over the row ends beside
# each macro, with the vias and patches that a core strap of the same net has
# at every rail and M6 strap. A side that already has a core strap that close
# is left as it is.

# The longest M5 strap of a net, which crosses every rail of a channel.
proc longest_strap {net} {
  set longest {}
  set length 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$box yMax] - [$box yMin] > $length} {
        set longest $box
        set length [expr {[$box yMax] - [$box yMin]}]
      }
    }
  }
  return $longest
}

# Vias and patches within a strap's width, as {via x_offset y} or
# {layer x_offset y dx0 dy0 dx1 dy1}. pdngen fills the corners of its M3
# via pads with patches, which M3's rectangles-only rule needs.
proc strap_shapes {net strap} {
  set centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMin] < [$strap xMin] || [$box xMax] > [$strap xMax] || $box eq $strap} {
        continue
      }
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set shape [list $via [expr {$x - $centre}] $y]
      } else {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set shape [list [$box getTechLayer] [expr {$x - $centre}] $y \
          [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      }
      if {$y >= [$strap yMin] && $y <= [$strap yMax]} {
        lappend shapes [concat $shape [list [expr {[$box yMin] - $y}] [expr {[$box yMax] - $y}]]]
      }
    }
  }
  return $shapes
}

# Whether an M5 strap from low to high at x keeps its spacing to every other
# M5 supply shape. A strap of the same net on the same line may touch.
proc clear_on_m5 {net x half_width low high} {
  set block  [ord::get_db_block]
  set margin [expr {$half_width + round(0.072 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach other [$block getNets] {
    foreach wire [$other getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        if {$other eq $net && [$box xMin] == $x - $half_width && [$box xMax] == $x + $half_width} {
          continue
        }
        lappend boxes $box
      }
    }
  }
  foreach box $boxes {
    if {[$box xMax] > $x - $margin && [$box xMin] < $x + $margin
        && [$box yMax] > $low && [$box yMin] < $high} {
      return 0
    }
  }
  return 1
}

# One strap of a net at x over the rows from low to high, less the part that
# a strap of the same net on that line already covers. It stops 0.3 um short
# of the edge pins on M3 and M5 that its via pads would come near.
proc add_row_end_strap {net x low high} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set strap [longest_strap $net]
  set half_width [expr {([$strap xMax] - [$strap xMin]) / 2}]
  set margin [expr {$half_width + round(0.072 * $dbu)}]
  set reach  [expr {round(0.3 * $dbu)}]
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M3 M5}
            || [$box xMax] <= $x - $margin || [$box xMin] >= $x + $margin
            || [$box yMax] <= $low - $reach || [$box yMin] >= $high + $reach} {
          continue
        }
        if {[$box yMin] > ($low + $high) / 2} {
          set high [expr {min($high, [$box yMin] - $reach)}]
        } else {
          set low [expr {max($low, [$box yMax] + $reach)}]
        }
      }
    }
  }

  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"
          || [$box xMin] != $x - $half_width || [$box xMax] != $x + $half_width} {
        continue
      }
      if {[$box yMin] <= $low && [$box yMax] > $low} {
        set low [expr {[$box yMax] + 1}]
      }
      if {[$box yMax] >= $high && [$box yMin] < $high} {
        set high [expr {[$box yMin] - 1}]
      }
    }
  }

  set shapes {}
  foreach shape [strap_shapes $net $strap] {
    set y [lindex $shape 2]
    if {$y >= $low && $y <= $high} {
      lappend shapes $shape
    }
  }
  if {[llength $shapes] == 0} {
    return 0
  }
  set bottom [tcl::mathfunc::min {*}[lmap shape $shapes {expr {[lindex $shape 2] + [lindex $shape end-1]}}]]
  set top    [tcl::mathfunc::max {*}[lmap shape $shapes {expr {[lindex $shape 2] + [lindex $shape end]}}]]
  if {![clear_on_m5 $net $x $half_width $bottom $top]} {
    return 0
  }

  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M5] \
    [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] $top STRIPE
  foreach shape $shapes {
    lassign $shape object offset y
    if {[llength $shape] == 5} {
      odb::dbSBox_create $wire $object [expr {$x + $offset}] $y STRIPE
    } else {
      lassign [lrange $shape 3 6] dx0 dy0 dx1 dy1
      odb::dbSBox_create $wire $object [expr {$x + $offset + $dx0}] [expr {$y + $dy0}] \
        [expr {$x + $offset + $dx1}] [expr {$y + $dy1}] STRIPE
    }
  }
  return 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round(1.6 * $dbu)}]
set inset [expr {round(0.2 * $dbu)}]
set pair  [expr {round(0.192 * $dbu)}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set macro [$inst getBBox]
  foreach side {west east} {
    set ends {}
    set low  1e12
    set high -1e12
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMax] <= [$macro yMin] - $reach || [$box yMin] >= [$macro yMax] + $reach} {
        continue
      }
      if {$side eq "west" && [$box xMax] <= [$macro xMin] && [$box xMax] > [$macro xMin] - $reach} {
        lappend ends [$box xMax]
      } elseif {$side eq "east" && [$box xMin] >= [$macro xMax] && [$box xMin] < [$macro xMax] + $reach} {
        lappend ends [$box xMin]
      } else {
        continue
      }
      set low  [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
    if {[llength $ends] == 0} {
      continue
    }

    if {$side eq "west"} {
      set inner [expr {[tcl::mathfunc::min {*}$ends] - $inset}]
      set outer [expr {$inner - $pair}]
    } else {
      set inner [expr {[tcl::mathfunc::max {*}$ends] + $inset}]
      set outer [expr {$inner + $pair}]
    }
    set added [expr {[add_row_end_strap [$block findNet VSS] $inner $low $high]
                     + [add_row_end_strap [$block findNet VDD] $outer $low $high]}]
    puts [format "row ends %s %s: %d straps at %.3f um" [$inst getName] $side $added [expr {$inner / double($dbu)}]]
  }
}

# ---------------------------------------------------------------- checks
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
