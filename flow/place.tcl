# ============================================================================
# place.tcl : timing-driven placement at the slow corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_scan.odb
read_sdc $sdc
source $platform/setRC.tcl

# ---------------------------------------------------------------- ports
# LVT buffers, which repair sizes where a path needs it.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------- global placement
# The slice's AND-OR cells of eight and nine inputs get a site of room on
# each side. Synthesis at 833.3 ps maps more of them into the lane channels,
# and without the room the router left 82 markers there (run 186).
if {$level eq "regbank_slice"} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[string match {*[AO][OA]*33[0-9]*} $name] || [string match {*[AO][OA]*222*} $name]} {
        lappend padded $name
      }
    }
  }
  puts "place: [llength $padded] masters padded by a site on each side"
  set_placement_padding -masters $padded -left 1 -right 1
}
global_placement -timing_driven -density 0.65

# ---------------------------------------------------------------- spare cells
# Grid columns down the middle of the slice's west lane channel (rows from
# 9.45 to 28.89 um) and of the decoder's west channel (14.04 um wide), which
# puts the next column of the slice down its east lane channel.
set spare_phase [dict get {regbank_slice {19.17 10.0} regbank_decoder {7.02 10.0}} $level]
source [file join [file dirname [info script]] spares.tcl]

# ---------------------------------------------------------------- repair and legalize
# Setup is repaired towards 60 ps of slack, because global routes read up to
# 180 ps slower than these estimates on the slice's forwarding paths.
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 60
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- timing
estimate_parasitics -placement
report_design_area
report_cell_usage
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/5_place.setup.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 -format full_clock_expanded > $build/5_place.internal.rpt
report_checks -path_delay min -group_path_count 10 > $build/5_place.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/5_place.limits.rpt

write_db $build/5_place.odb
write_def $build/5_place.def
