# ============================================================================
# picture.tcl : layout picture of a placed partition
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(BUILD_DIR)/5_place.def

# ---------------------------------------------------------------- picture area
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  {}
foreach coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    lappend area [expr {double($coordinate) / $dbu}]
}

# ---------------------------------------------------------------- view
# The supply rails and straps cover every row, so the supply nets are left
# out, together with the pin markers, the obstructions and the instance pins,
# whose M4 supply bars stripe the macros.
set hidden {}
foreach control {
    "Nets/Power"
    "Nets/Ground"
    "Shape Types/Pins"
    "Misc/Instances/Blockages"
    "Misc/Instances/Pins"
} {
    lappend hidden -display_option [list $control false]
}

save_image -area $area -resolution 0.14 {*}$hidden $::env(PICTURE)
