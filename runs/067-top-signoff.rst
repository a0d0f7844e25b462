.. ===========================================================================
.. 067-top-signoff.rst : first whole sign-off of the top
.. ===========================================================================

=========================================
Run 067: first whole sign-off of the top
=========================================

The whole sign-off of ``regbank`` ran on the top of runs 060 to 066, which is
built on the partitions' routed views of runs 053 and 055, with 4 threads. It
took about 17 minutes and ended in FAIL.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  structure    5 of 6 items passed
   FAIL  parasitics   0 of 3 items passed
   FAIL  electrical   12 of 13 items passed
   FAIL  crossings    4 of 6 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.02 % (at most 2.2), 21.1 mV at u_slice1
   OPEN  levels       0 of 2 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL regbank (not signed off): 23 passed

Setup slack is +51.1 ps at SS and hold +2.1 ps at FF, in both modes. The
top's own clock latency is 310 ps with 13 ps of skew, and the block's power
at the workload is 315 mW, most of it the macros' typical-only view, so the
power and drop are estimates.

The structure check found 38 AHB inputs that the slave ignores by
specification (the low address bits, HBURST, HPROT, HSIZE, HTRANS[0] and the
upper write data). They are now listed under ``[[allow]]`` with that reason,
and a ``--only structure,crossings`` run passes structure. The reset entry of
the crossings was changed from the synchronizer scheme to the reset scheme,
which is the one for a raw reset, but the check still follows core_rst_n
through the test_mode bypass of the reset synchronizer in func, where case
analysis holds test_mode at 0. That is not diagnosed yet.

The parasitics and port buffer items fail on the same 2,780 west and south
ports, which lie on the partitions' own pins at the die edge with no wire or
cell of the top. The drop fails because the partitions draw 70.4 and 26.8 mW
against the plan's 100 mW for the block. Each miss stands in
``signoff/pending``.

Not run again after the changes: the whole sign-off. The levels check stays
open while the partitions end OPEN on their own drop.
