# ============================================================================
# spare_cells.tcl : used and unused spare cells
# ============================================================================

# A spare instance is named spare_<group>_<cell> at any level of hierarchy.
# A spare other than the tie is unused while every input is on its group's
# tie net and no output is connected, and used otherwise. The tie is unused
# while it drives inputs of its own group's other spares alone. The state
# procedures return none, unused or used: spare_state for a database
# instance, spare_cell_state and spare_pin_state for the timer's objects.

# Scope, group and cell of a spare's name, or nothing for another cell
proc spare_name {name} {
  if {![regexp {^(.*/)?spare_(\d+)_([a-z0-9]+)$} $name -> scope group cell]} {
    return {}
  }
  list $scope $group $cell
}

# ---------------------------------------------------------------- database
proc spare_state {inst} {
  set parts [spare_name [$inst getName]]
  if {![llength $parts]} {
    return none
  }
  lassign $parts scope group cell
  set tie_net NULL
  set tie [[$inst getBlock] findInst ${scope}spare_${group}_tie]
  if {$tie ne "NULL"} {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
  }

  if {$cell eq "tie"} {
    if {$tie_net eq "NULL"} {
      return unused
    }
    if {[llength [$tie_net getBTerms]]} {
      return used
    }
    foreach iterm [$tie_net getITerms] {
      set load [[$iterm getInst] getName]
      if {$load eq [$inst getName]} {
        continue
      }
      if {![$iterm isInputSignal] || [lrange [spare_name $load] 0 1] ne [list $scope $group]} {
        return used
      }
    }
    return unused
  }

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return used
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || $net ne $tie_net)} {
      return used
    }
  }
  return unused
}

# ---------------------------------------------------------------- timer
# The layout tool's timer gives NULL for the net of an open pin, a plain
# timer an empty list.
proc spare_pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  expr {$net eq "NULL" ? "" : $net}
}

proc spare_cell_state {cell} {
  set parts [spare_name [get_full_name $cell]]
  if {![llength $parts]} {
    return none
  }
  lassign $parts scope group name
  set tie_net ""
  set tie [get_cells -quiet ${scope}spare_${group}_tie]
  if {[llength $tie]} {
    foreach pin [get_pins -quiet -of_objects $tie] {
      if {[get_property $pin direction] eq "output"} {
        set tie_net [spare_pin_net $pin]
      }
    }
  }

  if {$name eq "tie"} {
    if {$tie_net eq ""} {
      return unused
    }
    foreach pin [get_pins -quiet -of_objects $tie_net] {
      set owner [get_full_name [get_cells -of_objects $pin]]
      if {$owner eq [get_full_name $cell]} {
        continue
      }
      if {[get_property $pin direction] ne "input" || [lrange [spare_name $owner] 0 1] ne [list $scope $group]} {
        return used
      }
    }
    return unused
  }

  set tie_name [expr {$tie_net eq "" ? "" : [get_full_name $tie_net]}]
  foreach pin [get_pins -quiet -of_objects $cell] {
    set direction [get_property $pin direction]
    set net [spare_pin_net $pin]
    if {$direction eq "output" && $net ne ""} {
      return used
    }
    if {$direction eq "input" && ($net eq "" || [get_full_name $net] ne $tie_name)} {
      return used
    }
  }
  return unused
}

proc spare_pin_state {pin} {
  spare_cell_state [get_cells -of_objects $pin]
}
