# ============================================================================
# floorplan.tcl : bank macros of the lane slice
# ============================================================================

# Two rows of four macros under the north edge. Each row holds two facing
# pairs (MY, then R0) around the lane channels: macro 0 of every bank (lanes
# 0 and 1) faces the west channel, macro 1 (lanes 2 and 3) the east one. The
# outer macros are flush with the die edges and the middle two stand back to
# back, so no row beside a macro is narrower than a channel. Macros keep a
# small gap between them, which takes no row, so that no two abut.
set macro_width  8.36
set macro_height 33.6
set middle_gap   1.08
set row_gap      0.96
set channel [expr {($width - 4 * $macro_width - $middle_gap) / 2}]

# ---------------------------------------------------------------- columns
# Left edge and orientation of each column, by lane pair and side.
set column(0,west) [list 0.0 MY]
set column(0,east) [list [expr {$macro_width + $channel}] R0]
set column(1,west) [list [expr {2 * $macro_width + $channel + $middle_gap}] MY]
set column(1,east) [list [expr {$width - $macro_width}] R0]

# ---------------------------------------------------------------- rows
# Banks 0 and 1 in the upper row, banks 2 and 3 in the lower one. Both rows
# start on a multiple of the M4 pitch, which puts the macro pins on tracks.
set upper_row [expr {$height - $macro_height}]
set lower_row [expr {$upper_row - $macro_height - $row_gap}]

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  # Names keep the escapes of the netlist, as in g_bank\[2\].
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.g_macro\\?\[(\d)\\?\]} [$inst getName] -> bank pair]} {
    error "bank macro [$inst getName] has no bank and lane pair in its name"
  }
  set row  [expr {$bank < 2 ? $upper_row : $lower_row}]
  set side [expr {$bank % 2 ? "east" : "west"}]
  lassign $column($pair,$side) x orientation
  place_macro -macro_name [$inst getName] -location [list $x $row] -orientation $orientation
}
