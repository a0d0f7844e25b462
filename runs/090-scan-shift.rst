.. ===========================================================================
.. 090-scan-shift.rst : scan shift and SLVT share of the final netlists
.. ===========================================================================

==========================================
Runs 090 to 093: scan shift and SLVT share
==========================================

1. Setup
========

Each level's netlist was written by the router from its ``final.odb``
(``scripts/scan_shift.tcl``), with the fill and tap cells left out. The top's
run takes the decoder and slice netlists as the modules of ``u_decoder`` and
``u_slice0`` to ``u_slice3``, so its chains 4 to 23 run through the partitions'
own cells. The LVT and SLVT cell models are written at build time from the
kit's slow-corner Liberty (``tb/scan/cell_models.py``), the clock gates from the
pin roles that the Liberty gives, and the macros are ``rtl/models``.

``scripts/scan_shift.py`` traces every chain from ``scan_in`` through
buffers, inverters and each flop's QN to ``scan_out``, compares the flops and
their order with ``scan_chains.txt``, counts the inversions, and checks that
every scan flop lies on a chain. The bench ``tb/scan/scan_shift_tb.sv`` then
holds ``scan_en`` and ``test_mode`` at 1 and the resets inactive, drives both
clocks at 10 ns from an unknown start, and shifts 64 bits (a marker of three
ones, then alternating bits) into every chain. Each chain must return them at
``scan_out`` after exactly the length listed in ``scan_chains.txt``, with the
polarity from the trace.

2. Scan shift
=============

Every chain of every level returned the pattern, and the traced chains matched
the stitched orders flop for flop.

.. code-block:: text

   scan_shift: regbank trace: 24 of 24 chains match build/regbank/scan_chains.txt, 15883 of 15883 scan flops on them
   scan_shift: regbank simulation: chain 3: 85 shifts, inverted, pass
   scan_shift: regbank simulation: chain 8: 732 shifts, true, pass
   scan_shift: regbank simulation: 24 of 24 chains return the pattern

The chain lengths are given in the following table. A chain with an even
number of flops returns the pattern true, and one with an odd number returns
it inverted, because no chain holds an inverter of its own.

.. table:: Chains of the final netlists

   ===============  =====  =========================  ======  ======
   level            chain  flops                      total   result
   ===============  =====  =========================  ======  ======
   regbank_slice    0-3    732, 733, 733, 733         2,931   pass
   regbank_decoder  0-3    433, 434, 433, 434         1,734   pass
   regbank          0-3    780, 780, 780, 85          2,425   pass
   regbank          4-7    the decoder's chains 0-3   1,734   pass
   regbank          8-23   each slice's chains 0-3    11,724  pass
   ===============  =====  =========================  ======  ======

Each level takes 2 to 3 s from netlist to result, and the three levels and the
cell models take 10 s together.

3. SLVT share
=============

``scripts/slvt_share.py`` counts the cells of each netlist by the suffix of
their names. Macros, fill and tap cells are not counted, and the block counts
the top, the decoder once and the slice four times.

.. table:: Threshold flavours of the final netlists

   ===============  ======  ======  =====  ===  ==========
   level            cells   LVT     SLVT   RVT  SLVT share
   ===============  ======  ======  =====  ===  ==========
   regbank          14,252  13,649  603    0    4.2%
   regbank_decoder  8,391   7,304   1,087  0    13.0%
   regbank_slice    17,030  15,276  1,754  0    10.3%
   block            90,763  82,057  8,706  0    9.6%
   ===============  ======  ======  =====  ===  ==========

The block is at 9.6% against the limit of 25%. The slice stood at 10.5% after
placement (run 030).

4. Bad inputs
=============

``make scan-cases`` runs three inputs that must fail, and each did.

.. table:: Bad inputs

   ==================================  =====================================================  ==========================================
   input                               fault                                                  result
   ==================================  =====================================================  ==========================================
   ``scan_shift_cut_link.tcl``         decoder with the SI of chain 1's 200th flop open       trace ends after 199 flops, 64 of 64 bits wrong
   ``scan_shift_dropped_flop.awk``     decoder order with chain 2's 100th flop left out       433 flops against 432, 59 of 64 bits wrong
   ``slvt_share_heavy.v``              eight cells, three of them SLVT                        37.5%, over 25%
   ==================================  =====================================================  ==========================================

.. code-block:: text

   scan_shift: regbank_decoder chain 1: FAIL, ends at regbank_decoder net _01646_ after 199 flops
   scan_shift: regbank_decoder simulation: chain 1: 434 shifts, FAIL, 64 of 64 bits wrong from cycle 434
   scan_shift: regbank_decoder chain 2: 433 flops, inverted at scan_out, FAIL, 433 flops in the netlist, 432 in scan_chains.txt
   scan_shift: regbank_decoder simulation: chain 2: 432 shifts, FAIL, 59 of 64 bits wrong from cycle 432
   slvt_share: FAIL, SLVT is 37.5% of the block's cells, over 25%

5. Not checked
==============

The simulation has no delays, so it shows the connection of every chain and
not its hold margin, which sign-off's shift mode covers. Capture and the
functional use of the clock gates in test mode were not simulated. The clock
gate model is written from the Liberty's pin roles, not taken from the kit,
whose Verilog has RVT cells only. No RVT cell is in any final netlist, so the
kit's RVT models were read but not used.
