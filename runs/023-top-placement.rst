.. ===========================================================================
.. 023-top-placement.rst : first placements of the top
.. ===========================================================================

=========================================
Runs 022 and 023: top placement
=========================================

1. Setup
========

The top holds 8,534 cells after synthesis (1,235 um2, run 020), with the
partitions as black boxes. The committed synthesis script has no option yet to
keep them so, and this netlist came from a local copy of it that adds one.

The outline is 391.392 x 105.300 um. The decoder and the four slices stand on
the south edge with 5.184 um channels, the north strip is 8.1 um high, and the
east column is 20.3 um wide behind a fifth channel. The partitions are timed by
Liberty views written from their placed databases, one corner a session. Runs
022 and the trials used the views of partition runs 012 and 013, and run 023
was repeated on those of runs 030 and 031. Timing is at the slow corner with ideal clocks, 5% derates and
30 ps of setup uncertainty, and the goal is a worst slack of -47 ps or better.
The scan flops are swapped in, and the chains are not stitched.

2. Cause and fix
================

Two causes were found, and each was tried alone from the same scan database.

The flow times ``scan_en`` at the functional period, so that its shift paths
get hold repair. With half a cycle outside the block, the top and a partition
were left less than a cycle between them. The worst such path ran into the
decoder:

.. code-block:: text

   scan_en (in)                      473.9   half a cycle outside
   u_decoder/scan_en                 862.1   the top's buffers, +388
   required                          611.5   907.5 less the decoder's own tree (296)
   slack                            -250.7

Since ``scan_en`` changes only between shift and capture, the flow's
constraints now give it a tenth of the period outside (94 ps). The arrival at
the slices' pins (191 to 385 ps) then stays inside their own 469 ps budget.
The decoder's (471 ps) is 3 ps over its budget, which its own tree covers
(140 ps of slack at the top). Sign-off holds ``scan_en`` by case
analysis in both modes, so no sign-off check changes.

The other paths ran from ``return_warp`` through the warp-base select into the
return station. At a target density of 0.45 the placer spread 665 of the 2,207
return registers along the north strip, as far west as x = 30 um. At 0.70,
2,179 of them stay in the east column next to the return pins.

.. table:: Top placement, slow corner, ideal clocks

   =====  =========  =======  =============  ========  =========  ======  ======================
   run    views of   density  scan_en delay  WNS (ps)  TNS (ps)   hold    worst endpoint
   =====  =========  =======  =============  ========  =========  ======  ======================
   022    012, 013   0.45     50%            -150.3    -1314.5    9.4     u_return.station[11]
   trial  012, 013   0.70     50%            -250.7    -1530.5    9.4     u_decoder/scan_en
   trial  012, 013   0.45     10%            +13.2     0          9.4     u_return.station[10]
   023    012, 013   0.70     10%            +15.1     0          9.4     u_return.station[13]
   023    030, 031   0.70     10%            +15.3     0          9.4     u_return.station[14]
   =====  =========  =======  =============  ========  =========  ======  ======================

The same settings on the views of an earlier build of runs 012 and 013 gave
-231.6, -1.9 and +26.8 ps for runs 022, the second trial and 023, so a single
placement moves by some 20 ps.

3. Trips across the partition row
=================================

The long trips were estimated through the partitions' placed views, which sum
each level's placed delays: the launch and feedthrough arcs inside the
partitions, the top's wires in the channels, and the setup of the capturing
tap (``make trips-regbank``).

.. table:: Long trips after run 023, on the views of runs 030 and 031

   ============================  ============  ==========  ========================
   trip                          arrival (ps)  slack (ps)  endpoint
   ============================  ============  ==========  ========================
   broadcast to slice 0          78.4          743.5       u_slice0/bcast_in
   broadcast to slice 3          298.0         523.5       u_slice3/bcast_in
   broadcast to the east column  497.5         377.2       u_return.write_banks[0]
   return to slice 3             123.1         693.1       u_slice3/ret_in_data
   return to slice 0             388.5         461.6       u_slice0/ret_in_data
   return to the decoder         395.7         428.5       u_decoder/ret_ctrl
   ============================  ============  ==========  ========================

The broadcast to slice 3 is the decoder's clock-to-output (77 ps), three slice
feedthroughs of 72 to 74 ps, and slice 3's setup at its tap (86 ps). Both trips
fit in their cycle with more than 370 ps to spare.

4. Other results
================

The utilization script reports 60.7% for the slice and the decoder, 33.5% of
the top's own rows, and 53.4% for the block. The floorplan check passes 11 of
its rules on this placement and cannot check the chains (run 024). The early
sign-off run on ``build/regbank/5_place.def`` passed lock, placement (taps),
exceptions, constrained and sdc.

The top ties the 132 upper return inputs of each of slices 0 to 2 to 0. Those
396 pins cost 436 tie cells and buffers in the north strip, with wires down the
channels.

The picture is ``runs/regbank_place.png``, drawn without the M5 to M9 straps.

5. Not checked
==============

No clock tree, routing or extraction was run, so clock latency, skew and the
delays of routed wires are not in these figures. The partitions' views come
from placed databases with ideal clocks, and the bank macros have typical views
only, so the trips are estimates. The chains were not stitched.
