.. ===========================================================================
.. 080-bench-replay-edge.rst : testbench against the blocked-bit rule
.. ===========================================================================

==============================================
Runs 080 and 081: blocked bit at a replay edge
==============================================

1. Cause
========

The Register bank interface (section 5.6) now says that a register which hit
on a clause start and is cleared at that bundle's own E2 still raises the
warp's ``issue_blocked`` bit for one cycle, so that the bundle accepted at
c+3 is cancelled with the rest of its clause. The RTL does this. The reference
model still dropped a register cleared at the replay edge, so it predicted no
blocked cycle, let the bundle at c+3 execute and expected its operands.

Five of the twelve runs failed on that one case in Verilator (run 080).

.. code-block:: text

   ERROR core edge 2968, 2783.515 ns: issue_blocked is 10010101, expected 10010100
   ERROR core edge 2975, 2790.081 ns: quad0_operand_valid missing for the bundle accepted at edge 2968 (warp 0, index 105)
   ERROR core edge 2756, 2584.659 ns: issue_blocked is 00000011, expected 00000010

2. Fix
======

``regbank_model::update_blocked`` now counts a register that hit and is
already clear at the replay edge as cleared at that edge, which holds the
warp's bit for exactly one cycle. The ``ordering`` run gained a directed case
in which the beat is taken at the edge that takes the clause start, so that
its clear lands at the bundle's E2. The run requires exactly one replay and
one such clear, the bundle at c+3 cancelled, and the clause reissued at c+4
reading the returned data.

Section 5.4 also gained a rule: the return units offer the beat of a
destination named by the bundle accepted at E0 no earlier than E0+K+4. The
bench's units offered beats from E0+2 on. They now start at E0+K+4, a probe
never moves a beat earlier than that, and the bench fails a beat that it let
in before it.

3. Results
==========

The following table gives the twelve runs before and after the fix.

.. table:: Bench runs

   ===  ===========================  ==========  ========  ===============
   run  simulator                    seeds       passed    time of 12 runs
   ===  ===========================  ==========  ========  ===============
   080  Verilator, local build       1 to 12     7 of 12   1.9 s
   081  sign-off bench (Verilator)   1 to 12     12 of 12  42 s with build
   081  the simulator, ``make sim``  1 to 12     12 of 12  7.7 s with build
   081  the simulator, ``SIM_SEED``  101 to 606  72 of 72  8 to 10 s a seed
   081  Verilator, local build       11 to 88    96 of 96  1.9 to 2.6 s
   ===  ===========================  ==========  ========  ===============

Both simulators print the same figures for the workload run.

.. code-block:: text

   FIGURE bundles_per_cycle 1.000
   FIGURE operand_bits_per_cycle 1536.0
   FIGURE result_bits_per_cycle 1024.0
   FIGURE issue_latency_cycles 6
   FIGURE issue_latency_spread_cycles 0
   FIGURE return_latency_cycles 3
   FIGURE return_latency_spread_cycles 0

The bench with the additions of runs 082 to 089 passes the same way: the
sign-off bench check in 48 s with the build, of which the twelve runs take
3.9 s together, every run in the simulator at seeds 1 to 12 and 101 to 606,
and every run in Verilator at seeds 11 to 88. The gate-level bench runs were
not made.
