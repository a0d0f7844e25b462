.. ===========================================================================
.. 186-build-833.rst : release 3.0 layouts at 833.3 ps, runs 186 to 201
.. ===========================================================================

===========================================
186 Every level built at 833.3 ps
===========================================

1. Change
=========

Release 3.0 builds every level from the RTL of release 2.1 (the patch of
ECO 2 merged, commit 8e87307) against constraints at 833.3 ps (commit
4df759b). Synthesis, placement, the tree, routing and the repairs all read
the period from ``CORE_CLK_PERIOD``, which the Makefile sets to 833.3. The
partition budgets changed as the port budget document gives them in
section 8, with minimum delays at ``chain_in``, ``ret_ctrl``, ``bcast_in``
and ``ret_in_*`` from the work list (run 185). Every level was built at 8
threads.

2. Decoder
==========

The decoder closed at the first build. Its finish stage reported:

.. code-block:: text

   finish: slow max worst slack 18.20
   finish: fast min worst slack 12.51

The clause buffer read into the scoreboard, which missed by 32.0 ps on the
2.1 layout, and the issue inputs, which missed by 4.0 ps, met once synthesis
and repair worked against 833.3 ps and the west budget of 416.65 ps. The
hold cell behind ``chain_in`` is gone with its minimum delay of 75 ps.

3. Slice: routing markers in the lane channels
==============================================

Synthesis at 833.3 ps gave 11,927 cells (the estimate met 833 ps with 3 ps to
spare) and more AND-OR cells of eight and nine inputs than at 937.5 ps. In the
window from 40 to 60 um by 20 to 50 um, across the east lane channel, AO332
cells rose from 289 to 374. Placement met +14.3 ps. Global routing closed
with an overflow of 59 tracks (2.1: 13), total wire 321,470 um (2.1:
306,481), and 41% of the die above what detailed routing can fill (2.1:
37%). Detailed routing then stopped on 82 markers after 13 rounds, 73 of
them in that window, mostly metal spacing on M6 and end-of-line keep-outs on
M2:

.. code-block:: text

   [WARNING DRT-9910] 82 violations are left after 13 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count no longer falls. Cure: more room at the places above:
     a lower density or more padding, a larger die, or more layers.

The repair stage after it could not extract the shorts (RCX-0577) and
stopped. Three things were tried, each in a copy of the flow from the same
scan database:

.. list-table:: Slice trials at 833.3 ps
   :header-rows: 1

   * - trial
     - global route
     - detailed route
     - finish (setup, hold)
   * - a second detailed_route call from the 82-marker wires
     - as built
     - 37 markers left
     - not run
   * - repair towards 30 ps at placement in place of 60 ps
     - failed, GRT-0116 (1,721 nets across 1,789 tracks east of 46.7 um)
     - not run
     - not run
   * - a site of padding each side of the 44 AND-OR masters of eight and
       nine inputs (AO332, OA332, AO333, AO331, AO222 and their inverting
       and threshold variants)
     - overflow 31, setup -18.6 ps before the route's repair
     - 0 markers
     - +10.44 ps, +10.58 ps

The padding went into ``flow/place.tcl`` for the slice alone (commit
ddac5cc). The slice built by make then gave the trial's final DEF byte for
byte.

4. Top: the east return inputs
==============================

The first build of the top (run 188) met the placement's estimate badly
(-187.7 ps before repair against -56.8 ps in 2.1) and ended at -39.07 ps at
global route, every failing path from ``return_warp`` into
``u_return.station[9]`` to ``[15]``:

.. code-block:: text

   458.32  793.71 v input external delay
    19.20  812.91 v return_warp[1] (in)
    ...      (a NAND2, four rebuffers, OA331, OA21, AOI21 over 297 ps)
     0.17 1109.95 ^ u_return.station[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   clock arrival at the capture register: clock_tap_top_west, 292 ps
   -39.07   slack (VIOLATED)

Of the station's 544 registers, 538 stood in the east column and six,
bits 10 to 15 of the beat, in the north strip at x = 72 um (102 um in 2.1).
Those bits and the gates in front of them feed the decoder's side, so the
placer drew them west, and the return inputs crossed the block before their
first register, against a capture clock from the west tap 43 ps earlier
than the launch reference.

Moving the six registers east alone made it worse (-197.67 ps at global
route): the gates in front of them stayed west. Moving them with their
input cone gave -406.9 ps at placement, because the cone held gates that the
register map's read word shares. The fix in ``flow/top/place.tcl`` moves
every station register that stands more than 40 um west of the station's
middle, with the gates of its input cone that drive nothing else (136 cells),
holds them there and runs the timing-driven placement again from the
present places, so that the logic behind them follows. Placement then met
+23.10 ps with no failing end.

5. Sign-off at both grades
==========================

The whole runs judged the same GDS and netlists (runs 190 to 197), each
recorded with ``--record``. The first run of the 1.0667 GHz top (run 194)
ended OPEN on drc and levels: with no report named for the partitions, its
levels check read the decoder's newest run under build/signoff, which was
the 1.2 GHz one, and its power took that run's 19.71 mW for the decoder.
Both top configurations now name their partitions' runs, and the top was
run again (run 197):

.. code-block:: text

   SIGNOFF OPEN regbank_slice_1200 (not signed off): 28 passed; open: gatesim
   SIGNOFF PASS regbank_slice: 29 passed
   SIGNOFF PASS regbank_decoder: 29 passed
   SIGNOFF OPEN regbank_decoder_1200 (not signed off): 28 passed; open: gatesim
   SIGNOFF OPEN regbank (not signed off): 29 passed; open: drc
   SIGNOFF OPEN regbank_1200 (not signed off): 27 passed; open: gatesim, drc, levels

The main figures are given in the following table. The power and drop
figures rest on the macros' typical-only view and are estimates.

.. list-table:: Sign-off figures of release 3.0
   :header-rows: 1

   * - level
     - grade
     - setup at SS
     - hold at FF
     - power
     - drop
   * - slice
     - 1.0667 GHz
     - +7.5 ps
     - +10.6 ps
     - 32.54 mW
     - 0.215%
   * - slice
     - 1.2 GHz
     - +7.5 ps
     - +10.6 ps
     - 36.63 mW
     - 0.241%
   * - decoder
     - 1.0667 GHz
     - +28.0 ps
     - +12.4 ps
     - 17.48 mW
     - 0.138%
   * - decoder
     - 1.2 GHz
     - +20.5 ps
     - +12.4 ps
     - 19.71 mW
     - 0.156%
   * - top
     - 1.0667 GHz
     - +70.8 ps
     - +6.2 ps
     - 156.61 mW
     - 1.111%
   * - top
     - 1.2 GHz
     - +20.1 ps
     - +6.2 ps
     - 176.32 mW
     - 1.251%

The slice's worst setup path is the same at both grades, because it is
bounded by a pass or by the chain's port budget, which keep their ps. Its
sign-off slack (+7.5 ps) is below the finish stage's +10.44 ps, which reads
the flow's own extraction.

Both gate-level runs of test=registers fail at every 1.2 GHz level under
one of sign-off's random initial states, with the same message:

.. code-block:: text

   ERROR core edge 99386, 82887.800 ns: write of READ_CONFLICTS 0 at bundle 5 of the stream:
     27 bundles counted, expected 26
   BENCH FAIL

The RTL, run from sign-off's own bench build with the same random initial
states, gives the following passes of test=registers, seed 12, out of six
states at each period:

.. list-table:: test=registers on the RTL under random initial states
   :header-rows: 1

   * - period (ns)
     - states passing of 6
   * - 0.8200
     - 6
   * - 0.8300
     - 6
   * - 0.8333
     - 3
   * - 0.8400
     - 3
   * - 0.8500
     - 1
   * - 0.8800
     - 5 (the one failure is another check of the same test)
   * - 0.9000
     - 0
   * - 0.9200, 0.9375, 0.9500, 1.0000
     - 6

The check places a write between two count reads made at the same phase of
both clocks, and takes ``fabric_cycle % 3`` as that phase. Three fabric
cycles of 2.5 ns are eight core cycles at 0.9375 ns, so the phase repeats
there. At other periods the pick does not find one phase, and the outcome
depends on where the two clocks stand. In the RTL a read and a write that
reach the core side at the same fabric edge act at the same core edge
(``act`` in ``regbank_core_registers``). The bench is locked, so the item is
listed in ``signoff/pending`` for each 1.2 GHz configuration as a testbench
row, and not mended here.

6. Own checks
=============

Run 196 ran the project's own checks on the layouts of runs 190 to 197. Flat
timing met both periods in both modes:

.. code-block:: text

   833.3 ps: flat: func slow setup worst slack 20.0
   833.3 ps: flat: func fast hold worst slack 7.8
   833.3 ps: flat: mode shift meets setup and hold on every class
   937.5 ps: flat: func slow setup worst slack 69.3
   937.5 ps: flat: mode func meets setup and hold on every class

Flat clock met insertion (334.1 ps at SS, limit 595) and skew (75.7 ps at SS,
48.5 ps at FF, limit 100, 88 planned). The spreads were slices 28.8 ps,
decoder 15.3 ps, the top's registers 14.7 ps and the trunk 7.3 ps at SS, so
the slices stand over their 25 ps share. The slice's tree stage gave
29.1 ps already, between the lane-0 temporaries' gated subtrees (earliest
sink 196.4 ps on the routed slice) and the debug registers behind a leaf
buffer with 74.9 um of wire (latest 225.1 ps). No constraints file limits
clock-path slew. Scan shift passed through all 24 chains, the SLVT share is
11.2% of 99,453 cells, the spare check passed on all levels with its five
bad cases failing, 259 of 259 channel nets run straight, the register file
pad check holds all 3,777 markers of each top to macro pins, the twelve
bench runs, the faulty memory wrappers, the four-state check and the
floorplan checks passed, and the count's 23 and CONFLICT_CONTROL's 19
mutants were all killed, each bad case surviving as it must.

7. Clean checkout and release
=============================

``make signoff`` in a fresh clone of commit 4d77e4a with an empty build
folder (run 198, 4,462 s) gave the verdicts of runs 190 to 197 at both
grades, with record passing at all six, and every final DEF equal byte for
byte to the working build's. Its summary:

.. code-block:: text

   signoff-regbank_slice          pass    952 s
   signoff-regbank_decoder        pass    390 s
   signoff-regbank                open    891 s
   check-macro-pads               pass     27 s
   signoff-regbank_slice_1200     open    595 s
   signoff-regbank_decoder_1200   open    361 s
   signoff-regbank_1200           open    664 s
   check-macro-pads-1200          pass     29 s
   ...                            every own check pass
   flat-timing                    pass     38 s
   clock-flat                     pass     29 s

The slice and the decoder passed the release bars at 1.0667 GHz in the same
checkout (runs 199 and 200). ``make handoff`` there first stopped: the
writer of each grade's SDC kept the file's name in a variable that its loop
over the clocks reused, so it wrote ``regbank_slice_core_clk.sdc`` and the
check found no ``regbank_slice_func.sdc``. Commit c1f3b39 renames the
variable, and ``make handoff`` then wrote every view and the four SDCs of
each level, each passing its plain check at SS and FF (run 201):

.. code-block:: text

   sdc: regbank 1200_func slow setup 20.94 hold 28.20 unconstrained 2
   sdc: regbank 1200_func fast setup 158.95 hold 7.51 unconstrained 2
   sdc: regbank func slow setup 69.77 hold 28.20 unconstrained 2
   sdc: regbank_slice 1200_func slow setup 10.55 hold 21.75 unconstrained 0
   sdc: regbank_decoder 1200_func slow setup 18.39 hold 33.40 unconstrained 0

8. Not run or unchecked
=======================

- The slice's clock spread was not tried again.
- The minimum delays were derived on the 2.1 layouts and not derived again
  on the new ones; the flat hold check covers them.
- The cause of the 68 ps that the return to slice 0 lost against the 2.1
  layouts at 833.3 ps was not traced.
