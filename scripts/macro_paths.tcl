# ============================================================================
# macro_paths.tcl : gate enables and macro paths of a partition
# ============================================================================

# Worst slack of the macro clock gates' enables, the paths through the macro
# outputs and the paths into the macro inputs, at the slow and fast corners,
# on the routed partition and its routed views' parasitics.
source flow/corners.tcl
read_db $build/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/views/routed/${level}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- pins
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set macro_gates {}
foreach gate $gates {
  if {[regexp {(u_sram|u_low|u_high|u_uniform)\.u_(read|write)_gate} [get_full_name $gate]]} {
    lappend macro_gates $gate
  }
}
set ena [get_pins -of_objects $macro_gates -filter "name == ENA"]
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]
set macro_in [get_pins -of_objects $macros -filter "direction == input"]
set macro_out [get_pins -of_objects $macros -filter "direction == output"]

# ---------------------------------------------------------------- paths
foreach scene {slow fast} {
  foreach {what kind pins dir} [list "gate enable" max $ena to "gate enable" min $ena to "macro read" max $macro_out through "macro inputs" min $macro_in to "macro inputs" max $macro_in to] {
    if {$dir eq "to"} {
      set path [lindex [find_timing_paths -path_delay $kind -to $pins -scene $scene] 0]
    } else {
      set path [lindex [find_timing_paths -path_delay $kind -through $pins -scene $scene] 0]
    }
    if {$path eq ""} {
      error "macro_paths: no $kind path for $what at $scene"
    }
    puts [format "%s %s %-12s %s slack %.1f ps at %s" $level $scene $what $kind [expr {[$path slack]*1e12}] [get_full_name [$path pin]]]
  }
}
puts "$level macro gates: [llength $macro_gates]"
if {![llength $macro_gates]} {
  error "macro_paths: no macro clock gate found"
}
