# ============================================================================
# pins.tcl : decoder pins by edge
# ============================================================================

# ---------------------------------------------------------------- strap model
# pdngen centres the first strap of a set on its offset, where the slot
# search takes the offset for the lower edge of the set. Moving the offset
# down by half a strap keeps the edge pins clear of the lower strap too.
set m6_strap [dict replace $m6_strap offset [expr {[dict get $m6_strap offset] - [dict get $m6_strap width] / 2}]]

# ---------------------------------------------------------------- east
# The buses to slice 0 take the heights of its west pins. The slice's list
# also holds the heights of its 16 return mask and 512 return data bits,
# which stay empty here.
set east [concat [bus_bits bcast_out] [bus_bits ret_ctrl] [lrepeat 528 {}] [bus_bits chain_in]]

place_side east $east [spread [bus_slots] [llength $east]]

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
