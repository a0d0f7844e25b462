# ============================================================================
# global_route.tcl : global routes and repair on their wires
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_db $build/8_cts.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- layers
# Signals stay under the top's M7. M5 and M6 also carry the partition's
# straps.
set_routing_layers -signal $signal_bottom-$signal_top

# Over the macros only M6 runs east to west, and about 900 nets cross the
# middle pair of macros there, the passes among them. M6 keeps its whole
# capacity, because its wires over a macro are straight runs with vias at
# the ends only.
set_global_routing_layer_adjustment $signal_bottom-M5 0.15
set_global_routing_layer_adjustment M6 0.0

# ---------------------------------------------------------------- macro pin edges
# Nets that cross a macro on M6 drop to the channel at its pin edge, where its
# own pins come up on M4. Where no M5 strap happens to cover that edge, the two
# crowd onto one strip of vias and the detailed router cannot close. A strip
# of M5 blockage over every pin edge, like a strap, sends the pins out on M4
# and the drops further into the channel.
set tech  [ord::get_db_tech]
set m5    [$tech findLayer M5]
set inner [expr {round(0.30 * [$tech getDbUnitsPerMicron])}]
set outer [expr {round(0.05 * [$tech getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set pin  [[[$inst findITerm rclk] getBBox] xMin]
  if {$pin - [$box xMin] < [$box xMax] - $pin} {
    set x [$box xMin]
    odb::dbObstruction_create $block $m5 [expr {$x - $outer}] [$box yMin] [expr {$x + $inner}] [$box yMax]
  } else {
    set x [$box xMax]
    odb::dbObstruction_create $block $m5 [expr {$x - $inner}] [$box yMin] [expr {$x + $outer}] [$box yMax]
  }
}

# ---------------------------------------------------------------- route
global_route -congestion_report_file $build/9_congestion.rpt -verbose

# The mean register arrival moves with the routed clock wires, and the port
# delays follow it.
estimate_parasitics -global_routing
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------- repair
# The pass buffers stay held. Released here, repair_design sized them down
# to their pin loads and repair_timing then could not win the 78 um wire
# back (-0.92 ps on the return pass after the grid change).
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/9_congestion.rpt

# ---------------------------------------------------------------- timing
estimate_parasitics -global_routing
report_design_area
report_cell_usage
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/9_global_route.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/9_global_route.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/9_global_route.limits.rpt

write_db $build/9_global_route.odb
