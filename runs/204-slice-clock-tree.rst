.. ===========================================================================
.. 204-slice-clock-tree.rst : slice tree within its share, rebuild of 3.0
.. ===========================================================================

===========================================
204 Slice clock tree and rebuild
===========================================

1. Cause
========

The slice's registers spread 28.8 ps at SS in the flat clock report of
release 3.0, against a share of 25 ps (2.1: 15.1 ps). The tree stage, which
did not change between the releases, gave 29.1 ps. The 2.1 and 3.0 trees
were compared at three points: the tree builder's own tree before the macro
leaves go on, the tree stage's database and the routed slice. Three effects
add up.

- The builder's own tree is already 13.1 ps wide in 3.0 (201.7 to
  214.8 ps), against 4.7 ps in 2.1. It uses smaller buffers and fewer
  levels. Neither the placement nor the constraints alone explain it: 3.0's
  placement with 2.1's constraints gave 12.4 ps, and the reverse 15.7 ps.
- The macro leaves then load nets that the builder balanced without them.
  Each macro's leaf stood at its clock pins and was fed from the tree. Two
  leaves took ``clknet_3_1__f``, a BUFx6f net of one load over 0.64 um, to
  three loads over 28.1 um, and its buffer's output moved from 135.8 to
  150.7 ps. With two smaller such loads (+3.6 and +3.7 ps) the debug
  registers moved from 210.7 to 230.8 ps, which gave the 29.1 ps.
- The router lays long clock nets lower than the estimate assumes. The tree
  is estimated on M5, but 56% of 3.0's clock wire lies on M2 and M3 and
  20% on M5 and M6 (2.1: 41% and 38%). The leaf ``clkbuf_leaf_34`` (53 um
  half perimeter, 74.9 um routed) feeds the debug select registers, which
  went from 209.5 ps at the tree stage to 225.1 ps routed. Of the 48 clock
  gate nets of the temporaries, 45 span more than 30 um (median 51.7 um, up
  to 84 um routed), and their registers moved up to 9.6 ps against the
  median.

2. Attempts
===========

Each attempt changed the slice's tree stage and was taken through global
route, detailed route and the finish stage (figures at SS: the register
window at the tree stage with the M5 estimate and the M3 one, at global
route, and routed). Release 3.0 gave 29.1 and 27.9 ps at the tree stage,
40.6 ps at global route and 28.7 ps routed, with +10.44 ps setup and
+10.58 ps hold at the finish stage.

.. list-table:: Slice tree attempts (ps)
   :header-rows: 1

   * - attempt
     - tree stage
     - global route
     - routed
     - setup / hold
     - insertion
   * - 1, each macro leaf beside the driver of its feed net
     - 15.4 / 17.3
     - 46.1
     - not routed alone
     -
     - 0
   * - 2, clock wire estimated on M3
     - 30.3 / 28.8
     - 25.2
     - 25.5
     - +11.20 / +11.50
     - 0
   * - 1 and 2
     - 16.3 (M3)
     - 30.0
     - 29.2
     - +10.64 / +11.40
     - 0
   * - 3, clock nets bounded at 30 um, and 1
     - 13.3 / 13.6
     - 20.1
     - 16.1
     - +11.89 / +11.28
     - +38
   * - 4, a copy of each register clock gate per cluster, with 1 and 2
     - 16.2 / 15.2
     - 29.6
     - 21.4
     - +11.08 / +10.74
     - -10

Global route was a poor judge of the tree here, so the candidates were
routed. Attempt 3 met the share by the widest margin but raised the slice's
insertion by 38 ps. The top's balance target rose from 301.9 to 344.7 ps,
its hold buffers from 1,137 to 1,416, and its detailed route left 11
markers in the tie cells of the north-east corner, 8 after the nets were
routed again. Attempt 4 is kept (commit aa0b759). Its copies of the 77 gates
(236 added) move the temporaries' long gate nets onto buffered tree nets
that the builder balances, the M3 estimate times them about as they route,
and the macro leaves no longer stretch balanced nets. Clock cell area rose
from 105.5 to 123.5 um2, and the largest routed clock slew is 42.0 ps. The
decoder keeps its tree, and its tree stage's database came out unchanged.

3. Minimum delays
=================

The first rebuild of the slice with the lowered values of run 203 moved
the allowed values at the decoder (``chain_in`` from 77.0 to 72.7 ps under
its 75 ps, ``ret_ctrl`` from 177.1 to 172.0 ps). Every minimum delay was
then set a few ps under what the layout allows and above the value at which
the repair would add hold cells behind the bus (commit 4434767): 24 ps at
``bcast_in``, 28 ps at ``ret_in_*``, 65 ps at ``chain_in`` and 160 ps at
``ret_ctrl``. The decoder's layout came out byte for byte as in 3.0.

4. Rebuild
==========

Run 204 built every level from commit aa0b759 at 8 threads: the slice from
its tree stage, the decoder unchanged and the top in full. The slice's
finish stage gave +10.02 ps setup at SS and +10.82 ps hold at FF with no
router marker. The project's own checks on the three layouts gave the
following lines.

.. code-block:: text

   833.3 ps: clock: func core_clk slow top spread 16.7 ps
   833.3 ps: clock: func core_clk slow u_decoder spread 15.3 ps
   833.3 ps: clock: func core_clk slow u_slice0 spread 21.6 ps
   833.3 ps: clock: func core_clk slow trunk spread 9.3 ps
   833.3 ps: clock: func core_clk slow insertion 315.6 ps (limit 595), skew 66.8 ps (limit 100) at clock_trunk_root/Y
   833.3 ps: clock: func core_clk fast insertion 195.5 ps (limit 595), skew 44.4 ps (limit 100) at clock_trunk_root/Y
   833.3 ps: flat: func slow setup worst slack 22.0
   833.3 ps: flat: func fast hold worst slack 6.8
   937.5 ps: flat: func slow setup worst slack 79.4
   min_delays: bcast_in  regbank_slice    u_slice0   u_decoder  func      +55.4    +24.8    +25.6   24.0  PASS
   min_delays: ret_in_*  regbank_slice    u_slice3   top        func      +37.6     -0.7    +33.3   28.0  PASS
   min_delays: ret_ctrl  regbank_decoder  u_decoder  top        func     +170.3    -16.4   +181.7  160.0  PASS
   min_delays: chain_in  regbank_decoder  u_decoder  u_slice0   func      +64.9    -21.1    +81.0   65.0  PASS

The figures before and after are given in the following table.

.. list-table:: Flat figures of release 3.0 and run 204
   :header-rows: 1

   * - figure
     - 3.0 (run 196)
     - run 204
   * - slices' spread at SS
     - 28.8 ps
     - 21.6 ps
   * - decoder's spread at SS
     - 15.3 ps
     - 15.3 ps
   * - top registers' spread at SS
     - 14.7 ps
     - 16.7 ps
   * - trunk spread at SS
     - 7.3 ps
     - 9.3 ps
   * - insertion at SS
     - 334.1 ps
     - 315.6 ps
   * - skew at SS / FF
     - 75.7 / 48.5 ps
     - 66.8 / 44.4 ps
   * - flat setup at 833.3 / 937.5 ps
     - +20.0 / +69.3 ps
     - +22.0 / +79.4 ps
   * - flat hold at FF
     - +7.8 ps
     - +6.8 ps
   * - return to slice 0 at 833.3 ps
     - +84.4 ps
     - +105.2 ps

The top's registers now spread 16.7 ps, 1.7 ps over their 15 ps share: its
east column's leaves are about 5 ps later once routed than the balance at
the tree stage estimated, as in a first rebuild of the top on the slice of
commit e4f7b63 (20.2 ps). The flat skew of 66.8 ps stays within the
planned 88 ps.

5. The top's return station
===========================

The top is placed in full on each new slice, and its return station moved
with it. On the slice of attempt 4 with the minimum delays of release 3.0,
the top left ``u_return.station[537]`` in the north strip, 38.2 um west and
46.4 um north of the station's middle, inside the 40 um west bound of the
station move, and flat timing missed by 93 ps on its port path. A rule that
also moved station registers out of the north strip, keeping the chain ends
whose ``scan_out`` pins were placed beside them, moved 188 cells on the
build of run 204 and missed by 30.2 ps on ``u_return.staged_count[1]`` into
``u_return.beat_waiting`` and by 19.9 ps on the east ports, so it is not
taken. The top of run 204, built with the rule of release 3.0, meets every
class.

6. Sign-off
===========

``make signoff SIGNOFF_RECORD=--record`` ran on the layouts of run 204 at
commit 5dd7719 (runs 205 to 211), and each level's figures were recorded in
``runs/signoff.csv``. The verdicts were those of release 3.0 at both grades:

.. code-block:: text

   SIGNOFF PASS regbank_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS regbank_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN regbank (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF OPEN regbank_slice_1200 (not signed off): 28 passed; open: gatesim; not applicable: ...
   SIGNOFF OPEN regbank_decoder_1200 (not signed off): 28 passed; open: gatesim; not applicable: ...
   SIGNOFF FAIL regbank_1200 (not signed off): 27 passed; failed: gatesim; open: drc, levels; ...

The 1.2 GHz top failed on its own pending list:

.. code-block:: text

   fail pending/final/test=registers,seed=12: nothing fails under the pending row
     regbank_1200:gatesim:final/test=registers,seed=12: remove the row

The gate-level run of test=registers on the rebuilt top's final netlist
passed under all three random starts and all ones, while the synthesized
netlist still failed under one start with the message of release 3.0 (27
bundles counted, expected 26). The row was dropped (commit 15fb8ca), and
the repeated run (run 212) ended ``SIGNOFF OPEN regbank_1200: 27 passed;
open: gatesim, drc, levels``. The drc check of both tops marked 3,568 M4.W.3
edges, every one on a register file's M4 pin (``make check-macro-pads`` and
``check-macro-pads-1200``). Every own check of ``make signoff`` passed
(run 211), and ``make signoff`` ended with an error only because open levels
count as misses there. The figures are given in the following table.

.. list-table:: Sign-off figures of release 3.0 and the main line
   :header-rows: 1

   * - level and grade
     - setup, 3.0
     - setup, main
     - hold, 3.0
     - hold, main
     - power, main
     - drop, main
   * - slice, 1.0667 GHz
     - +7.5 ps
     - +9.0 ps
     - +10.6 ps
     - +10.8 ps
     - 32.92 mW
     - 0.212%
   * - decoder, 1.0667 GHz
     - +28.0 ps
     - +28.0 ps
     - +12.4 ps
     - +12.4 ps
     - 17.48 mW
     - 0.138%
   * - top, 1.0667 GHz
     - +70.8 ps
     - +73.9 ps
     - +6.2 ps
     - +8.4 ps
     - 158.25 mW
     - 1.106%
   * - slice, 1.2 GHz
     - +7.5 ps
     - +9.0 ps
     - +10.6 ps
     - +10.8 ps
     - 37.06 mW
     - 0.239%
   * - decoder, 1.2 GHz
     - +20.5 ps
     - +20.5 ps
     - +12.4 ps
     - +12.4 ps
     - 19.71 mW
     - 0.156%
   * - top, 1.2 GHz
     - +20.1 ps
     - +16.6 ps
     - +6.2 ps
     - +8.4 ps
     - 178.17 mW
     - 1.246%

The block has 99,635 cells (3.0: 99,453), 8.7% of them SLVT.

7. Not checked
==============

The layouts were not rebuilt from a clean checkout, so the byte-for-byte
repeat of run 198 was not made for them. The top's spread was not tried
again. The north-strip rule of section 5 was judged
by flat timing alone.
