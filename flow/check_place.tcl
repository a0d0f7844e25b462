# ============================================================================
# check_place.tcl : placed partition checks and its equivalence netlist
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_place.odb

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set results {passed 0 failed 0}

# ---------------------------------------------------------------- reporting
proc verdict {name passed text} {
  global results
  dict incr results [expr {$passed ? "passed" : "failed"}]
  puts [format "%-6s%s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc examples {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text " and [expr {[llength $items] - 5}] more"
  }
  return $text
}

# ============================================================================
# Constraints
# ============================================================================

# A read keeps every line that it prints. A pattern that matches nothing only
# warns, and the command then applies to fewer objects, so any warning or
# error of a read fails the check.
proc read_constraints {} {
  global sdc
  set status [catch {tee -quiet -variable ::read_messages [list read_sdc $sdc]} message]
  set findings {}
  foreach line [split $::read_messages "\n"] {
    if {[string trim $line] ne "" && ![string match {\[INFO *} $line]} {
      lappend findings [string trim $line]
    }
  }
  if {$status && ![llength $findings]} {
    lappend findings $message
  }
  return $findings
}

# ---------------------------------------------------------------- flow mode
set findings [read_constraints]
verdict constraints/flow [expr {![llength $findings]}] \
  [expr {[llength $findings] ? [examples $findings] : "$sdc reads without a warning"}]

# ---------------------------------------------------------------- unconstrained endpoints
# Scan inputs stay open until the chains are stitched after placement. An
# open pin has no path to time, so those are counted apart, and every other
# endpoint, clock or loop that check_setup lists fails the check. The timer
# names instances without the database's escapes.
# Unused spare cells are left out of every list, because an unused spare
# flop's clock is tied low and the timer lists it as an unclocked register.
# A used spare is checked as any other cell.
source [file join [file dirname [info script]] .. scripts spare_cells.tcl]

set unused_spares {}
set used_spares   0
set open_scan     {}
foreach inst [$block getInsts] {
  if {[spare_state $inst] eq "used"} {
    incr used_spares
  }
  set pin [$inst findITerm SI]
  if {$pin eq "NULL" || [$pin getNet] ne "NULL"} {
    continue
  }
  dict set open_scan "[string map {\\ {}} [$inst getName]]/SI" $pin
}

tee -quiet -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}

set heading      ""
set listed       0
set expected     0
set entries      {}
set spare_items  {}
set unparsed     {}
set open_seen    0
foreach line [split $setup_report "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count heading]} {
    incr expected $count
    if {$heading ne "unconstrained endpoints" && $heading ne "unconstrained endpoint"} {
      lappend entries [list $count $heading]
    }
  } elseif {$heading ne "" && [regexp {^  (\S.*)$} $line -> item]} {
    incr listed
    set owner [$block findInst [lindex [split $item /] 0]]
    if {$owner ne "NULL" && [spare_state $owner] eq "unused"} {
      dict set unused_spares [$owner getName] 1
      dict incr spare_items $heading
    } elseif {[string match "unconstrained endpoint*" $heading] && [dict exists $open_scan $item]} {
      incr open_seen
    } elseif {[string match "unconstrained endpoint*" $heading]} {
      lappend entries [list $item]
    }
  } else {
    lappend unparsed $line
  }
}
if {$listed != $expected} {
  lappend unparsed "$expected items counted, $listed listed"
}

# A heading's count less its unused spare pins
set findings {}
foreach entry $entries {
  if {[llength $entry] == 1} {
    lappend findings [lindex $entry 0]
    continue
  }
  lassign $entry count heading
  if {[dict exists $spare_items $heading]} {
    incr count -[dict get $spare_items $heading]
  }
  if {$count > 0} {
    lappend findings "$count $heading"
  }
}

verdict constrained/endpoints [expr {![llength $findings]}] \
  [expr {[llength $findings] ? [examples $findings] : "every endpoint is constrained"}]
verdict constrained/report [expr {![llength $unparsed]}] \
  [expr {[llength $unparsed] ? "not understood: [examples $unparsed]" : "check_setup read in full"}]
puts "NOTE  constrained: $open_seen open scan inputs wait for the chains"
puts "check_place: [dict size $unused_spares] unused spare cells left out of the register and scan pin lists,\
  $used_spares used spare cells checked as any other"

# ---------------------------------------------------------------- sign-off modes
# Each mode's branch of the constraints is read on its own clocks, so that
# a new period is no warning.
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  delete_clock -all
  set findings [read_constraints]
  verdict constraints/$mode [expr {![llength $findings]}] \
    [expr {[llength $findings] ? [examples $findings] : "$sdc reads without a warning"}]
}
unset ::env(SIGNOFF_MODE)

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set die [$block getDieArea]

# ---------------------------------------------------------------- placed and fixed
set loose {}
set outside {}
set turned {}
foreach macro $macros {
  if {![$macro isFixed]} {
    lappend loose "[$macro getName] [$macro getPlacementStatus]"
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$macro getName]
  }
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
}
verdict macros/fixed [expr {![llength $loose]}] \
  [expr {[llength $loose] ? [examples $loose] : "[llength $macros] macros placed and fixed"}]
verdict macros/die [expr {![llength $outside]}] \
  [expr {[llength $outside] ? [examples $outside] : "every macro inside the die"}]
verdict macros/orientation [expr {![llength $turned]}] \
  [expr {[llength $turned] ? [examples $turned] : "no macro turned by 90 degrees"}]

# ---------------------------------------------------------------- overlaps
set overlaps {}
foreach one $macros {
  set a [$one getBBox]
  foreach two [lrange $macros [expr {[lsearch -exact $macros $one] + 1}] end] {
    set b [$two getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[$one getName] on [$two getName]"
    }
  }
}
verdict macros/overlap [expr {![llength $overlaps]}] \
  [expr {[llength $overlaps] ? [examples $overlaps] : "no two macros overlap"}]

# ---------------------------------------------------------------- grid
# The origin must lie on the manufacturing grid, and every signal pin on a
# routing track of its layer across the layer's direction, or the router
# reaches it off track.
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set tracks [$block findTrackGrid $layer]
  if {$tracks eq "NULL"} {
    continue
  }
  set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "getGridY" : "getGridX"}]
  foreach position [$tracks $axis] {
    dict set on_track([$layer getName]) $position 1
  }
}

set off_grid {}
foreach macro $macros {
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend off_grid "[$macro getName] origin ($x $y)"
  }
  set transform [$macro getTransform]
  foreach pin [$macro getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [concat {*}[lmap mpin [[$pin getMTerm] getMPins] {$mpin getGeometry}]] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || ![info exists on_track([$layer getName])]} {
        lappend off_grid "[$macro getName]/[[$pin getMTerm] getName] on a layer without tracks"
        continue
      }
      set box [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      $transform apply $box
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      if {![dict exists $on_track([$layer getName]) $centre]} {
        lappend off_grid "[$macro getName]/[[$pin getMTerm] getName] at $centre on [$layer getName]"
      }
    }
  }
}
verdict macros/grid [expr {![llength $off_grid]}] \
  [expr {[llength $off_grid] ? [examples $off_grid] : "every macro origin on the grid and every macro pin on a track"}]

# ---------------------------------------------------------------- cells
set status [catch {tee -quiet -variable placement_report {check_placement -verbose}} message]
set lines {}
foreach line [split $placement_report "\n"] {
  if {[string trim $line] ne ""} {
    lappend lines [string trim $line]
  }
}
verdict placement/legal [expr {!$status}] \
  [expr {$status ? "[examples $lines] ($message)" : "check_placement finds no fault"}]

# ============================================================================
# Supplies
# ============================================================================

set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
verdict supply/pins [expr {$supply_pins && ![llength $unconnected]}] \
  [expr {[llength $unconnected] ? "[llength $unconnected] not on a supply net, such as [examples $unconnected]" \
                                : "$supply_pins supply pins, each on its supply net"}]

# ============================================================================
# Netlist for equivalence
# ============================================================================

# The scan outputs come off, as they come off the reference. Scan inputs that
# are still open join scan_in[0], a free input, because equivalence refuses an
# open pin that it compares, and with scan_en held at 0 no value of theirs is
# ever used.
set free_input [$block findBTerm {scan_in[0]}]
if {$free_input eq "NULL" || [$free_input getNet] eq "NULL"} {
  error "check_place: no scan_in\[0\] net to hold the open scan inputs"
}
dict for {name pin} $open_scan {
  $pin connect [$free_input getNet]
}
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}

# Taps, fillers and decaps have no function and no Liberty view.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isCore] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/5_place.equiv.v

# ============================================================================
# Result
# ============================================================================

puts "check_place: [dict get $results passed] passed, [dict get $results failed] failed"
if {[dict get $results failed]} {
  error "check_place: [dict get $results failed] checks failed"
}
