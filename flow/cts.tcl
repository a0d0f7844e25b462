# ============================================================================
# cts.tcl : clock tree, macro clocks and timing repair
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_db $build/7_feedthrough.odb
read_sdc $sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- clock wires
# The decoder's tree is estimated on M5, whose resistance is under half the
# platform's clock estimate. Nothing keeps clock nets on M5, though, and in
# the slice's crowded lane channels the router put 56% of the tree's wire on
# M2 and M3 and 15% on M5 (release 3.0). The slice's tree is estimated on M3,
# so that its long nets are timed about as slow as they route.
set clock_layer [dict get {regbank_slice M3 regbank_decoder M5} $level]
set_wire_rc -clock -layer $clock_layer

# ---------------------------------------------------------------- macro clock gates off
# Every macro clock pin has a clock gate of its own. The tree builder would
# put the gates on a tree of their own, clocked well apart from the registers
# that feed the macros, so the gates leave the tree here and join the register
# tree once it stands. Each gate is moved beside the pin that it drives.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set gate ""
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        set gate [$load getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/$pin is not driven by a clock gate"
    }
    lassign [centre [$iterm getBBox]] pin_x pin_y
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] disconnect
    dict set macro_gates $gate [list $inst $pin]
  }
}
puts "cts: [dict size $macro_gates] macro clock gates off the tree"
detailed_placement

# ---------------------------------------------------------------- tree
# Skew is held to 20 ps of the 25 ps that a partition may spread, and the
# slew at register clock pins to 55 ps at the slow corner, which keeps it
# under the 60 ps limit at the typical one.
#
# A clock gate of a temporary or an operand register drives 32 registers
# strung along a lane's channel, up to 52 um apart. Left as one cluster, the
# gate drove them directly over about 100 um of routed wire with a via stack
# at every pin, which the M5 estimate here does not see, and the routed slew
# reached 62 ps (release 1.1). Clusters of at most 20 um, with a sink slew aim
# of 45 ps, give every gate a subtree of its own that the tree balances with
# the rest.
#
# In the slice the tree builder copies a register clock gate for each cluster
# of its registers, and the copies share the gate's enable. A temporary's
# registers stand over up to 64 um of its lane's channel, and the net from
# one gate to its leaf buffers spanned up to 75 um (84 um routed), which
# clocked them up to 9.6 ps later, against the median register, than the
# tree stage had estimated (release 3.0). With copies, that span lies on the
# tree's own buffered nets, which it balances.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_net [[$block findBTerm core_clk] getNet]
set gate_copies [dict get {regbank_slice -clone_clock_gates regbank_decoder {}} $level]

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 20 \
  -max_slew 55 \
  -max_sink_slew 45 \
  -sink_clustering_max_diameter 20 \
  {*}$gate_copies

# ---------------------------------------------------------------- macro clock gates on
# Each gate takes the place of a leaf buffer beside its pin, so that the
# macro is clocked with its registers. A gate is fed from the net one level
# above the nearest register leaf, not from that leaf's own input, because
# the gate's own delay comes on top of the leaf's.

# Leaf buffers of the ungated tree: buffers that drive register clock pins
# and stand on a path of buffers from the clock port.
proc ungated {net} {
  global clock_net
  while {$net ne $clock_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Unused spare flops have their clock pins tied, so they stay out. A used
# one counts as any register.
source [file join [file dirname [info script]] .. scripts spare_cells.tcl]

set leaves {}
set spare_flops {unused 0 used 0}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set state [spare_state $inst]
  if {$state ne "none"} {
    dict incr spare_flops $state
  }
  if {$state eq "unused"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
      if {![dict exists $leaves $leaf] && [string match BUF* [[$leaf getMaster] getName]] && [ungated $net]} {
        dict set leaves $leaf [centre [$leaf getBBox]]
      }
    }
  }
}
puts "cts: [dict size $leaves] ungated leaf buffers"

# Each macro gets a leaf buffer beside its clock pins, which drives its two
# gates. A gate drives one 25 fF pin, which takes one of the strongest gate
# cells to keep the pin's slew under that at the register pins. The leaf is
# fed from the net one level above the nearest register leaf, as the macros'
# own leaf buffers were before the gates, or from one level higher where the
# gate's delay would clock the macro late.
set macro_leaf [$db findMaster BUFx6f_ASAP7_75t_L]
set macro_gate [$db findMaster ICGx6p67DC_ASAP7_75t_L]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: net [$net getName] has no driver"
}

proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

# A leaf stands beside its macro's clock pins. In the slice it stands beside
# the driver of the net that feeds it instead, and its own net runs to the
# gates, so that the tree's net gains a pin and no wire. Beside their macros,
# the leaves stretched nets that the tree builder had balanced without them
# (one from 0.6 to 28 um), and the small buffers driving those nets clocked
# the debug registers 20 ps later than the builder had (release 3.0). The
# decoder's leaves load nets of BUFx16f buffers, which such wire hardly moves.
set leaf_at_feed [expr {$level eq "regbank_slice"}]

proc feed_place {net} {
  centre [[[driver_iterm $net] getInst] getBBox]
}

set macro_leaves {}
dict for {gate target_pin} $macro_gates {
  lassign $target_pin inst pin
  dict lappend macro_leaves $inst $gate
  $gate swapMaster $macro_gate
}
dict for {inst gates} $macro_leaves {
  lassign [centre [[$inst findITerm rclk] getBBox]] pin_x pin_y
  set nearest ""
  set distance 0
  dict for {leaf place} $leaves {
    lassign $place x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $leaf
      set distance $d
    }
  }

  set name   [string map {\\ {} . _ [ _ ] {}} [$inst getName]]
  set feed   [driver_input [[$nearest findITerm A] getNet]]
  set place  [list $pin_x $pin_y]
  if {$leaf_at_feed} {
    set place [feed_place $feed]
  }
  set buffer [odb::dbInst_create $block $macro_leaf clock_leaf_$name]
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set leaf_net [odb::dbNet_create $block clock_leaf_net_$name]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  foreach gate $gates {
    [$gate findITerm CLK] connect $leaf_net
  }
}
global_connect
detailed_placement

# ---------------------------------------------------------------- constraints behind the tree
# Port delays now count from the mean register arrival, which is measured
# on the wires of the placement, so the estimate comes first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- macro clock delay
# A macro's leaf hangs two levels above the register leaves near it. In the
# decoder, whose registers mostly stand behind clock gates, that clocked the
# macros about 70 ps before the registers (run 118). The aim is the median
# register at the slow corner plus 5 ps, because the register leaves' longer
# nets come out about 6 ps later once routed, while a macro's leaf stands
# beside its gates: macros padded to 10 ps before the median ended 15 ps
# before it and widened the slice's spread from 29 to 40 ps (run 128).
# A leaf that clocks its macro more than 8 ps after the aim is first fed one
# level higher. Buffers then go in front of it while its macro's read pin is
# clocked before the aim, and the last is taken out again where it leaves
# the pin further after the aim than it was before.
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "cts: no rising clock edge at [get_full_name $pin]"
  }
  return $late
}

set register_arrivals {}
set spare_pins {unused 0 used 0}
foreach pin [all_registers -clock_pins] {
  set state [spare_pin_state $pin]
  if {$state ne "none"} {
    dict incr spare_pins $state
  }
  if {$state eq "unused"} {
    continue
  }
  lappend register_arrivals [late_arrival $pin]
}
puts "cts: [dict get $spare_flops unused] unused spare flops left out of the leaves and\
  [dict get $spare_flops used] used ones taken, [dict get $spare_pins unused] unused spare clock pins out of the\
  arrivals and [dict get $spare_pins used] used ones in"
set register_arrivals [lsort -real $register_arrivals]
set target [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
set aim [expr {$target + 5.0}]
set delay_buffers 0
set raised 0
dict for {inst gates} $macro_leaves {
  set name      [string map {\\ {} . _ [ _ ] {}} [$inst getName]]
  set clock_pin [get_pins [get_name [get_cells [$inst getName]]]/rclk]
  set leaf      [$block findInst clock_leaf_$name]
  set leaf_pin  [$leaf findITerm A]
  if {[late_arrival $clock_pin] > $aim + 8.0} {
    set feed [driver_input [$leaf_pin getNet]]
    if {$feed ne [$leaf_pin getNet]} {
      $leaf_pin disconnect
      $leaf_pin connect $feed
      if {$leaf_at_feed} {
        $leaf setLocation {*}[feed_place $feed]
      }
      estimate_parasitics -placement
      incr raised
    }
  }
  for {set round 0} {$round < 8} {incr round} {
    set before [late_arrival $clock_pin]
    if {$before >= $aim} {
      break
    }
    lassign [centre [$leaf getBBox]] x y
    insert_buffer -load_pins [get_pins clock_leaf_$name/A] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name clock_delay_${name}_$round -net_name clock_delay_net_${name}_$round \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    estimate_parasitics -placement
    if {[late_arrival $clock_pin] - $aim > $aim - $before} {
      set delay_net [$leaf_pin getNet]
      set delay     [[driver_iterm $delay_net] getInst]
      set feed      [[$delay findITerm A] getNet]
      $leaf_pin disconnect
      $leaf_pin connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      estimate_parasitics -placement
      break
    }
    incr delay_buffers
  }
  detailed_placement
  estimate_parasitics -placement
  foreach pin {rclk wclk} {
    set clock_pin [get_pins [get_name [get_cells [$inst getName]]]/$pin]
    puts [format "cts: %s/%s clocked at %.1f ps, median register %.1f ps" [$inst getName] $pin [late_arrival $clock_pin] $target]
  }
}
puts "cts: $raised macro leaves fed one level higher, $delay_buffers delay buffers in front of them"

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- repair
# Hold is padded 8 ps past zero at both corners, because the flat timing of
# the block reads hold inside a partition a few ps worse than the partition
# alone. Macro inputs and ports with no minimum delay need most of the cells.
repair_design
repair_timing -setup -setup_margin 40
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- timing
estimate_parasitics -placement
report_design_area
report_cell_usage
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/8_cts.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/8_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/8_cts.limits.rpt

write_db $build/8_cts.odb
