# ============================================================================
# picture.tcl : layout picture of the placed or routed top
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach partition {regbank_decoder regbank_slice} {
    read_lef $build/abstracts/$partition.lef
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
read_def $build/$stage.def

# The supply straps cover the whole top from M5 to M9, so the placed top is
# drawn without those layers, to show the cells, the channels and the pins.
# The routed top is drawn without its supply nets instead, to show its wires.
set hidden {}
if {$stage eq "5_place"} {
    foreach layer {M5 V5 M6 V6 M7 V7 M8 V8 M9} {
        lappend hidden -display_option [list "Layers/$layer" false]
    }
} else {
    foreach kind {Power Ground} {
        lappend hidden -display_option [list "Nets/$kind" false]
    }
}
save_image -resolution 0.4 {*}$hidden $::env(PICTURE)
