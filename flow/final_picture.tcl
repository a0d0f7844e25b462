# ============================================================================
# final_picture.tcl : layout picture of a routed partition
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(BUILD_DIR)/final.def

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
# The supply nets are left out, and so are the instance pins, because the
# macros' M4 supply pins stripe them from edge to edge. A pixel spans two to
# four tracks of every routing layer, so the wires are drawn almost
# transparent to keep the cells below them visible.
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

    foreach layer {M1 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
        gui::set_display_controls "Layers/$layer" visible false
    }

    foreach {layer color} {
        M2  #4080ff0c
        M3  #ff404014
        M4  #40ff4014
        M5  #ffc02014
        M6  #ff40ff0c
    } {
        gui::set_display_controls "Layers/$layer" visible true
        gui::set_display_controls "Layers/$layer" color $color
    }

    save_image -area $area -resolution 0.14 $::env(PICTURE)
} false
