# ============================================================================
# floorplan.tcl : die, rows, macros, taps and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

read_verilog $build/1_synth.v
link_design $level
read_sdc $sdc
source $platform/setRC.tcl

# ---------------------------------------------------------------- die and rows
# The die is the outline. Rows start above a south band of 1.89 um that
# carries the south pins and no cells, so that the M5 straps, which only
# cover the core, stop short of the south edge.
lassign $partition_outline($level) width height
set south_band 1.89

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 $south_band $width $height]
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- macros
source [file join [file dirname [info script]] [string map {regbank_ {}} $level] floorplan.tcl]

# ---------------------------------------------------------------- taps
# The tap cell also closes every row piece, so a piece beside a macro has a
# tap at both ends however short it is. Pieces under 10 um are dropped.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 0.54 \
  -row_min_width 10

# ---------------------------------------------------------------- pins
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] [string map {regbank_ {}} $level] pins.tcl]

# ---------------------------------------------------------------- result
report_design_area
write_db $build/2_floorplan.odb

# The decoder takes its east pins from slice 0's west pins in this abstract.
write_abstract_lef $build/2_floorplan.lef
