# ============================================================================
# outline.tcl : partition outlines and channel width
# ============================================================================

# ---------------------------------------------------------------- outlines
# Width and height in um, die equal to core. The height leaves the block's
# 8 um north strip above the partitions. Widths are multiples of 0.432 um
# (site 0.054 and M5 pitch 0.048). The slice holds four 8.36 um macro
# columns, a 1.08 um gap and two lane channels of 21.62 um, at 56% of its
# core after synthesis. The decoder holds a 14.04 um fill channel, the
# 8.36 um clause buffer column and 11.73 um beside it, at 56%.
set partition_outline(regbank_slice)   {77.760 97.200}
set partition_outline(regbank_decoder) {34.128 97.200}

# ---------------------------------------------------------------- channels
set partition_channel 5.000
