# ============================================================================
# pdn.tcl : top power grid from the rails to the M9 bump straps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Partition straps
# ============================================================================

# The top's M6 straps continue the partitions' own M6 supply pins through the
# channels and the north strip, so they are taken from the slice's abstract:
# the lowest VSS and VDD bars across the slice give the offset and spacing,
# the next VSS bar the pitch. Every partition stands at y = 0 and shares this pattern.
set slice_master [[$block findInst u_slice0] getMaster]
foreach net {VSS VDD} {
    set bars {}
    foreach mpin [[$slice_master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] > 0.9 * [$slice_master getWidth]} {
                lappend bars [list [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
            }
        }
    }
    set bars [lsort -unique -real -index 0 $bars]
    if {[llength $bars] < 2} {
        error "the slice abstract has fewer than two M6 bars of $net"
    }
    set low($net)   [lindex $bars 0 0]
    set width($net) [expr {[lindex $bars 0 1] - [lindex $bars 0 0]}]
    set pitch($net) [expr {[lindex $bars 1 0] - [lindex $bars 0 0]}]
}
set m6_pitch   $pitch(VSS)
set m6_width   $width(VSS)
set m6_offset  [expr {fmod($low(VSS), $m6_pitch)}]
set m6_spacing [expr {$low(VDD) - $low(VSS) - $m6_width}]
if {$m6_spacing <= 0 || abs($pitch(VDD) - $m6_pitch) > 0.001} {
    error "the slice's M6 supply bars are not VSS then VDD at one pitch"
}
puts [format "M6 straps: width %.3f spacing %.3f pitch %.3f offset %.3f" $m6_width $m6_spacing $m6_pitch $m6_offset]

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name top -voltage_domains CORE -pins {M9} -starts_with GROUND

# ---------------------------------------------------------------- rails and low straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 {*}[dict_options $m5_strap]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# ---------------------------------------------------------------- M7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.400 -offset 1.000

# ---------------------------------------------------------------- M8 and M9
# The bumps sit on a 50 um grid a rail, VDD at x = 25 + 50i and VSS at
# x = 50i, so the M9 pairs repeat every 10 um with a strap centred under
# every bump column. Over the slice row, where the 32 bank macros draw most
# of the current, the M9 straps are wider than over the decoder and the east
# column. The region edges are rounded to the 10 um pitch.
set die_width    [ord::dbu_to_microns [[$block getDieArea] xMax]]
set slice_row_x0 [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] xMin]]
set slice_row_x1 [ord::dbu_to_microns [[[$block findInst u_slice3] getBBox] xMax]]
set m9_pitch     10.0
set row_first    [expr {int(ceil($slice_row_x0 / $m9_pitch))}]
set row_last     [expr {int(floor($slice_row_x1 / $m9_pitch))}]
set die_last     [expr {int(floor(($die_width - 6.0) / $m9_pitch))}]

foreach {first last strap_width} [list 0 [expr {$row_first - 1}] 1.2 $row_first [expr {$row_last - 1}] 1.6 \
        $row_last $die_last 1.2] {
    set offset [expr {$first * $m9_pitch - $strap_width / 2}]
    set count  [expr {$last - $first + 1}]
    if {$first == 0} {
        set offset [expr {$m9_pitch - $strap_width / 2}]
        set count  [expr {$count - 1}]
    }
    add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {$m9_pitch / 2 - $strap_width}] \
        -pitch $m9_pitch -offset $offset -number_of_straps $count
}

add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.600 -pitch 6.480 -offset 1.000

# ---------------------------------------------------------------- vias
# The M6-M7 and M8-M9 cuts stand further apart than pdngen's default, which
# breaks the via spacing rules of the kit's deck.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================

# Each partition brings its M6 straps as supply pins, and M7 lands on them.
define_pdn_grid -name partitions -macro -cells {regbank_slice regbank_decoder} \
    -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build/3_pdn.odb
write_def $build/3_pdn.def
