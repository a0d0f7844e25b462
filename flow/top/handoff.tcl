# ============================================================================
# handoff.tcl : netlist, parasitics, abstract and timing views of the top
# ============================================================================

# One corner a session (CORNER), since a session with several gives every
# timing view the slow corner's clock-to-output. The slow session extracts
# the parasitics and writes the netlist and the abstract as well.
set use_corners 1
source [file join [file dirname [info script]] setup.tcl]

set corner [lindex $corners 0]
set out    $build/views
file mkdir $out

read_db $build/final.odb
source $platform/setRC.tcl

# ============================================================================
# Netlist, parasitics and abstract
# ============================================================================

if {$corner eq "slow"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$level.spef
    write_verilog $out/$level.v
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
} else {
    read_spef $out/$level.spef
}

# ============================================================================
# Timing view
# ============================================================================

# The constraints without their port drivers, whose delay the view would
# otherwise count into every arc from the clock ports.
set stream [open $sdc]
set text [read $stream]
close $stream
set joined [string map [list "\\\n" " "] $text]
set kept [lsearch -all -inline -not -regexp [split $joined "\n"] {^\s*set_driving_cell\M}]
set stream [open $out/${level}_views.sdc w]
puts $stream [join $kept "\n"]
close $stream

set ::clock_tree_built 1
read_sdc $out/${level}_views.sdc
set_propagated_clock [all_clocks]
if {$corner eq "slow"} {
    read_spef $out/$level.spef
}

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
report_worst_slack -max
report_worst_slack -min
