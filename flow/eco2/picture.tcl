# ============================================================================
# picture.tcl : used spares and rerouted nets of ECO 2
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

# ---------------------------------------------------------------- changed nets
# The ECO stage's log names every net whose pins changed.
set stream [open $::env(ECO_LOG)]
set changed {}
foreach line [split [read $stream] "\n"] {
    if {[regexp {^eco: \d+ nets changed: (.*)$} $line -> names]} {
        set changed $names
    }
}
close $stream
if {![llength $changed]} {
    error "picture: no list of changed nets in $::env(ECO_LOG)"
}

# ---------------------------------------------------------------- picture area
# The used groups and every pin of the changed nets' cells in the north
# strip, with 3 um round them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set used  {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "picture: no net $name"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        dict set used [$inst getName] $inst
    }
}
set xs {}
set ys {}
dict for {name inst} $used {
    set box [$inst getBBox]
    if {[$box yMin] < 90 * $dbu} continue
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set die  [$block getDieArea]
set area [list [expr {max(0.0, double([tcl::mathfunc::min {*}$xs]) / $dbu - 3)}] \
    [expr {max(0.0, double([tcl::mathfunc::min {*}$ys]) / $dbu - 3)}] \
    [expr {min(double([$die xMax]) / $dbu, double([tcl::mathfunc::max {*}$xs]) / $dbu + 3)}] \
    [expr {min(double([$die yMax]) / $dbu, double([tcl::mathfunc::max {*}$ys]) / $dbu + 3)}]]

# ---------------------------------------------------------------- view
# Other wires are left out; the used spares and the changed nets are
# highlighted, unused spares in a colour of their own.
gui::show {
    foreach control {
        "Nets/Power"
        "Nets/Ground"
        "Nets/Signal"
        "Nets/Clock"
        "Misc/Instances/Blockages"
        "Instances/Physical/Fill cell"
    } {
        gui::set_display_controls $control visible false
    }
    select -type Inst -name spare_* -highlight 3
    foreach name $changed {
        select -type Net -name $name -highlight 0
    }
    foreach name [dict keys $used] {
        if {[string match spare_* $name]} {
            select -type Inst -name $name -highlight 1
        }
    }
    save_image -area $area -resolution 0.03 $::env(PICTURE)
} false
