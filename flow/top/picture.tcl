# ============================================================================
# picture.tcl : layout picture of the placed top
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach partition {regbank_decoder regbank_slice} {
    read_lef [file join [file dirname $build] $partition views $partition.lef]
}
read_def $build/5_place.def

# The supply straps cover the whole top from M5 to M9, so those layers are
# left out to show the cells, the channels and the pins.
set hidden {}
foreach layer {M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.4 {*}$hidden $::env(PICTURE)
