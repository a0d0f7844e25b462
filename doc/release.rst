.. ===========================================================================
.. release.rst : releases of the register bank
.. ===========================================================================

=========================================
Register bank releases
=========================================

1. Release 3.0
==============

1.1 Contents
------------

Release 3.0 adds the 1.2 GHz grade (specification, section 9). It has the
function of release 2.1: ``eco/regbank_eco2.patch`` is merged into rtl/ and
tb/, and tb/ equals the locked testbench of 2.1. Every level is built again
from that RTL against 833.3 ps, with its spare groups all unused, and the
same GDS and netlists are signed off at 1.2 GHz and at 1.0667 GHz. The
constraints read the period from ``CORE_CLK_PERIOD``. The partition budgets
are derived again for 833.3 ps, with minimum input delays at four partition
inputs (Partition port budgets, section 8). The ECO 2 stage, configuration
and patch are off the main line, and CONFLICT_CONTROL's mutants are patches
of rtl/. Two layout fixes came from the build: padding for the slice's
eight- and nine-input AND-OR cells, and the return station held in the east
column. No RTL changed for timing. The run records are
runs/185-work-list-833.rst and runs/186-build-833.rst. Release 3.0 is commit
c1f3b39 of this repository.

The release was made from a clean checkout. ``make signoff`` on an empty
build folder at commit 4d77e4a built every level once at 833.3 ps and gave
the verdicts below at both grades, with every final DEF equal byte for byte
to the working build's and every own check passing (run 198, 4,462 s). Each
level that passed was run again with the release bars (runs 199 and 200).
``make handoff`` in the same checkout first stopped at its SDC check, because
the writer named each grade's file after the last clock it had handled;
commit c1f3b39 mends that alone, and ``make handoff`` then built every view
and the four SDCs of each level, each checked at SS and FF (run 201).

1.2 Verdicts
------------

The verdict of each level at each grade is given in the following table.

.. list-table:: Verdicts of release 3.0
   :header-rows: 1

   * - level
     - 1.0667 GHz
     - 1.2 GHz
   * - slice
     - SIGNOFF PASS (runs 191 and 198; release bars, run 199)
     - SIGNOFF OPEN, gatesim on the testbench row alone (runs 190 and 198)
   * - decoder
     - SIGNOFF PASS (runs 192 and 198; release bars, run 200)
     - SIGNOFF OPEN, gatesim on the testbench row alone (runs 193 and 198)
   * - top
     - SIGNOFF OPEN on the drc tool row alone (runs 197 and 198)
     - SIGNOFF OPEN on gatesim (testbench row), drc (tool row) and levels (runs 195 and 198)

The block is not signed off at either grade, because the top is open on the
drc tool row at both, and every 1.2 GHz level is open on the testbench row.

1.3 Figures of 2.1 and 3.0
--------------------------

The main figures of both releases are given side by side below. Those of 2.1
come from runs 178 and 179, those of 3.0 from runs 190 to 197. The power and
drop figures rest on the macros' typical-only view and are estimates.

.. table:: Release 2.1 and 3.0

   ======================================  =====================  =====================  =====================
   figure                                  2.1 at 937.5 ps        3.0 at 937.5 ps        3.0 at 833.3 ps
   ======================================  =====================  =====================  =====================
   setup at SS, slice                      +6.2 ps                +7.5 ps                +7.5 ps
   setup at SS, decoder                    +11.8 ps               +28.0 ps               +20.5 ps
   setup at SS, top                        +53.7 ps               +70.8 ps               +20.1 ps
   hold at FF, slice / decoder / top       +10.3 / +10.4 / +8.2   +10.6 / +12.4 /        +10.6 / +12.4 /
                                           ps                     +6.2 ps                +6.2 ps
   flat setup at SS, func                  +53.3 ps               +69.3 ps               +20.0 ps
   flat hold at FF                         +9.1 ps                +7.8 ps                +7.8 ps
   first-lane chain, flat setup            +171.5 ps              +224.4 ps              +120.2 ps
   broadcast to slice 3, flat setup        +355.4 ps              +393.4 ps              +289.2 ps
   return to slice 0, flat setup           +256.3 ps              +188.6 ps              +84.4 ps
   east return inputs, flat setup          +60.8 ps               +69.3 ps               +22.4 ps
   decoder issue inputs, flat setup        +53.3 ps               +77.4 ps               +20.0 ps
   SLVT share of the block                 5.5%                   11.2%                  11.2%
   cells of the block                      99,659                 99,453                 99,453
   power, slice / decoder                  32.71 / 17.38 mW       32.54 / 17.48 mW       36.63 / 19.71 mW
   power of the block                      157.24 mW              156.61 mW              176.32 mW
   drop, slice / decoder                   0.235 / 0.160%         0.215 / 0.138%         0.241 / 0.156%
   drop VDD / VSS at the top               0.656 / 1.038%         1.111%                 1.251%
   flat insertion at SS                    336.5 ps               334.1 ps               334.1 ps
   flat skew at SS / FF                    63.6 / 40.1 ps         75.7 / 48.5 ps         75.7 / 48.5 ps
   spread slices / decoder                 15.1 / 15.5 ps         28.8 / 15.3 ps         28.8 / 15.3 ps
   spread top's registers / trunk          9.3 / 8.8 ps           14.7 / 7.3 ps          14.7 / 7.3 ps
   top DRC markers, M4.W.3                 3,664                  3,777                  3,777
   ======================================  =====================  =====================  =====================

1.4 Open items
--------------

Every open item of release 3.0 is listed below with its figure. The first
two are the ones that sign-off checks report. The items of release 2.1 in
section 2.4 stand where this list does not replace them: the ECO's own items
(the edge of a CONFLICT_CONTROL write, the untried spare-cell timing fix and
the count event path) went with the ECO's layout.

.. list-table:: Open items of release 3.0
   :header-rows: 1

   * - item
     - figure
     - cause
   * - top drc, rule M4.W.3, both grades
     - 3,777 markers in the windows drawn (runs 195 and 197), all on the
       register files' M4 supply bars
     - The register files have no layout in the kit, so the top's deck sees
       the pads of the partitions' vias onto the bars without the bars.
       ``make check-macro-pads`` and ``make check-macro-pads-1200`` hold
       every marker to a macro pin. The item stands in the pending list as a
       tool row for ``regbank`` and ``regbank_1200``.
   * - gate-level bench at 0.8333 ns
     - test=registers fails in one of sign-off's three random initial states
       at every 1.2 GHz level (27 bundles counted, 26 expected); on the RTL 3
       of 6 random initial states fail at 0.8333 ns and none at 0.9375 ns
     - The locked bench's CONFLICT_CONTROL meeting check picks the phase of
       both clocks as the fabric cycle modulo 3, which holds for the 3:8
       ratio of 2.5 ns to 0.9375 ns alone (0.90 ns fails all six states,
       0.82 ns none). The RTL acts on a read and a write of the same phase
       at one edge. The bench is locked, so each 1.2 GHz configuration lists
       the item as a testbench row and ends OPEN, which leaves the 1.2 GHz
       top open in its levels check too.
   * - slice clock spread
     - 28.8 ps at SS against the 25 ps share (2.1: 15.1 ps)
     - The tree builder balanced the slice to 29.1 ps at its own stage with
       a skew aim of 20 ps, between the lane-0 temporaries' gated subtrees
       and the debug registers behind a leaf buffer with 74.9 um of wire.
       The flat skew, 75.7 ps, stays within the planned 88 ps, and no check
       fails on it. It was not tried again.
   * - decoder chain_in hold at FF
     - +62.1 ps flat through chain_in at FF (run 196), against +90.5 ps with
       the hold cells of 2.1
     - The minimum delay of 75 ps is taken from the 2.1 layouts' flat hold
       less the decoder's own margin there (run 185), and is not measured
       again on the new layouts. The flat hold check at FF passes in both
       modes (+7.8 ps worst, at the east return inputs).
   * - rebuilt GDS
     - a rebuilt level's GDS differs from the earlier file in its timestamps
       alone
     - The GDS writer stamps the date, so a partition's GDS rebuilt from an
       equal DEF needs its own sign-off run again before the top's levels
       check passes. The clean checkout signs off its own files.
   * - mutant survivors at the top
     - 20 (a slice bank write enable stuck at 1) and 90 (the return head's valid stuck at 1), as in 1.2 to 2.1
     - The locked testbench has no test for them. The count's 23 and
       CONFLICT_CONTROL's 19 own mutants are all killed.
   * - typical-only register file view
     - every path through a macro, power and drop
     - The kit gives the register files a typical view only, which every
       corner reads with a 10% derate, so those figures are estimates.

1.5 Main line after release 3.0
-------------------------------

The main line after release 3.0 is not a release. It holds the work toward
release 3.1, and its layouts differ from those of 3.0. The first part
(commit 9952ec5) brought these changes.

- The testbench amendment for any core period is written as a patch of
  tb/, ``runs/202-bench-clock-phase.patch``, with its evidence in
  ``runs/202-bench-clock-phase.rst`` (run 202). With the patch,
  test=registers passes at every period from 0.80 to 1.00 ns under eight
  random starts, the twelve runs pass at both grades, and sign-off's bench
  and gate runs pass every run at all six configurations.
- ``make min-delays`` derives the partitions' minimum input delays from the
  routed layouts and fails where a constraints file sets more (run 203).
  Every minimum delay is set a few ps under what the layout allows: 24, 28,
  65 and 160 ps at ``bcast_in``, ``ret_in_*``, ``chain_in`` and
  ``ret_ctrl``.
- The slice's tree copies each register clock gate per cluster, is
  estimated on M3 and hangs each macro leaf at its feed, which brings the
  slice's spread from 28.8 to 21.6 ps (run 204, runs/204-slice-clock-tree.rst).
- The top's hold loss and the return to slice 0's loss of release 3.0 are
  traced in runs/203-min-delays-traces.rst.

The second part brought these changes (runs 213 to 221).

- The amendment is not merged. The held testbench that ``signoff lock``
  compares still holds the testbench of release 3.0, and with the patch
  applied to tb/ the lock check fails on ``tb/README.rst`` and
  ``tb/regbank_tb.sv``. tb/ stays equal to the held files, and the 1.2 GHz
  testbench rows stay in signoff/pending.
- The top's own clock trees are built with a skew bound of 8 ps in place of
  20 ps. The tree builder had spent 13.5 ps of skew on the top's registers
  at the tree stage, and routing added 3.2 ps. The top's registers now
  spread 7.5 ps at SS against their 15 ps share (run 213, sections 1 and 2).
- The route stage leaves a port net to its repairs where the net's cells
  stand more than 10 um from the pin, where it held every port net before.
  A trial top that drew a station register's port buffer 44 um into the
  north strip missed flat setup by 93 ps on that net. Its placement now
  meets flat timing (run 213, section 4).
- ``make sim-enable-mutant`` shows that the project's macro enable checker
  catches sign-off's mutant 20 (run 202, section 9). Sign-off's draw still
  counts the mutant survived, because its bench does not carry the checker.
- ``make handoff`` ran on the new layouts and gave every view and both
  grades' constraints (run 214).

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit
35000cb with an empty build (runs 215 to 221, 4,737 s). Every final DEF was
byte-identical to the working build's. The verdicts were those of release
3.0 at both grades: the slice and the decoder PASS at 1.0667 GHz (runs 215
and 216), the top OPEN on the drc tool row alone (run 217), the 1.2 GHz
slice and decoder OPEN on their testbench rows (runs 218 and 219), and the
1.2 GHz top OPEN on its synthesized netlist's testbench row, drc and levels
(run 220). Every own check passed (run 221). ``signoff run --release`` in the
same clone passed the slice and the decoder at 1.0667 GHz (runs 222 and
223) and failed the 1.2 GHz slice and decoder on their gate-level runs of
test=registers alone (runs 224 and 225), since the release bars take no
pending row and the held testbench's check of design review row T1 still
fails there. The tops were not run with ``--release``: they cannot pass its
bars while the drc tool row stands. The figures are given in the following
table.

.. table:: Release 3.0 and the main line

   ======================================  =====================  =====================  =====================
   figure                                  3.0 at 937.5 ps        main at 937.5 ps       main at 833.3 ps
   ======================================  =====================  =====================  =====================
   setup at SS, slice                      +7.5 ps                +9.0 ps                +9.0 ps
   setup at SS, decoder                    +28.0 ps               +28.0 ps               +20.5 ps
   setup at SS, top                        +70.8 ps               +77.5 ps               +20.2 ps
   hold at FF, slice / decoder / top       +10.6 / +12.4 /        +10.8 / +12.4 /        +10.8 / +12.4 /
                                           +6.2 ps                +8.6 ps                +8.6 ps
   flat setup at SS, func                  +69.3 ps               +79.8 ps               +22.5 ps
   flat hold at FF                         +7.8 ps                +8.9 ps                +8.9 ps
   power, slice / decoder                  32.54 / 17.48 mW       32.92 / 17.48 mW       37.06 / 19.71 mW
   power of the block                      156.61 mW              158.24 mW              178.17 mW
   drop, slice / decoder                   0.215 / 0.138%         0.212 / 0.138%         0.239 / 0.156%
   drop at the top                         1.111%                 1.056%                 1.190%
   flat insertion at SS                    334.1 ps               315.0 ps               315.0 ps
   flat skew at SS / FF                    75.7 / 48.5 ps         66.2 / 43.3 ps         66.2 / 43.3 ps
   spread slices / decoder                 28.8 / 15.3 ps         21.6 / 15.3 ps         21.6 / 15.3 ps
   spread top's registers / trunk          14.7 / 7.3 ps          7.5 / 8.6 ps           7.5 / 8.6 ps
   SLVT share of the block's cells         11.2%                  8.6% of 99,092         the same layout
   top DRC markers, M4.W.3                 3,777                  3,584                  3,584
   ======================================  =====================  =====================  =====================

The third part brought these changes (runs 226 to 234).

- The interface specification states the staging buffer and the issue hold
  as the RTL does them, and settles seven open points: the write ports of a
  cancelled bundle, how the AHB slave sees the core reset and how long an
  access that it ends takes, CONFLICT_STATUS's warp and index while its
  event bits are clear, two kind 2 write slots on a temporary index of
  ``TEMPS_PER_LANE`` or more, the replay outputs and the operand outputs
  after a core reset. The RTL is unchanged.
- Every level's shift constraints hold ``scan_en`` at 1 on the register
  ``SE`` pins instead of the port, and the top times ``scan_en`` in shift
  with 35% of the period. OpenSTA on the kit's Liberty passes no edge
  through a clock gate whose ``SE`` is held at 1, so a flat session on the
  top's shift SDC had left 8,272 of the 16,005 register and register file
  clock pins unclocked, and now clocks all of them. Sign-off's own sessions
  and the project's flat checks had clocked them already (run 226).
- Flat timing fails where a register or register file clock pin gets no
  rising edge, and ``make signoff`` runs the flat checks' bad cases, among
  them slice 2's debug word gates held closed (run 226).

``make signoff SIGNOFF_RECORD=--record`` ran again in a fresh clone of
commit ce76b4f with an empty build (runs 227 to 233). The verdicts are those
of runs 215 to 221, and every sign-off figure is the same but the timed
endpoints and exceptions, which count the clock gates' ``SE`` pins and the
partitions' ``scan_en`` pins that shift now times. Flat timing in shift
gives +219.9 ps of setup at 833.3 ps and +324.1 ps at 937.5 ps, and +8.9 ps
of hold, with every clock pin clocked. ``make handoff`` in the same clone
built every view and both grades' constraints (run 234), and ``signoff run
--release`` there passed the slice and the decoder at 1.0667 GHz (runs 235
and 236) and failed the 1.2 GHz slice and decoder on the held testbench's
gate-level runs alone (runs 237 and 238), as in runs 222 to 225.

The fourth part adds the scan output check of the RTL (run 239,
``runs/239-scan-out.rst``). A 1 in place of the decoder's constant 0 on
``scan_out`` had passed every CI step, because no test read the RTL's scan
outputs. The scan output checker holds all 24 bits at 0 at every edge of
both clocks, in a short bench through functional and shift mode (``make
scan-out``, a CI step, with one bad case for each level), in every run of
``make sim`` and in each level's mutant bench, and each level's sign-off
plants its bad case as a fault. No RTL, constraint or layout script
changed. ``make signoff`` of commit b362565 in a working build rebuilt on a
new machine gave the verdicts and figures of runs 227 to 233 (runs 244 to
250).

The open items of section 1.4 stand, with these changes. The slice's and the
top's spreads are within their shares, the decoder's ``chain_in`` minimum
delay is measured on the layouts, and the two mutant survivors have the
argument of design review rows T3 and T4 in place of a test. One item is
added.

- The top's placement of the return station is sensitive. The east column
  holds the 544 station registers, 1,088 staging registers and 560 launch
  registers beside the east ports and is 70% full in the final layout, so
  the placer spills about 50 station registers with their staging and
  launch partners into the north strip above slice 3 on every build (53 in
  run 204, 51 in its trial). Six placement constraints that held the
  station in the column each missed elsewhere, by 15.0 to 87.3 ps at
  833.3 ps or by global route overflow, because the column meets the rest
  of the top only through the north strip (run 213, section 4). With the
  port net rule the trial placement meets flat setup by 2.1 ps at
  833.3 ps, against 22.5 ps on the main line's placement, so a rebuild of
  the top can still miss at 833.3 ps wherever the placer puts the station.

2. Release 2.1
==============

2.1 Contents
------------

Release 2.1 adds ``CONFLICT_CONTROL`` at 0x0028 (Register bank interface,
section 7.4), whose bit ``READ_CONFLICTS`` restricts ``CONFLICT_COUNT`` to
bundles with a read conflict. It is release 2.0 with one metal-only ECO of
the top (specification, section 8): ``eco/regbank_eco2.patch`` changes the
RTL, the reference model and the testbench in a copy under ``build/``, and
``flow/eco2/eco.tcl`` wires 14 spare cells of two groups in the top's north
strip into the routed top of 2.0. No cell is added, removed, moved or
resized, the fill stays, and only the 32 nets whose pins changed are routed
again. The partitions are those of release 2.0, rebuilt byte for byte.
rtl/ and tb/ on the main line are those of release 2.0. From this release
every project script tells a used spare from an unused one by its
connections and treats a used spare as an ordinary cell. The run record is
runs/174-conflict-control-eco.rst. Release 2.1 is commit 275ab12 of this
repository.

One existing check of the bench changed with the patch: the register map
test read 0x0028 as the first unmapped offset and expected 0 at once with
OKAY. It now takes unmapped offsets from 0x002C on and checks 0x0028 as a
core-held register.

The release was made from a clean checkout. ``make signoff`` on an empty
build folder built release 2.0, applied the ECO and gave the verdicts below
(run 181), each level that passed was run again with the release bars (runs
182 and 183), and ``make handoff`` then built every view, the top's from the
ECO, in the same checkout (run 184). A first such run (run 180) failed on
the ECO's sign-off alone: the sign-off's make rule did not build the patched
RTL's synthesis, so size, equiv, gatesim and record found no
``build/regbank_eco2/1_synth.v``. Commit 275ab12 adds that prerequisite;
every other check and step of run 180 passed.

2.2 Verdicts
------------

The verdict of each level is given in the following table.

.. list-table:: Verdicts of release 2.1
   :header-rows: 1

   * - level
     - make signoff (run 181)
     - release bars
   * - regbank_slice
     - SIGNOFF PASS
     - SIGNOFF PASS (run 182)
   * - regbank_decoder
     - SIGNOFF PASS
     - SIGNOFF PASS (run 183)
   * - regbank_eco2
     - SIGNOFF OPEN, drc on the tool row alone; frozen and goals pass
     - not run, since the level is open

The block is not signed off, because the top is open on one item, so
``make signoff`` ends with an error. Every own check of ``make signoff``
passed in the same run: the register file pad check (3,664 of 3,664 markers
on macro pins), the spare check on the ECO's top and its five bad cases, the
decoder channel check and its bad case, the scan shift simulation through all
24 chains, the SLVT share, the twelve bench runs on the main line and on the
patched copy, the faulty memory wrappers, the 23 mutants of the count's lines
and the 19 of the ECO's lines with their bad cases, the four-state check on
both RTLs, the joined paths, flat timing, flat clock, the floorplan checks
and utilization.

2.3 Figures of 2.0 and 2.1
--------------------------

The main figures of both releases are given side by side below. Those of 2.1
come from runs 178 and 179 on the ECO's layout, which the clean checkout of
run 181 rebuilt byte for byte. The power and drop figures rest on the macros'
typical-only view and are estimates.

.. table:: Release 2.0 and 2.1

   =======================================  ========================  ========================
   figure                                   2.0                       2.1
   =======================================  ========================  ========================
   cells of the block / spares / used       99,659 / 2,064 / 0        99,659 / 2,064 / 14
   cells added / removed / resized / moved                            0 / 0 / 0 / 0
   nets routed again                                                  32 (goal at most 35)
   setup at SS, slice / decoder / top       +6.2 / +11.8 / +51.0 ps   +6.2 / +11.8 / +53.7 ps
   hold at FF, slice / decoder / top        +10.3 / +10.4 / +8.5      +10.3 / +10.4 / +8.2
                                            ps                        ps
   flat setup at SS / hold at FF            +53.0 / +9.1 ps           +53.3 / +9.1 ps
   count event path, setup at SS            +378.4 ps                 +312.3 ps
   read word path, setup at SS              +199.9 ps                 +145.6 ps
   spread slices / decoder                  15.1 / 15.5 ps            15.1 / 15.5 ps
   spread top's registers / trunk           9.6 / 8.6 ps              9.3 / 8.8 ps
   flat skew at SS / FF                     63.4 / 40.2 ps            63.6 / 40.1 ps
   flat insertion at SS                     336.4 ps                  336.5 ps
   power of the block                       157.24 mW                 157.24 mW
   drop VDD / VSS at the top                0.656 / 1.038%            0.656 / 1.038%
   scan chains 0 / 1 / 2 / 3                786 / 786 / 784 / 85      787 / 786 / 784 / 85
   SLVT share                               5.5%                      5.5%
   top DRC markers, M4.W.3                  3,664 in 88 windows       3,664 in 88 windows
   mutants, top: all / control              29 of 30 / 19 of 20       29 of 30 / 19 of 20
   coverage, top: lines / branches          549 of 549 / 156 of       556 of 556 / 160 of
                                            157                       161
   =======================================  ========================  ========================

2.4 Open items
--------------

Every open item of release 2.1 is listed below with its figure. The first is
the only one that a sign-off check reports. The items of release 2.0 in
section 3.4 stand, apart from the two on spares, which this release closes
(a used spare is an ordinary cell to every script, and a spare is wired up).

.. list-table:: Open items of release 2.1
   :header-rows: 1

   * - item
     - figure
     - cause
   * - top drc, rule M4.W.3
     - 3,664 markers in the 88 windows drawn (run 178), all on the register
       files' M4 supply bars, as on the top of 2.0
     - The register files have no layout in the kit, so the top's deck sees
       the pads of the partitions' vias onto the bars without the bars.
       ``make check-macro-pads-regbank_eco2`` holds every marker to a macro
       pin. The item stands in the pending list as a tool row of its own.
   * - the edge of a ``CONFLICT_CONTROL`` write in the bench
     - every checked write met the stream at the same bundle
     - The bench finds the write's edge from two count reads at the same
       clock phase, which rests on the core side acting on a read and a
       write at the same edge. The interface does not state that, so one
       relative timing alone is exercised.
   * - timing fix with spare cells
     - not needed, so untried
     - No changed net missed hold or setup, so the ECO stage wired no hold
       buffer or BUFx4f. The path that would do so is not exercised.
   * - count event path
     - +312.3 ps at SS, 66 ps less than in 2.0
     - The event runs from its repeater to group 50 and back, 30 to 40 ps
       more than the budget's 20 to 30 ps for the gate.
   * - rebuilt GDS
     - a rebuilt level's GDS differs from the earlier file in its timestamps
       alone
     - The GDS writer stamps the date, so a partition's GDS rebuilt from an
       equal DEF needs its own sign-off run again before the top's levels
       check passes (run 177). The clean checkout signs off its own files.
   * - mutant survivors at the top
     - 20 (a slice bank write enable stuck at 1) and 90 (the return head's
       valid stuck at 1), as in 1.2 to 2.0
     - The locked testbench has no test for them. The ECO's own 19 mutants
       are all killed.

3. Release 2.0
==============

3.1 Contents
------------

Release 2.0 is a new base layout of every level (specification, section 7).
The conflict count of release 1.3 is part of the RTL (commit 22c594d merged
the patch of release 1.3 unchanged), so the new base starts from the function
that release 1.3 signed off, and eco/, the ECO's script and its sign-off
configuration have left the main line. Every level carries groups of 16
spare cells on a 20 um grid over its rows, which a later fix can connect by
changing metal and via layers alone: 15 groups in each slice, 10 in the
decoder and 59 in the top, 129 groups and 2,064 cells in the block, 231.3 um2
or 0.56% of the outline. The decoder's east pins take the heights and layers
of slice 0's west pins, so every net across that channel runs straight. The
outline, floorplan, power grid, clock structure, port budgets and locked
limits of release 1.3 stay. The run record is runs/165-spare-cells.rst.
Release 2.0 is commit dd5b8fd of this repository.

The release was made from a clean checkout. ``make signoff`` on an empty
build folder built every level and gave the verdicts below (run 170), each
level that passed was run again with the release bars (runs 171 and 172),
and ``make handoff`` then built every view in the same checkout (run 173).
Every final DEF of run 170 equals that of runs 166 to 168 byte for byte.

3.2 Verdicts
------------

The verdict of each level is given in the following table.

.. list-table:: Verdicts of release 2.0
   :header-rows: 1

   * - level
     - make signoff (run 170)
     - release bars
   * - regbank_slice
     - SIGNOFF PASS
     - SIGNOFF PASS (run 171)
   * - regbank_decoder
     - SIGNOFF PASS
     - SIGNOFF PASS (run 172)
   * - regbank
     - SIGNOFF OPEN, drc on the tool row alone
     - not run, since the level is open

The block is not signed off, because the top is open on one item, so
``make signoff`` ends with an error. Every own check of ``make signoff``
passed in the same run: the register file pad check (3,664 of 3,664 markers
on macro pins), the spare check and its four bad cases, the decoder channel
check and its bad case, the scan shift simulation through all 24 chains, the
SLVT share, the twelve bench runs with the macro checkers, the faulty memory
wrappers, the 23 mutants of the count's lines and their bad case, the
four-state check, flat timing, flat clock, the floorplan check and
utilization.

3.3 Figures of 1.3 and 2.0
--------------------------

The main figures of both releases are given side by side below. Those of 2.0
come from runs 166 to 169, on layouts that a fresh clone rebuilt byte for
byte. Cells exclude fill and taps and include the spares, which are also
given alone. The power and drop figures rest on the macros' typical-only view
and are estimates.

.. table:: Release 1.3 and 2.0

   ======================================  ======================  ======================
   figure                                  1.3                     2.0
   ======================================  ======================  ======================
   cells of the block / spares             97,212 / 0              99,659 / 2,064
   top cells / spares                      16,417 / 0              17,453 / 944
   setup at SS, slice / decoder / top      +7.7 / +9.3 / +36.1 ps  +6.2 / +11.8 / +51.0 ps
   hold at FF, slice / decoder / top       +10.9 / +10.1 / +7.5    +10.3 / +10.4 / +8.5
                                           ps                      ps
   flat setup at SS / hold at FF           +35.7 / +9.2 ps         +53.0 / +9.1 ps
   spread slices / decoder                 19.9 / 20.5 ps          15.1 / 15.5 ps
   spread top's registers / trunk          11.9 / 14.2 ps          9.6 / 8.6 ps
   flat skew at SS / FF                    70.5 / 43.1 ps          63.4 / 40.2 ps
   flat insertion at SS                    325.9 ps                336.4 ps
   power of the block                      156.30 mW               157.24 mW
   drop VDD / VSS at the top               0.651 / 1.044%          0.656 / 1.038%
   scan chains 0 / 1 / 2 / 3               796 / 780 / 780 / 85    786 / 786 / 784 / 85
   SLVT share                              4.9%                    5.5%
   decoder channel nets jogging            243 of 259              0 of 259
   top DRC markers, M4.W.3                 4,165                   3,664 in 88 windows
   mutants, top: all / control             29 of 30 / 19 of 20     29 of 30 / 19 of 20
   coverage, top: lines / branches         549 of 549 / 156 of     549 of 549 / 156 of
                                           157                     157
   ======================================  ======================  ======================

3.4 Open items
--------------

Every open item of release 2.0 is listed below with its figure. The first is
the only one that a sign-off check reports. The items of release 1.2 in
section 5.4 stand, apart from the decoder's macro clocks, its jogging channel
nets and the drc count, which release 2.0 changes as listed here.

.. list-table:: Open items of release 2.0
   :header-rows: 1

   * - item
     - figure
     - cause
   * - top drc, rule M4.W.3
     - 3,664 markers in the 88 windows drawn (run 168), all on the register
       files' M4 supply bars
     - As in releases 1.0 to 1.3: the register files have no layout in the
       kit, so the top's deck sees the pads of the partitions' vias onto
       the bars without the bars. ``make check-macro-pads`` holds every
       marker to a macro pin. Tried again with sign-off 1.6d; the item
       stands in the pending list as a tool row.
   * - slice setup slack
     - +6.2 ps on the return pass (ret_in_data[141] to ret_out_data[13]),
       +7.7 ps in release 1.3
     - The new placement around the spares. A metal fix on a path of that
       slack cannot take a spare 25 um away (specification, section 7.3).
   * - spare group counts
     - slice 15 against about 18 planned, top 59 against about 50
     - The slice's grid points all fell on its channels and band, and the
       top's 17.7 um east column needed three more groups.
   * - spare flops once used
     - every project script leaves instances named ``spare_`` out of its
       register, clock pin and scan lists
     - A fix that takes a spare flop into use must name it in its own chain
       and clock checks (integration notes, section 12).
   * - no spare wired up
     - none used
     - Release 2.1 is to show a metal-only fix on this base.
   * - decoder macro clocks
     - within 3 ps of the middle of the register window (run 166)
     - Closed: 6 to 13 ps late in release 1.2.
   * - mutant survivors
     - top 20 (a bank write enable stuck at 1) and 90 (the return launch
       data loaded in every cycle), as in release 1.2
     - Survivor 20 is caught by the macro enable checker in ``make sim``;
       90 was reasoned equivalent in release 1.2. No new test was written.
   * - typical-only register file view
     - every path through a macro, power and drop
     - These figures are estimates, since the kit gives the macros one view.

4. Release 1.3
==============

4.1 Contents
------------

Release 1.3 adds the register ``CONFLICT_COUNT`` at 0x0024, a read-to-clear
count of the bundles that raise a conflict event (Register bank interface,
section 7.3). It is release 1.2 with one functional ECO of the top
(specification, section 6): ``eco/regbank_eco1.patch`` changes the RTL of
``regbank_core_registers`` and the AHB slave's decode, the reference model
and the testbench, and ``flow/eco1/eco.tcl`` adds the count, its select, the
read terms and the decode to the routed top of release 1.2 with 178 new
cells, moving, sizing or removing none. The RTL, testbench and flow of
release 1.2 are unchanged, so make still rebuilds its database, and the
partitions are those of release 1.2. The ECO has its own sign-off
configuration, ``signoff/regbank_eco1.toml``, with the top's limits (locked as
``regbank_eco1.limits.toml``), a frozen comparison with the routed top of
release 1.2 and goals on the figures of the change. The run record is
runs/152-conflict-count-eco.rst.

One existing check changed with the patch: the register map test took
0x0024 as the first unmapped offset and expected it to read 0 at once with
OKAY. Unmapped offsets now start at 0x0028, and every read of 0x0024 is
checked against the model's count. The count's directed test runs after the
register map test in the same run, since the sign-off bench holds twelve
runs.

The release was made from a clean checkout. ``make signoff`` on an empty
build folder built release 1.2, applied the ECO and gave the verdicts below
(run 161), each level that passed was run again with the release bars (runs
162 and 163), and ``make handoff`` then built every view in the same
checkout (run 164).

4.2 Verdicts
------------

The verdict of each level is given in the following table.

.. list-table:: Verdicts of release 1.3
   :header-rows: 1

   * - level
     - make signoff (run 161)
     - release bars
   * - regbank_slice
     - SIGNOFF PASS
     - SIGNOFF PASS (run 162)
   * - regbank_decoder
     - SIGNOFF PASS
     - SIGNOFF PASS (run 163)
   * - regbank_eco1
     - SIGNOFF OPEN, drc on the tool row alone
     - not run, since the level is open

The block is not signed off, because the ECO's top is open on one item, so
``make signoff`` ends with an error. Every own check of ``make signoff``
passed in the same run: the register file pad check, the scan shift
simulation through all 24 chains, the SLVT share, the patched bench, the 23
mutants of the new lines and their bad case, the four-state check, the
faulty memory wrappers, flat timing, flat clock, the floorplan check and
utilization.

4.3 Figures of 1.2 and 1.3
--------------------------

The main figures of both releases are given side by side below. Those of
1.3 come from run 160 on the layout that the clean checkout of run 161
rebuilt. The power and drop figures rest on the macros' typical-only view
and are estimates.

.. table:: Release 1.2 and 1.3

   =====================================  =========================  =========================
   figure                                 1.2                        1.3
   =====================================  =========================  =========================
   top cells                              16,239                     16,417
   cells added, moved, sized, removed     --                         178, 0, 0, 0
   nets routed again                      --                         252
   setup at SS, top, func / shift         +34.2 / +374.3 ps          +36.1 / +371.4 ps
   hold at FF, top, func / shift          +8.7 / +8.7 ps             +7.5 / +7.5 ps
   flat setup at SS / hold at FF          +34.9 / +9.2 ps            +35.7 / +9.2 ps
   clock spread, top's registers / trunk  12.1 / 13.7 ps             11.9 / 14.2 ps
   flat skew at SS / FF                   69.9 / 42.4 ps             70.5 / 43.1 ps
   flat insertion at SS                   324.6 ps                   325.9 ps
   power of the block                     156.26 mW                  156.30 mW
   drop VDD / VSS at the top              0.651 / 1.044%             0.651 / 1.044%
   scan chains 0 / 1 / 2 / 3              780 / 780 / 780 / 85       796 / 780 / 780 / 85
   cells of the block                     97,034                     97,212
   SLVT share                             4.9%                       4.9%
   top DRC markers, M4.W.3                4,229                      4,165
   mutants, top: all / control            29 of 30 / 19 of 20        29 of 30 / 19 of 20
   coverage, top: lines / branches        540 of 540 / 151 of 152    549 of 549 / 156 of 157
   =====================================  =========================  =========================

The partitions' figures are those of release 1.2 (slice +7.7 and +10.9 ps,
decoder +9.3 and +10.1 ps, runs 157 and 158).

4.4 Open items
--------------

Every open item of release 1.3 is listed below with its figure. The first is
the only one that a sign-off check reports. The items of release 1.2 in
section 5.4 stand as they are, apart from its drc count.

.. list-table:: Open items of release 1.3
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ECO's top drc, rule M4.W.3
     - 4,165 markers (run 160), all on the register files' M4 supply bars
     - As in releases 1.0 to 1.2: the register files have no layout in the
       kit, so the top's deck sees the pads of the partitions' vias onto
       the bars without the bars. ``make check-macro-pads-regbank_eco1``
       holds every marker to a macro pin. The 64 markers of release 1.2
       that are gone lie in slices 1 and 2 beside their channel, where both
       tops hold the same shapes on every layer, so the deck reports the
       same geometry differently. The item stands in the pending list as a
       tool row.
   * - the parent clock net of the new leaf is not listed under ``except``
     - the frozen clock tree check passes with 17 changes, the count
       registers and their leaf
     - The check does not take the parent net as a change, since its driver,
       cells and places stay, and a name that matches no change fails it.
   * - hold on a scan input of the decoder
     - +7.5 ps at FF against +8.7 ps in release 1.2 (run 160)
     - The decoder's clock pin comes 1.4 ps later in the flat clock run,
       likely by coupling from the new nets under the trunk; not traced
       further.
   * - meeting edge of a read and a counted bundle
     - the bench shows that no bundle is lost or counted twice at a read's
       edge (4 of 40 swept reads acted at that edge)
     - The interface gives no latency from the address phase to the core
       edge where a read acts, so the ports cannot tell on which side of
       that edge a bundle falls.
   * - reads waiting when the core reset falls
     - 10 of 16 completed with OKAY, up to 11.25 ns after the fall
     - The slave sees the core's reset through a synchronizer. The interface
       now states that bound (section 7.2).
   * - typical-only register file view
     - every path through a macro, power and drop
     - These figures are estimates, since the kit gives the macros one view.

5. Release 1.2
==============

5.1 Contents
------------

Release 1.2 is commit a68b866 of this repository. It builds each partition's
clock so that the clock slew limit and the clock spread shares are met when
the tree stage ends (specification, sections 3.6 and 5.4): the registers
behind every clock gate get a subtree from the tree builder, the ECO sets each
register file's clock again on the routed partition's extracted wires, and
the top trims each group of its trunk to the balance target. The RTL, the
function, the ports, the latencies, the floorplan, the outline, the locked
limits and the locked testbench are those of release 1.1. Beside the layout
scripts the release holds the rule for when each register file port may be
enabled (specification, section 1.3), the macro enable checker that derives
those enables from the partitions' ports, three planted faults that it must
catch, and the reports ``make clock-gates`` and the trunk's spread in
``make clock-flat``. The run record is runs/138-clock-subtrees.rst.

The release was made from a clean checkout. ``make signoff`` on an empty
build folder gave the verdicts below (run 148), each level that passed was
run again with the release bars (runs 149 and 150), and ``make handoff`` then
built every view in the same checkout (run 151).

5.2 Verdicts
------------

The verdict of each level is given in the following table.

.. list-table:: Verdicts of release 1.2
   :header-rows: 1

   * - level
     - make signoff (run 148)
     - release bars
   * - regbank_slice
     - SIGNOFF PASS
     - SIGNOFF PASS (run 149)
   * - regbank_decoder
     - SIGNOFF PASS
     - SIGNOFF PASS (run 150)
   * - regbank
     - SIGNOFF OPEN, drc on the tool row alone
     - not run, since the level is open

The block is not signed off, because the top is open on one item, so
``make signoff`` ends with an error. Every own check of ``make signoff``
passed in the same run: the register file pad check, the scan shift
simulation through all 24 chains, the SLVT share, the four-state check, the
faulty memory wrappers, flat timing, flat clock, the floorplan check and
utilization. Each level's record check passed against runs 144, 145 and 147,
and every routed layout (DEF) equals that of those runs byte for byte. The
run took 2,116 s on 8 threads.

5.3 Figures of 1.1 and 1.2
--------------------------

The main figures of both releases are given side by side below. Those of 1.2
come from runs 143 to 147 on the layouts that the clean checkout of run 148
rebuilt. The power and drop figures rest on the macros' typical-only view and
are estimates.

.. table:: Release 1.1 and 1.2

   =====================================  =========================  =========================
   figure                                 1.1                        1.2
   =====================================  =========================  =========================
   flat skew at SS / FF                   99.9 / 70.0 ps             69.9 / 42.4 ps
   flat insertion at SS                   336.9 ps                   324.6 ps
   clock spread, each slice / decoder     58.0 / 16.5 ps             19.9 / 20.5 ps
   clock spread, top's registers / trunk  22.8 / 9.6 ps              12.1 / 13.7 ps
   clock buffers, slice / decoder / top   97 / 57 / 143              354 / 68 / 122
   power, slice / decoder / block         31.94 / 17.26 /            32.46 / 17.43 /
                                          153.95 mW                  156.26 mW
   setup, slice / decoder / top           +10.2 / +1.4 / +36.5 ps    +7.7 / +9.3 / +34.2 ps
   hold, slice / decoder / top            +10.4 / +11.1 / +8.6 ps    +10.9 / +10.1 / +8.7 ps
   drop VDD, slice / decoder / top        0.265 / 0.155 / 0.64%      0.224 / 0.148 / 0.651%
   drop VSS, slice / decoder / top        0.190 / 0.161 / 1.01%      0.225 / 0.136 / 1.044%
   flat setup at SS / hold at FF          +40.8 / +3.8 ps            +34.9 / +9.2 ps
   cells of the block                     95,759                     97,034
   SLVT share                             3.9%                       4.9%
   top DRC markers, M4.W.3                4,165                      4,229
   mutants, slice: all / control          29 of 30 / 19 of 20        30 of 30 / 19 of 20
   =====================================  =========================  =========================

5.4 Open items
--------------

Every open item of release 1.2 is listed below with its figure. The first is
the only one that a sign-off check reports.

.. list-table:: Open items of release 1.2
   :header-rows: 1

   * - item
     - figure
     - cause
   * - top drc, rule M4.W.3
     - 4,229 markers (run 147), all on the register files' M4 supply bars
     - As in releases 1.0 and 1.1, and tried again with the current sign-off
       command (run 138): the register files have no layout in the kit, so
       the top's deck sees the pads of the partitions' vias onto the bars
       without the bars. ``make check-macro-pads`` holds every marker to a
       macro pin. The item stands in the pending list as a tool row.
   * - decoder macro clocks late in its window
     - 6 to 13 ps after the middle of the register window; spread 20.5 ps
       against the 25 ps share (run 143)
     - Their leaves have no delay buffer for the ECO to take out, and no size
       of leaf or gate came nearer. Within the share.
   * - macro enable checker outside some runs
     - runs in the simulator, the partitions' extra benches and three planted
       faults
     - Sign-off's own bench and gate simulation accept no file that binds
       into the design, and the top's flattened mutant netlist keeps no
       partition instance, so the top's survivor 20 (a bank write enable
       stuck at 1) is caught only by the planted fault.
   * - mutant survivors
     - slice control 109; decoder 16, 91 and 101; top 20 and 90
     - Each was read against the RTL; none was written a new test. The
       slice's 109 (the broadcast's valid bit stuck at 1 where a bank read
       enable is formed) cannot act, since the decoder sends no read bit
       without the valid bit. The decoder's 91 and 101 and the top's 90 load
       a held value (replay warp and index, conflict warp, index and kind,
       return launch data) in every cycle instead of only with its valid
       bit, which the ports show only while that bit is low, where the
       interface leaves the value free. The decoder's 16 drops the reset of
       one stage's valid bit, which its own input clears one cycle into a
       reset that lasts 15 ns. The top's 20 (a bank write enable stuck at 1)
       is caught by the enable checker in ``make sim``.
   * - nets between the decoder and slice 0
     - 259 nets jog in their 3.024 um channel (run 119)
     - As in release 1.0.
   * - typical-only register file view
     - every path through a macro, power and drop
     - These figures are estimates, since the kit gives the macros one view.

6. Release 1.1
==============

6.1 Contents
------------

Release 1.1 is commit 2c2179e of this repository. It gates each clock pin of
the 35 register files with its port's enable, 16 gates in a slice and 6 in
the decoder, with ``scan_en`` as their test enable (specification, sections
2.1 and 5.6). The function, the ports, the latencies, the enables, the
floorplan and the outline are those of release 1.0. The reason is the power
report of release 1.0 (run 124), in which free-running register-file clocks
drew 45.9 of the slice's 58.87 mW. Beside the RTL change the release holds
the macro clock checker and its faulty wrappers, the clock tree stage that
places each gate beside its pins at the median register's arrival, two ECO
steps (passes that miss their bound, far clock pins of a gated net), the
top's long nets on M6 and M7, the locked power goals and the block's picture
from the merged GDS. The later commits add documents and the
``make macro-paths`` report, and change no built result.

The release was made from a clean checkout. ``make signoff`` on an empty
build folder gave the verdicts below (run 134), and each level that passed was
run again with the release bars (runs 135 and 136). ``make handoff`` then
built every view in the same checkout and each stand-alone SDC passed its
check in plain STA (run 137).

6.2 Verdicts
------------

The verdict of each level is given in the following table.

.. list-table:: Verdicts of release 1.1
   :header-rows: 1

   * - level
     - make signoff (run 134)
     - release bars
   * - regbank_slice
     - SIGNOFF PASS
     - SIGNOFF PASS (run 135)
   * - regbank_decoder
     - SIGNOFF PASS
     - SIGNOFF PASS (run 136)
   * - regbank
     - SIGNOFF OPEN, drc on the tool row alone
     - not run, since the level is open

The block is not signed off, because the top is open on one item. Every own check of
``make signoff`` passed in the same run: the register file pad check, the
scan shift simulation through all 24 chains, the SLVT share, the four-state
check, the faulty memory wrappers, flat timing, flat clock, the floorplan
check and utilization. The run took 2,075 s on 8 threads.

6.3 Figures of 1.0 and 1.1
--------------------------

The main figures of both releases are given side by side below. Those of 1.1
come from runs 130 to 133, whose layouts the clean checkout of run 134
rebuilt equal byte for byte. The power and drop figures rest on the macros'
typical-only view and are estimates.

.. table:: Release 1.0 and 1.1

   =====================================  ======================  ======================
   figure                                 1.0                     1.1
   =====================================  ======================  ======================
   power, slice / decoder / block         58.87 / 22.29 /         31.94 / 17.26 /
                                          266.73 mW               153.95 mW
   power goals                            none                    36 / 18.5 / 172 mW
   register files, slice / decoder        47.44 / 17.84 mW        21.18 / 12.80 mW
   least power of one register file       5.89 mW                 2.60 mW
   setup, slice / decoder / top           +6.5 / +4.6 / +48.3 ps  +10.2 / +1.4 / +36.5 ps
   hold, slice / decoder / top            +11.3 / +9.6 / +8.6 ps  +10.4 / +11.1 / +8.6 ps
   drop VDD, slice / decoder / top        0.218 / 0.215 / 1.17%   0.265 / 0.155 / 0.64%
   drop VSS, slice / decoder / top        0.203 / 0.199 / 1.50%   0.190 / 0.161 / 1.01%
   flat setup at SS / hold at FF          +47.7 / +8.8 ps         +40.8 / +3.8 ps
   flat insertion / skew at SS            327.6 / 72.0 ps         336.9 / 99.9 ps
   clock spread in a slice                29.9 ps                 58.0 ps
   cells of the block                     98,958                  95,759
   SLVT share                             6.5%                    3.9%
   top DRC markers, M4.W.3                3,952                   4,165
   mutants at the top, all / control      29 of 30 / 19 of 20     29 of 30 / 19 of 20
   =====================================  ======================  ======================

6.4 Open items
--------------

Every open item of release 1.1 is listed below with its figure. The first is
the only one that a sign-off check reports.

.. list-table:: Open items of release 1.1
   :header-rows: 1

   * - item
     - figure
     - cause
   * - top drc, rule M4.W.3
     - 4,165 markers (run 132), all on the register files' M4 supply bars
     - As in release 1.0: the register files have no layout in the kit, so
       the top's deck sees the pads of the partitions' vias onto the bars
       without the bars. ``make check-macro-pads`` holds every marker to a
       macro pin. The item stands in the pending list as a tool row.
   * - flat clock skew and slice spread
     - skew 99.9 ps against 100 ps, slice spread 58.0 ps against a 25 ps
       share (run 133)
     - The ECO put seven registers of one temporary behind a clock buffer
       of their own, because their clock pins' slew was over its limit,
       and they are now the latest sinks. Balancing them at the tree stage
       was not done.
   * - decoder setup
     - +1.4 ps at ``chain_in[19]`` (run 130)
     - The first-lane chain into the uniform write-back keeps the least
       margin, as in release 1.0 (+4.6 ps).
   * - macro clock checker outside sign-off's own bench
     - runs in the simulator, the extra bench and a planted fault
     - Sign-off's bench accepts no file that binds into the design, so the
       checker does not run in its bench runs or gate simulation.
   * - mutant survivor in the slice
     - ``u_decode.bank_read_enable[2]`` stuck at 1 (run 131)
     - Bank 2 is read in every cycle. No output shows it and the checker
       follows ``ren_in``, so it costs only power.
   * - nets between the decoder and slice 0
     - 259 nets jog in their 3.024 um channel (run 119)
     - As in release 1.0.
   * - typical-only register file view
     - every path through a macro, power and drop
     - These figures are estimates, since the kit gives the macros one view.

7. Release 1.0
==============

7.1 Contents
------------

Release 1.0 is commit 6d42c61 of this repository. It holds the RTL of
the register bank and its testbench, the constraints of each level by mode,
the synthesis, floorplan, power grid, scan, placement, clock tree, routing and
ECO scripts of every level, the sign-off configurations with the locked
limits, and the documents. Nothing generated is part of it: ``make signoff``
rebuilds every level from the checkout to GDS and signs it off, and
``make handoff`` builds the views for chip integration in build/handoff, as
listed in the integration notes (section 8).

The release was made from a clean checkout. ``make signoff`` on an empty
build folder gave the verdicts below (run 124), ``make handoff`` then built
every view and passed its constraint checks (run 125), and each level that
passed was run again with the release bars (runs 126 and 127).

In run 124 the utilization check failed: it read the placed views of the
partitions, which a clean build no longer writes, and stopped on a missing
file. It reads the routed abstracts since commit 2960352, and it passed after
that commit in the same build.

7.2 Verdicts
------------

The verdict of each level is given in the following table.

.. list-table:: Verdicts of release 1.0
   :header-rows: 1

   * - level
     - make signoff (run 124)
     - release bars
   * - regbank_slice
     - SIGNOFF PASS
     - SIGNOFF PASS (run 126)
   * - regbank_decoder
     - SIGNOFF PASS
     - SIGNOFF PASS (run 127)
   * - regbank
     - SIGNOFF OPEN, drc on the tool row alone
     - not run, since the level is open

The block is not signed off, because the top is open on one item.

7.3 Open items
--------------

Every open item is listed below with its figure. The first is the only one
that a sign-off check reports.

.. list-table:: Open items of release 1.0
   :header-rows: 1

   * - item
     - figure
     - cause
   * - top drc, rule M4.W.3
     - 3,952 markers (run 122), all on the register files' M4 supply bars
     - The register files have no layout in the kit, so the top's deck sees
       the pads of the partitions' vias onto the bars without the bars, whose
       0.096 um height the rule flags. ``make check-macro-pads`` holds every
       marker to a macro pin. The item stands in the pending list as a tool
       row.
   * - clock spread inside a slice
     - 29.9 ps at SS against a 25 ps share (run 119)
     - The flat skew is 72.0 ps against the 100 ps limit, so the share is
       exceeded but the limit is kept.
   * - nets between the decoder and slice 0
     - 259 nets jog in their 3.024 um channel (run 119)
     - The decoder's east pins follow its own edge plan, not slice 0's west
       pins. The channel routes them with no violation.
   * - typical-only register file view
     - every path through a macro, power and drop
     - These figures are estimates, since the kit gives the macros one view.
   * - thin partition margins
     - decoder setup +4.6 ps at chain_in (run 120)
     - The first-lane chain's trip leaves the decoder 158.75 ps, most of it
       taken by the hold cells that its chain inputs need at FF.
