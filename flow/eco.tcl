# ============================================================================
# eco.tcl : repair on extracted wires of the routed partition
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_db $build/10_route.odb
set block [ord::get_db_block]
source $platform/setRC.tcl

set ::clock_tree_built 1
set_routing_layers -signal $signal_bottom-$signal_top

# ---------------------------------------------------------------- procedures
# Where each cell stands and what it is, to find the nets whose pins move.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $states
}

# The wires of every net on a cell that moved or changed go, so that the
# incremental route draws them again.
proc clear_changed_nets {before} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $touched]
}

proc route_changes {report} {
  global signal_bottom signal_top
  detailed_route \
    -bottom_routing_layer $signal_bottom \
    -top_routing_layer $signal_top \
    -output_drc $report \
    -verbose 1
}

# ---------------------------------------------------------------- repair
# Slew and load first, where extracted wires came out longer than their
# global routes, then setup and hold. Only new and resized cells move, but
# legalizing moves their neighbours, whose nets are routed again. The
# margins keep those nets under their limits.
# The constraints are read on the extracted wires, because the port delays
# and pass bounds follow the mean register arrival.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/11_eco.before.spef
read_spef $build/11_eco.before.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------- clock leaves
# A clock gate drives its registers with no tree of its own. Where the placer
# spread a gate's registers over 45 um (u_temps.g_lane[2].g_temp[4] in run
# 129), the routed net took seven clock pins to 62.3 ps at the typical
# corner, over the 60 ps limit, and 75.7 ps at the slow one. Register clock
# pins over 66 ps at the slow corner, which is about 55 ps at the typical
# one, get a clock buffer of their own at their centre, on their net.
set before [cell_states]
global_route -start_incremental
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text {report_slews -scene slow $pin}
  if {[regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew] && $slew > 66.0} {
    dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set serial 0
dict for {net pins} $slow_clock_pins {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set location [list [ord::dbu_to_microns [expr {round($x / [llength $pins])}]] [ord::dbu_to_microns [expr {round($y / [llength $pins])}]]]
  insert_buffer -load_pins $pins -buffer_cell BUFx6f_ASAP7_75t_L \
    -buffer_name clock_split_$serial -net_name clock_split_net_$serial -location $location
  puts "eco: [llength $pins] clock pins of $net on a buffer of their own"
  incr serial
}

# ---------------------------------------------------------------- passes
# The pass buffers and the wire between them are held from the feedthrough
# stage on, so that repair leaves them alone. Where the router led a pass
# round a full track (bcast_in[205] to bcast_out[205] after the macro clock
# gates came in: 152 um of wire for a 54 um span), the pass can miss its
# bound. Such a pass is released here, so that repair may size and buffer it.
set released {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 10.0] {
  foreach pin [[$path path] pins] {
    if {[regexp {^feedthrough_out_(\d+)/A$} [get_full_name $pin] -> index]} {
      dict set released $index 1
    }
  }
}
foreach index [dict keys $released] {
  foreach inst [list feedthrough_in_$index feedthrough_out_$index] {
    [$block findInst $inst] setDoNotTouch 0
  }
  [$block findNet feedthrough_$index] setDoNotTouch 0
}
puts "eco: [dict size $released] passes within 10 ps of their bound released"

repair_design -slew_margin 10 -cap_margin 10 -feeder_margin 10
repair_timing -setup -setup_margin 10
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
puts "eco: [clear_changed_nets $before] nets routed again"
global_route -end_incremental
route_changes $build/11_eco.drc.rpt

# ---------------------------------------------------------------- second look
# A net routed again can come out longer than before, and hold repair may
# have sized a driver down. Slew and load are read once more on the new wires.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/11_eco.after.spef
read_spef $build/11_eco.after.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [cell_states]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -feeder_margin 10
detailed_placement
set changed [clear_changed_nets $before]
puts "eco: $changed nets routed again after the second look"
global_route -end_incremental
if {$changed} {
  route_changes $build/11_eco.drc.rpt
}

# ---------------------------------------------------------------- last markers
# The nets of a marker that the router keeps are routed again from scratch,
# at most twice.
for {set round 1} {$round <= 2} {incr round} {
  set stream [open $build/11_eco.drc.rpt]
  set names {}
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    if {$name ni {VDD VSS}} {
      lappend names $name
    }
  }
  close $stream
  if {![llength $names]} {
    break
  }
  puts "eco: round $round on nets [lsort -unique $names]"
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_changes $build/11_eco.drc.rpt
}

write_db $build/11_eco.odb
