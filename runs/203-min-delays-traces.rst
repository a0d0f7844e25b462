.. ===========================================================================
.. 203-min-delays-traces.rst : minimum delays and two losses of release 3.0
.. ===========================================================================

===========================================
203 Minimum delays and two traces
===========================================

1. Minimum delays from the layouts
==================================

Release 3.0 set minimum input delays at the slice's ``bcast_in`` and
``ret_in_*`` and at the decoder's ``ret_ctrl`` and ``chain_in``. They came
from a timer session on the 2.1 layouts that was not kept. ``make
min-delays`` (``scripts/min_delays.tcl``) now derives each one from the
routed layouts, as section 8.2 of the port budgets describes.

- The flat design is loaded at FF alone, with the early derate and each
  level's extracted parasitics. At every pin of each bus, in every copy,
  the worst hold path that ends inside the same copy gives the flat margin.
- Each partition is then timed alone on its routed netlist and parasitics
  with its own constraints, first as they stand and then with that bus's
  minimum delay at 0. The second run gives the partition's own margin, and
  the difference between the two gives the minimum delay that the
  constraints really set.
- At each pin the flat margin less the own margin is the earliest arrival
  that the layout gives. The allowed delay is that less 5 ps, the least over
  the bus's pins, copies and both modes. The check fails where the set value
  is larger.

Run 203 ran it on the release 3.0 layouts (commit 90ad349, 30 s). The
binding pins are given in the following table (ps). The modes gave the same
figures.

.. list-table:: Minimum delays on the release 3.0 layouts (run 203)
   :header-rows: 1

   * - bus
     - copy
     - binding pin
     - flat
     - own at 0
     - allowed
     - set
     - verdict
   * - bcast_in
     - u_slice0
     - bcast_in[130]
     - +32.1
     - -0.2
     - 27.3
     - 33.0
     - fail
   * - ret_in_*
     - u_slice3
     - ret_in_data[103]
     - +34.4
     - -2.4
     - 31.8
     - 38.0
     - fail
   * - ret_ctrl
     - u_decoder
     - ret_ctrl[0]
     - +165.7
     - -16.4
     - 177.1
     - 170.0
     - pass
   * - chain_in
     - u_decoder
     - chain_in[0]
     - +62.9
     - -19.2
     - 77.0
     - 75.0
     - pass

The copies that bind are the ones that the plan expects: slice 0 on the
broadcast (+17.8 ps flat, against +51.8, +81.6 and +114.2 ps at slices 1
to 3), slice 3 on the return (+26.1 ps, against +65.2, +100.4 and +130.4 ps)
and slice 0's result registers on ``chain_in``. Flat hold passes on every
bus. What the two slice buses miss is the 5 ps that the budget keeps for a
partition's hold reading better alone than flat, since 33 ps at
``bcast_in`` lies 0.7 ps above the arrival that the layout gives at pin 130.

The slice's values are lowered to 26 ps at ``bcast_in`` and 30 ps at
``ret_in_*`` (commit e4f7b63), a little under the allowed values, because
the top's rebuild moves its arrivals. The partition's own margins at 0
(worst -15.2 ps at ``bcast_in[46]``) stay above the 8 ps repair margin with
either value, so the slice's repair inserts no further hold cell, and its
placement, tree and repair came out as before.

The case ``tests/cases/min_delays_chain_late.sdc`` raises ``chain_in`` to
90 ps, and ``make min-delays-cases`` requires the check to fail on it:

.. code-block:: text

   min_delays: chain_in  regbank_decoder  u_decoder  u_slice0   func      +62.9    -19.2    +77.0   90.0  FAIL

The top has one extracted parasitics file, written in its slow session. The
kit has one set of extraction rules, so it serves FF as well; the
partitions' slow and fast files differ only in the last digit of some
values. Only register and macro data pins count as endpoints, as in the flat
timing, so clock gate enables and output ports are not looked at.

2. The top's hold, +8.2 to +6.2 ps
==================================

A timer session of the top against the partitions' views, as sign-off times
it, gave both sign-off figures to the digit. The worst hold path of release
3.0 runs from ``return_data[269]`` into ``u_return.station[173]``
(+6.23 ps, func and shift alike, and at the 1.2 GHz grade). The worst of
2.1 was ``fill_data[62]`` into the decoder (+8.18 ps), which reads +16.1 ps
now. The stages of the 3.0 path on both layouts are given in the following
table (ps, FF, early data against late capture).

.. list-table:: return_data[269] into u_return.station[173]
   :header-rows: 1

   * - stage
     - 2.1
     - 3.0
     - change
   * - reference clock of the input delay
     - 171.03
     - 170.94
     - -0.09
   * - port and port wire
     - 1.07
     - 11.41
     - +10.34
   * - input buffer and its wire
     - 20.34
     - 14.66
     - -5.68
   * - AO32 gate
     - 15.31
     - 12.47
     - -2.84
   * - hold buffers
     - 27.61 (two)
     - 13.91 (one)
     - -13.70
   * - data arrival
     - 235.48
     - 223.51
     - -11.97
   * - capture clock
     - 199.99
     - 203.54
     - +3.55
   * - slack
     - 21.61
     - 6.23
     - -15.38

The register stands at x = 336.9 um in the north strip (358.0 um in 2.1),
because release 3.0 moves the far-west station registers to the middle of
the station. Its input buffer was placed beside it, so the 53 um run from
the port is on the port net. The tree stage's repair then inserted one hold
buffer where 2.1 had two, to its margin of 10 ps, and the capture leaf is
3.6 ps later. Every return input path of 3.0 stands between +6 and +10 ps,
where the repair margins of the tree stage (10 ps) and global route (2 ps)
leave them after routing. The path meets hold with the 8 ps uncertainty
counted, so no fix is made.

3. The return to slice 0, 68 ps
===============================

A flat session at SS gave the flat figures to the digit: +256.3 ps on the
2.1 layouts and +188.6 ps on the 3.0 layouts at 937.5 ps (+152.1 and
+84.4 ps at 833.3 ps). The stages of the two worst paths on both layouts
are given in the following table (ps).

.. list-table:: Return to slice 0 at SS, 937.5 ps
   :header-rows: 1

   * - stage
     - 2.1, bit 399 to 15
     - 3.0, bit 455 to 71
     - 2.1, bit 455 to 71
   * - launch clock
     - 322.1
     - 319.8
     - 319.5
   * - clock to QN
     - 69.4
     - 62.7
     - 71.4
   * - top, to slice 3's first cell
     - 175.4
     - 343.9
     - 79.0
   * - slices 3, 2 and 1 with channels
     - 224.2
     - 213.4
     - 202.8
   * - slice 0, ret_in to D
     - 128.7
     - 40.3
     - 147.4
   * - capture clock
     - 1220.3
     - 1210.3
     - 1217.9
   * - slack
     - 256.3
     - 188.6
     - 354.6

The top's part of the worst path grew by 168 ps. Slice 0 gave back 88 ps of
it, because the minimum delay at ``ret_in_*`` removed its hold cells behind
the return inputs. The class as a whole did not get worse: over the 128 bits
of slice 0 the mean slack rose from 368.2 to 435.6 ps, and the worst bits of
slices 1 to 3 improved by 26, 90 and 59 ps. Only 11 bits lost, all launched
from the north strip.

The cause is the placement of the launch registers. Fifteen of slice 0's
``u_return.launch_data`` registers stand at x = 339 to 355 um in the north
strip, above slice 3 (two did in 2.1), with a mean top part of 201 ps
against 68 ps for the other 113. Their nets run east to the column and down
it to slice 3's ``ret_in`` pins at x = 370.6 um through BUFx2 and BUFx3
repair cells, and on bits 455 and 505 the inverter before the slice pin was
legalized into the south strip, about 60 um further. Placement was run again
with the database written before and after the station move of
``flow/top/place.tcl``: before it, ``launch_data[455]`` stood at
(368.7, 100.7) um beside the column, and after the move's incremental
placement at (339.9, 100.0), with its feedback gates and
``u_return.station[487]``. The launch registers west of x = 344 um went
from 3 to 14.

The placement trials below each changed the station move in a copy and
timed the trips at 833.3 ps (placement estimates, ps).

.. list-table:: Placement trials on the return station
   :header-rows: 1

   * - trial
     - worst setup
     - return to slice 0
     - register map read word
   * - as built
     - +23.1
     - +266.6
     - +45.8
   * - no station move
     - -187.7
     - +299.3
     - not read
   * - launch registers held where they stand
     - +10.9
     - +226.0
     - not read
   * - far-west launch registers to the column, held
     - +15.9
     - +277.2
     - +15.9
   * - as above, and every other launch register held
     - +12.2
     - +322.6
     - +12.2

The best trial gains 56 ps on the return to slice 0 and costs 33.6 ps on the
register map's read word, which becomes the top's worst path. The return
keeps +84.4 ps flat at 833.3 ps, so the trade is not justified, and the
station move stays as it is.

4. Not checked
==============

The placement trials were not taken through the tree, routing or flat
timing, and the trips were not timed in shift mode. The hold repair margins
of the top were not changed to win back the 2 ps of section 2.
