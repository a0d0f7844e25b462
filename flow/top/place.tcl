# ============================================================================
# place.tcl : top pins, scan chains, global and detailed placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_scan.odb
read_sdc $sdc
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------- nets between pins
# A net that joins only partition pins crosses a channel on one track. A
# buffer on it could stand only in the strips or the columns, far from both
# ends, so repairs leave these nets alone. Every block port has a net of its
# own to a buffer in the top (below).
set fixed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL}} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set on_blocks 1
    foreach iterm $iterms {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set on_blocks 0
            break
        }
    }
    if {[llength [$net getBTerms]]} {
        set on_blocks 0
    }
    if {$on_blocks} {
        $net setDoNotTouch 1
        incr fixed_nets
    }
}
puts "place: $fixed_nets nets join only partition pins"

# ============================================================================
# Pins and chains
# ============================================================================

# A first placement without pins shows where the logic behind each port sits.
# The chains are stitched by it, and the pins then follow it along their edges.
global_placement -skip_io -density 0.70
source [file join [file dirname [info script]] stitch.tcl]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M3}

# ============================================================================
# Placement
# ============================================================================

# ---------------------------------------------------------------- port buffers
# Every block port gets a buffer of the top: the south ports in the lower
# four rows of the south strip, the issue and fill ports in the west column,
# the rest in the north strip and the east column.
buffer_ports -inputs -outputs

global_placement -timing_driven -density 0.70

# ---------------------------------------------------------------- return station
# The return station (R0) registers the beat at the east ports. The placer
# drew its warp and register bits, which the decoder's side reads, 300 um
# west with the gates in front of them, so the east return inputs crossed
# the block before their first register and missed 833.3 ps by 39 ps at
# global route (run 188). Every station register far west of the station's
# middle joins it there with the gates of its input cone, and the crossing
# is made after the register, in a cycle of its own.
set station {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_return\.station\\?\[} [$inst getName]]} {
        lappend station $inst
    }
}
set xs [lsort -integer [lmap inst $station {lindex [$inst getLocation] 0}]]
set ys [lsort -integer [lmap inst $station {lindex [$inst getLocation] 1}]]
set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
set west_of [expr {$middle_x - 40000}]

# Registers far west, then the gates that drive their data pins back to a
# register or a port, where those stand far west too.
set moving {}
foreach inst $station {
    if {[lindex [$inst getLocation] 0] < $west_of} {
        dict set moving [$inst getName] $inst
    }
}
set front [dict values $moving]
while {[llength $front]} {
    set next {}
    foreach inst $front {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isSequential] || [$master isBlock]} continue
                if {[dict exists $moving [$source getName]]} continue
                if {[lindex [$source getLocation] 0] >= $west_of} continue
                dict set moving [$source getName] $source
                lappend next $source
            }
        }
    }
    set front $next
}
# A gate that also drives logic outside the cone stays, so that the
# station's neighbours, such as the register map's read word, keep theirs.
set pruned 1
while {$pruned} {
    set pruned 0
    dict for {name inst} $moving {
        if {[[$inst getMaster] isSequential]} continue
        set shared 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                if {![dict exists $moving [[$load getInst] getName]]} {
                    set shared 1
                }
            }
        }
        if {$shared} {
            dict unset moving $name
            set pruned 1
        }
    }
}
dict for {name inst} $moving {
    $inst setLocation $middle_x $middle_y
    $inst setPlacementStatus FIRM
}
puts "place: [llength $station] return station registers, [dict size $moving] registers and gates moved to\
    the station's middle at ([expr {$middle_x / 1000.0}], [expr {$middle_y / 1000.0}]) um"

# The logic behind the moved registers follows them from where it stands.
global_placement -timing_driven -incremental -density 0.70
dict for {name inst} $moving {
    $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- ties into partitions
# The upper return inputs of slices 0 to 2, slice 3's first-lane chain input
# and the slice_index pins are tied in the top. A channel pin can lie 97 um
# below the north strip, and a tie placed by distance alone can land at the
# foot of the east column with its wire round slice 3. So the tied partition
# pins are taken by edge in pairs, since each return input of a slice loads
# 13 to 19 fF at the far end of the channel, and each pair gets its own tie
# in the north strip above it, driving the pins through a buffer beside it.
# Repairs leave these cells and nets alone, and the router keeps them on the
# upper layers (route.tcl).
set block    [ord::get_db_block]
set strip_y  [expr {[ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMax]] + 2 * 0.270}]
set groups   0
set loads    {}
set old_ties {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            set box [$load getBBox]
            dict lappend loads [$master getName] [list $load [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            dict set old_ties [$inst getName] [list $inst $net]
        }
    }
}

dict for {master_name tied} $loads {
    set master [[ord::get_db] findMaster $master_name]
    set pin    [lindex [lmap mterm [$master getMTerms] { if {[$mterm getIoType] ne "OUTPUT"} continue; $mterm getName }] 0]
    set group  {}
    set batches {}
    foreach load [lsort -real -index 1 [lsort -real -index 2 $tied]] {
        if {[llength $group] == 2 || ([llength $group] && abs([lindex $load 1] - [lindex $group 0 1]) > 3.0)} {
            lappend batches $group
            set group {}
        }
        lappend group $load
    }
    lappend batches $group
    set batches [lsort -real -index {0 1} $batches]

    foreach batch $batches {
        set x [expr {[tcl::mathop::+ {*}[lmap load $batch { lindex $load 1 }]] / [llength $batch]}]
        incr groups
        set tie [odb::dbInst_create $block $master tie_group_$groups]
        set tie_net [odb::dbNet_create $block tie_group_net_$groups]
        [$tie findITerm $pin] connect $tie_net
        foreach load $batch {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $tie_net
        }
        $tie setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $strip_y]
        $tie setPlacementStatus PLACED
        set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [$tie_net getName]] \
            -buffer_name tie_buffer_$groups -net_name tie_buffer_net_$groups -location [list $x $strip_y]]
        set_dont_touch [list [get_cells [$tie getName]] $buffer]
        set_dont_touch [get_nets -of_objects [get_pins [get_name $buffer]/A]]
        set_dont_touch [get_nets -of_objects [get_pins [get_name $buffer]/Y]]
    }
}

# Old ties left with no load go.
dict for {name entry} $old_ties {
    lassign $entry inst net
    if {[llength [$net getITerms]] <= 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
puts "place: $groups tie groups drive partition pins from the north strip"

# ---------------------------------------------------------------- spare cells
# Grid points on the middle of the west column (13.392 um wide) and of the
# north strip's rows (99.36 to 105.3 um), which also puts a row of them on
# the south strip, at twice the density over the register map's logic.
set spare_phase {6.696 2.33}
set spare_dense_prefixes {u_ahb_slave. u_core_registers.}
source [file join [file dirname [info script]] .. spares.tcl]

estimate_parasitics -placement
repair_design

detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/5_place.setup.rpt
report_design_area

write_db  $build/5_place.odb
write_def $build/5_place.def
