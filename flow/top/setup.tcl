# ============================================================================
# setup.tcl : top settings and the partitions' views
# ============================================================================

# Floorplan to placement run at the slow corner alone. A stage that sets
# use_corners before sourcing this file runs at the slow and fast corners
# (or at CORNER alone) and reads each partition's view of every corner.
if {[info exists use_corners]} {
    source [file join [file dirname [info script]] .. corners.tcl]
} else {
    source [file join [file dirname [info script]] .. setup.tcl]
    set corners {slow}
}

# Commands that the layout tool has beyond OpenROAD's, as procedures.
if {![info exists ::env(LAYOUT_HOOKS)]} {
    error "LAYOUT_HOOKS names no file of the layout tool's own commands"
}
source $::env(LAYOUT_HOOKS)

# A partition's views are those that its flow writes from the routed
# database, and those from its placed database until then. Its abstract is
# the top's own copy (abstract.py).
set abstracts $build/abstracts
set partitions {regbank_decoder regbank_slice}
foreach partition $partitions {
    set views($partition) [file join [file dirname $build] $partition views routed]
    if {![file exists $views($partition)/$partition.lef]} {
        set views($partition) [file join [file dirname $build] $partition views]
    }
    foreach corner $corners {
        if {[info exists use_corners]} {
            read_liberty -corner $corner $views($partition)/${partition}_$corner.lib
        } else {
            read_liberty $views($partition)/${partition}_$corner.lib
        }
    }
}
