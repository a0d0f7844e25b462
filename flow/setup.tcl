# ============================================================================
# setup.tcl : slow-corner views and settings of every stage
# ============================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set sdc      $::env(SDC_FILE)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

source [file join [file dirname [info script]] outline.tcl]

# ---------------------------------------------------------------- libraries
# LVT first and SLVT where a path needs it. The RVT buffers only give the
# port driver of the constraints.
foreach vt {L SL R} {
  set tag ${vt}VT
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
  if {$vt ne "R"} {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# ---------------------------------------------------------------- cell choice
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDF*}

# ---------------------------------------------------------------- power grid
# Strap sets of VSS and VDD, offsets from the core's lower left corner. The
# pins keep clear of them.
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# A strap set as options of add_pdn_stripe.
proc dict_options {strap} {
  set options {}
  dict for {key value} $strap {
    lappend options -$key $value
  }
  return $options
}
