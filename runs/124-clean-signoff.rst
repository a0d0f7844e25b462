.. ===========================================================================
.. 124-clean-signoff.rst : make signoff from a clean checkout
.. ===========================================================================

==============================
124 Clean-checkout sign-off
==============================

1. Run
======

A fresh clone of commit 6d42c61 with an empty build folder ran ``make signoff``
on 8 threads in 2,286 s. Every level was rebuilt from the committed files to
GDS, signed off, and followed by the project's own checks.

.. code-block:: text

   signoff-regbank_slice    pass  1200 s
   signoff-regbank_decoder  pass   262 s
   signoff-regbank          open   706 s
   check-macro-pads         pass    30 s
   scan-shift               pass    12 s
   slvt-share               pass     2 s
   xcheck                   pass     1 s
   flat-timing              pass    19 s
   clock-flat               pass    17 s
   check-floorplan          pass    33 s
   utilization              fail     3 s

Both partitions end SIGNOFF PASS with their record checks passing, and the
top ends SIGNOFF OPEN with drc as its only open check, on the tool row of
signoff/pending. The routed DEF of every level is equal byte for byte to
that of runs 119 to 121, so the figures of runs 119 to 122 hold for this
build.

2. Misses on the way
====================

The first clean run (run 123, commit 791de9e) placed the top on the
partitions' placed views, because the Makefile took the routed views only
where they already existed when make started, and the top's global route
overflowed. The top now always waits for the routed views (commit 6d42c61).

In run 124 the utilization script still read the placed views, which an
empty build no longer writes, and stopped on a missing file. It reads the
routed abstracts since commit 2960352, and ``make utilization`` then passed
in the same build: block 53.9%, slices and decoder 60.6% and 60.8%, the top's
own rows 34.0%.

3. After the run
================

``make handoff`` in the same checkout built every view of the three levels,
and each stand-alone SDC passed its check in plain STA in both modes at SS and
FF (run 125). The slice's run with the release bars ended SIGNOFF PASS (run
126), and so did the decoder's (run 127). The top was not run with them, since it is
open. The workload on the final netlists (sign-off's gatesim) prints issue
latency 6 and return latency 3 at each of the four slices.
