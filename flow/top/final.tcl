# ============================================================================
# final.tcl : top fill, routing checks and final database
# ============================================================================

set use_corners 1
source [file join [file dirname [info script]] setup.tcl]

read_db $build/7_route.odb

# ============================================================================
# Fill
# ============================================================================

# Filler cells of every threshold alone, since a decap placed after routing
# can break spacing to the signal wires on M1.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# ============================================================================
# Checks
# ============================================================================

set faults [wiring_faults]
if {$faults} {
    error "final: the wiring check finds $faults faults"
}
detailed_route -check_only -output_drc $build/final.drc.rpt

report_design_area
report_cell_usage
write_db  $build/final.odb
write_def $build/final.def
