.. ===========================================================================
.. 044-partition-signoff.rst : whole sign-off runs of both partitions
.. ===========================================================================

==============================
044 Partition sign-off
==============================

Both partitions were built through make from the placed database to GDS and
views (stitch, feedthrough, cts, global_route, route, eco, finish), and each
was given whole sign-off runs. The results of the runs are given in the
following table.

.. list-table:: Sign-off runs of the partitions
   :header-rows: 1

   * - run
     - level
     - built by
     - verdict
     - failed
   * - 044
     - regbank_slice
     - run 043
     - FAIL
     - routing, electrical, bench, gatesim, coverage, mutants, power, ir,
       record
   * - 047
     - regbank_slice
     - run 046
     - FAIL
     - ir
   * - 049
     - regbank_decoder
     - run 048
     - FAIL
     - structure, ir, drc
   * - 051
     - regbank_decoder
     - run 050
     - FAIL
     - ir
   * - 053
     - regbank_slice
     - run 052
     - OPEN
     - ir (pending)
   * - 055
     - regbank_decoder
     - run 054
     - OPEN
     - ir (pending)

Run 044 failed in routing on three M1 corner spacing markers, each at the
input pin of an HB4xp67 hold cell, and in electrical on one slew of 357.5 ps
against 320 ps after the repair stage. Hold repair no longer takes HB4xp67,
and the repair stage now reads slew again on its own new wires. The bench
failed to build, because the partitions' bench lists lacked the bench's new
files; the design descriptions have them since. The figures were then
recorded with --record, which the record check needs.

Run 049 failed in drc on one V0.M1.AUX.3 marker in the decoder, in cell
_09030_, where a signal wire on M1 met the cell's pin beside its contact.
Signals now route on M2 to M6 in both partitions and reach pins on M1 only,
as stock blocks do. The nine return control bits that the decoder does not
read (ret_ctrl[17:9], bank and row) are listed as unread inputs with their
reason.

::

   FAIL  drc          3 of 4 items passed, 425 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
           along the direction perpendicular to the M1 length' at (3.21, 54.13)
           in regbank_decoder; stock blocks have none
   FAIL  structure    5 of 6 items passed, 19 s
           fail unread_input: 9 unread inputs not listed under [[allow]]

The static drop fails at both levels and stands in signoff/pending. The
macros' typical view draws 5.7 mW a macro at the workload, and the limits add
1.5 mW a macro to it, so the eight bank macros take 59.4 of the slice's
70.2 mW. The partition grid was sized for 1.5 mW a macro (run 009). The
uniform macro of the decoder is the worst, because its 7.3 mW enter through 19
M4 supply bars, where a 128x64 macro has 45.

::

   FAIL  ir           0 of 2 items passed, 673 s
           fail drop/VDD: 0.39457 % (at most 0.3), 2.76 mV at g_bank[0].u_bank.g_macro[0].u_sram.u_macro (4.18, 80.544)
           fail drop/VSS: 0.40414 % (at most 0.3), 2.83 mV at g_bank[1].u_bank.g_macro[0].u_sram.u_macro (34.16, 80.16)
   FAIL  ir           0 of 2 items passed, 356 s
           fail drop/VDD: 0.71757 % (at most 0.3), 5.02 mV at u_uniform.u_uniform.u_macro (15.908, 15.84)
           fail drop/VSS: 0.665 % (at most 0.3), 4.66 mV at u_uniform.u_uniform.u_macro (15.908, 15.84)

A denser M5 set over the macros in the macro grid, or wider M5 straps, would
add M4 to M5 crossings at every supply bar. Neither was tried. The grid is
not part of these runs, so the drop is listed with its cause.

The other checks pass at both levels in runs 053 and 055, setup and hold in
both modes at the slow and fast corners among them, as the following table
shows.

.. list-table:: Last sign-off runs
   :header-rows: 1

   * - figure
     - regbank_slice (053)
     - regbank_decoder (055)
   * - setup slack (ps)
     - 8.0
     - 8.4
   * - hold slack (ps)
     - 8.2
     - 8.0
   * - clock latency, slow (ns)
     - 0.200
     - 0.132
   * - clock skew (ns)
     - 0.021
     - 0.017
   * - clock slew at registers (ps)
     - 41.7
     - 39.2
   * - power (mW)
     - 70.4
     - 26.8
   * - drop (%)
     - 0.40
     - 0.72

Both trees are short of the 290 ps planned inside a partition, and the
decoder's is 68 ps shorter than the slice's, which the top's trunk has to
make up at the decoder's clock pin.

The figures of the last runs are in runs.csv and runs/signoff.csv. Every figure that rests on the macros' typical view (read
paths, hold at the macro inputs, macro power and the drop) is an estimate.
