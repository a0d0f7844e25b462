# ============================================================================
# clock_flat_slow_tree.sdc : a clock tree over every clock limit
# ============================================================================

# A late derate of 2.0 on the clock network puts the flat insertion near
# 650 ps and the skew far over 100 ps, and a 10 ps clock-path slew limit is
# beyond every cell of the tree, so the clock script must fail on all three.
set_timing_derate -clock -late 2.0
set_max_transition 10 -clock_path [all_clocks]
