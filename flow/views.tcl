# ============================================================================
# views.tcl : abstract, timing view, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set views $build/views/routed
file mkdir $views

read_db $build/final.odb

# ---------------------------------------------------------------- parasitics
# ASAP7 has one set of extraction rules, so the corners' files differ only in
# name. Each view is timed on its own corner's file all the same.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $rc_rules
write_spef $views/${level}_$::env(CORNER).spef
read_spef $views/${level}_$::env(CORNER).spef

# ---------------------------------------------------------------- constraints
# The partition's constraints without port drivers. A driver on the clock
# port would add its delay to every arc of the view.
set stream [open $sdc]
set lines [split [string map [list "\\\n" " "] [read $stream]] "\n"]
close $stream
set stream [open $views/${level}_$::env(CORNER).sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $stream

set ::clock_tree_built 1
read_sdc $views/${level}_$::env(CORNER).sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- views
write_timing_model -library_name ${level}_$::env(CORNER) $views/${level}_$::env(CORNER).lib

if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog $views/$level.v
}
