.. ===========================================================================
.. 086-four-state-check.rst : control outputs from an unknown start
.. ===========================================================================

=========================================
Runs 086 and 087: four-state check
=========================================

1. Setup
========

``tb/regbank_xcheck_tb.sv`` runs the RTL in the simulator with four-state
values, with the memory models and a behavioural clock gate
(``make xcheck``). Every register and memory starts unknown, the scan inputs
stay unknown, and only ``scan_en`` and ``test_mode`` are set, at 0. Both
resets are held for 15 ns and released. From then on every control output is
sampled at every edge of both clocks, during 2,400 core cycles of random
traffic with a core reset alone, a fabric reset alone and both together in
mid-traffic.

2. Results
==========

The RTL passed (run 086). No control output was unknown at any of 37,059
samples.

.. code-block:: text

   xcheck: 37059 samples, 743 fills, 1761 issues, 5 replays, 798 beats, 144 AHB transfers (2 ERROR)
   XCHECK PASS

The case ``tests/cases/xcheck_short_reset.sv`` holds every reset for 2 ns
instead of 15 ns. It failed as meant (run 087). No fabric edge falls inside
the first reset, so the AHB outputs stay unknown until the fabric reset in
mid-traffic. Unknown requests from the AHB side reach the core through the
crossing and keep core outputs unknown until both resets are applied
together.

.. code-block:: text

   ERROR 4.050 ns, fabric edge: issue_blocked is xxxxxxxx
   ERROR 6.550 ns, fabric edge: ahb_hreadyout is x
   ahb_hreadyout unknown at 1665 samples, the last at 1139.050 ns
   issue_blocked unknown at 251 samples, the last at 1700.125 ns
   issue_ready unknown at 396 samples, the last at 1137.325 ns
   XCHECK FAIL

The check and the case take about 1 s each. The check covers the RTL only.
It was not run on a netlist, and the operand and read-data buses were not
checked.
