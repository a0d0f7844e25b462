# ============================================================================
# check_place_macros.tcl : placed slice with misplaced bank macros
# ============================================================================

read_db $::env(PLACED_DB)

set block  [ord::get_db_block]
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
lassign $macros first second third fourth

# ---------------------------------------------------------------- faults
# The second macro is moved 2 um onto the first, the third 10 nm down and off
# its pin tracks, and the fourth is freed.
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation [expr {$x + 2000}] $y
$second setPlacementStatus LOCKED

lassign [$third getLocation] x y
$third setPlacementStatus PLACED
$third setLocation $x [expr {$y - 10}]
$third setPlacementStatus LOCKED

$fourth setPlacementStatus PLACED

write_db $::env(BUILD_DIR)/5_place.odb
