# ============================================================================
# corners.tcl : timing corners and routing layers after placement
# ============================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set sdc      $::env(SDC_FILE)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set rc_rules $platform/rcx_patterns.rules

source [file join [file dirname [info script]] outline.tcl]

# ---------------------------------------------------------------- corners
# The tree and route stages repair setup at the slow corner and hold at both.
# A view is written with its own corner alone, because a session with several
# gives every view the slow corner's clock-to-output.
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners {slow fast}
}
define_corners {*}$corners

# ---------------------------------------------------------------- libraries
# The macros have a typical view only, which every corner reads and the
# constraints derate.
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {L SL R} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    if {$vt ne "R"} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# ---------------------------------------------------------------- cell choice
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDF*}

# Delay cells, which hold repair alone may use. Every macro input needs about
# 50 ps of hold, which they give in fewer cells than buffers do, but setup
# repair would take them for buffers on long paths. HB4xp67 stays out,
# because the router leaves a corner spacing marker on M1 at its input pin.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}

# ---------------------------------------------------------------- routing layers
# Signals route on M2 to M6 and reach the cells' pins on M1. A signal wire on
# M1 that meets a cell's pin beside a contact breaks the deck's V0.M1.AUX.3,
# which no stock block breaks, because stock blocks route from M2 up.
set signal_bottom M2
set signal_top    M6
