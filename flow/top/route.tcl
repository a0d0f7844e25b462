# ============================================================================
# route.tcl : top global and detailed routing
# ============================================================================

set use_corners 1
source [file join [file dirname [info script]] setup.tcl]

read_db $build/6_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Global route
# ============================================================================

# Signals use M2 to M7, and M8 and M9 carry the bump straps alone. Over the
# partitions only M7 is free, and the channels and the north strip carry the
# rest.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The tied partition pins in the channels hang up to 97 um below their
# buffers (place.tcl). On M3 that wire alone takes their slew over the
# slices' limit, so these nets run on M5 to M7.
set tie_nets [get_nets -quiet tie_group_net_*]
if {[llength $tie_nets]} {
    route_nets_on_layers M5-M7 $tie_nets
}
# Long top nets run on M6 and M7, which have half the resistance a square of
# M2 to M4. These are the nets whose cells stand more than 100 um apart, and
# the nets longer than 20 um on paths within 30 ps of failing on placed
# wires. Routed low, repair chained eight buffers on the return control from
# the east port cells to the stations at the west end, and the stations
# missed setup by 10.6 ps (run 128).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return -1
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[net_span $net] > 100 * $dbu} {
        dict set long_nets [$net getName] 1
    }
}
estimate_parasitics -placement
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 30.0] {
    foreach pin [[$path path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
        if {[net_span $db_net] > 20 * $dbu} {
            dict set long_nets [$db_net getName] 1
        }
    }
}
set long_nets [dict keys $long_nets]
puts "route: [llength $long_nets] long top nets on M6 and M7"
if {[llength $long_nets]} {
    route_nets_on_layers M6-M7 [get_nets $long_nets]
}
global_route -congestion_report_file $build/7_congestion.rpt -verbose

# The mean register arrival moves with the routed clock wires, and the port
# delays follow it.
estimate_parasitics -global_routing
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- port nets
# The nets of the block's ports, and those from the port cells of the south
# strip and the west column to the partitions' south and west pins, are under
# 2 um long. Their drivers and hold cells were chosen at the tree stage.
# Repair on global routes buffered 1,366 of them again for sharper edges
# against crosstalk, which no limit asks for, and the four strip rows had no
# room for those cells (run 115). These nets are held from here on.
#
# A port net whose cells the placer drew more than 10 um from its pin is
# left to the repairs. One east port net ran 44 um to its buffer beside a
# station register in the north strip, and held at 49 fF it missed flat
# setup by 93 ps (run 204).
set port_reach [expr {10 * $dbu}]
set port_nets  0
set long_ports {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || ![llength [$net getBTerms]]} continue
    set box [[lindex [$net getBTerms] 0] getBBox]
    set reach 0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set reach [expr {max($reach, abs($x - [$box xMin]) + abs($y - [$box yMin]))}]
    }
    if {$reach > $port_reach} {
        lappend long_ports [$net getName]
        continue
    }
    $net setDoNotTouch 1
    incr port_nets
}
puts "route: [llength $long_ports] port nets reach more than 10 um and are left to the repairs: [lrange $long_ports 0 9]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] == [$box yMin] || ([$inst getName] eq "u_decoder" && [$pin xMin] == [$box xMin])} {
            $net setDoNotTouch 1
            incr port_nets
        }
    }
}
puts "route: $port_nets nets of the ports and of the south and west port cells held"

# ---------------------------------------------------------------- repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10

# Hold was padded 10 ps past zero at the tree stage. On global routes the
# partitions' clock pins come a few ps later, and a margin of 8 ps here asked
# for 1,293 more cells on the south inputs (run 115), so only the last 2 ps
# are made up.
repair_timing -hold -hold_margin 2
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/7_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/7_global_route.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/7_global_route.hold.rpt

write_db $build/7_global_route.odb

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
    -output_drc $build/7_route.drc.rpt \
    -bottom_routing_layer M1 \
    -top_routing_layer M7 \
    -verbose 1

# The return ports, their buffers and the ties of the north-east corner
# crowd the corner's M2 to M6, where the first call left 8 markers on the
# return nets (run 188). The router goes on from its wires once more.
set stream [open $build/7_route.drc.rpt]
set markers [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$markers} {
    puts "route: $markers markers after the first call, routing again from the wires"
    detailed_route \
        -output_drc $build/7_route.drc.rpt \
        -bottom_routing_layer M1 \
        -top_routing_layer M7 \
        -verbose 1
}
write_db $build/7_route.odb
