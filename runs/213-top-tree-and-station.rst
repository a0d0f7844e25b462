=========================================================
Run 213: the top's own clock trees and its return station
=========================================================

Run 213 is a set of trial builds of the top, from the placement or the tree
stage to the final database and flat timing, on copies of the main line's
build (commit 9952ec5, layouts of run 204). Each trial ran the top's stage
scripts with 8 threads and then flat timing and the flat clock check
(``scripts/flat_timing.tcl``, ``scripts/clock_flat.tcl``) at 833.3 ps, and
at 937.5 ps where noted. The kept changes were then built by ``make`` in the
working build (run 214), which gave a final DEF byte-identical to the
trial's.

1. Spread of the top's registers
================================

Flat timing of run 211 read the top's 2,357 register clock pins at 291.6 to
308.2 ps late arrival at SS, a spread of 16.7 ps against the top's 15 ps
share. The pins were timed again in a session of their own, once on the
tree stage's database with the placement estimate that the tree stage
uses, and once on the final database with extracted parasitics. Every
leaf came out earlier once routed, and the west tree's most of all. The
results are given in the following table (late arrival at SS).

.. table:: Tree stage estimate against the routed layout, by group of leaves

   =====================  ======  =================  =================  ==========
   leaves                 pins    tree stage, ps     routed, ps         mean shift
   =====================  ======  =================  =================  ==========
   run 204, west strip    150     304.8 to 307.0     291.6 to 294.3     -12.7 ps
   run 204, east strip    272     305.0 to 315.8     296.1 to 308.2     -7.9 ps
   run 204, east column   1,935   302.3 to 315.5     293.1 to 307.3     -7.4 ps
   main, west strip       150     306.0 to 307.5     294.6 to 298.0     -10.3 ps
   main, east strip       272     307.4 to 311.6     297.4 to 302.1     -9.0 ps
   main, east column      1,935   307.1 to 310.0     295.9 to 301.0     -10.3 ps
   =====================  ======  =================  =================  ==========

Two causes add up. The larger is the tree itself: the tree builder skews
sinks for timing up to its skew bound, which was 20 ps for the top's trees,
and the east tree already spread its leaves over 13.5 ps at the tree stage.
The smaller is the estimate, which missed by 3.2 ps. The east column's
leaves did not route late. The west tree's leaves routed about 5 ps earlier
than the east tree's against the estimate, since the west tree spans the
north strip with two long upper nets (129 um and 71 um, 92% of it on M6)
while the east tree's leaf nets are longer (mostly 15 to 35 um, on M2 and
M3).

This is not the slice's cause. The slice's tree missed because the tree
builder modelled its wire on M5 while the router put it on M2 and M3. At
the top the estimate of a built tree does not follow the clock wire
setting at all: with the clock wire set to M3, M5, M6 or M7, the tree
stage's arrivals were the same to 0.1 ps, because the layout tool prices
a built tree's nets by the layers that they will route on
(``tools/README.rst``). The estimate follows the clock layer range instead,
and no single range matched both trees.

2. Attempts
===========

Three changes were tried on the tree stage of run 204's placement. The
results are given in the following table.

.. table:: Attempts on the top's own trees at 833.3 ps

   ===================================  ==========  ==========  ============  =============
   attempt                              tree stage  routed      flat setup    result
   ===================================  ==========  ==========  ============  =============
   run 204 (skew bound 20 ps)           13.5 ps     16.7 ps     +22.0 ps      over share
   1. tree nets routed on M4 and M5     13.5 ps     24.0 ps     not run       worse
   2. skew bound 8 ps, nets on M4, M5   5.6 ps      9.7 ps      -60.5 ps      dropped
   3. skew bound 8 ps                   5.6 ps      8.2 ps      +22.7 ps      kept
   ===================================  ==========  ==========  ============  =============

Attempt 1 held the top's tree nets to the layers that the M5 estimate
assumes. The leaves came out faster still, and the west tree 16.3 ps ahead
of its estimate (read in the timing session of section 1, since flat
timing was not run on it). Attempt 2 missed flat setup on the chain end
``u_return.station[364]`` into ``scan_out[1]``, whose wire through the north
strip took 210 ps behind one buffer; it was not traced further. Attempt 3
bounds the skew alone (commit a7fd0b8), and with the port net rule of
section 4 the main line's top spreads 7.5 ps at SS and 6.6 ps at FF. The
other shares hold: slices 21.6 ps, decoder 15.3 ps, trunk 8.6 ps, flat
insertion 315.0 ps (595 ps allowed) and flat skew 66.2 ps at SS and 43.3 ps
at FF.

3. Flat hold
============

The worst flat hold path of run 211 was on fabric_clk at FF, from the input
``ahb_hready`` into ``u_ahb_slave.address[10]`` (+6.76 ps), whose capture
leaf is 7 ps later than the leaf of the register that sets the input's
delay. The fabric_clk tree is built in the same call as the top's core_clk
trees, so the skew bound reaches it too, and that path now has +9.8 ps. The
worst flat hold path of the new top is the scan path from
``u_return.launch_data[438]`` into ``u_return.staged[1][338]`` at FF,
+8.9 ps in func and shift (flat timing of the trial build that run 214
reproduced).

4. Return station
=================

The trial top of run 204 (the slice of its attempt 4, with the minimum
delays of release 3.0) placed ``u_return.station[537]`` at (345.8, 102.6) um,
in the north strip above slice 3. Its connections there were these:

- Fanin: an AO32 whose data input is the buffer of the port
  ``return_data[121]``. The port stands on the east edge at (391.3, 93.2) um,
  and its buffer was drawn with the register to (347.5, 101.8) um.
- Fanout: ``u_return.staged[0][537]`` and ``u_return.staged[1][537]`` at
  (346.8, 103.4) and (346.4, 103.1) um, and the head multiplexer into
  ``u_return.launch_data[505]`` at (335.9, 102.6) um, whose slice 3 pin is
  at (370.6, 7.6) um.
- Scan order: the chain enters from ``u_return.staged[1][432]`` at
  (341.8, 101.5) um and leaves into ``u_return.staged[1][537]``, so both
  neighbours stand in the same group.

The bit stood as a group of station, staging and launch registers 25 to
35 um west of the east column. The column holds the 544 station registers,
the 1,088 staging registers, the 560 launch registers and their
multiplexers, and was 61% full after placement and 70% in the final
layout, so the placer spills about 50 station registers with their
partners into the north strip on every build (53 on the main line of
run 204, 49 on release 3.0). The flat miss of 93 ps was the port net: the
buffer's 44 um of wire at the port gave 49 fF and a 140 ps edge, and the
route stage holds every port net, which left it unrepaired.

Six placement constraints were tried to keep the station's registers in
the column. The results are given in the following table.

.. table:: Attempts to hold the station in the east column

   =====================================================  ============  ===============================================
   attempt                                                in the strip  result
   =====================================================  ============  ===============================================
   region over the column for the station's registers     0             placer kept every other cell out of it, as a
                                                                        fence; 3,806 nets across slices 1 to 3,
                                                                        global route overflowed
   station registers back at their port's height, with    0             475 nets across the column's west edge (299
   their input cones                                                    before); global route overflowed
   station registers alone                                0             routed clean; flat setup -15.0 ps at 833.3
                                                                        (``return_ready``), +31.9 ps at 937.5
   station registers alone, with the port net rule        0             -106.2 ps at 833.3 (``return_warp[2]`` into
                                                                        ``u_return.station[8]``); -63.4 ps on the
                                                                        trial's placement input (``return_valid``
                                                                        into ``station_valid``)
   with ``return_ready`` and ``station_valid``            0             -87.3 ps at 833.3, -40.4 ps at 937.5 on
                                                                        ``return_warp[0]`` into a row bit
   with ``return_ready``, ``station_valid`` and           0             30 shorts left by the router where the
   ``station_open``                                                     column meets the strip
   east port buffers back beside their pins (trial        51            -52.0 ps at 833.3 (broadcast to the east
   placement)                                                           column), -5.0 ps at 937.5
   =====================================================  ============  ===============================================

The third constraint was tried again with the port net rule below, from
the placement of run 204's inputs and of its trial's, and missed on both.
Each constraint moved the crossing from the column to the strip elsewhere,
and the top's margin of about 22 ps at 833.3 ps did not absorb it. None is
taken, and the sensitivity stays listed in the release notes. What is
taken is a rule against the failure itself (commit 48d0c01): the route
stage holds a port net only where its cells stand within 10 um of the pin,
and leaves the others to the repairs. On the trial placement of run 204,
rebuilt from the tree stage with both kept changes, the table below shows
the result.

.. table:: Trial placement of run 204 with the kept changes

   ===================================  ============  ============  ==========  ==============
   build                                flat, 833.3   flat, 937.5   flat hold   top spread
   ===================================  ============  ============  ==========  ==============
   trial, skew bound alone              -20.4 ps      +26.5 ps      +9.7 ps     7.5 ps
   trial, skew bound and port net rule  +2.1 ps       +79.4 ps      +9.8 ps     7.3 ps
   main line (run 214)                  +22.5 ps      +79.8 ps      +8.9 ps     7.5 ps
   ===================================  ============  ============  ==========  ==============

With the skew bound alone the trial missed on ``return_data[130]`` into
``u_return.station[290]`` (a 40.9 fF port net), the same failure as before.
With the rule, 86 port nets of the trial and 78 of the main line reach over
10 um and were left to the repairs, and the trial meets flat timing with 51
station registers in the strip; its worst path is ``u_core_registers.base[5][3]``
into the row bit ``u_return.station[12]``, +2.1 ps. The 2.1 ps is thin, so
the top stays sensitive to where the station lands at 833.3 ps.

5. Not run or unchecked
=======================

- The timing sessions of sections 1 and 4 were one-off scripts on copies of
  the build and are not kept in the project.
- Attempts 1 and 2 of section 2 and the station attempts were not taken to
  sign-off. Attempt 2's miss on ``scan_out[1]`` was not traced.
- No placement of the station was found that keeps it out of the north
  strip and meets flat timing.
