# ============================================================================
# clock_gates.tcl : clock gates, their sinks and the clock's extreme sinks
# ============================================================================

# A report, not a check. CLOCK_STAGE names the saved stage (final by default,
# timed on its extracted parasitics; any earlier stage on placement wires
# with the tree stage's clock wire setting).
source flow/corners.tcl

set stage final
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}
read_db $build/$stage.odb
if {$stage eq "final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/views/routed/${level}_$corner.spef
  }
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ---------------------------------------------------------------- procedures
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock_gates: no rising core_clk edge at [get_full_name $pin]"
  }
  return $late
}

# Largest rising slew over the corners, which is the slow corner's.
proc slow_slew {pin} {
  with_output_to_variable text {report_slews $pin}
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "clock_gates: no slew at [get_full_name $pin]"
  }
  return $slew
}

proc microns {dbu} {
  expr {[ord::dbu_to_microns $dbu]}
}

# Wire length of a net: its routed wire, or its pins' bounding box before
# routing.
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    return [format "%.1f um wire" [microns [$wire getLength]]]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  format "%.1f um half perimeter" [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# Unused spare cells are no clock sinks, since an unused spare flop's clock
# is tied low, and they are left out of every sink list. A used spare is a
# sink as any register.
source [file join [file dirname [info script]] spare_cells.tcl]

set spares {unused {} used {}}
proc unused_spare {name state} {
  if {$state ne "none"} {
    dict set ::spares $state $name 1
  }
  expr {$state eq "unused"}
}

# Clock sinks below a net: register clock pins and macro clock pins, through
# buffers and inverters.
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set out [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
      lappend found {*}[sinks_below [$out getNet]]
    } elseif {![unused_spare [$inst getName] [spare_state $inst]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc sta_pin {iterm} {
  get_pins [get_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]
}

# ============================================================================
# Clock gates
# ============================================================================

puts [format "%s %s %-48s %-22s %5s %5s %6s %13s %8s %8s" $level $stage gate cell sinks bufs "x um" "y um" gclk "sinks ps" "slew"]
set gate_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    continue
  }
  incr gate_count
  set out [$inst findITerm GCLK]
  set sinks [sinks_below [$out getNet]]
  set buffers 0
  foreach iterm [[$out getNet] getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  set xs {}
  set ys {}
  set arrivals {}
  set slews {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    set pin [sta_pin $sink]
    lappend arrivals [late_arrival $pin]
    lappend slews [slow_slew $pin]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set arrivals [lsort -real $arrivals]
  set slews [lsort -real $slews]
  puts [format "%s %s %-48s %-22s %5d %5d %6.1f %6.1f %6.1f %6.1f-%6.1f %8.1f" $level $stage [$inst getName] $master \
    [llength $sinks] $buffers \
    [microns [expr {[lindex $xs end] - [lindex $xs 0]}]] [microns [expr {[lindex $ys end] - [lindex $ys 0]}]] \
    [late_arrival [sta_pin $out]] [lindex $arrivals 0] [lindex $arrivals end] [lindex $slews end]]
}
puts "$level $stage clock gates: $gate_count"

# ============================================================================
# Earliest and latest sinks
# ============================================================================

# Every register and macro clock pin at the slow corner, and the path of
# clock cells above the earliest and the latest.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![unused_spare [get_full_name [get_cells -of_objects $pin]] [spare_pin_state $pin]]} {
    lappend sinks $pin
  }
}
puts "$level $stage registers: [dict size [dict get $spares unused]] unused spare cells left out of the clock sinks,\
  [dict size [dict get $spares used]] used spare cells kept"
foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile*"] {
  foreach name {rclk wclk} {
    lappend sinks [get_pins [get_full_name $macro]/$name]
  }
}
set timed {}
set slews {}
foreach pin $sinks {
  lappend timed [list [late_arrival $pin] $pin]
  lappend slews [slow_slew $pin]
}
set timed [lsort -real -index 0 $timed]
set register_times {}
set macro_times {}
foreach entry $timed {
  lassign $entry arrival pin
  if {[get_name $pin] in {rclk wclk}} {
    lappend macro_times $arrival
  } else {
    lappend register_times $arrival
  }
}
if {[llength $register_times] && [llength $macro_times]} {
  puts [format "%s %s registers %.1f to %.1f ps, median %.1f ps; macro clock pins %.1f to %.1f ps" $level $stage \
    [lindex $register_times 0] [lindex $register_times end] [lindex $register_times [expr {[llength $register_times] / 2}]] \
    [lindex $macro_times 0] [lindex $macro_times end]]
}
set slews [lsort -real $slews]
set over 0
foreach slew $slews {
  if {$slew > 55.0} {
    incr over
  }
}
puts [format "%s %s sinks %d, late arrival %.1f to %.1f ps, spread %.1f ps, largest slew %.1f ps, %d over 55 ps" \
  $level $stage [llength $timed] [lindex $timed 0 0] [lindex $timed end 0] \
  [expr {[lindex $timed end 0] - [lindex $timed 0 0]}] [lindex $slews end] $over]

proc clock_path {pin} {
  set lines {}
  set iterm [$::block findITerm [get_full_name $pin]]
  while {$iterm ne "NULL" && $iterm ne ""} {
    set net [$iterm getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    set fanout [expr {[llength [$net getITerms]] - ($driver eq "" ? 0 : 1)}]
    if {$driver eq ""} {
      lappend lines [format "    port %-44s fanout %4d  %s" [$net getName] $fanout [net_length $net]]
      break
    }
    set inst [$driver getInst]
    lappend lines [format "    %-48s %-22s %7.1f ps  fanout %4d  %s" [$inst getName] [[$inst getMaster] getName] \
      [late_arrival [sta_pin $driver]] $fanout [net_length $net]]
    set next ""
    foreach name {A CLK} {
      set term [$inst findITerm $name]
      if {$term ne "NULL" && $term ne ""} {
        set next $term
        break
      }
    }
    set iterm $next
  }
  join [lreverse $lines] "\n"
}

foreach {what entry} [list earliest [lindex $timed 0] latest [lindex $timed end]] {
  lassign $entry arrival pin
  puts [format "%s %s %s sink %s at %.1f ps" $level $stage $what [get_full_name $pin] $arrival]
  puts [clock_path $pin]
}
