# ============================================================================
# place.tcl : top pins, global and detailed placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_scan.odb
read_sdc $sdc
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Pins
# ============================================================================

# A first placement without pins shows where the logic behind each port sits,
# and the pins then follow it along their edges.
global_placement -skip_io -density 0.70
place_pins -hor_layers {M4 M6} -ver_layers {M5 M3}

# ============================================================================
# Placement
# ============================================================================

global_placement -timing_driven -density 0.70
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
