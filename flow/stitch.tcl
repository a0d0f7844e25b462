# ============================================================================
# stitch.tcl : scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_place.odb
read_sdc $sdc
source $platform/setRC.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set scale  [[ord::get_db_tech] getDbUnitsPerMicron]
set chains 4

# ---------------------------------------------------------------- scan flops
# Every partition register is a scan flop on core_clk, so every one joins a
# chain. Unused spare flops stay out, since their clock and scan pins are
# tied, and a used one is stitched as any register. Each entry is
# {x y instance} at the cell's centre, in um.
source [file join [file dirname [info script]] .. scripts spare_cells.tcl]

set flops {}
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
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}] $inst]
}
set total [llength $flops]
puts "stitch: $total scan flops in $chains chains, [dict get $spare_flops unused] unused spare flops left out,\
  [dict get $spare_flops used] used spare flops stitched"

# ---------------------------------------------------------------- order
# The flops are cut into four columns of equal count, west to east, one chain
# a column. A chain runs south through the west half of its column and north
# through the east half, in bands of four rows that alternate direction, so
# both of its ends lie at the north edge with the scan pins.
set band 1.08

proc band_order {flops band south_first} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set row [expr {int(floor($y / $band))}]
    if {!$south_first} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set by_x [lsort -real -index 0 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set column [lrange $by_x $first $last]
  set half [expr {[llength $column] / 2}]
  set west [lrange $column 0 [expr {$half - 1}]]
  set east [lrange $column $half end]
  set links [concat [band_order $west $band 0] [band_order $east $band 1]]

  # A chain must not end on a synchronizer's first stage, where the capture
  # of shift data would meet the crossing.
  if {[string match -nocase *sync* [[lindex $links end 2] getName]]} {
    set links [concat [lrange $links 0 end-2] [list [lindex $links end] [lindex $links end-1]]]
  }
  lappend order $links
}

# ---------------------------------------------------------------- port buffers
# scan_in has no load in the netlist, so it gets its input buffer here, at
# its pin. scan_out already has an output buffer, fed by the tie cell of the
# RTL's constant 0 until the chain takes it over.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_buffer {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "stitch: $port has no output buffer"
}

# ---------------------------------------------------------------- stitch
set chain_file [open $build/scan_chains.txt w]
set tie_nets {}
set wire 0.0

for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port  "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"

  set in_term [$block findBTerm $in_port]
  lassign [pin_centre $in_term] pin_x pin_y
  set head_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  $head_buffer setLocation $pin_x [expr {$pin_y - round(2.0 * $scale)}]
  $head_buffer setPlacementStatus PLACED
  [$head_buffer findITerm A] connect [$in_term getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$head_buffer findITerm Y] connect $previous
  set previous_x [expr {double($pin_x) / $scale}]
  set previous_y [expr {double($pin_y) / $scale}]

  foreach link [lindex $order $chain] {
    lassign $link x y inst
    [$inst findITerm SI] connect $previous
    set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y

    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_qn_[$inst getId]]
      $output connect $previous
    }
    puts $chain_file "$chain [string map {\\ {}} [$inst getName]]"
  }

  set tail_input [[output_buffer $out_port] findITerm A]
  set tie_net [$tail_input getNet]
  if {$tie_net ne "NULL"} {
    lappend tie_nets $tie_net
    $tail_input disconnect
  }
  $tail_input connect $previous
  puts "stitch: chain $chain [llength [lindex $order $chain]] flops, from $in_port to $out_port"
}
close $chain_file
puts [format "stitch: %.0f um of chain wire by Manhattan distance" $wire]

# The tie cells of the scan outputs go once nothing else reads them.
foreach net [lsort -unique $tie_nets] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# ---------------------------------------------------------------- scan_en tree
# Placement repair already split scan_en into a buffer tree. Report its depth
# and widest net.
proc tree_stats {net depth} {
  set widest [llength [$net getITerms]]
  set deepest $depth
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lassign [tree_stats $next [expr {$depth + 1}]] below_widest below_deepest
        set widest  [expr {max($widest, $below_widest)}]
        set deepest [expr {max($deepest, $below_deepest)}]
      }
    }
  }
  list $widest $deepest
}
lassign [tree_stats [[$block findBTerm scan_en] getNet] 0] widest deepest
puts "stitch: scan_en tree of $deepest buffer levels, widest net $widest pins"

# ---------------------------------------------------------------- legalize
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/6_stitch.odb
