.. ===========================================================================
.. 112-return-pass-routing.rst : slice passes on the new grid
.. ===========================================================================

==============================
112 Return pass routing
==============================

1. Failing lines
================

The first build of the slice on the grid of run 100 (trial run 102) missed
the bound of one return pass and one hold at a return input.

.. code-block:: text

   -0.92  path  ret_in_data[223] to ret_out_data[95]   (slow, max)
   -0.58  core_clk  ret_in_data[41] to u_write.return_data[41]  (fast, min)

2. Diagnosis
============

Three causes were found, one after another.

- The pass buffers (BUFx12f at the input pin, BUFx6f at the output pin) were
  released for repair at the global-route stage. repair_design sized them
  down to their pin loads (BUFx6f and BUFx3) and setup repair could not win
  the 78 um wire back. They now stay held to the end (run 112).
- The pass bound added the mean clock arrival L to the budget, but the launch
  takes the late, derated arrival at the reference register, about 5% over
  the mean, so a pass had about 10 ps less than its budget. A bound without
  clock latency did not help, because the reference register's arrival is
  part of the input delay and stays (run 113: -215.6 ps). The bound now adds
  1.05 L.
- Bit i + 128 of ret_in_data leaves a slice as bit i of ret_out_data. With the
  pins in plain order that is 128 slots (about 22 um) lower, so every return
  pass jogged across the macro rows. The router took the jogs far round, down
  to the south band, and the worst pass took 83 ps from its input buffer to
  its output pin (run 113). A third buffer at the jog in each such pass (384
  passes) crowded one lane channel and global routing overflowed
  (GRT-0116, run 112). The pins are now interleaved by lane quad on both
  edges, so that bit k of quad q stands in slot 4k + q, and a bit leaves each
  slice one slot from where it entered.

With straight passes the slice still missed by 0.2 ps in its whole sign-off
(run 114), on ret_in_data[402] to ret_out_data[274]. That pass's pins stand
at 27 to 29 um, in the logic band under the macros, and the router ran its
wire down to y = 2 um and back because the band's M6 tracks are full. No
other size of its two buffers did better (BUFx8 to BUFx16f in, BUFx2 to
BUFx8 out: -28 to +1.5 ps on the same wires), and a repeater added by the ECO
stage at the midpoint came out 19.5 ps short, since both halves were routed
round again. The registers behind the broadcast and return inputs had 190 ps
or more of slack, so the pass budget was raised from 110 to 125 ps, and the
trip budgets were derived again (Partition port budgets, sections 1 to 3).

3. Results
==========

The figures are those of the flow's last report at the slow corner, except
where a sign-off run is named.

.. list-table:: Worst return pass and hold of the slice
   :header-rows: 1

   * - run
     - change
     - worst pass slack (ps)
     - hold (ps)
   * - 102
     - grid of run 100
     - -0.92
     - -0.58
   * - 112
     - buffers held
     - -0.22
     - +10.5
   * - 113
     - bound without clock latency
     - -215.6
     - +10.4
   * - 114
     - pins interleaved, bound with 1.05 L
     - +1.5 (sign-off: -0.2)
     - +10.4
   * - 118
     - pass budget 125 ps
     - +7.2
     - +11.4

The repeater of the ECO stage was taken out again, since it made the pass
worse.
