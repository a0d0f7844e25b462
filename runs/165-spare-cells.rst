.. ===========================================================================
.. 165-spare-cells.rst : release 2.0 base with spares, runs 165 to 173
.. ===========================================================================

===========================================
165 New base with spare cells
===========================================

1. Change
=========

Release 2.0 rebuilds every level from the RTL of release 1.3, into which the
conflict count's patch was merged unchanged (commit 22c594d). Each level's
placement stage now places groups of 16 spare cells after global placement
(``flow/spares.tcl``, specification section 7), and the decoder's east pins
take the heights and layers of slice 0's west pins from the pin abstract of
the slice's floorplan. Every layout was built by make from commit 9bccb3e's
flow. A fresh clone of that commit, built at 8 threads in an empty folder,
gave the three final DEFs byte for byte.

2. Spare stage
==============

The stage prints every group and a summary. The summaries of the three
levels, with the last groups of the slice, were:

.. code-block:: text

   spares: group 12 at 11.016 12.960 um
   spares: group 13 at 73.170 12.960 um
   spares: group 14 at 1.782 24.030 um
   spares: 15 groups (12 on the grid, 0 dense, 3 to cover), 240 cells, 26.90 um2, row sites within 22.0 um
   spares: 10 groups (10 on the grid, 0 dense, 0 to cover), 160 cells, 17.93 um2, row sites within 16.9 um
   spares: dense region 23.5 99.7 192.6 105.0 um
   spares: 59 groups (48 on the grid, 8 dense, 3 to cover), 944 cells, 105.81 um2, row sites within 22.0 um

The later stages left the spares out and said so:

.. code-block:: text

   stitch: 2931 scan flops in 4 chains, 30 spare flops left out
   cts: 30 spare flops left out of the leaves, 30 spare clock pins out of the arrivals
   eco: 30 spare clock pins left out
   stitch: 1734 scan flops in 4 chains, 20 spare flops left out

The slice's ECO stage first stopped on a dead instance (``dbInst_getMaster:
the object was destroyed``). It walked the list of every instance and, at a
macro, removed that macro's clock delay buffer, which stood later in the
same list. The stage now lists the macros first.
The resizer warns at every stage that the groups' tie outputs hold many pins
(RSZ-9918, 36 pins on each) and leaves them, since ties and gates are held;
sign-off's electrical check passes on every level.

``make spares`` on the final DEFs, with the top's strip windows:

.. code-block:: text

   regbank_slice    groups 15   spare cells 240   farthest cell 21.90 um  PHY_EDGE_ROW_0_Left_510 to group 12
   regbank_decoder  groups 10   spare cells 160   farthest cell 16.93 um  PHY_EDGE_ROW_215_2_Right_1023 to group 7
   regbank          groups 59   spare cells 944   farthest cell 21.90 um  PHY_EDGE_ROW_266_6_Left_1042 to group 58
                    strip groups 18  under y 1.620 um, logic from x 50.6 to 370.5 um, 0 of 20 um windows empty
   spares: 3 levels, 0 failed

Its bad cases fail as they must: the slice without spares (``the level has
no spare group``), with ``spare_0_flop0`` stitched into a chain (``stands on
a scan chain``), with one group left (68,282 cells beyond 25 um), and the top
without the strip group at 146.7 um (``strip window 130.6 to 150.6 um under
the blocks holds no group``).

3. Decoder to slice 0
=====================

In release 1.3 the decoder spread its east pins over its own list of slots,
which held 528 empty places for return bits that the decoder does not have,
so its pins stood at other heights than slice 0's west pins. Of the 259 nets
across the 3.024 um channel, 243 had a second height and a via there (199
broadcast, 25 scan chain and 19 return control nets); the count of 259 given
for release 1.3 was that of all channel nets. With the pins read from the
slice's abstract:

.. code-block:: text

   channel_jogs: u_decoder east edge at 47.520 um, u_slice0 west edge at 50.544 um, channel 3.024 um
   channel_jogs: 259 channel nets, 259 straight, 0 jogging
   channel_jogs: pass, every channel net runs straight

The release 1.3 top gives 16 straight and 243 jogging nets in the same check.
The channel's upper 12 um before and after are in runs/regbank_channel_1.3.png
and runs/regbank_channel.png.

4. Sign-off
===========

The slice's first whole sign-off (run 165) failed on its record alone, since
its cell area had moved beyond 2% of release 1.3's. The decoder (run 166) and
the slice (run 167) were then signed off with ``--record``, and the top after
them (run 168):

.. code-block:: text

   SIGNOFF PASS regbank_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS regbank_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   OPEN  drc          3 of 4 items passed, 688 s
           fail rule/M4.W.3: 3664 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
           note: the deck ran on 88 of the die's 440 windows; --seed draws others
   SIGNOFF OPEN regbank (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, record

``make check-macro-pads`` places every one of the 3,664 markers on a register
file's M4 pin. The drc tool row was tried again with the current sign-off
command (1.6d) and stands as before. The least setup of the block is the
slice's return pass, +6.2 ps (ret_in_data[141] to ret_out_data[13]); the
top's least hold is +8.5 ps at FF (fill_data[62] into the decoder).

5. Before and after
===================

The figures of release 1.3 come from runs 157, 158, 160 and 161, those of
release 2.0 from runs 166 to 169. Cells exclude fill and taps and include the
spares, which are also given alone.

.. table:: Release 1.3 and 2.0

   ======================================  ======================  ======================
   figure                                  1.3                     2.0
   ======================================  ======================  ======================
   slice cells / spares                    18,005 / 0              18,333 / 240
   decoder cells / spares                  8,775 / 0               8,874 / 160
   top cells / spares                      16,417 / 0              17,453 / 944
   block cells / spares                    97,212 / 0              99,659 / 2,064
   slice setup SS / hold FF                +7.7 / +10.9 ps         +6.2 / +10.3 ps
   decoder setup SS / hold FF              +9.3 / +10.1 ps         +11.8 / +10.4 ps
   top setup SS, func / shift              +36.1 / +371.4 ps       +51.0 / +351.4 ps
   top hold FF, func / shift               +7.5 / +7.5 ps          +8.5 / +8.5 ps
   flat setup SS / hold FF                 +35.7 / +9.2 ps         +53.0 / +9.1 ps
   spread slices / decoder                 19.9 / 20.5 ps          15.1 / 15.5 ps
   spread top's registers / trunk          11.9 / 14.2 ps          9.6 / 8.6 ps
   flat skew SS / FF                       70.5 / 43.1 ps          63.4 / 40.2 ps
   flat insertion SS                       325.9 ps                336.4 ps
   power slice / decoder / block           32.46 / 17.43 / 156.30  32.71 / 17.38 / 157.24
                                           mW                      mW
   drop slice, VDD / VSS                   0.224 / 0.225%          0.235 / 0.225%
   drop decoder, VDD / VSS                 0.148 / 0.136%          0.151 / 0.160%
   drop top, VDD / VSS                     0.651 / 1.044%          0.656 / 1.038%
   utilization of the block, final         59.6%                   60.5%
   top chains 0 / 1 / 2 / 3                796 / 780 / 780 / 85    786 / 786 / 784 / 85
   SLVT share                              4.9%                    5.5%
   decoder channel nets jogging            243 of 259              0 of 259
   top DRC markers, M4.W.3                 4,165                   3,664 in 88 windows
   ======================================  ======================  ======================

The spares take 231.3 um2, 0.56% of the outline. The clock spreads fell,
though the tree scripts are those of release 1.3: the spare flops were never
sinks, and the new placements gave the tree builder other clusters. The flat
insertion rose by 10.5 ps with them and stays far inside 595 ps.

6. Clean checkout
=================

``make signoff`` in a fresh clone of commit dd5b8fd with an empty build
folder took 2,266 s (run 170). Its final DEFs equal those of runs 166 to 168
byte for byte, and the record item passes at all three levels:

.. code-block:: text

   signoff-regbank_slice    pass   828 s
   signoff-regbank_decoder  pass   324 s
   signoff-regbank          open   726 s
   check-macro-pads         pass    26 s
   spares                   pass     6 s
   spares-cases             pass    12 s
   channel-jogs             pass     2 s
   channel-jogs-cases       pass     3 s
   scan-shift               pass    11 s
   slvt-share               pass     3 s
   sim                      pass     8 s
   sim-gate-cases           pass     9 s
   count-mutants            pass   209 s
   count-mutants-cases      pass    14 s
   xcheck                   pass     2 s
   flat-timing              pass    22 s
   clock-flat               pass    16 s
   check-floorplan          pass    33 s
   utilization              pass    11 s

The slice and the decoder then passed with the release bars (runs 171 and
172), and ``make handoff`` built every view in the same checkout (run 173).
Its stand-alone SDC check left out 30, 20 and 118 spare cells and gave the
unconstrained counts of release 1.3 (0 at the partitions, 2 in func and 9 in
shift at the top).

7. Failed or unchecked
======================

- Run 165 failed on its record, as described in section 4, and the slice's
  ECO stage stopped once on a dead instance (section 2).
- The slice's least setup slack fell from +7.7 to +6.2 ps on its return
  pass. A metal fix on a path of that slack cannot take a spare 25 um away
  (specification, section 7.3).
- The top has 59 groups against the plan's 50, and the slice 15 against 18
  (specification, section 7.4).
- The drc tool row stands, so the top is not signed off.
- No spare was wired up: whether a metal-only fix can use them is for
  release 2.1 to show.
- The top's drc run draws 88 of 440 windows, so its marker count is not
  comparable with release 1.3's one for one.
- Power, drop and every path through the register files rest on the macros'
  typical-only view and are estimates.
