# ============================================================================
# pins.tcl : lane slice pins by edge
# ============================================================================

# ---------------------------------------------------------------- strap model
# pdngen centres the first strap of a set on its offset, where the slot
# search takes the offset for the lower edge of the set. Moving the offset
# down by half a strap keeps the edge pins clear of the lower strap too.
set m6_strap [dict replace $m6_strap offset [expr {[dict get $m6_strap offset] - [dict get $m6_strap width] / 2}]]

# ---------------------------------------------------------------- west and east
# Both edges share one list of heights, so that a bus leaves one copy at the
# height where it enters the next. The return buses shift down by one lane
# quad inside the slice, so their bits are interleaved by quad: bit k of quad
# q takes slot 4k + q. A return bit then leaves a copy one slot from where it
# entered, and every pass runs straight across the slice. With the bits in
# plain order each pass had to jog 128 slots across the macro rows, and the
# router took the jogs far round.
proc quad_order {bits quad_width} {
  set slots [lrepeat [expr {4 * $quad_width}] ""]
  foreach bit $bits {
    regexp {\[(\d+)\]$} $bit -> index
    lset slots [expr {($index % $quad_width) * 4 + $index / $quad_width}] $bit
  }
  return $slots
}

set west {}
set east {}
foreach {west_bus east_bus quad_width} {
  bcast_in     bcast_out    0
  ret_out_ctrl ret_in_ctrl  0
  ret_out_mask ret_in_mask  16
  ret_out_data ret_in_data  128
  chain_out    chain_in     0
} {
  set west_bits [bus_bits $west_bus]
  set east_bits [bus_bits $east_bus]
  if {$quad_width} {
    set west_bits [quad_order $west_bits $quad_width]
    set east_bits [quad_order $east_bits $quad_width]
  }
  for {set i 0} {$i < [llength $east_bits]} {incr i} {
    lappend west [lindex $west_bits $i]
    lappend east [lindex $east_bits $i]
  }
}

set slots [spread [bus_slots] [llength $east]]
place_side west $west $slots
place_side east $east $slots

# ---------------------------------------------------------------- south
# Lane j of each bus faces its quarter of the edge, above the lane channel
# that holds its operand registers.
set lane_width [expr {$width / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set ports {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    foreach bus {operand0 operand1 operand2 result0 result1} {
      lappend ports "$bus\[$bit\]"
    }
  }
  lappend ports "result0_mask\[$lane\]" "result1_mask\[$lane\]"
  if {$lane == 2} {
    lappend ports operand_valid
  }
  set low  [expr {$lane * $lane_width + 0.2}]
  set high [expr {($lane + 1) * $lane_width - 0.2}]
  place_side south $ports [spread [cross_slots $low $high] [llength $ports]]
}

# ---------------------------------------------------------------- north
# The clock enters in the middle, in the gap between the two macros that
# stand back to back. The other pins keep to the lane channels.
set slots [cross_slots 1.0 [expr {$width - 1.0}] [north_macro_spans]]
set clock_slot [nearest_slot $slots [expr {$width / 2}]]
place_side north core_clk [list $clock_slot]

set ports [concat core_rst_n scan_en [bus_bits scan_in] [bus_bits scan_out] [bus_bits slice_index] \
  debug_valid [bus_bits debug_data]]
set slots [lsearch -all -inline -not -exact $slots $clock_slot]
place_side north $ports [spread $slots [llength $ports]]
