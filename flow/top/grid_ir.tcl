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

# Each partition draws its own measured power, with no macro power added on
# top: the sum of its sign-off instance table where that exists, else the last
# measured figure. GRID_IR_SLICE_MW, GRID_IR_DECODER_MW and GRID_IR_TOP_MW
# override both. The instance table is read rather than the report's total,
# which includes any macro power that the partition's configuration adds.
set supply_volts 0.70
set block        [ord::get_db_block]
set signoff_dir  [file join [file dirname $build] signoff]

set load_mw      {regbank_slice 58.0 regbank_decoder 22.0 top 7.0}
set load_from    {regbank_slice default regbank_decoder default top default}
foreach {name variable} {regbank_slice GRID_IR_SLICE_MW regbank_decoder GRID_IR_DECODER_MW top GRID_IR_TOP_MW} {
    set table [file join $signoff_dir $name power instances.tsv]
    if {[info exists ::env($variable)]} {
        dict set load_mw   $name $::env($variable)
        dict set load_from $name $variable
    } elseif {$name ne "top" && [file exists $table]} {
        set stream [open $table]
        gets $stream
        set watts 0.0
        while {[gets $stream line] >= 0} {
            set watts [expr {$watts + [lindex [split $line \t] 5]}]
        }
        close $stream
        dict set load_mw   $name [expr {$watts * 1e3}]
        dict set load_from $name $table
    }
    puts [format "load %-16s %7.2f mW from %s" $name [dict get $load_mw $name] [dict get $load_from $name]]
}

# ---------------------------------------------------------------- partitions
# A partition's current enters the top's grid at its supply pins, the M6 bars
# that the top's M7 lands on.
set total_mw 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set mw [dict get $load_mw [$master getName]]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
    set total_mw [expr {$total_mw + $mw}]
}

# ---------------------------------------------------------------- top rows
# Before placement the top's own logic is known only as a total. It is spread
# over the top's rows by length, and within a row evenly over its tap cells,
# which are the only placed cells yet.
set row_cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] $inst]
}
set top_rows {}
set row_length 0
foreach row [$block getRows] {
    set box   [$row getBBox]
    set cells {}
    if {[dict exists $row_cells [$box yMin]]} {
        foreach cell [dict get $row_cells [$box yMin]] {
            lassign $cell x inst
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend cells $inst
            }
        }
    }
    if {![llength $cells]} {
        error "row [$row getName] at y = [ord::dbu_to_microns [$box yMin]] um holds no placed cell to carry the top's power"
    }
    set length [expr {[$box xMax] - [$box xMin]}]
    lappend top_rows [list $length $cells]
    incr row_length $length
}
set top_mw [dict get $load_mw top]
foreach row $top_rows {
    lassign $row length cells
    set watts [expr {$top_mw * 1e-3 * $length / $row_length / [llength $cells]}]
    foreach inst $cells {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
}
set total_mw [expr {$total_mw + $top_mw}]
puts [format "load %.1f mW in all, %.1f mW of it over %d rows of the top" $total_mw $top_mw [llength $top_rows]]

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

# The worst pin of every partition and of each region of the top's own rows
# goes to worst.txt, which shows where the drop builds up.
set west_edge [ord::dbu_to_microns [[[$block findInst u_decoder] getBBox] xMin]]
set east_edge [ord::dbu_to_microns [[[$block findInst u_slice3] getBBox] xMax]]
set low_edge  [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMin]]
set high_edge [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMax]]

set lines [list [format "%-4s %-14s %9s %8s %9s %9s" net place drop_mv drop_pct x_um y_um]]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out/$net.vsrc \
        -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt

    set stream [open $out/$net.voltage.csv]
    gets $stream
    set worst {}
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] name pin layer x y volts
        set drop [expr {abs($volts - ($net eq "VDD" ? $supply_volts : 0.0))}]
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            set place $name
        } elseif {$y < $low_edge} {
            set place south_strip
        } elseif {$y >= $high_edge} {
            set place north_strip
        } elseif {$x < $west_edge} {
            set place west_column
        } elseif {$x > $east_edge} {
            set place east_column
        } else {
            set place channel
        }
        if {![dict exists $worst $place] || $drop > [lindex [dict get $worst $place] 0]} {
            dict set worst $place [list $drop $x $y]
        }
    }
    close $stream
    if {![dict size $worst]} {
        error "$out/$net.voltage.csv holds no pin of $net"
    }

    set worst_drop -1.0
    foreach place [lsort [dict keys $worst]] {
        lassign [dict get $worst $place] drop x y
        lappend lines [format "%-4s %-14s %9.2f %8.3f %9.3f %9.3f" $net $place [expr {$drop * 1e3}] \
            [expr {100 * $drop / $supply_volts}] $x $y]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst_at   $place
        }
    }
    puts [format "drop %s %.2f mV %.3f %% of %.2f V at %s" $net [expr {$worst_drop * 1e3}] \
        [expr {100 * $worst_drop / $supply_volts}] $supply_volts $worst_at]
}

set report [open $out/worst.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
