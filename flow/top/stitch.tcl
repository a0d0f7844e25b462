# ============================================================================
# stitch.tcl : top scan chains stitched by location
# ============================================================================

# Sourced by place.tcl after the first global placement, before the pins are
# placed, so that each chain's ports follow its flops along the north edge.

set block    [ord::get_db_block]
set db       [ord::get_db]
set chains   {0 core_clk 1 core_clk 2 core_clk 3 fabric_clk}

# ---------------------------------------------------------------- flops by clock
# Unused spare flops stay out. A used one joins the chain of its clock.
source [file join [file dirname [info script]] .. .. scripts spare_cells.tcl]

set flops(core_clk)   {}
set flops(fabric_clk) {}
set spare_flops {unused 0 used 0}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set state [spare_state $inst]
  if {$state ne "none"} {
    dict incr spare_flops $state
  }
  if {$state eq "unused"} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [$clock getName] ni {core_clk fabric_clk}} {
    error "stitch: [$inst getName] is clocked by neither core_clk nor fabric_clk"
  }
  lassign [$inst getLocation] x y
  lappend flops([$clock getName]) [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

puts "stitch: [dict get $spare_flops unused] unused spare flops left out, [dict get $spare_flops used] used spare flops stitched"

# ---------------------------------------------------------------- share out
# The top's flops stand in the north strip and the east column. Their order
# along that L (west to east along the strip, then down the column) splits
# the core_clk flops into three chains of equal length.
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set strip_y   [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMax]]

proc path_position {x y} {
  global die_width strip_y
  if {$y >= $strip_y} {
    return $x
  }
  return [expr {$die_width + $strip_y - $y}]
}

set ordered {}
foreach flop $flops(core_clk) {
  lappend ordered [list {*}$flop [path_position [lindex $flop 1] [lindex $flop 2]]]
}
set ordered [lsort -real -index 3 $ordered]
set per_chain [expr {int(ceil([llength $ordered] / 3.0))}]
for {set chain 0} {$chain < 3} {incr chain} {
  set members($chain) [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
set members(3) $flops(fabric_clk)

# ---------------------------------------------------------------- order
# Each chain starts at its flop nearest the north edge's west end and goes
# to the nearest unvisited flop every step.
proc nearest_order {group} {
  set left  [lsort -real -index 1 $group]
  set order {}
  set here  [lindex $left 0]
  set left  [lrange $left 1 end]
  lappend order $here
  while {[llength $left]} {
    lassign $here - hx hy
    set best 0
    set best_distance 1e30
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $hx) + abs([lindex $flop 2] - $hy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set here [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $here
  }
  return [lmap flop $order { lindex $flop 0 }]
}

# A chain that ends on a synchronizer's first stage would carry that
# stage's metastable value to scan_out, so such a flop trades places with
# the one before it.
proc off_first_stage {order} {
  set last [lindex $order end]
  if {[string match *first_stage* [$last getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    error "stitch: chain ends on a synchronizer's first stage, [[lindex $order end] getName]"
  }
  return $order
}

# ---------------------------------------------------------------- stitch
# scan_in enters through a buffer at the port, and the last flop drives
# scan_out through the buffer that tied the port low in the netlist.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $build/scan_chains.txt w]
puts $report [format "%-6s %-11s %6s  %s" chain clock flops "first and last flop"]

foreach {chain clock} $chains {
  set order [off_first_stage [nearest_order $members($chain)]]

  set in_net [$block findNet "scan_in\[$chain\]"]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
  [$in_buffer findITerm Y] connect $previous
  lassign [[lindex $order 0] getLocation] x y
  $in_buffer setLocation $x $y
  $in_buffer setPlacementStatus PLACED

  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_[$flop getId]]
      $output connect $previous
    }
  }

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set tie_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  }

  puts $report [format "%-6d %-11s %6d  %s %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  set orders($chain) $order
}

# ---------------------------------------------------------------- partition chains
# Ports 4 to 7 belong to the decoder and 4q+8 to 4q+11 to slice q, each
# joined straight to the partition's own pin of the same index.
set partition_first {u_decoder 4 u_slice0 8 u_slice1 12 u_slice2 16 u_slice3 20}
dict for {instance first} $partition_first {
  set inst [$block findInst $instance]
  for {set index 0} {$index < 4} {incr index} {
    foreach pin {scan_in scan_out} {
      set port "$pin\[[expr {$first + $index}]\]"
      set net [[$inst findITerm "$pin\[$index\]"] getNet]
      if {$net eq "NULL" || [[$block findBTerm $port] getNet] ne $net} {
        error "stitch: $instance/$pin\[$index\] is not joined to $port"
      }
    }
  }
}
puts $report "\npartition chains 4 to 23 are joined to their partition pins"

# ---------------------------------------------------------------- orders
foreach {chain clock} $chains {
  puts $report "\nchain $chain ($clock), scan_in\[$chain\] to scan_out\[$chain\]"
  foreach flop $orders($chain) {
    puts $report "  [$flop getName]"
  }
}
close $report
puts "stitch: chains written to $build/scan_chains.txt"
