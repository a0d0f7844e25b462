.. ===========================================================================
.. 024-floorplan-check.rst : floorplan check on a broken top and the levels
.. ===========================================================================

=========================================
Run 024: floorplan and scan check
=========================================

1. Broken input
===============

``scripts/check_floorplan.py`` was first run on
``tests/cases/floorplan_top_bad.def``, a top whose partitions and pins break the
floorplan on purpose: slice 1 is mirrored (MX), slice 2 stands 12 um from
slice 1, a buffer sits in the channel west of slice 1, ``return_valid`` is on
the north edge on M5, ``quad0_operand0[0]`` is on M4, and the top's rows hold
almost no cells. The partition sizes come from ``flow/outline.tcl``. The check
found each of these and exited with 1.

.. code-block:: text

   FAIL  pins/edges: return_valid on north, not east
   FAIL  pins/layers: quad0_operand0[0] on M4, not M3/M5; return_valid on M5, not M4/M6
   FAIL  utilization: 0.0% of the top's own rows (0 of 2979 um2), band 10 to 50%
   FAIL  partitions/orientation: u_slice1 MX
   FAIL  partitions/channels: channels 7.776, 5.184, 12.000, 5.184 um, at most 10
   FAIL  keepouts/partition_row: 1 cells there, such as stray_buffer
   NOT CHECKED  chains: no chain is stitched yet
   floorplan: 5 passed, 6 failed, 1 skipped

2. Placed levels
================

The same check on the placed databases gave the results below.

.. table:: Floorplan check of the placed levels

   ===============  ======  ======  ===========  ==========================================
   level            passed  failed  not checked  failures
   ===============  ======  ======  ===========  ==========================================
   regbank          11      0       1            none
   regbank_slice    9       1       1            the flow sets no signal routing layers
   regbank_decoder  7       1       1            the flow sets no signal routing layers
   ===============  ======  ======  ===========  ==========================================

The partitions' flow does not yet name its routing layers, so nothing holds
their signals to M1 to M6 before routing, and the check fails them on that rule
until it does.

3. Not checked
==============

No chain was stitched at any level, so the chain count and the clock of each
chain were not checked. The check reads the DEF and the flow's scripts only,
and takes no part in sign-off.
