.. ===========================================================================
.. 007-decoder-floorplan.rst : decoder macros, rows and width
.. ===========================================================================

==============================
007 Decoder floorplan
==============================

The decoder column holds both clause buffer macros (33.6 um each) and the
uniform macro (28 um) one above the other, 95.2 um in all, in a core of
95.04 um above a south band of 2.16 um. The first floorplan (run 006) stopped
because the uniform macro could not stand in the core. The south band of both
partitions became 1.89 um, which leaves 0.11 um between the uniform macro and
the lower clause buffer. The two clause buffer halves abut, because the column
has no height left for a gap. The router's checker finds no fault on the grid
and pins beside them, but warns that their obstructions meet.

The power grid then found no row pitch, because the rows beside the macros,
12.96 um long after the halo, had all been cut as shorter than 14 um. The tap
cell also closes every row piece, so a short piece still has a tap at each end.
Pieces under 10 um are now cut instead, and the tap rule of the early sign-off
run passed on every cell.

The width was first 36.72 um and then 34.128 um, measured from the synthesized
area and the macros. The figures are given in the following table.

.. list-table:: Decoder width and utilization
   :header-rows: 1

   * - run
     - width (um)
     - floorplan util (%)
     - placed util (%)
     - WNS (ps)
   * - 007
     - 36.72
     - 52
     - 57
     - 33.91
   * - 013
     - 34.128
     - 56
     - 62
     - 33.79

At 34.128 um the row pieces beside the macros are 10.65 um long. The
decoder cannot be made much narrower without losing them.
