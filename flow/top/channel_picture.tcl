# ============================================================================
# channel_picture.tcl : routed wires between the decoder and slice 0
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach partition {regbank_decoder regbank_slice} {
    read_lef $::env(ABSTRACTS)/$partition.lef
}
read_def $::env(DEF)

# ---------------------------------------------------------------- picture area
# 3 um either side of the channel, over the upper 12 um of its buses
set block   [ord::get_db_block]
set decoder [[$block findInst u_decoder] getBBox]
set slice   [[$block findInst u_slice0] getBBox]
set area [list [expr {[ord::dbu_to_microns [$decoder xMax]] - 3.0}] 86.0 \
               [expr {[ord::dbu_to_microns [$slice xMin]] + 3.0}] 98.0]

# ---------------------------------------------------------------- view
# Signal wires on M4 to M6 with their vias, supplies and cells left out
gui::show {
    foreach control {
        "Nets/Power"
        "Nets/Ground"
        "Misc/Instances/Blockages"
        "Instances/Physical/Fill cell"
    } {
        gui::set_display_controls $control visible false
    }
    foreach layer {M1 M2 M3 M7 M8 M9 V0 V1 V2 V6 V7 V8 V9} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    save_image -area $area -resolution 0.02 $::env(PICTURE)
} false
