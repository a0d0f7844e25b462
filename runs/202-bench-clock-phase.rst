.. ===========================================================================
.. 202-bench-clock-phase.rst : testbench timed trials at any core period
.. ===========================================================================

===========================================
202 Timed trials at any core period
===========================================

1. Change
=========

The 1.2 GHz configurations of release 3.0 end OPEN on their gate-level runs
of ``test=registers`` (run 186, section 5). The held testbench's
``CONFLICT_CONTROL`` meeting check takes ``fabric_cycle % 3`` as one phase
of both clocks, which is true only where three fabric cycles last eight core
cycles. The amendment replaces every such assumption by a measurement of the
two clocks while the bench runs. It is one patch of ``tb/``,
``runs/202-bench-clock-phase.patch``, which applies with ``git apply`` to
commit 81ad5a4. ``tb/`` itself is unchanged until the patch is adopted.
``tools/bench_periods.mk`` runs every figure below, and its targets are named
with each table.

2. Assumptions of the held testbench
====================================

The places of the held bench that depend on the ratio of the two clocks or
on the simulator's rounding of the half period are listed in the following
table. The simulator rounds the core half period to 1 ps (417 ps at
0.8333 ns, 469 ps at 0.9375 ns). With that rounding, rising edges of the two
clocks fall at one instant at 0.82, 0.86 and 0.90 ns, and falling edges at
every period from 0.80 to 0.95 ns, 0.9375 ns included. Only 1.00 ns has no
such instant.

.. list-table:: Ratio and rounding assumptions of the held bench
   :header-rows: 1

   * - place
     - assumption
     - from 0.80 to 1.00 ns
     - amendment
   * - ``pick_phase``
     - ``fabric_cycle % 3`` names one phase of both clocks, which drifts
       0.5 ps a core cycle
     - 0.9375 ns only; at 0.8333 ns the three phases coincide and drift
       2 ps a fabric cycle
     - replaced by ``clear_start``
   * - ``control_trial``
     - trials started at the same ``fabric_cycle % 3`` act at the same bundle
       of their streams
     - 0.9375 ns only
     - start measured, relation of the clocks recorded at every fabric rise
   * - ``control_meeting``
     - two reads that agree place the write between them at their bundle
     - fails: at 0.8333 ns, start 2 of both builds of section 6, the reads
       agree at bundle 5 and the write acts at bundle 4. There a fabric fall meets a core fall once every
       417 fabric cycles, and around the same point the fabric rises move
       from 1 ps before to 1 ps after a core rise, so the stream start and
       the request edge can each move by a core edge between two trials
     - a set is judged only where the three trials recorded the same relation
   * - ``count_meeting``
     - a sweep of 10 core cycles, four passes wherever the clocks stand,
       moves the pair past the read one edge at a time
     - fails at 0.88 ns (section 4)
     - every read of a pass starts at the relation of the first
   * - ``held = 2 + offset % 3`` (``count_reset_error``),
       ``held = 3 + offset % 3`` (``count_fabric_reset``)
     - none of the clocks: neighbouring trials hold different counts, so a
       value left from the trial before cannot pass
     - holds
     - kept
   * - fabric clock started 0.3 ns after the core clock
     - edges of the two clocks never meet
     - fails (see above); the phase pick and the address edge of a count read
       rested on it
     - offset kept; ``core_edges_now`` counts a core edge at the same instant
       as a fabric rise whichever clock the simulator wakes first
   * - ``repeat (4) @(negedge fabric_clk)`` before a timed trial
     - four fabric cycles cover the acknowledge's core side and both
       synchronizers
     - not seen to fail, but the core side, about three core cycles, is
       counted in fabric cycles
     - ``SYNC_EDGES + 4`` core cycles, then four fabric cycles
   * - ``wait_core(16)`` before an access started in core reset
     - 16 core cycles exceed the 11.25 ns within which an access may still
       answer OKAY
     - holds: 12.8 ns at 0.80 ns
     - kept
   * - ``wait_core(SYNC_EDGES + 8)`` before a read after a core reset
     - 12 core cycles and the read's address phase exceed the release path
       of about four core cycles and two fabric edges
     - holds: about 12 ns against at most 8.2 ns at 0.80 ns, estimated
       from the synchronizers of the RTL
     - kept
   * - 40 core-cycle offsets of the reset sweeps
     - cover an access of at most 12 fabric cycles
     - holds: 32 ns at 0.80 ns
     - kept
   * - ``int'(3.0 * FABRIC_NS / period_ns)`` and ``(SYNC_EDGES + 4) *
       period_ns`` of a cut count or debug read
     - the stated period stands for the simulated one
     - holds: at most 0.5 ps a core cycle apart
     - kept

3. Amendment
============

A timed trial starts at a fabric falling edge whose gap to the next core
falling edge, measured at that edge with ``$realtime``, is at least a quarter
of the measured core period from either core edge (``START_CLEAR``). Its
access and its stream are queued at that core edge. At every fabric rise of
the trial a small process records the core edges since the start, twice
over, plus 1 where the rise falls at a core edge. Before a trial starts, the
bench forecasts that list over 12 fabric rises from the last edges and
periods of both clocks, and the second and third trials of a set, and every
read of a sweep pass after its first, start only where the forecast equals
that of the first. The forecast only chooses the start, and the recorded
lists judge the set.

A ``CONFLICT_CONTROL`` set is judged only where its three recorded lists
agree, and its two reads must then give the same bundle, which the held
bench did not ask. The outcome each check expects is otherwise as before.
Sets are added until four writes of each value are judged (at most 32 sets),
and the check fails below four, or with none of a direction as before. The
count sweep adds passes until five reads have met the pair (at most 12
passes) and fails below five.

4. The 0.88 ns failure of record 186
====================================

Record 186 saw one of six random starts of ``test=registers`` fail at
0.88 ns on another check. In sign-off's own bench build, start 4 fails there
with:

.. code-block:: text

   ERROR core edge 13674, 12032.800 ns: no read acted at the edge of a counted bundle
   conflict_count meeting edge: 40 attempts, 0 acted at the edge of a counted bundle, 24 before the pair, 16 after it

The fault is in the bench. A count read acts a whole number of fabric cycles
after it is queued, plus the core synchronizer, so its act edge moves by
about three core edges when the point where it is queued crosses a fabric
edge. ``count_meeting`` queues the read wherever the last attempt left the
clocks and moves the pair one core cycle per attempt. Start 1 of the
simulator's own build fails in the same way, and run with ``+trace`` it shows that
every one of the four passes read 2 (both bundles before the read) at offsets
0 to 3 and 0 (both after it) at offsets 4 to 9, so the act edge stepped over the
pair between two attempts in every pass, and no attempt could meet it. Every
read gave a value that the model allows at some edge of its window, so the
RTL is not at fault. The amended sweep starts every read of a pass at the
relation of the first, and no run of section 6 missed the pair.

5. Checked trials
=================

The following table gives the trials that the two timed checks judge, in
every run of ``test=registers`` at the two grades (eight starts each, both
bench builds of section 6, ``make bench-periods``). Held figures at
0.8333 ns include the starts that fail.

.. list-table:: Checked trials per run, held and amended
   :header-rows: 1

   * - check
     - held 0.9375 ns
     - held 0.8333 ns
     - amended 0.9375 ns
     - amended 0.8333 ns
   * - ``CONFLICT_CONTROL`` writes of 1 judged
     - 4
     - 4
     - 4
     - 4
   * - ``CONFLICT_CONTROL`` writes of 0 judged
     - 4
     - 4
     - 4
     - 4
   * - sets left out
     - 0
     - 0
     - 0
     - 0
   * - ``CONFLICT_COUNT`` sweep attempts
     - 40
     - 40
     - 50
     - 50
   * - reads that met the pair
     - 4 or 5
     - 4
     - 5
     - 5

Other counts of the run move because the later random parts draw from a
generator that the extra attempts have advanced. At 0.9375 ns, start 1 of
the Verilator build, count reads checked against the model rose from 348 to
368 and ``CONFLICT_CONTROL`` writes from the random mixed stream fell from
88 to 82.

6. test=registers from 0.80 to 1.00 ns
======================================

Each bench was built twice with the sign-off bench's Verilator options,
once through the simulator's Verilator front end and once through Verilator
itself, over the RTL, memory models and cell models of ``tb/bench.f``. Both
builds run, but for the same ``+verilator+seed+N`` they give different
random starts. At 0.8333 ns the held bench fails start 2 alone in the first
build, and starts 2, 5, 6 and 8 in the second, which agrees with the starts
2, 5 and 6 of 1 to 6 that record 186 and the pending rows name. The
Verilator build therefore stands in for sign-off's starts, and both are
given. Every run is ``+verilator+seed+1 +test=registers
+seed=12 +period_ns=P +verilator+rand+reset+2 +verilator+seed+N`` with N
from 1 to 8. The passes of ``make bench-periods`` are given in the following
table.

.. list-table:: Passing starts of eight, test=registers on the RTL
   :header-rows: 1

   * - period (ns)
     - held, simulator
     - amended, simulator
     - held, Verilator
     - amended, Verilator
   * - 0.80
     - 4
     - 8
     - 2
     - 8
   * - 0.82
     - 8
     - 8
     - 8
     - 8
   * - 0.8333
     - 7
     - 8
     - 4
     - 8
   * - 0.84
     - 7
     - 8
     - 4
     - 8
   * - 0.85
     - 2
     - 8
     - 1
     - 8
   * - 0.86
     - 0
     - 8
     - 0
     - 8
   * - 0.88
     - 6
     - 8
     - 7
     - 8
   * - 0.90
     - 0
     - 8
     - 0
     - 8
   * - 0.92, 0.9375, 0.95, 1.00
     - 8
     - 8
     - 8
     - 8

The held bench fails at every period that record 186 names (0.8333, 0.84,
0.85, 0.88 and 0.90 ns), with the messages of that record, and also at 0.80
and 0.86 ns, which it did not run. Its failures at 0.80 and 0.86 ns are ``no
write of READ_CONFLICTS was checked at the edge of a counted bundle``. The
amended bench passes all 192 runs.

7. Every run at both grades
===========================

The twelve runs of the design description, amended, ran at both grades
from eight random starts each in both builds (``make bench-periods-tests``,
384 runs). Every run passed, as the following table gives.

.. list-table:: Passing starts of eight, amended bench on the RTL
   :header-rows: 1

   * - runs
     - 0.8333 ns, simulator
     - 0.8333 ns, Verilator
     - 0.9375 ns, simulator
     - 0.9375 ns, Verilator
   * - ``workload``, ``replay``, ``loads``, ``waiting_returns``,
       ``debug_load``, ``uniform``, ``core_reset``, ``fabric_reset``,
       ``reset_crossings``, ``conflicts``, ``ordering``, ``registers``
     - 8 each
     - 8 each
     - 8 each
     - 8 each

8. Mutants
==========

Sign-off's mutant draw was run with the amended bench from a trial
configuration (``make bench-periods-mutants``: the top's configuration with
a design description naming the patched copy, locked limits included). It
drew the same 50 mutants with the same verdicts as the release 3.0 run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 374 s
   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The project's own mutants of the count and of ``CONFLICT_CONTROL`` ran in a
clone of commit 81ad5a4 with the patch applied (``make THREADS=4
count-mutants`` and ``control-mutants``, build folder outside the
repository), at 0.9375 ns:

.. code-block:: text

   count_mutants: 23 killed, 0 survived
   control_mutants: 19 killed, 0 survived
   control_mutants: event_new_value   killed by registers-12: ... write of READ_CONFLICTS 1
     at bundle 4 of the stream: 4 bundles counted, ...

.. list-table:: Mutant scores, held and amended
   :header-rows: 1

   * - draw
     - held (release 3.0)
     - amended (this run)
   * - sign-off, all
     - 29 of 30
     - 29 of 30
   * - sign-off, control
     - 19 of 20
     - 19 of 20
   * - count mutants
     - 23 of 23 (run 196)
     - 23 of 23
   * - ``CONFLICT_CONTROL`` mutants
     - 19 of 19 (run 196)
     - 19 of 19

9. Survivors 20 and 90
======================

Neither survivor changes what a port or a register read shows, so no test
of the bench can kill it, and the sign-off bench may not look inside the
block.

Mutant 20 holds the write enable of macro 1 of bank 2 in slice 3 at 1. The
enable is the OR of the macro's two lane bits, and its write mask is the
same two bits, each spread over its 32-bit half (``regbank_slice_bank``).
Wherever the mutant differs from the design both lane bits are 0, so the
macro is clocked and writes its row under a mask of zeros, which leaves
every bit as it was. Reads, and with them every operand and ``DEBUG`` word,
see the same contents. Only the macro's write clock and ``wen_in`` toggle in
cycles without a write, which costs power.

The project's macro enable checker watches those pins, and it catches the
mutant. ``tests/cases/macro_enable_slice3_bank2_write_stuck.patch`` writes
mutant 20 as a patch of ``rtl/``. The four slices share one module, so the
patch brings the slice index and the bank number into ``regbank_slice_bank``
and holds the write enable at 1 only where they are 3 and 2 and the macro is
1. ``make sim-enable-mutant`` (commit e207e78) runs ``test=workload`` with
seed 1 and both macro checkers, once on ``rtl/`` and once on a patched copy.
The workload writes that macro through both result slots and the return,
and the mutant differs in every cycle without a write, so no other run was
needed. The checker predicts each bank macro's write enable from the
slice's broadcast words, kept for the depth of the write pipeline, the
result masks and the return beat, and its judge at the macro reports
``wen_in`` at 1 where no write was predicted. The macro clock checker stays
silent, because the write clock follows the held enable.

The target was run with ``THREADS=4`` at both grades. Its results are given
in the following table.

.. list-table:: Workload with the macro checkers, rtl/ and mutant 20
   :header-rows: 1

   * - period
     - rtl/
     - mutant 20
     - cycles of ``wen_in`` at 1 without a write
     - run time, rtl/ and mutant
   * - 0.9375 ns
     - BENCH PASS, no enable error
     - enable error, exit 1
     - 4,150 of 6,630 judged
     - 0.6 s and 0.8 s
   * - 0.8333 ns
     - BENCH PASS, no enable error
     - enable error, exit 1
     - 4,166 of 6,647 judged
     - 0.6 s and 1.0 s

The run at 0.9375 ns printed:

.. code-block:: text

   workload-1-0.9375        rtl/     pass    0.6 s  BENCH PASS
   workload-1-0.9375        mutant   fails as it must    0.8 s, exit 1
   ERROR: tests/bench/regbank_macro_enable_check.sv:273: regbank_tb.dut.u_slice3.g_bank[2].u_bank.g_macro[1].u_sram.u_macro.u_enable_check: macro enable wen_in of bank 2 macro 1 was 1, expected 0, at 9.849 ns
   BENCH PASS
   regbank_tb.dut.u_slice3.g_bank[2].u_bank.g_macro[1].u_sram.u_macro.u_enable_check: macro enable wen_in of bank 2 macro 1 missed 4150 of 6630 judged core cycles, 10 not judged

At 0.8333 ns the first error came at 8.757 ns, with 4,166 of 6,647 judged
cycles missed. The bench's own verdict on the mutant is still BENCH PASS,
because none of its checks sees the mutant. The run fails on the checker's
error alone, which makes the simulator exit 1 and puts the miss count after
the verdict. No other macro reported an enable error. To show that the
target fails where it must, it was also given four other patches in place
of the case, and it failed on each: the all-macro case
``tests/cases/macro_enable_write_stuck.patch`` (errors at other macros),
``tests/cases/count_mutant_equivalent.patch`` (no enable error), a copy of
the case with a hunk that does not apply, and one with a syntax error that
the simulator refused to build.

Sign-off's draw still counts mutant 20 as survived. The top's mutant bench
carries the macro clock checker only (``signoff/common/regbank.toml``),
because the enable checker reads the expected enables from its partition's
instance, which the top's flattened mutant netlist does not keep, and the
clock checker cannot see this mutant.

Mutant 90 loads the launch register of the return path (``launch_data`` in
``regbank_return``) at every edge, not only where a beat is at the head.
``launch_ctrl.valid`` still follows ``launch``, which needs ``head_valid``,
so after every edge at which the mutant loads a value that the design would
not, the valid bit is 0. Each slice registers the launch bus at the next
edge (return tap, ``regbank_slice_write``) and writes a bank only where that
bit is set, so the extra values are never written. A beat that launches
loads ``launch_data`` at its own edge in both versions.

The following rows are written for the design review table.

.. list-table:: Survivors for the design review
   :header-rows: 1

   * - failing case
     - severity
     - fix or reason
     - test or run
   * - sign-off mutant 20: slice 3, bank 2, macro 1 write enable stuck at 1
       survives every bench run
     - none (power only)
     - no fix: the write mask is 0 wherever the enable differs, so the macro
       writes no bit and no port or register read shows it. The macro enable
       checker catches it.
     - run 202 (mutant draw with the amended bench), ``make
       sim-enable-mutant`` at 0.9375 and 0.8333 ns
   * - sign-off mutant 90: ``head_valid`` stuck at 1 as the load enable of
       ``launch_data`` survives every bench run
     - none
     - no fix: the extra loads come with ``launch_ctrl.valid`` at 0, and the
       slices write a beat only with that bit set
     - run 202 (mutant draw with the amended bench)

10. Planted fault
=================

``tests/cases/control_late_write.patch`` delays the ``CONFLICT_CONTROL``
write by one core edge in a copy of ``rtl/``, while the access completes as
before, so only the meeting check can see it. ``make bench-periods-case``
runs ``test=registers`` on that copy at both grades, starts 1 and 2, in both
builds, with the final patch. Every amended run fails on the meeting check,
for example:

.. code-block:: text

   late_amended-registers-12-0.8333-1
   ERROR core edge 104967, 87542.800 ns: write of READ_CONFLICTS 1 at bundle 5 of the stream: 7 bundles counted, expected 6
   ERROR core edge 105954, 88365.300 ns: write of READ_CONFLICTS 0 at bundle 5 of the stream: 25 bundles counted, expected 26
   late_amended-registers-12-0.9375-1
   ERROR core edge 100190, 93977.800 ns: write of READ_CONFLICTS 1 at bundle 4 of the stream: 6 bundles counted, expected 5

The held bench, run in the simulator's build only, fails on it as well at
both grades, with the same message from its own meeting check. The target fails in turn where the case changes
nothing: given ``tests/cases/control_mutant_equivalent.patch`` in its place,
it stopped on ``the amended bench passes at 0.8333 ns``.

11. Sign-off trials
===================

Each level's configuration was copied with a design description that names
a patched copy of the bench, the locked limits still included, and run as
``signoff run CONFIG --only bench,gatesim --out DIR`` one at a time (``make
bench-periods-signoff``; the first at ``-j 2``, the rest at ``-j 4``). The gate
runs read the release 3.0 netlists in ``build/``. These runs are trials and
sign nothing off. Their verdicts are given in the following table.

.. list-table:: Bench and gate-level trials with the amended bench
   :header-rows: 1

   * - configuration
     - bench
     - gatesim runs
     - gatesim verdict
   * - regbank_slice
     - PASS, 15 of 15
     - 24 of 24 pass
     - PASS
   * - regbank_decoder
     - PASS, 15 of 15
     - 24 of 24 pass
     - PASS
   * - regbank
     - PASS, 16 of 16
     - 24 of 24 pass
     - PASS
   * - regbank_slice_1200
     - PASS, 15 of 15
     - 24 of 24 pass
     - FAIL on its two pending rows
   * - regbank_decoder_1200
     - PASS, 15 of 15
     - 24 of 24 pass
     - FAIL on its two pending rows
   * - regbank_1200
     - PASS, 16 of 16
     - 24 of 24 pass
     - FAIL on its two pending rows

Every gate-level run passed from sign-off's three random starts and from all
ones, on the synthesized and on the final netlist, at both grades. At the
1.2 GHz grade the check then fails on the rows of ``signoff/pending`` that
name the old failure, for example:

.. code-block:: text

   FAIL  gatesim      24 of 26 items passed, 172 s
           fail pending/synth/test=registers,seed=12: nothing fails under the pending row
             regbank_1200:gatesim:synth/test=registers,seed=12: remove the row

The six ``gatesim`` rows of ``signoff/pending`` go when the patch is
adopted.

12. Not run or unchecked
========================

- The gate-level runs of section 11 are the only runs of the amended bench on
  netlists.
- Sign-off builds its bench with Verilator. The Verilator build of section 6
  stands in for it because the simulator's build gives other random starts for
  the same seed, and it has not been compared with sign-off's own binary
  beyond the held bench's failing starts at 0.8333, 0.85 and 0.88 ns, which
  match.
- The forecast of section 3 assumes periodic clocks, as every testbench
  clock here is. Where a recorded list differs from its forecast, the set
  is left out, or the sweep pass may miss the pair, and the added sets and
  passes make up for it.
- The macro enable checker ran against mutant 20 in the simulator only, on
  the RTL, in the workload with seed 1. Sign-off's draw was not run again,
  and its top-level mutant bench does not carry that checker.
- After most of the runs above, the patch changed in comments and spacing
  alone (its code lines compare equal). The final patch was built again in
  both builds and passed all 192 amended runs of section 6 once more, with
  the counts of section 5 and no set left out (``make bench-periods
  PERIOD_DIR=build/bench31/final PERIOD_TABLE="amended amended_verilator"``),
  and the planted fault of section 10 ran on it. The twelve runs of section
  7, the mutants of section 8 and the sign-off trials of section 11 ran the
  patch before that change.
- No whole sign-off ran with the patch, and the pending rows were left as
  they are.
