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

# ---------------------------------------------------------------- picture area
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  {}
foreach coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    lappend area [expr {double($coordinate) / $dbu}]
}

# ---------------------------------------------------------------- view
# Layer colours can only be set while the GUI runs, so the view is set up and
# saved inside gui::show, which closes the GUI again when the script ends.
# The supply straps cover the whole top from M5 to M9, and the abstracts'
# obstructions and M6 supply pins cover the partitions, so all three are left
# out. The partitions then show as named outlines, and the top's own rows and
# channels stay clear.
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

    foreach layer {M1 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
        gui::set_display_controls "Layers/$layer" visible false
    }

    foreach {layer color} {
        M2  #4080ff1c
        M3  #ff40401c
        M4  #40ff401c
        M5  #ffc0201c
        M6  #ff40ff1c
        M7  #40ffff1c
    } {
        gui::set_display_controls "Layers/$layer" visible true
        gui::set_display_controls "Layers/$layer" color $color
    }

    # The GUI leaves out every cell less than one pixel high, so the top is
    # drawn at 0.25 um a pixel, just finer than the 0.27 um row.
    save_image -area $area -resolution 0.25 $::env(PICTURE)
} false
