.. ===========================================================================
.. 009-partition-grid.rst : strap pitch of the partition grid
.. ===========================================================================

==============================
009 Partition grid
==============================

The specification allows each partition a static drop of 0.3% of the supply.
The grid was estimated on the placed slice at 0.7 V, with each bank macro set
to 1.5 mW, the cells at the powers of the slow libraries without activity
data, and the M6 straps as the sources. With the M5 straps at a 5.4 um pitch
the worst drop was 1.89 mV (0.27%), on the two middle macros. Each 8.36 um
macro was reached by one or two strap pairs only.

The M5 pitch was halved to 2.7 um. The straps over the macros now reach their
M4 supply bars three times as often, and the pins keep clear of the new
straps. The figures are given in the following table.

.. list-table:: Worst static drop on VDD
   :header-rows: 1

   * - run
     - M5 pitch (um)
     - level
     - power (mW)
     - drop (mV)
     - drop (%)
   * - 008
     - 5.4
     - regbank_slice
     - 17.2
     - 1.89
     - 0.27
   * - 009
     - 2.7
     - regbank_slice
     - 17.2
     - 0.79
     - 0.11
   * - 009
     - 2.7
     - regbank_decoder
     - 7.4
     - 0.99
     - 0.14

These are estimates. The macros have a typical view only, the cell power had
no workload behind it, and the sign-off drop check was not run.
