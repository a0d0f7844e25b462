.. ===========================================================================
.. 001-first-synthesis.rst : first synthesis of both partitions
.. ===========================================================================

==============================
001 First synthesis
==============================

Both partitions were synthesized at full size from the RTL as it landed, with
TEMPS_PER_LANE at 12, the top of the accepted range. The cell counts fall far
short of the plan, as the following table shows.

.. list-table:: Cell counts against the plan
   :header-rows: 1

   * - level
     - planned cells
     - cells
     - registers
     - area with macros (um2)
   * - regbank_slice
     - 20,000
     - 11,905
     - 2,931
     - 4,077.2
   * - regbank_decoder
     - 19,000
     - 7,508
     - 1,843
     - 1,851.7

The slice cannot reach its planned size through the sizing parameter, which
is already at its largest accepted value. The outlines were therefore sized
from these netlists and not from the plan (run 012 and 013).

The decoder's estimate missed the clock by 81 ps, from a broadcast launch
register to bcast_out. Synthesis took the port delays as counting from the
clock port and took the depth of a clock tree still to be built off every
output. The budgets count from the clock at the registers, so the synthesis
script now gives the clock a latency of 0. The decoder then met the clock with
4 ps to spare in the estimate, at 7,347 cells (run 003).

The slice's estimate missed by 19 ps on chain_in to chain_out, which its
bound covers. That path was taken up at placement (run 005).

Nothing was placed in this run.
