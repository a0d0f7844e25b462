.. ===========================================================================
.. 005-chain-pass-bound.rst : bound of the first-lane chain pass
.. ===========================================================================

==============================
005 Chain pass bound
==============================

The first placement of the slice (run 004) missed setup by 15.8 ps on every
bit of the first-lane chain pass. The worst path was as follows.

::

   0.00    0.00 v input external delay
  15.41   15.41 v chain_in[8] (in)
  33.09   48.50 v input237/Y (BUFx6f_ASAP7_75t_SL)
  22.32   70.82 v _11937_/Y (AO21x1_ASAP7_75t_SL)
  21.15   91.97 v output887/Y (BUFx6f_ASAP7_75t_SL)
 578.75  578.75   max_delay
 -30.00  548.75   clock uncertainty
-468.75   80.00   output external delay
         -15.80   slack (VIOLATED)

A bound that ends at an output with a delay loses the setup uncertainty as
well as the output delay, so the 110 ps pass was held to 80 ps. The bound now
adds the uncertainty. The port buffers were also taken from the SLVT library,
so the flow now names an LVT buffer and lets repair size it. The figures
before and after are given in the following table.

.. list-table:: Slice placement before and after
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps, ideal clock)
   * - 004
     - -15.80
     - -408.08
     - 12.48
   * - 005
     - 4.75
     - 0
     - 12.64

The broadcast and return passes end at outputs without a delay and met their
bounds with 13 to 16 ps to spare in both runs.
