.. ===========================================================================
.. 021-top-grid-drop.rst : grid-only static drop of the top
.. ===========================================================================

=========================================
Run 021: grid-only drop of the top
=========================================

1. Setup
========

The top's grid was built on the floorplan of the placed partitions (slice
77.760 x 97.200 um, decoder 34.128 x 97.200 um), with the partitions as blocks
from their abstracts, and the static drop was solved before any placement of
the top (``make grid-ir-regbank``). Each partition draws 1.5 mW for every
two-port macro in it, 12 mW for a slice and 4.5 mW for the decoder, and no
other cell is counted. The supply is 0.70 V, the typical corner that sign-off
uses for the drop. M8 and M9 take the 0.401 ohm a square of M7, as sign-off
does.

The bumps are on a 50 um grid a rail, VDD at x = 25 + 50i and VSS at x = 50i,
on two rows at y = 27.65 and 77.65 um. Each is a 16 um pad, fed at three points
6 um apart on the M9 strap that is centred under it. Pads that would cross the
die's edge are left out, which leaves 16 VDD and 14 VSS bumps on the 391.4 um
outline.

2. Results
==========

The figures below are the worst drop at any partition, against the top's share
of 2.2% (15.4 mV).

.. table:: Grid-only drop

   ==================================  ===========  ===========  =========
   load                                VDD          VSS          worst at
   ==================================  ===========  ===========  =========
   35 macros, 52.5 mW                  2.31 mV      4.03 mV      decoder
                                       0.33%        0.58%
   macros and 47.5 mW of logic         4.48 mV      8.09 mV      decoder
   spread by area, 100 mW in all       0.64%        1.16%
   ==================================  ===========  ===========  =========

The decoder is the worst place on both rails, since the outline's west edge is
50 um from the first VSS bump column. The second load is the plan's estimate of
the whole block and was run by hand with ``GRID_IR_LOGIC_MW=47.5``.

3. Decisions
============

A first grid placed its M9 straps relative to the partitions, with pairs every
10.8 um over the slice row and 21.6 um elsewhere. It read 0.27% and 0.43% at
52.5 mW on the earlier 36.72 um decoder, but its straps moved with every change
of a partition outline, and so did the feed points that sign-off needs under
``[power]``. The grid that was kept puts an M9 pair every 10 um from the die's
origin, a strap centred under every bump column, 1.6 um wide over the slice row
and 1.2 um over the decoder and the east column. The feed points then depend
only on the outline's height and width, and the list in
``signoff/regbank.toml`` is the one this run wrote
(``build/regbank/grid_ir/sources.toml``).

The top's M6 straps are taken from the slice abstract (width 0.288 um, spacing
0.096 um, pitch 5.4 um, first VSS bar at 2.259 um), so that they continue the
partitions' own M6 supply pins through the channels, clear of the partitions'
M6 signal pins, which keep away from those straps. An earlier grid with its own
M6 offset, tried on stand-in abstracts before the partitions were placed, ran
into such pins at the channel edges.

4. Not checked
==============

The partitions' own drop (0.3% each) is not in these figures, and neither is
the top's own logic. The figures rest on the partitions' abstracts and a
typical-only macro power, so they are estimates. Current density was not
looked at.
