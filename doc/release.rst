.. ===========================================================================
.. release.rst : release 1.0 of the register bank
.. ===========================================================================

=========================================
Register bank release 1.0
=========================================

1. Contents
===========

Release 1.0 is commit 6d42c61 of this repository. It holds the RTL of
the register bank and its testbench, the constraints of each level by mode,
the synthesis, floorplan, power grid, scan, placement, clock tree, routing and
ECO scripts of every level, the sign-off configurations with the locked
limits, and the documents. Nothing generated is part of it: ``make signoff``
rebuilds every level from the checkout to GDS and signs it off, and
``make handoff`` builds the views for chip integration in build/handoff, as
listed in the integration notes (section 8).

The release was made from a clean checkout. ``make signoff`` on an empty
build folder gave the verdicts below (run 124), ``make handoff`` then built
every view and passed its constraint checks (run 125), and each level that
passed was run again with the release bars (runs 126 and 127).

2. Verdicts
===========

The verdict of each level is given in the following table.

.. list-table:: Verdicts of release 1.0
   :header-rows: 1

   * - level
     - make signoff (run 124)
     - release bars
   * - regbank_slice
     - SIGNOFF PASS
     - SIGNOFF PASS (run 126)
   * - regbank_decoder
     - SIGNOFF PASS
     - SIGNOFF PASS (run 127)
   * - regbank
     - SIGNOFF OPEN, drc on the tool row alone
     - not run, since the level is open

The block is not signed off, because the top is open on one item.

3. Open items
=============

Every open item is listed below with its figure. The first is the only one
that a sign-off check reports.

.. list-table:: Open items of release 1.0
   :header-rows: 1

   * - item
     - figure
     - cause
   * - top drc, rule M4.W.3
     - 3,952 markers (run 122), all on the register files' M4 supply bars
     - The register files have no layout in the kit, so the top's deck sees
       the pads of the partitions' vias onto the bars without the bars, whose
       0.096 um height the rule flags. ``make check-macro-pads`` holds every
       marker to a macro pin. The item stands in the pending list as a tool
       row.
   * - clock spread inside a slice
     - 29.9 ps at SS against a 25 ps share (run 119)
     - The flat skew is 72.0 ps against the 100 ps limit, so the share is
       exceeded but the limit is kept.
   * - nets between the decoder and slice 0
     - 259 nets jog in their 3.024 um channel (run 119)
     - The decoder's east pins follow its own edge plan, not slice 0's west
       pins. The channel routes them with no violation.
   * - typical-only register file view
     - every path through a macro, power and drop
     - These figures are estimates, since the kit gives the macros one view.
   * - thin partition margins
     - decoder setup +4.6 ps at chain_in (run 120)
     - The first-lane chain's trip leaves the decoder 158.75 ps, most of it
       taken by the hold cells that its chain inputs need at FF.
