# ============================================================================
# picture.tcl : the ECO's new cells in the north strip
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
read_def $build/final.def

# ---------------------------------------------------------------- picture area
# The box of the count registers and the read terms, with 3 um round it.
# The select and the slave decode stand 100 um further west.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco1_read_* $name] && ![string match *conflict_count* $name]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set die  [$block getDieArea]
set area [list [expr {max(0.0, double([tcl::mathfunc::min {*}$xs]) / $dbu - 3)}] \
    [expr {max(0.0, double([tcl::mathfunc::min {*}$ys]) / $dbu - 3)}] \
    [expr {min(double([$die xMax]) / $dbu, double([tcl::mathfunc::max {*}$xs]) / $dbu + 3)}] \
    [expr {min(double([$die yMax]) / $dbu, double([tcl::mathfunc::max {*}$ys]) / $dbu + 3)}]]

# ---------------------------------------------------------------- view
# Wires are left out, so that the cells show; the new ones are highlighted.
gui::show {
    foreach control {
        "Nets/Power"
        "Nets/Ground"
        "Nets/Signal"
        "Nets/Clock"
        "Shape Types/Pins"
        "Misc/Instances/Blockages"
        "Misc/Instances/Pins"
        "Instances/Physical/Fill cell"
    } {
        gui::set_display_controls $control visible false
    }
    select -type Inst -name eco1_* -highlight 0
    select -type Inst -name *conflict_count* -highlight 1
    select -type Inst -name clkbuf_eco1_conflict_count -highlight 2
    save_image -area $area -resolution 0.04 $::env(PICTURE)
} false
