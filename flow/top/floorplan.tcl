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

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Outline
# ============================================================================

# The outline is frozen. Partition origins stay on a 0.432 um grid in x, the
# common step of the site (0.054), M3 (0.036) and M5 (0.048), so that the
# north and south pins of every copy keep one phase to the top's tracks and
# feedthroughs cross each channel on one track. In y they stand on a row.
set die_width    391.392
set die_height   105.300
set step         0.432
set row_height   0.270
lassign $partition_outline(regbank_slice)   slice_width   slice_height
lassign $partition_outline(regbank_decoder) decoder_width decoder_height

# ---------------------------------------------------------------- top regions
# South strip of six rows under the partitions: four for the south port
# buffers and two left clear for access to the partitions' south pins. The
# west column holds the issue and fill port buffers, and its rows keep more
# than 10 um after the channel halo beside the decoder, so that they get
# taps. Both come out of the north strip, the channels and the east column.
set south_strip  [expr {6 * $row_height}]
set west_column  [expr {31 * $step}]
set channel      [expr {7 * $step}]

set decoder_x    $west_column
set slice_x {}
for {set q 0} {$q < 4} {incr q} {
    lappend slice_x [expr {$decoder_x + $decoder_width + $channel + $q * ($slice_width + $channel)}]
}
set east_x       [expr {[lindex $slice_x 3] + $slice_width + $channel}]
set east_column  [expr {$die_width - $east_x}]
set north_strip  [expr {$die_height - $south_strip - $slice_height}]
if {$east_column < 15.0 || $north_strip < 6.0} {
    error [format "east column %.3f um or north strip %.3f um too narrow for the frozen outline" $east_column $north_strip]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t

# ---------------------------------------------------------------- tracks
# The platform's tracks, with M4 and M6 laid at the partitions' phase after
# the lift, so that every east and west pin of a partition stays on a track.
source $platform/openRoad/make_tracks.tcl
foreach {layer pitch offset} {M4 0.048 0.012 M6 0.064 0.016} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    lassign [$grid getGridPatternX 0] x_origin x_count x_pitch
    odb::dbTrackGrid_destroy $grid
    make_tracks $layer -x_offset [ord::dbu_to_microns $x_origin] -x_pitch [ord::dbu_to_microns $x_pitch] \
        -y_offset [expr {fmod($offset + $south_strip, $pitch)}] -y_pitch $pitch
}

puts [format "outline %.3f x %.3f um: west column %.3f, channel %.3f, east column %.3f from %.3f, south strip %.3f, north strip %.3f um" \
    $die_width $die_height $west_column $channel $east_column $east_x $south_strip $north_strip]

# ============================================================================
# Partitions
# ============================================================================

# One row on the south strip, decoder at the west end, slices in lane-quad
# order. Every copy stays R0, so the feedthrough pins of neighbours face each
# other at one height.
place_macro -macro_name u_decoder -location [list $decoder_x $south_strip] -orientation R0 -exact
for {set q 0} {$q < 4} {incr q} {
    place_macro -macro_name u_slice$q -location [list [lindex $slice_x $q] $south_strip] -orientation R0 -exact
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ============================================================================
# Rows and taps
# ============================================================================

# The halo removes the rows of every channel, so the channels carry wires and
# the grid but no cells, and keeps two rows clear above and below the
# partitions for access to their north and south pins.
set halo_rows [expr {2 * $row_height}]
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $channel \
    -halo_width_y   $halo_rows

# ============================================================================
# Pins
# ============================================================================

# Pins are placed with the first placement (place.tcl), each edge in the
# span of the logic behind it: the south ports under their slice, the issue
# and fill ports beside the decoder.
set regions {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^quad(\d)_} $name all q]} {
        set x0 [lindex $slice_x $q]
        dict lappend regions [format "bottom:%.3f-%.3f" $x0 [expr {$x0 + $slice_width}]] $name
    } elseif {[string match issue_* $name] || [string match fill_* $name]} {
        dict lappend regions [format "left:%.3f-%.3f" $south_strip [expr {$south_strip + $decoder_height}]] $name
    } elseif {[string match return_* $name]} {
        dict lappend regions right:* $name
    } elseif {$name ne "core_clk"} {
        dict lappend regions top:* $name
    }
}
dict for {region names} $regions {
    set_io_pin_constraint -pin_names $names -region $region
}

# core_clk enters at the middle of the north edge, where the trunk starts.
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
    -force_to_die_boundary

report_design_area
write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
