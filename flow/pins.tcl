# ============================================================================
# pins.tcl : pin slots on the partition edges
# ============================================================================

# A slot is a {position layer} pair on a routing track. West and east slots
# are heights on M4 and M6, north and south slots are x positions on M3 and
# M5, each on every other track.

# ---------------------------------------------------------------- tracks
proc track_positions {layer_name low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set found {}
  set keep 1
  foreach track $tracks {
    set position [expr {double($track) / $scale}]
    if {$position < $low || $position > $high} {
      continue
    }
    if {$keep} {
      lappend found $position
    }
    set keep [expr {!$keep}]
  }
  return $found
}

# Positions at least 0.1 um clear of every strap set.
proc clear_of_straps {positions strap origin} {
  set width  [dict get $strap width]
  set span   [expr {2 * $width + [dict get $strap spacing]}]
  set pitch  [dict get $strap pitch]
  set first  [expr {$origin + [dict get $strap offset]}]
  set margin 0.1
  set found {}
  foreach position $positions {
    set phase [expr {fmod($position - $first + $pitch, $pitch)}]
    if {$phase > $span + $margin && $phase < $pitch - $margin} {
      lappend found $position
    }
  }
  return $found
}

# ---------------------------------------------------------------- slot lists
# Heights on the west and east edges, north first. M4 is used only below
# 28.5 um, where the slice's macros, which stand flush with both edges above
# it, leave the edge open. The decoder takes the same heights, so that every
# partition bus runs straight across the channels.
proc bus_slots {} {
  global height south_band m6_strap
  set low [expr {$south_band + 0.5}]
  set slots {}
  foreach y [clear_of_straps [track_positions M6 $low [expr {$height - 0.5}]] $m6_strap $south_band] {
    lappend slots [list $y M6]
  }
  foreach y [track_positions M4 $low 28.5] {
    lappend slots [list $y M4]
  }
  return [lsort -real -decreasing -index 0 $slots]
}

# x positions on a north or south edge between low and high, west first,
# outside the given macro spans. Pins over a macro at the edge would have to
# leave on M5 and M6 among the straps.
proc cross_slots {low high {covered {}}} {
  global m5_strap
  set slots {}
  foreach x [clear_of_straps [track_positions M5 $low $high] $m5_strap 0.0] {
    lappend slots [list $x M5]
  }
  foreach x [track_positions M3 $low $high] {
    lappend slots [list $x M3]
  }
  set open {}
  foreach slot $slots {
    set x [lindex $slot 0]
    set clear 1
    foreach span $covered {
      if {$x > [lindex $span 0] - 0.2 && $x < [lindex $span 1] + 0.2} {
        set clear 0
      }
    }
    if {$clear} {
      lappend open $slot
    }
  }
  return [lsort -real -increasing -index 0 $open]
}

# Spans of the macros that touch the north edge.
proc north_macro_spans {} {
  global height
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] >= round($height * $scale)} {
      lappend spans [list [expr {double([$box xMin]) / $scale}] [expr {double([$box xMax]) / $scale}]]
    }
  }
  return $spans
}

# The open slot nearest to x.
proc nearest_slot {slots x} {
  set best [lindex $slots 0]
  foreach slot $slots {
    if {abs([lindex $slot 0] - $x) < abs([lindex $best 0] - $x)} {
      set best $slot
    }
  }
  return $best
}

# The given number of slots, spread evenly over a list.
proc spread {slots count} {
  set total [llength $slots]
  if {$count > $total} {
    error "$count pins need more than the $total slots"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $slots [expr {int(($i + 0.5) * $total / $count)}]]
  }
  return $picked
}

# ---------------------------------------------------------------- placing
# An empty port name leaves its slot free.
proc place_side {side ports slots} {
  global width height
  foreach port $ports slot $slots {
    if {$port eq ""} {
      continue
    }
    lassign $slot position layer
    switch $side {
      west  { set location [list 0.0 $position] }
      east  { set location [list $width $position] }
      south { set location [list $position 0.0] }
      north { set location [list $position $height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

# Bits of a bus port, lowest first.
proc bus_bits {name} {
  set bits {}
  foreach port [get_ports -quiet ${name}*] {
    set port_name [get_full_name $port]
    set base $port_name
    regexp {^(.*)\[\d+\]$} $port_name -> base
    if {$base eq $name} {
      lappend bits $port_name
    }
  }
  return [lsort -dictionary $bits]
}
