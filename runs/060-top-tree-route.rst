.. ===========================================================================
.. 060-top-tree-route.rst : top clock tree, routing, GDS and flat checks
.. ===========================================================================

=========================================
Runs 060 to 066: top clock tree and route
=========================================

1. Setup
========

The top was built through make from its synthesis to GDS and views
(floorplan, pdn, scan, place with the chains, cts, route, final, gds and the
hand-off views), on the routed views of both partitions as their flow wrote
them at 00:43. The top's scan chains are stitched by location after the
first placement. The three core_clk chains hold 780 flops each and the
fabric_clk chain 85, and none ends on a synchronizer's first stage. The
orders are in ``build/regbank/scan_chains.txt``. The partitions' chains 4 to
23 run to their own ports as the RTL joins them.

The core_clk trunk is built by hand. A root buffer stands under the core_clk
pin at the middle of the north edge, a branch buffer in the middle of each
half of the north strip, and a tap above each partition's clock pin. The
top's own registers of each half hang on a tap of their own, under a tree
that the tree builder grows. fabric_clk has a tree of its own. Each group of
sinks is then padded to the latest group's flat latency at the slow corner,
which counts the partition's own tree from the min and max clock tree paths
of its view. The partitions' views give 72 to 127 ps for the decoder's tree
and 157 to 191 ps for the slice's at the slow corner, against the 290 ps
that the plan allowed.

2. Causes and fixes
===================

The first route stopped with no access to 176 north pins of the partitions
(DRT-0073). The partitions' M5 straps, their via stacks and some M3 fill
reach 23 nm past the north edge, and each abstract blocks every used layer
up to 97.223 um, over the 38 nm M3 pins. The top now places and routes with
its own copy of each abstract (``flow/top/abstract.py``), whose M3 to M6
obstructions end at the outline and keep, past it, only the strap ends and
fill that the partition's DEF shows there. Sign-off holds the layout to the
same copy. The route then closed with no violation.

Sign-off's timer dropped the parasitics of the ten trunk nets, because each
net had the name of its driving instance. It timed the trunk with no wire,
about 40 ps earlier than the router's timer at the fast corner, and missed
hold by 2 ps at ``u_slice0/result0``. The nets now carry the suffix
``_net``, and sign-off's slack agrees with the hand-off SPEF.

The ports on the west and south edges are promoted onto the partitions'
pins, so those nets have no wire and no cell of the top. Hold on them rests
on the partitions' own margin, about 8 ps, and the derate on the separate
branches of the trunk takes 15 ps or more of it at the fast corner. The tree
stage therefore moves each partition's clock, by pads and by the sizes of
its tap and pads, to where the smaller of its input and output hold on these
ports is largest, and makes the top's own registers one BUFx2 later. The
moves are bounded by the flat skew, since the decoder's own tree spreads
over 54 ps. The worst case is the decoder's fill inputs.

.. code-block:: text

   u_decoder/fill_data   fast   hold   -1.9 ps   (build with ties in fours)
   u_decoder/fill_data   fast   hold   +0.4 ps   (run 064)

Sign-off also found the tied upper return inputs of slices 0 to 2 slow. Each
loads 13 to 19 fF at the foot of a channel, up to 97 um below the north
strip, and the repair placed some ties at the foot of the east column with
their wires round slice 3 (2.1 ns). Each pair of such pins now has a tie and
a BUFx6f in the north strip above its channel, and their nets run on M5 to
M7. The worst slew there is 184 ps against the slices' limit of 275 ps. The
top's own ports got buffers (606 cells).

The table below gives sign-off's timing, layout and parasitics groups on the
successive databases.

.. table:: Sign-off subsets of the top

   ===  ==============================  =====================================
   run  database                        failed
   ===  ==============================  =====================================
   1    placed views of the partitions  slack, electrical (982 fF clock pins)
   3    routed views, trunk renamed     parasitics, electrical
   4    ties in groups of 16            parasitics, slack (-4.0 ps), electrical
   5    ties in groups of 4             parasitics, slack (-0.7 ps), electrical
   066  ties in pairs on M5 to M7       parasitics, electrical port buffers
   ===  ==============================  =====================================

3. Results
==========

The stage figures of the last build are given below. Setup and hold up to
the route are the router's estimates with the partitions' views.

.. table:: Stages of the top

   =====  ============  ========  ========  ========  ========  =========
   run    stage         WNS (ps)  TNS (ps)  hold      overflow  violations
   =====  ============  ========  ========  ========  ========  =========
   060    place         -20.3     -113.4    +8.0
   061    cts           +8.9      0         +3.3
   062    global route  +31.9     0         +4.6      0
   063    final                                                 0
   =====  ============  ========  ========  ========  ========  =========

The final top holds 15,032 cells of its own (1,005 of them taps) over
1,937 um2, and 147,800 um of global route.

Flat timing reads each level's final netlist and SPEF in the router's timer
(``make flat-timing``). The long trips are given below, setup at the slow
corner and hold at the fast one, in the functional mode.

.. table:: Flat timing of the trips, ps

   ============================  =====  =====
   trip                          setup  hold
   ============================  =====  =====
   broadcast to slice 0          530.2  55.7
   broadcast to slice 3          365.6  137.0
   broadcast to the east column  408.4  135.1
   return to slice 3             498.4  80.2
   return to slice 0             291.0  165.8
   return to the decoder         341.3  185.7
   first-lane chain              126.2  206.6
   ============================  =====  =====

The worst path overall has 62.8 ps of setup at the slow corner and 0.4 ps of
hold at the fast one (``u_decoder/fill_data``), in both modes. The flat clock
figures (``make clock-flat``) are 335.0 ps of insertion and 86.4 ps of skew
at the slow corner with its 5% late derate, and 206.3 ps and 59.3 ps at the
fast one. fabric_clk has 95.5 ps and 11.0 ps.

4. Not checked
==============

drc, lvs, power, ir and levels were not run on the top, and neither were the
function and logic groups. The partitions have not yet passed a whole run,
so levels would fail. No constraint file limits the clock-path slew, so
``clock_flat`` judges none. The abutting ports stay on the pending list, and
the decoder's fill inputs meet hold flat by 0.4 ps only. The bad-input cases of both scripts
(``make flat-cases``) failed as they must on an earlier build of the same
flow.
