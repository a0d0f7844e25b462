# ============================================================================
# floorplan.tcl : clause buffer and uniform macros of the decoder
# ============================================================================

# The clause buffer macros stand one above the other under the north edge,
# their pins facing the west channel and the fill port. The uniform macro
# stands on the south band, 0.11 um below the clause buffer, its pins facing
# the east channel and the broadcast registers.
set channel_width 14.04

set clause_x  $channel_width
set uniform_x [expr {$width - $channel_width - 8.36}]
set upper_row [expr {$height - 33.6}]
set lower_row [expr {$upper_row - 33.6}]

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fakeregfile_128x64"} {
    set row [expr {[string match *u_high* $name] ? $upper_row : $lower_row}]
    place_macro -macro_name $name -location [list $clause_x $row] -orientation R0
  } elseif {$master eq "fakeregfile_64x64"} {
    place_macro -macro_name $name -location [list $uniform_x $south_band] -orientation MY
  }
}
