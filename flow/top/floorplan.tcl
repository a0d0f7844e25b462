# ============================================================================
# floorplan.tcl : top outline, partition row, rows and edge pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach partition $partitions {
    read_lef $abstracts/$partition.lef
}

read_verilog $build/1_synth.v
link_design $level
read_sdc $sdc
source $platform/setRC.tcl

# ============================================================================
# Outline
# ============================================================================

# Partition origins and the die stay on a 0.432 um grid, the common step of the
# site (0.054), M3 (0.036) and M5 (0.048), so that the partitions' pins land on
# the top's tracks and feedthroughs cross each channel on one track.
set step        0.432
set row_height  0.270
lassign $partition_outline(regbank_slice)   slice_width   slice_height
lassign $partition_outline(regbank_decoder) decoder_width decoder_height

set channel      [expr {ceil($partition_channel / $step - 1e-6) * $step}]
set north_strip  8.100
set east_column  20.000

set slice_x {}
for {set q 0} {$q < 4} {incr q} {
    lappend slice_x [expr {$decoder_width + $channel + $q * ($slice_width + $channel)}]
}
set east_x       [expr {[lindex $slice_x 3] + $slice_width + $channel}]
set die_width    [expr {ceil(($east_x + $east_column) / $step - 1e-6) * $step}]
set die_height   [expr {$slice_height + $north_strip}]
set die_height   [expr {round($die_height / $row_height) * $row_height}]
set die_width    [format %.3f $die_width]
set die_height   [format %.3f $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "outline %.3f x %.3f um, channel %.3f um, east column from %.3f um" \
    $die_width $die_height $channel $east_x]

# ============================================================================
# Partitions
# ============================================================================

# One row along the south edge, decoder at the west end, slices in lane-quad
# order. Every copy stays R0, so the feedthrough pins of neighbours face each
# other at one height.
place_macro -macro_name u_decoder -location {0 0} -orientation R0 -exact
for {set q 0} {$q < 4} {incr q} {
    place_macro -macro_name u_slice$q -location [list [lindex $slice_x $q] 0] -orientation R0 -exact
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ============================================================================
# Rows and taps
# ============================================================================

# The halo removes the rows of every channel, so the channels carry wires and
# the grid but no cells, and keeps two rows clear above the partitions for
# access to their north pins.
set halo_north [expr {2 * $row_height}]
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $channel \
    -halo_width_y   $halo_north

# ============================================================================
# Pins
# ============================================================================

# The south quad ports and the west issue and fill ports meet their partition
# pins on the die edge, so they take those pins' metal.
promote_pins

# ---------------------------------------------------------------- edges of the rest
set east_ports  {}
set north_ports {}
set stranded    {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    if {[string match return_* $name]} {
        lappend east_ports $name
    } elseif {[string match issue_* $name] || [string match fill_* $name] || [string match quad* $name]} {
        lappend stranded $name
    } else {
        lappend north_ports $name
    }
}
if {[llength $stranded]} {
    error "[llength $stranded] west or south ports meet no partition pin on the die edge, such as [lrange $stranded 0 4]"
}
set_io_pin_constraint -pin_names $east_ports  -region right:*
set_io_pin_constraint -pin_names $north_ports -region top:*

# core_clk enters at the middle of the north edge, where the trunk starts.
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
    -force_to_die_boundary

report_design_area
write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
