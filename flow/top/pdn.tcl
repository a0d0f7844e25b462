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
# the next VSS bar the pitch. Every partition stands on the south strip and
# shares this pattern, which takes its phase from the placed instance.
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
set lift       [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMin]]
# pdngen centres the first strap of a set on the offset.
set m6_offset  [expr {fmod($low(VSS) + $m6_width / 2 + $lift, $m6_pitch)}]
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

# ---------------------------------------------------------------- south strip
# The continued M6 bars start above the strip, so the strip's rails get a
# pair of their own in the lower rows, which M7 lands on and the M5 straps
# join to the rails. Under the partitions the M5 straps stop at the access
# rows, clear of the partitions' south pins, and the blockage that stops them
# goes again before routing.
set strip_rows   [expr {$lift - 2 * 0.270 + 0.100}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $lift \
    -offset 0.150 -number_of_straps 1

set m5 [[ord::get_db_tech] findLayer M5]
set strip_blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend strip_blockages [odb::dbObstruction_create $block $m5 [$box xMin] [ord::microns_to_dbu $strip_rows] \
        [$box xMax] [$box yMin]]
}

# ---------------------------------------------------------------- M7
# The drop analysis draws a partition's current at the middle of each of its
# M6 supply bars, so the length of bar between there and the nearest M7
# strap of its net takes a large share of the drop. The two straps of a pair
# therefore stand at their least spacing, and the pairs are phased to pass
# as near as they can to the middle of every partition. The straps keep
# their width and pitch, so they take the same share of M7 as before.
set m7_pitch   5.400
set m7_width   0.544
set m7_spacing 0.072
set phases {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend phases [expr {fmod(([$box xMin] + [$box xMax]) / 2.0 / $units, $m7_pitch)}]
}
set phases [lsort -real $phases]

# Phases that wrap round the pitch are taken one pitch up.
if {[lindex $phases end] - [lindex $phases 0] > $m7_pitch / 2} {
    set phases [lsort -real [lmap phase $phases {expr {$phase < $m7_pitch / 2 ? $phase + $m7_pitch : $phase}}]]
}
set middle    [expr {([lindex $phases 0] + [lindex $phases end]) / 2}]
set m7_offset [expr {fmod($middle - ($m7_width + $m7_spacing) / 2 + $m7_pitch, $m7_pitch)}]
if {$m7_offset < $m7_width / 2} {
    set m7_offset [expr {$m7_offset + $m7_pitch}]
}
puts [format "M7 pairs: offset %.3f, partition middles within %.3f um of the pair's centre" $m7_offset \
    [expr {([lindex $phases end] - [lindex $phases 0]) / 2}]]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# ---------------------------------------------------------------- M8 and M9
# The bumps sit on a 50 um grid a rail, VDD at x = 25 + 50i and VSS at
# x = 50i. Seven M9 pairs to the bump pitch keep a strap centred under every
# bump column, and are the most that 2 um straps allow at the 1 um spacing
# that the kit asks between wide M8 or M9 wires. The pair at x = 0 would
# cross the die's west edge and is left out. M8 is as dense as the same
# width and spacing allow.
set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set bump_pitch 50.0
set m9_pitch   [expr {$bump_pitch / 7}]
set m9_width   2.0
set m9_pairs   [expr {int(floor(($die_width - $m9_pitch / 2 - $m9_width / 2) / $m9_pitch))}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset $m9_pitch -number_of_straps $m9_pairs

add_pdn_stripe -grid top -layer M8 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 1.100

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
foreach blockage $strip_blockages {
    odb::dbObstruction_destroy $blockage
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build/3_pdn.odb
write_def $build/3_pdn.def
