# ============================================================================
# scan_shift_dropped_flop.awk : chain order with one flop missing
# ============================================================================

# The 100th flop of chain 2 is left out of a partition's chain order, so
# the order is one flop shorter than the stitched chain.
$1 == 2 && ++position == 100 {
  next
}

{
  print
}
