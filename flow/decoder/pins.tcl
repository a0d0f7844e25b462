# ============================================================================
# pins.tcl : decoder pins by edge
# ============================================================================

# ---------------------------------------------------------------- strap model
# pdngen centres the first strap of a set on its offset, where the slot
# search takes the offset for the lower edge of the set. Moving the offset
# down by half a strap keeps the edge pins clear of the lower strap too.
set m6_strap [dict replace $m6_strap offset [expr {[dict get $m6_strap offset] - [dict get $m6_strap width] / 2}]]

# ---------------------------------------------------------------- east
# Each bus bit to slice 0 stands at the height and on the layer of the slice's
# west pin on the same net, read from the pin abstract of the slice's
# floorplan, so that every net crosses the channel on one track.
set west_pins [dict create]
set stream [open [file join [file dirname $build] regbank_slice 2_floorplan.lef]]
set pin ""
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set pin_layer $layer
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x_low y_low x_high y_high]} {
    if {$x_low == 0 && ![dict exists $west_pins $pin]} {
      dict set west_pins $pin [list [expr {($y_low + $y_high) / 2.0}] $pin_layer]
    }
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $stream

set east {}
set east_slots {}
foreach {own slice_bus} {bcast_out bcast_in ret_ctrl ret_out_ctrl chain_in chain_out} {
  foreach port [bus_bits $own] {
    set slice_pin $slice_bus[string range $port [string length $own] end]
    if {![dict exists $west_pins $slice_pin]} {
      error "slice 0 has no west pin $slice_pin for $port"
    }
    lappend east $port
    lappend east_slots [dict get $west_pins $slice_pin]
  }
}
place_side east $east $east_slots
puts "pins: [llength $east] east pins on slice 0's west heights"

# ---------------------------------------------------------------- west
# Fill data faces the clause buffer macro that stores it, the upper half
# above the lower, and issue comes below.
set fill_data [bus_bits fill_data]
set ports [concat [lreverse [lrange $fill_data 64 127]] [lreverse [lrange $fill_data 0 63]] \
  [bus_bits fill_index] fill_valid fill_ready \
  issue_valid issue_ready [bus_bits issue_warp] [bus_bits issue_index] [bus_bits issue_active_mask] \
  issue_replay_valid [bus_bits issue_replay_warp] [bus_bits issue_replay_index] [bus_bits issue_blocked]]
place_side west $ports [spread [bus_slots] [llength $ports]]

# ---------------------------------------------------------------- north
# The clock enters next to the clause buffer, as near the middle as the
# open spans allow. No pin stands over the clause buffer.
set slots [cross_slots 1.0 [expr {$width - 1.0}] [north_macro_spans]]
set clock_slot [nearest_slot $slots [expr {$width / 2}]]
place_side north core_clk [list $clock_slot]

set ports [concat core_rst_n scan_en [bus_bits scan_in] [bus_bits scan_out] [bus_bits warp_base] \
  issue_hold debug_request [bus_bits debug_warp] [bus_bits debug_register] [bus_bits debug_lane] \
  debug_taken conflict_valid [bus_bits conflict_kind] [bus_bits conflict_warp] [bus_bits conflict_index]]
set slots [lsearch -all -inline -not -exact $slots $clock_slot]
place_side north $ports [spread $slots [llength $ports]]
