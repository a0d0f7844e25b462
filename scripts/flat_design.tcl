# ============================================================================
# flat_design.tcl : both levels linked flat with their parasitics
# ============================================================================

# Sourced by flat_timing.tcl and clock_flat.tcl. FLAT_LEVELS holds, for the
# top and each partition, the level, its final netlist and its SPEF, and
# FLAT_INSTANCES the partition instances with their level. The slow and fast
# corners load together, and SIGNOFF_MODE names the mode.

source [file join [file dirname [info script]] .. flow corners.tcl]

set mode $::env(SIGNOFF_MODE)
set instances $::env(FLAT_INSTANCES)
set top_level [lindex $::env(FLAT_LEVELS) 0]

# ============================================================================
# Netlists and parasitics
# ============================================================================

foreach {name netlist spef} [lrange $::env(FLAT_LEVELS) 3 end] {
    read_verilog $netlist
    set spef_of($name) $spef
}
lassign [lrange $::env(FLAT_LEVELS) 0 2] top_level top_netlist top_spef
read_verilog $top_netlist
link_design -hier $top_level

read_spef $top_spef
foreach {instance name} $instances {
    read_spef -path $instance $spef_of($name)
}

# A driver without parasitics is allowed only on a tie cell or with no load,
# such as an unused macro output. Nets that abut a port or join two partition
# pins across a channel are driven by those pins and carry no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver] || [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[llength $loads]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "flat: [llength $unannotated] drivers of loaded nets have no parasitics, such as [lrange $unannotated 0 4]"
}

# ============================================================================
# Constraints
# ============================================================================

# The top's constraints behind the tree. The macros have a typical view only,
# so their cells take the partitions' 10% derate.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set macros [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late  1.10 $macros

foreach extra [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : {}}] {
    read_sdc $extra
}
