# ============================================================================
# setup.tcl : top settings and the partitions' slow-corner views
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]

set partitions {regbank_decoder regbank_slice}
foreach partition $partitions {
    set views($partition) [file join [file dirname $build] $partition views]
    read_liberty $views($partition)/${partition}_slow.lib
}
