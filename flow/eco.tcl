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
source [file join [file dirname [info script]] .. scripts spare_cells.tcl]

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
# The tree stage meets the clock slew limit with subtrees below the clock
# gates, so this split is a guard and normally takes no pin. In release 1.1
# a gate drove its registers directly, spread over 45 um
# (u_temps.g_lane[2].g_temp[4] in run 129), and the routed net took seven
# clock pins to 62.3 ps at the typical corner, over the 60 ps limit. Register
# clock pins over 66 ps at the slow corner, which is about 55 ps at the
# typical one, get a clock buffer of their own at their centre, on their
# net, which clocks them about 35 ps late. Unused spare flops have their
# clock pins tied and stay out.
set before [cell_states]
global_route -start_incremental
set slow_clock_pins {}
set spare_pins {unused 0 used 0}
foreach pin [all_registers -clock_pins] {
  set state [spare_pin_state $pin]
  if {$state ne "none"} {
    dict incr spare_pins $state
  }
  if {$state eq "unused"} {
    continue
  }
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
puts "eco: $serial clock nets split for slew"

# ---------------------------------------------------------------- macro clocks
# The tree stage sets each macro's leaf from placement wires, and the routed
# macro pins came out 0 to 14 ps earlier than that estimate, against about
# 2 ps for the registers (run 138). Each macro's clock is therefore set again
# here, on the extracted wires, to the middle of the routed register window:
# a BUFx2 in front of the leaf where the pin is over 12 ps early, the leaf's
# last delay buffer out where it is over 12 ps late, then the sizes of the
# leaf and its delay buffers that come nearest.
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "eco: no rising clock edge at [get_full_name $pin]"
  }
  return $late
}

set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^(ICG|fakeregfile)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {[spare_pin_state $pin] eq "unused"} {
    continue
  }
  lappend register_arrivals [late_arrival $pin]
}
set register_arrivals [lsort -real $register_arrivals]
set window_low  [lindex $register_arrivals 0]
set window_high [lindex $register_arrivals end]
set aim [expr {($window_low + $window_high) / 2.0}]
puts [format "eco: registers clocked from %.1f to %.1f ps, macro aim %.1f ps" $window_low $window_high $aim]
puts "eco: [dict get $spare_pins unused] unused spare clock pins left out, [dict get $spare_pins used] used spare clock pins kept"

proc macro_error {inst} {
  global aim
  set total 0.0
  foreach name {rclk wclk} {
    set total [expr {$total + [late_arrival [get_pins [get_name [get_cells [$inst getName]]]/$name]]}]
  }
  expr {$total / 2.0 - $aim}
}

proc delay_buffers {leaf} {
  set found {}
  set net [[$leaf findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_delay_* [$driver getName]]} {
      return $found
    }
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
}

set leaf_sizes  {BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# The macros are listed first, because a removed delay buffer leaves a
# dead entry in a list of every instance.
set macro_moves 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [string map {\\ {} . _ [ _ ] {}} [$inst getName]]
  set leaf [$block findInst clock_leaf_$name]
  if {$leaf eq "NULL"} {
    error "eco: [$inst getName] has no clock leaf"
  }
  set before_error [macro_error $inst]

  if {$before_error < -12.0} {
    lassign [$leaf getLocation] x y
    insert_buffer -load_pins [get_pins clock_leaf_$name/A] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name clock_delay_${name}_eco -net_name clock_delay_net_${name}_eco \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  } elseif {$before_error > 12.0 && [llength [delay_buffers $leaf]]} {
    remove_buffers [get_cells [[lindex [delay_buffers $leaf] 0] getName]]
  }

  set cells [list [list [$leaf getName] $leaf_sizes]]
  foreach delay [delay_buffers $leaf] {
    lappend cells [list [$delay getName] $delay_sizes]
  }
  foreach entry $cells {
    lassign $entry cell sizes
    set best_size  [get_property [get_cells $cell] ref_name]
    set best_error [expr {abs([macro_error $inst])}]
    foreach size $sizes {
      replace_cell [get_cells $cell] $size
      set error [expr {abs([macro_error $inst])}]
      if {$error < $best_error - 0.2} {
        set best_size  $size
        set best_error $error
      }
    }
    replace_cell [get_cells $cell] $best_size
  }
  set after_error [macro_error $inst]
  if {abs($after_error - $before_error) > 0.5} {
    incr macro_moves
  }
  puts [format "eco: %s clocked %+.1f ps from the aim, now %+.1f ps" [$inst getName] $before_error $after_error]
}
puts "eco: $macro_moves macro clocks set again"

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
