# ============================================================================
# handoff.tcl : stand-alone constraints of one mode
# ============================================================================

# The slow and fast corners are both loaded, so that the reference registers
# below suit both.
set use_corners 1
if {$::env(LEVEL) eq "regbank"} {
  source [file join [file dirname [info script]] top setup.tcl]
} else {
  source [file join [file dirname [info script]] corners.tcl]
}

set mode $::env(MODE)
set sdc_name $::env(SDC_NAME)
set out  $::env(HANDOFF_DIR)

read_db $build/final.odb
foreach corner $corners {
  read_spef -corner $corner $out/${level}_$corner.spef
}

# ---------------------------------------------------------------- constraints
# The project's constraints in sign-off's mode, on the built clock tree. The
# port budgets then resolve to a reference register and the bounds to plain
# numbers, so the written file reads without /opt/signoff/sdc.tcl.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- reference registers
# The port budgets of each clock move to the register that is clocked through
# buffers and inverters alone and lies nearest the mean arrival at both
# corners. The register that the constraints name may sit behind a clock
# gate, which OpenSTA leaves unclocked in a session that holds scan_en at 1
# on the port.
proc clocked_through_buffers {pin} {
  while {1} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return 1
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set instance [get_cells -of_objects $driver]
    set cell     [get_lib_cells -of_objects $instance]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return 0
    }
    set pin [get_pins -of_objects $instance -filter "direction == input"]
  }
}

set references {}
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set means [lmap corner $corners {mean_clock_arrival $name $corner}]

  # offset from the mean at the worse corner
  set ranked {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set offsets {}
    foreach corner $corners mean $means {
      with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
      if {[regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        lappend offsets [expr {abs(($early + $late) / 2 - $mean)}]
      }
    }
    if {[llength $offsets] == [llength $corners]} {
      lappend ranked [list [tcl::mathfunc::max {*}$offsets] [get_full_name $pin] $pin]
    }
  }

  # nearest register without a gate
  set chosen ""
  foreach entry [lsort -real -index 0 [lsort -index 1 $ranked]] {
    lassign $entry offset label pin
    if {[clocked_through_buffers $pin]} {
      set chosen $label
      break
    }
  }
  if {$chosen eq ""} {
    error "no register of $name is clocked through buffers alone"
  }
  dict set references $name $chosen
  puts [format "reference %s %s, %.2f ps from the mean (%s)" $name $chosen $offset \
    [join [lmap corner $corners mean $means {format "%s %.2f" $corner $mean}] ", "]]
}

# ---------------------------------------------------------------- written file
# With two corners loaded, write_sdc names the slow library in every
# set_driving_cell, which then fails at the other corners, so the name is
# taken out.
set written $out/${level}_$sdc_name.sdc.written
write_sdc -no_timestamp -digits 4 $written
set stream [open $written]
set text [read $stream]
close $stream
file delete $written

set lines {}
set moved 0
foreach line [split $text "\n"] {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name pin]} {
    set line [string map [list "{$pin}" "{[dict get $references $name]}"] $line]
    incr moved
  } elseif {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  lappend lines $line
}
if {$moved != [regexp -all -- {-reference_pin} $text]} {
  error "write_sdc gave a reference register in a form that this script cannot move"
}
set stream [open $out/${level}_$sdc_name.sdc w]
puts -nonewline $stream [join $lines "\n"]
close $stream

report_worst_slack -max
report_worst_slack -min
