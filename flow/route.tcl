# ============================================================================
# route.tcl : detailed routing of the partition
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_db $build/9_global_route.odb
source $platform/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- route
# The global routes saved with the database are the guides. The few markers
# that the router may leave are taken up by the repair stage after it.
set_routing_layers -signal $signal_bottom-$signal_top
detailed_route \
  -bottom_routing_layer $signal_bottom \
  -top_routing_layer $signal_top \
  -output_drc $build/10_route.drc.rpt \
  -verbose 1

check_antennas
write_db $build/10_route.odb
