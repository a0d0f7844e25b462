.. ===========================================================================
.. budgets.rst : port budgets of the partitions
.. ===========================================================================

=========================================
Partition port budgets
=========================================

1. Basis
========

Each partition is timed alone against port delays that stand for the rest of
the block. Every delay counts from the mean clock arrival at the registers, so
it holds before and after the clock tree. All four slices share one netlist
and one abstract, so a slice port carries the budget of the copy that has the
least time at that port. The delays below are in ps of the 937.5 ps core_clk
cycle and are used in the functional and the shift mode alike. Sections 8
and 9 give them again for the 833.3 ps cycle of the 1.2 GHz grade, at which
every layout is built.

Each one-cycle trip has 907.5 ps, which is the cycle less the 30 ps setup
uncertainty. A slice passes the broadcast and the return from one edge to the
other in at most 125 ps (its 77.76 um, the 3.024 um channel beyond it, an input
and an output buffer), and the first-lane chain in at most 110 ps. The pass
budget was 110 ps for every bus at first. Some return passes whose pins stand
in the logic band under the macros took 90 to 100 ps of buffer and wire there,
because the router runs them round the band's crowded M6 tracks, and one
missed its bound by 0.2 ps (slice run 114). The registers behind the broadcast
and return inputs had 190 ps or more of slack, and the decoder's return
control 164 ps, so those trips give 15 ps a pass to the passes (run 117).

2. Broadcast, E3 to E4
======================

The decoder launches the broadcast from registers at its east edge. Slice 3
registers it last, after three passes, about 255 um from the decoder. The top's
east column registers it behind slice 3. The parts of the trip are given in the
following table.

.. list-table:: Broadcast trip
   :header-rows: 1

   * - part
     - time (ps)
     - arrival (ps)
   * - decoder: launch register to bcast_out
     - 130
     - 130
   * - slices 0 to 2: bcast_in to bcast_out
     - 3 x 125
     - 505
   * - slice 3: bcast_in to its tap register
     - 402.5
     - 907.5
   * - top: slice 3 bcast_out to the east column register
     - 125 + 277.5
     - 907.5

The decoder's part was 120 ps at first. Its launch registers are scan flops
with only an inverted output, so the path is a flop, an inverter and the port
buffer, and it met its budget by -1.5 to +1.7 ps from one build to the next
(decoder runs 111 and 117). Slice 3's tap register had 167 ps of slack, so
10 ps of it go to the decoder.

3. Return, R1 to R2
===================

The top's east column launches the return beat. Slice 0 registers its lanes
after three passes, and the decoder registers the control behind slice 0,
about 340 um from the launch registers. The parts are given in the following
table.

.. list-table:: Return trip
   :header-rows: 1

   * - part
     - time (ps)
     - arrival (ps)
   * - top: launch register to slice 3 ret_in
     - 120
     - 120
   * - slices 3 to 1: ret_in to ret_out
     - 3 x 125
     - 495
   * - slice 0: ret_in to its tap register
     - 412.5
     - 907.5
   * - slice 0 pass and decoder: ret_in to the scoreboard register
     - 125 + 287.5
     - 907.5

4. First-lane chain, E6+K to E6+K+1
===================================

Slice 3 starts the chain from its result registers, each slice offers its
lowest writing lane or passes the chain on, and the decoder registers it. The
parts are given in the following table.

.. list-table:: First-lane chain trip
   :header-rows: 1

   * - part
     - time (ps)
     - arrival (ps)
   * - slice 3: result register to chain_out
     - 418.75
     - 418.75
   * - slices 2 to 0: chain_in to chain_out
     - 3 x 110
     - 748.75
   * - decoder: chain_in to its register
     - 158.75
     - 907.5

The decoder's part was 138.75 ps at first. Its chain registers need about
100 ps of hold cells at the slow corner behind an input with no minimum delay,
and with 138.75 ps they met setup and hold by 1 to 3 ps, or missed hold by
3 ps after the ECO (decoder run 117). Slice 3's own part had 30 ps of slack,
so 20 ps of it go to the decoder.

5. Port delays
==============

The port delays of the slice are given in the following table. Every minimum
delay is 0.

.. list-table:: Slice port delays
   :header-rows: 1

   * - ports
     - direction
     - max delay (ps)
     - reason
   * - bcast_in
     - in
     - 505
     - arrival at slice 3
   * - ret_in_*
     - in
     - 495
     - arrival at slice 0
   * - chain_out
     - out
     - 488.75
     - three passes and the decoder's 158.75 after slice 3
   * - bcast_out, ret_out_*, chain_in
     - out, out, in
     - none
     - bounded by the pass alone (section 6)
   * - operand*, result*
     - out, in
     - 375
     - the top's 35% and 46.9 ps for its port buffer
   * - core_rst_n, scan_en, scan_in, slice_index, scan_out, debug_*
     - in, out
     - 468.75
     - half the cycle to the top's north strip

The port delays of the decoder are given in the following table.

.. list-table:: Decoder port delays
   :header-rows: 1

   * - ports
     - direction
     - max delay (ps)
     - reason
   * - bcast_out
     - out
     - 777.5
     - 130 ps for the decoder (section 2)
   * - ret_ctrl
     - in
     - 620
     - arrival after four passes
   * - chain_in
     - in
     - 748.75
     - arrival after slice 0 (section 4)
   * - issue_*, fill_*
     - in, out
     - 468.75
     - the top's 45% and 5% for its port buffer
   * - core_rst_n, scan_*, warp_base, issue_hold, debug_*, conflict_*
     - in, out
     - 468.75
     - half the cycle to the top's north strip

6. Pass bounds
==============

A pass cannot be timed through the port delays, because the arrival of the
last copy and the need of the first one add up to more than a cycle. Each pass
is bounded by a maximum delay instead. The timer starts such a path at the
input delay, adds the clock arrival at the reference register where the input
has one, and takes the output delay and the setup uncertainty off the bound
where the output has a delay. At the launch that arrival is the late one, so
the bound adds the mean clock arrival L with the 5% late derate on it. With L
alone the pass lost about 10 ps of its budget. The bounds are given in the
following table.

.. list-table:: Pass bounds of the slice
   :header-rows: 1

   * - from
     - to
     - bound (ps)
   * - bcast_in
     - bcast_out
     - 505 + 125 + 1.05 L
   * - ret_in_*
     - ret_out_*
     - 495 + 125 + 1.05 L
   * - chain_in
     - chain_out
     - 110 + 488.75 + 30

Each bound stays under the one-cycle limit of the specification on a maximum
delay while L is under 292 ps.

6.1 Pins of the passes
----------------------

The return data and mask shift down by one lane quad in every slice. Their
pins on both edges are interleaved by quad, so that bit k of quad q stands in
slot 4k + q. Bit i + 128 of ret_in_data then enters one slot above the slot
where it leaves as bit i of ret_out_data, and every pass runs straight across
the slice. With the bits in plain order each pass jogged 128 slots (about
22 um) across the macro rows, and the worst pass took 83 ps from its input
buffer to its output pin (slice run 113), against 62 ps with the interleaved
pins (slice run 114).

7. Margins measured flat
========================

The budgets above were checked on the assembled block. The top and both
partitions were timed flat in the functional mode, each level with its
extracted parasitics and the clock trees as built (run 119). The margin of a
group is the slack of the worst path through any of its pins in any slice, at
SS for setup and at FF for hold. A pass group takes the whole trip through it,
so the broadcast and return passes show the slack of their longest trips. The
margins are given in the following table.

.. list-table:: Flat margins of the port groups (run 119)
   :header-rows: 1

   * - level
     - group
     - budget (ps)
     - setup at SS (ps)
     - hold at FF (ps)
   * - slice
     - operand0 to operand2, out
     - 375
     - +365.8
     - +25.6
   * - slice
     - operand_valid, out
     - 375
     - +291.5
     - +75.8
   * - slice
     - result0 and result1, in
     - 375
     - +334.5
     - +13.2
   * - slice
     - result0_mask and result1_mask, in
     - 375
     - +334.9
     - +14.8
   * - slice
     - bcast_in
     - 505
     - +278.7
     - +63.1
   * - slice
     - bcast_out, pass
     - 505 + 125 + 1.05 L
     - +278.7
     - +88.2
   * - slice
     - ret_in_*
     - 495
     - +271.6
     - +60.2
   * - slice
     - ret_out_*, pass
     - 495 + 125 + 1.05 L
     - +271.6
     - +93.4
   * - slice
     - chain_in, pass
     - 110 + 488.75 + 30
     - +102.7
     - +137.6
   * - slice
     - chain_out
     - 488.75
     - +102.7
     - +88.6
   * - slice
     - core_rst_n, scan_*, debug_*
     - 468.75
     - +155.4
     - +21.6
   * - decoder
     - issue_valid, issue_warp, issue_index, issue_active_mask, in
     - 468.75
     - +50.2
     - +17.0
   * - decoder
     - issue_ready, issue_blocked, issue_replay_*, out
     - 468.75
     - +134.3
     - +33.6
   * - decoder
     - fill_valid, fill_index, fill_data, in
     - 468.75
     - +113.7
     - +15.9
   * - decoder
     - fill_ready, out
     - 468.75
     - +295.6
     - +29.9
   * - decoder
     - bcast_out
     - 777.5
     - +278.7
     - +63.1
   * - decoder
     - ret_ctrl
     - 620
     - +277.0
     - +209.9
   * - decoder
     - chain_in
     - 748.75
     - +102.7
     - +88.6
   * - decoder
     - core_rst_n, scan_*, warp_base, issue_hold, debug_*, conflict_*
     - 468.75
     - +213.2
     - +19.5
   * - top
     - ahb_* inputs, north
     - 1250
     - +811.7
     - +10.2
   * - top
     - return_* inputs, east
     - 515.6
     - +47.7
     - not reported

All groups meet setup and hold. The thinnest setup margins are at the
block's east return inputs and the decoder's issue_index, and the thinnest
hold margins at the AHB inputs and the slice's result inputs. The decoder's
fill inputs, which met hold by +0.4 ps when they lay on the block's pins (run
064), now have a port buffer and a wire of the top in front of them. For the
top's groups the budget column gives the input delay left to the outside, and
the margins are read from the worst path of each clock, since the report has
no class for them. The worst hold path of ``core_clk`` at FF lies
inside the east column, so the hold margin of the return inputs is not reported.
In the shift mode no group has less hold margin than in the table, and each
group has at least 4.6 ns of setup. The partitions' core_rst_n pins have no
group in that mode's report. On the current layouts the shift mode is timed
with every register and register file clock pin clocked, 16,005 pins, and a
pin without an edge fails the check (runs 226 and 233). Every group meets.
The worst shift setup is +219.9 ps at 833.3 ps and +324.1 ps at 937.5 ps,
on ``core_rst_n`` into the decoder, whose bound is one ``core_clk`` cycle
of the grade in both modes, and the worst hold is +8.9 ps at FF in the top's
return unit, as in the functional mode.

8. Budgets at 833.3 ps
======================

The layout is built against the 833.3 ps cycle of the 1.2 GHz grade and
signed off at both grades. Each constraints file computes its budgets from
the period. Each one-cycle trip has 803.3 ps. The passes keep their 125 ps
(110 ps on the chain), so the broadcast still reaches slice 3 at 505 ps and
the return reaches slice 0 at 495 ps, and the registers at the ends of the
trips take the loss of 104.2 ps. The decoder's share of the first-lane chain
falls from 158.75 to 100 ps, since the minimum delay at ``chain_in``
removes its hold cells there. The parts of the trips are given in the
following table.

.. list-table:: Trips at 833.3 ps
   :header-rows: 1

   * - trip
     - launch part (ps)
     - passes (ps)
     - capture part (ps)
   * - broadcast to slice 3
     - 130 (decoder)
     - 3 x 125
     - 298.3 (slice 3)
   * - broadcast to the east column
     - 130 (decoder)
     - 4 x 125
     - 173.3 (top)
   * - return to slice 0
     - 120 (top)
     - 3 x 125
     - 308.3 (slice 0)
   * - return to the decoder
     - 120 (top)
     - 4 x 125
     - 183.3 (decoder)
   * - first-lane chain
     - 373.3 (slice 3)
     - 3 x 110
     - 100 (decoder)

The port delays of both partitions follow from the trips and the period.
They are given in the following table at both grades.

.. list-table:: Port delays at both grades (ps)
   :header-rows: 1

   * - level
     - ports
     - max at 937.5
     - max at 833.3
     - min
   * - slice
     - bcast_in
     - 505
     - 505
     - 24
   * - slice
     - ret_in_*
     - 495
     - 495
     - 28
   * - slice
     - chain_out
     - 430
     - 430
     - 0
   * - slice
     - operand*, result*
     - 375.0
     - 338.6
     - 0
   * - slice
     - north ports
     - 468.75
     - 416.65
     - 0
   * - decoder
     - bcast_out
     - 777.5
     - 673.3
     - 0
   * - decoder
     - ret_ctrl
     - 620
     - 620
     - 160
   * - decoder
     - chain_in
     - 807.5
     - 703.3
     - 65
   * - decoder
     - issue_*, fill_*, north ports
     - 468.75
     - 416.65
     - 0

The south budget is the top's 35% of the period and 46.9 ps for the top's
port buffer, and the west and north budgets are half the period. At
937.5 ps the decoder's share of the chain stays 100 ps, so ``chain_out``
keeps 430 ps and ``chain_in`` gets the rest of the cycle.

8.1 Pass bounds
---------------

The pass bounds of section 6 keep their form, 505 + 125 + 1.05 L for the
broadcast, 495 + 125 + 1.05 L for the return, and 110 + 430 + 30 = 570 ps
for the chain. The 1.2 GHz limits take the pass bound at the planned
partition insertion of 290 ps as the slice's longest maximum delay,
505 + 125 + 1.05 x 290 = 934.5 ps, so the slice passes its limit while its
mean clock arrival at SS stays under 290 ps. The decoder and the top keep one
period, 833.3 ps, for their crossings.

8.2 Minimum delays
------------------

A minimum input delay lets a partition drop hold cells that the flat
arrival makes needless. It is taken from the earliest copy on each bus
(slice 0 for the broadcast and for the decoder's ``chain_in``, slice 3 for
the return) at FF with the early derate. At each pin the flat hold margin
less the partition's own hold margin there with no minimum delay is the
earliest arrival that the layout gives, and the minimum delay stays 5 ps
under the least of these over the bus's pins, copies and modes. ``make
min-delays`` derives it from the routed layouts and fails where a
constraints file sets more. The values were first taken from the 2.1
layouts (run 185). On the 3.0 layouts they allowed 27.3 ps at ``bcast_in``,
31.8 ps at ``ret_in_*``, 77.0 ps at ``chain_in`` and 177.1 ps at
``ret_ctrl`` (run 203), and a first rebuild of the slice moved ``chain_in``
to 72.7 ps and ``ret_ctrl`` to 172.0 ps. Each value is therefore set a few
ps under what the layout allows, and high enough that the partition's own
hold margin with it stays above the repair's 8 ps, so that no hold cell
returns behind the bus: 24 ps at ``bcast_in``, 28 ps at ``ret_in_*``,
65 ps at ``chain_in`` and 160 ps at ``ret_ctrl``. Inputs whose flat margin is no larger than the
partition's own, the slice's result inputs and the decoder's issue and fill
inputs, keep a minimum of 0. The flat hold check at FF, in both modes and
with every register clocked in shift, shows that no path through these pins
races once the hold cells are gone: the worst flat hold is +8.9 ps in both
modes on the current layouts (runs 226 and 233, section 9).

9. Margins measured flat at both grades
=======================================

The layouts of release 3.0 were timed flat at both periods in the functional
mode, each level with its extracted parasitics and the clock trees as built
(run 196). The margin of a group is the slack of the worst path through any
of its pins in any slice, at SS for setup and at FF for hold, as in section
7. Hold does not depend on the period. The margins are given in the
following table.

.. list-table:: Flat margins of the port groups at both grades (run 196)
   :header-rows: 1

   * - level
     - group
     - setup at 937.5 ps
     - setup at 833.3 ps
     - hold at FF
   * - slice
     - operand0 to operand2, out
     - +362.3
     - +294.6
     - +31.9
   * - slice
     - operand_valid, out
     - +305.2
     - +237.5
     - +74.8
   * - slice
     - result0 and result1, in
     - +320.8
     - +253.0
     - +20.7
   * - slice
     - result0_mask and result1_mask, in
     - +316.1
     - +248.3
     - +24.1
   * - slice
     - bcast_in
     - +279.4
     - +175.2
     - +17.8
   * - slice
     - bcast_out, pass
     - +279.4
     - +175.2
     - +51.8
   * - slice
     - ret_in_*
     - +188.6
     - +84.4
     - +26.1
   * - slice
     - ret_out_*, pass
     - +188.6
     - +84.4
     - +65.2
   * - slice
     - chain_in, pass
     - +224.4
     - +120.2
     - +103.8
   * - slice
     - chain_out
     - +224.4
     - +120.2
     - +62.1
   * - slice
     - core_rst_n, scan_*, debug_*
     - +158.6
     - +106.5
     - +24.1
   * - decoder
     - issue_valid, issue_warp, issue_index, issue_active_mask, in
     - +77.4
     - +20.0
     - +18.0
   * - decoder
     - issue_ready, issue_blocked, issue_replay_*, out
     - +161.8
     - +104.4
     - +37.7
   * - decoder
     - fill_valid, fill_index, fill_data, in
     - +129.4
     - +72.1
     - +15.5
   * - decoder
     - fill_ready, out
     - +286.1
     - +228.8
     - +38.9
   * - decoder
     - bcast_out
     - +279.4
     - +175.2
     - +17.8
   * - decoder
     - ret_ctrl
     - +355.5
     - +251.3
     - +165.7
   * - decoder
     - chain_in
     - +224.4
     - +120.2
     - +62.1
   * - decoder
     - core_rst_n, scan_*, warp_base, issue_hold, debug_*, conflict_*
     - +209.1
     - +157.0
     - +21.0
   * - top
     - ahb_* inputs, north
     - +801.5
     - +801.5
     - +8.1
   * - top
     - return_* inputs, east
     - +69.3
     - +22.4
     - +7.8

All groups meet setup and hold at both grades. The thinnest setup margins
at 833.3 ps are at the decoder's issue inputs and the block's east return
inputs, both of them inputs with half or more of the cycle outside the block.
The minimum delays take hold margin from the groups behind them: bcast_in
falls from +53.3 to +17.8 ps and chain_in from +90.5 to +62.1 ps at FF, and
no path races. The return to slice 0 keeps +84.4 ps, 68 ps less than on the
2.1 layouts at the same period (run 185). Fifteen of slice 0's launch
registers stand in the north strip above slice 3 after the return
station's move, and their nets run east and down the column (run 203).

The layouts rebuilt after release 3.0 (run 204) keep every group's sign at
both grades: flat setup +22.0 ps at 833.3 ps and +79.4 ps at 937.5 ps, flat
hold +6.8 ps, the return to slice 0 +105.2 ps at 833.3 ps. The minimum
delays of section 8.2 were derived again on them by ``make min-delays``.
The top rebuilt with its own trees bounded to 8 ps of skew and long port
nets repaired (run 221) keeps them too: flat setup +22.5 ps at 833.3 ps and
+79.8 ps at 937.5 ps, flat hold +8.9 ps, the east return inputs +42.3 ps
and the return to slice 0 +135.6 ps at 833.3 ps.
