# ============================================================================
# grid_ir.tcl : grid-only static drop from the bumps to the partitions
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_pdn.odb

set out $build/grid_ir
file mkdir $out

# ============================================================================
# Loads
# ============================================================================

# Every two-port macro draws 1.5 mW, and no other cell is counted. A share of
# the estimated logic power can be spread over the partitions by area with
# GRID_IR_LOGIC_MW.
set supply_volts  0.70
set macro_mw      1.5
set macros        {regbank_slice 8 regbank_decoder 3}
set logic_mw      [expr {[info exists ::env(GRID_IR_LOGIC_MW)] ? $::env(GRID_IR_LOGIC_MW) : 0.0}]

set block [ord::get_db_block]
set partition_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set partition_area [expr {$partition_area + [$box getDX] * [$box getDY]}]
    }
}

set total_mw 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set mw [expr {[dict get $macros [$master getName]] * $macro_mw \
        + $logic_mw * [$box getDX] * [$box getDY] / $partition_area}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
    set total_mw [expr {$total_mw + $mw}]
}
puts [format "load %.1f mW in the partitions, %.1f mW of it logic" $total_mw $logic_mw]

# ============================================================================
# Resistance
# ============================================================================

# Ohms a square and a cut. The platform gives M8 and M9 no resistance, so they
# take M7's value, as sign-off does.
set ohms {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401  M8 0.401  M9 0.401
    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2    V8 6.3
}
dict for {layer value} $ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $value
}

# ============================================================================
# Bumps
# ============================================================================

# Each rail has bumps on a 50 um grid, VDD at x = 25 + 50i and VSS at
# x = 50i, on rows centred in the outline. A bump is a 16 um pad over the M9
# strap of its net that is centred under it, modelled as feed points on that
# strap at the pad's middle and 6 um either side. Pads that would cross the
# die's edge are left out.
set pitch   50.0
set pad     16.0
set die     [$block getDieArea]
set width   [ord::dbu_to_microns [$die xMax]]
set height  [ord::dbu_to_microns [$die yMax]]
set rows    [expr {int(($height - $pad) / $pitch) + 1}]
set first_y [expr {($height - ($rows - 1) * $pitch) / 2}]

set toml [open $out/sources.toml w]
foreach {net volts first_x} [list VDD $supply_volts 25.0 VSS 0.0 50.0] {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }

    set points {}
    for {set x $first_x} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
        for {set row 0} {$row < $rows} {incr row} {
            set y [expr {$first_y + $row * $pitch}]
            set found 0
            foreach strap $straps {
                lassign $strap x0 x1 y0 y1
                if {$x < $x0 || $x > $x1 || $y - 6.0 < $y0 || $y + 6.0 > $y1} continue
                foreach dy {-6.0 0.0 6.0} {
                    lappend points [list $x [expr {$y + $dy}] [expr {$x1 - $x0}]]
                }
                set found 1
                break
            }
            if {!$found} {
                error "no M9 strap of $net under the bump at ($x, $y)"
            }
        }
    }

    set vsrc [open $out/$net.vsrc w]
    set entries {}
    foreach point $points {
        lassign $point px py size
        puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $px $py $size $volts]
        lappend entries [format {["M9", %.3f, %.3f]} $px $py]
    }
    close $vsrc
    puts $toml "sources.$net = \[\n    [join $entries ",\n    "],\n\]"
    puts "$net fed at [llength $points] points"

    set_pdnsim_net_voltage -net $net -voltage $volts
}
close $toml

# ============================================================================
# Drop
# ============================================================================

foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out/$net.vsrc \
        -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt

    set stream [open $out/$net.voltage.csv]
    gets $stream
    set worst 0.0
    set worst_at ""
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        set drop [expr {abs($volts - ($net eq "VDD" ? $supply_volts : 0.0))}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at [lrange $fields 0 2]
        }
    }
    close $stream
    puts [format "drop %s %.2f mV %.3f %% of %.2f V at %s" $net [expr {$worst * 1e3}] \
        [expr {100 * $worst / $supply_volts}] $supply_volts $worst_at]
}
