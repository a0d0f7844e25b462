==============================================================
Run 239: scan outputs of the RTL
==============================================================

Every level's RTL drives its ``scan_out`` bits with 0, because the chains are
stitched in the layout (Register bank interface, section 2.1). A 1 in place
of the decoder's 0 (``rtl/regbank_decoder.sv``, ``assign scan_out = '0;``)
passed every CI step at commit 4ba00ce. The testbench reads no scan output,
the four-state check looks only for an unknown value, equivalence leaves the
scan outputs out of both sides, and the scan shift simulation runs on the
stitched netlists, whose scan outputs come from the chains. No RTL changed.

1. Check
========

The scan output checker (``tests/bench/regbank_scan_out_check.sv``) is
bound to ``regbank`` and requires all 24 bits of ``scan_out`` to be 0 at
each rising edge of ``core_clk`` and ``fabric_clk``. It runs in three places:

- a short bench of its own (``tests/bench/regbank_scan_out_tb.sv``): both
  resets for 20 ns, 40 functional cycles, 30 shift cycles at 10 ns with
  ``test_mode`` and ``scan_en`` at 1 and random ``scan_in``, one capture,
  10 more shift cycles, then a second reset and 40 functional cycles.
  ``make scan-out`` runs it on ``rtl/`` and on a patched copy for each bad
  case, and is a CI step and a step of ``make signoff``;
- every run of ``make sim``, as one of the bench checkers;
- each level's mutant bench in sign-off (``[[extra_bench]]``), and each
  level's sign-off plants its own level's bad case as a fault whose command
  is ``make scan-out-rtl``.

The three bad cases drive the decoder's, every slice's and the top's own
scan outputs with 1.

2. Results
==========

Run 239 is ``make scan-out`` in the working build at b362565::

   scan out judged at 246 clock edges, 84 in shift, 0 missed
   scan-out on rtl/: SCAN OUT PASS
   tests/cases/scan_out_decoder_high.patch: fails as it must
   scan_out[4] of the decoder was 1, expected 0, at the core_clk edge at 0.469 ns
   tests/cases/scan_out_slice_high.patch: fails as it must
   scan_out[8] of slice 0 was 1, expected 0, at the core_clk edge at 0.469 ns
   tests/cases/scan_out_top_high.patch: fails as it must
   scan_out[0] of the top was 1, expected 0, at the core_clk edge at 0.469 ns

The same runs are compared before and after in the following table.

.. table:: The decoder's bad case before and after the check

   ============================================  ==============  ======================
   run                                           without check   with the checker
   ============================================  ==============  ======================
   test=workload, seed 1, 0.9375 ns, simulator   BENCH PASS,     exit 1, 9,131 edges
                                                 exit 0          missed
   sign-off's mutant bench (Verilator), flat     not run         ``$stop`` at 0.469 ns,
   mutant netlist with ``scan_out[4]`` at 1                      exit 1 (run 241)
   short bench, ``make scan-out``                not run         SCAN OUT FAIL, exit 1
   ============================================  ==============  ======================

The first row ran the workload on a patched copy of ``rtl/`` with the macro
checkers alone and then with the scan output checker added. Run 241 took the
flat mutant netlist that the top's sign-off had written in run 240, set
``scan_out[4]`` to 1 in a copy and built the mutant bench again with
sign-off's own Verilator options. On ``rtl/`` the checker judged 9,131 edges
of the workload without a miss, and every edge of the other eleven runs.

Run 240 is the top's CI checks (lock, design, bench, coverage and mutants)
with the checker in the mutant bench: 29 of 30 mutants and 19 of 20 in
control logic, survivors 20 and 90 as before (design review, rows T3 and
T4). No level's draw (runs 240, 244 and 245) holds a mutant of a
``scan_out`` assignment, so the checker adds no kill there.

3. Failed run
=============

Run 242, the first ``make signoff`` with the check, failed the slice on its
planted faults. The checker printed its edge count in a ``final`` block, after
the bench's BENCH PASS line, and ``make sim`` judges a run by its last line,
so all twelve runs failed on the clean copy that sign-off runs first. The
checker now prints only on a miss, and the short bench prints the counts
before its verdict (b362565). The slice's faults then passed (run 243) and
the whole sign-off ran again (runs 244 to 250).

4. Not checked
==============

The checker judges the RTL alone. The stitched netlists drive ``scan_out``
from the chains, which the scan shift simulation checks, so no gate-level
run holds ``scan_out`` at 0. The locked testbench holds ``scan_en`` at 0,
so shift mode is judged in the short bench alone.
