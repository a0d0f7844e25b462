# ============================================================================
# feedthrough.tcl : fixed buffer pairs on unregistered passes
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/6_stitch.odb
read_sdc $sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- passes
# A pass is an output port reached from an input port through buffers alone.
# Repair sizes such a path by its slack at the moment, and on the slice it
# shrank the passes before routing and could not win them back after. Each
# pass gets one strong buffer at its input pin and one at its output pin
# instead, held with dont_touch, so the wire between them runs straight
# across the partition on one track.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set passes {}
foreach out_term [$block getBTerms] {
  if {[$out_term getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$out_term getNet]
  set buffers {}
  set in_term ""
  while {$net ne "NULL"} {
    set in_term [input_port_of $net]
    if {$in_term ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$in_term ne ""} {
    lappend passes [list $in_term $out_term $buffers]
  }
}
puts "feedthrough: [llength $passes] passes"

# ---------------------------------------------------------------- rebuild
set in_master  [$db findMaster BUFx12f_ASAP7_75t_L]
set out_master [$db findMaster BUFx6f_ASAP7_75t_L]
set removed 0
set index 0

foreach pass $passes {
  lassign $pass in_term out_term buffers
  set out_net [$out_term getNet]
  [driver_of $out_net] disconnect

  lassign [pin_centre $in_term] x y
  set in_buffer [odb::dbInst_create $block $in_master feedthrough_in_$index]
  $in_buffer setLocation $x $y
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect [$in_term getNet]

  set wire [odb::dbNet_create $block feedthrough_$index]
  [$in_buffer findITerm Y] connect $wire

  lassign [pin_centre $out_term] x y
  set out_buffer [odb::dbInst_create $block $out_master feedthrough_out_$index]
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $wire
  [$out_buffer findITerm Y] connect $out_net

  foreach object [list $in_buffer $out_buffer $wire] {
    $object setDoNotTouch 1
  }

  # The old buffers go from the output side for as long as nothing else
  # reads them.
  foreach buffer $buffers {
    set output_net [[$buffer findITerm Y] getNet]
    if {$output_net ne "NULL" && ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]] > 0)} {
      break
    }
    odb::dbInst_destroy $buffer
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    incr removed
  }
  incr index
}
puts "feedthrough: $removed buffers of the old passes removed"

# ---------------------------------------------------------------- legalize
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
if {[llength $passes]} {
  report_checks -path_delay max -through [get_nets feedthrough_*] -format full_clock_expanded
}

write_db $build/7_feedthrough.odb
