.. ===========================================================================
.. 134-clean-signoff-1.1.rst : make signoff of release 1.1 from a clean checkout
.. ===========================================================================

=====================================
134 Clean-checkout sign-off of 1.1
=====================================

1. Run
======

A fresh clone of commit 2c2179e with an empty build folder ran
``make signoff`` on 8 threads in 2,075 s. Every level was rebuilt from the
committed files to GDS, signed off, and followed by the project's own checks.

.. code-block:: text

   signoff-regbank_slice    pass  779 s
   signoff-regbank_decoder  pass  346 s
   signoff-regbank          open  780 s
   check-macro-pads         pass   32 s
   scan-shift               pass   13 s
   slvt-share               pass    2 s
   xcheck                   pass    2 s
   sim-gate-cases           pass    8 s
   flat-timing              pass   24 s
   clock-flat               pass   23 s
   check-floorplan          pass   51 s
   utilization              pass   14 s

Both partitions end SIGNOFF PASS with their record checks passing, and the
top ends SIGNOFF OPEN with drc as its only open check, on the tool row of
signoff/pending. The routed DEF of every level is equal byte for byte to that
of runs 130 to 132, so the figures of runs 130 to 133 hold for this build:
flat setup +40.8 ps at SS and hold +3.8 ps at FF, insertion 336.9 ps and skew
99.9 ps.

2. After the run
================

In the same checkout the slice and the decoder were run again with the
release bars, one after the other, and both ended SIGNOFF PASS (runs 135 and
136). The top was not run with them, since it is open. ``make handoff`` then
built every view of the three levels in 217 s, and each stand-alone SDC passed
its check in plain STA in both modes at SS and FF (run 137). ``make ci`` passed in a separate clean clone of
commit 9315410 with an empty HOME while this run went on (9 passed, 0 failed,
628 s).
