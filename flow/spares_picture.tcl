# ============================================================================
# spares_picture.tcl : placed cells with the spare groups highlighted
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef [glob -nocomplain $build/abstracts/*.lef] {
    read_lef $lef
}
read_def $build/final.def

# ---------------------------------------------------------------- picture area
set block [ord::get_db_block]
set die   [$block getDieArea]
set area  [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $coordinate }]

# ---------------------------------------------------------------- view
# Cells only, with every spare instance highlighted. Wires, supplies, pins
# and fill are left out.
gui::show {
    foreach control {
        "Nets/Power"
        "Nets/Ground"
        "Shape Types/Pins"
        "Misc/Instances/Blockages"
        "Misc/Instances/Pins"
        "Instances/Physical/Fill cell"
    } {
        gui::set_display_controls $control visible false
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
        gui::set_display_controls "Layers/$layer" visible false
    }

    select -type Inst -name spare_* -highlight 0
    save_image -area $area -resolution $::env(RESOLUTION) $::env(PICTURE)
} false
