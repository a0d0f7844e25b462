# ============================================================================
# finish.tcl : fill, final database and extracted timing
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_db $build/11_eco.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------- routing aids
# The M5 strips over the macro pin edges served the router only.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# ---------------------------------------------------------------- fill
# Plain fillers of both thresholds, since a gap between SLVT cells takes an
# SLVT filler, and decap cells placed after routing can break the spacing to
# wires on M1.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ---------------------------------------------------------------- final database
# Written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def

# ---------------------------------------------------------------- extracted timing
source $platform/setRC.tcl
extract_parasitics -ext_model_file $rc_rules
write_spef $build/final.spef
read_spef $build/final.spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

report_design_area
report_cell_usage
foreach corner $corners {
  puts "finish: corner $corner"
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner] 0]
    puts [format "finish: %s %s worst slack %.2f" $corner $side [get_property $path slack]]
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/final.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.limits.rpt
