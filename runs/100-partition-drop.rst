.. ===========================================================================
.. 100-partition-drop.rst : partition grid for the static drop
.. ===========================================================================

==============================
100 Partition drop
==============================

1. Cause
========

Both partitions failed the static drop against their 0.3% share (2.1 mV at
0.7 V) in runs 053 and 055. The drop maps (ir/VDD.voltage.csv and
ir/VSS.voltage.csv of those runs) show two places where the drop builds up.

The first is the macros. The drop solver ties each macro's supply to the
middle of every M4 supply bar, so a macro's 7 to 7.5 mW flows along the bars
from the M5 straps to the middle. The core straps crossed a bar at a 2.7 um
pitch wherever their offset put them, each through two small V4 cuts of
5.9 ohm. On the uniform macro the nearest VDD strap sat 0.78 um from the
middle and the next one 1.92 um, which left about 6 ohm in series with each
of its 18 bars.

The second is the end of each row beside a macro. Rows stop 1.08 um short of
a macro, and the clock leaf of the macro (a BUFx12f, about 0.03 mW) is placed
at that end. Up to 1.9 um of rail lay between it and the last core strap,
and M1 and M2 rails of 0.018 um give about 28 ohm/um together. These leaves
gave 2.1 to 2.8 mV in both partitions once the macros were fixed.

2. Grid change
==============

Both changes are in flow/pdn.tcl. The outline, the pins and the core straps
of setup.tcl stay as they were.

Over every macro, the macro grid replaces the core straps with its own M5
pairs of 0.216 um at a 1.8 um pitch, offset 0.436 um from the macro's edge,
so that the middle pair straddles the centre line. At that width each M4
crossing takes two 0.216 um bar cuts, which the kit's cut classes count as
eight cuts each (about 0.74 ohm against 5.9 ohm), and the pairs join the M6
straps through four bar cuts.

Beside each macro, a pair of core-width straps (0.12 um) is added over the
row ends, 0.2 and 0.392 um in from the end. Each strap copies the vias and
M3 patches of the longest core strap of its net at every rail and M6 strap.
It stops 0.3 um short of an M3 or M5 edge pin, and a side whose row end
already has a core strap within reach gets none. The decoder gets a pair on
both sides of each of its three macros. The slice gets four pairs, beside the
macros of lanes 0 and 1 (x = 9.65 and 28.69 um), because on the other lane
channel the core straps already stand within 0.3 um of the row ends.

The patches matter. A first trial copied the vias alone, and the router's
checker then flagged every stack with Rect Only on M3, because pdngen covers
the M3 pads of its V2 and V3 vias with one rectangle. The same trial
also put a VDD stack on the north rail under the M3 pin warp_base[37],
which stopped extraction (RCX-0577).

3. Results
==========

The trial was built with make in build/irtrial from the floorplan onwards,
on the netlists of the main build's synthesis, and judged with sign-off checks on copies of the level files whose [files] point
at the trial. The drop before and after is given in the following table.

.. list-table:: Static drop at the workload
   :header-rows: 1

   * - level
     - rail
     - before (run)
     - after (run)
     - worst after at
   * - regbank_slice
     - VDD
     - 2.80 mV, 0.400% (053)
     - 1.55 mV, 0.222% (103)
     - _11791_, south band
   * - regbank_slice
     - VSS
     - 2.83 mV, 0.404% (053)
     - 1.59 mV, 0.227% (103)
     - clkbuf_leaf_65_core_clk
   * - regbank_decoder
     - VDD
     - 5.02 mV, 0.718% (055)
     - 1.51 mV, 0.215% (101)
     - clkbuf_leaf_9_core_clk
   * - regbank_decoder
     - VSS
     - 4.66 mV, 0.665% (055)
     - 1.61 mV, 0.230% (101)
     - uniform macro

The macros and their clock leaves, which held the worst drop before, are
given apart in the following table.

.. list-table:: Worst drop at the macros and their clock leaves (mV)
   :header-rows: 1

   * - level
     - macros before
     - macros after
     - leaves before
     - leaves after
   * - regbank_slice
     - 2.83
     - 0.86
     - 2.80
     - 1.30
   * - regbank_decoder
     - 5.02
     - 1.61
     - 2.35
     - 1.10

::

   PASS  ir           2 of 2 items passed, 248 s
           drop/VDD 0.22214 % (at most 0.3), 1.55 mV at _11791_ (61.668, 4.86)
           drop/VSS 0.22657 % (at most 0.3), 1.59 mV at clkbuf_leaf_65_core_clk (60.426, 5.13)
   PASS  ir           2 of 2 items passed, 114 s
           drop/VDD 0.21514 % (at most 0.3), 1.51 mV at clkbuf_leaf_9_core_clk (7.614, 50.22)
           drop/VSS 0.23029 % (at most 0.3), 1.61 mV at u_uniform.u_uniform.u_macro (15.908, 15.84)

Power is unchanged (70.4 and 26.7 mW, against 70.4 and 26.8). Routing closed in both partitions
with no router violation, and sign-off's routing check passed. The slice's
global route ended with an overflow of 9 tracks, against 126 before, and the
decoder's with 2, as before.

Timing still meets at sign-off, but with less slack than before, as the
following table shows. The flow's own report after the finish stage read
the slice 0.92 ps short in setup (feedthrough ret_in_data[223] to
ret_out_data[95]) and 0.58 ps short in hold (ret_in_data[41] to
u_write.return_data[41]), where sign-off reads both as met.

.. list-table:: Sign-off slack (ps)
   :header-rows: 1

   * - level
     - setup before
     - setup after
     - hold before
     - hold after
   * - regbank_slice
     - 8.0
     - 1.0
     - 8.2
     - 0.5
   * - regbank_decoder
     - 8.4
     - 1.6
     - 8.0
     - 1.5

4. Not checked
==============

Only power, ir, slack, routing and drc were run on the trial. The drc check
passed on the windows that it draws (36 of 40 in the decoder and 36 of 80 in
the slice), so the rest of each die was not checked by the deck. Every other
check of a whole sign-off (lvs, electrical, clocks, bench, gatesim and the
rest) was not run, and the main build and its views were not rebuilt. The
macro pairs of the upper slice macros and of the upper clause buffer macro
now reach the north edge of the partition (97.2 um), where the core straps
stopped at 96.95 um. The top was not built on these partitions. Every drop
figure rests on the macros' typical view and the 1.5 mW a macro that the
limits add, so it is an estimate.
