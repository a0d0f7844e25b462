.. ===========================================================================
.. 152-conflict-count-eco.rst : ECO 1 of the top, runs 152 to 164
.. ===========================================================================

===========================================
152 Conflict count as a functional ECO
===========================================

1. Change
=========

Release 1.3 adds ``CONFLICT_COUNT`` at 0x0024 (Register bank interface,
section 7.3) as a functional ECO of the routed top of release 1.2. The patch
``eco/regbank_eco1.patch`` changes ``regbank_core_registers`` (the count, its
select and its bits in the read word) and the AHB slave's decode (0x0024 is a
core register), the reference model and the testbench. Unmapped offsets now
start at 0x0028, and the register map test reads 0x0024 as a core-held
register. make applies the patch to a copy in ``build/regbank_eco1/src``,
synthesizes the patched top (8,620 cells against 8,524) and runs
``flow/eco1/eco.tcl`` on ``build/regbank/final.odb``. The patch touches five
files:

.. code-block:: text

   rtl/regbank_ahb_slave.sv      |    3
   rtl/regbank_core_registers.sv |   29 ++
   tb/README.rst                 |   34 ++
   tb/regbank_model.sv           |   99 +++++
   tb/regbank_tb.sv              |  780 ++++++++++
   5 files changed, 933 insertions(+), 12 deletions(-)

2. Runs
=======

2.1 Cones copied from the new netlist (runs 152 to 155)
-------------------------------------------------------

The first script (commit 9aa6a4b) copied the 16 count registers' fan-in cones
from the new netlist, 97 gates of which 30 are inverters of flop outputs,
back to cells that the routed top keeps by name, and put OR terms at the
inputs of ``acknowledge_data[15:0]``. Relaxed among their inputs, the count
settled beside the access registers, 100 to 150 um west of those inputs, so
its 17 output nets crossed the strip. The whole sign-off (run 152) failed on
three items:

.. code-block:: text

   FAIL  drc          rule/M4.W.3: 4245 of 'M4 vertical width may not be an even integer multiple ...'
   FAIL  levels       regbank_decoder: no run of its own has judged this GDS
   FAIL  goals        nets_rerouted: 925 (at most 300)

The partitions' GDS had been streamed again by make, since the checkout's
files were newer than the streams, so their runs were repeated on the same
layouts (runs 157 and 158). The count of 925 nets (206 new, 719 old) came
from the router: it moved the wires of 665 nets that the ECO did not touch to
make way for the new ones, the clock trunk's among them. The flat clock of
that build (run 153) showed every clock 7 to 8 ps later, the top's register
spread at 20.4 ps against its 15 ps share, and the skew at 75.5 ps.

Holding the untouched nets as special nets during the route kept their
wires, and freeing only the held nets of a marker closed the route (run
154). The trunk was still 13 ps slower on the west side, though its wires
were unchanged:

.. code-block:: text

   run 147 (1.2)  clock_trunk_west BUFx16f_ASAP7_75t_L  82.61 ps   clock_tap_u_decoder  175.26 ps
   run 154        clock_trunk_west BUFx16f_ASAP7_75t_L  95.46 ps   clock_tap_u_decoder  193.12 ps

The trunk runs along the north strip on M6, and the count's long nets had
been put on M6 and M7 as the top's long nets are, beside it. Their coupling
raised the top's spread to 31.1 ps and the trunk's to 19.9 ps. On M2 to M5
(run 155) the trunk recovered (spread 11.8 ps), but the 17 nets then took 93
repair buffers, 237 cells were added and 342 nets routed again, and the
top's spread was 18.7 ps, since the core registers' subtree carried the new
leaf 11 um away on its parent net.

2.2 Count beside its loads (runs 156 to 160)
--------------------------------------------

The count is now built in the script itself beside ``acknowledge_data[15:0]``
(commit b37e5cc): 16 flops and 67 gates, with 9 gates of select and event
beside the access registers, so only the load, the clear and the event cross
the strip. Its leaf hangs on the parent net of the nearest acknowledge_data
leaf, and the count joins chain 0 between ``acknowledge_data[16]`` and
``acknowledge_data[17]``. The event gates then stood 50 um below the
decoder's conflict pins, because the first positions took the partition's
middle for its pin; placed at the pins (commit d403bbf) the build gave:

.. code-block:: text

   eco: chain spliced between u_core_registers.acknowledge_data\[16\]$_DFFE_PP_ and u_core_registers.acknowledge_data\[17\]$_DFFE_PP_
   eco: 45 repair cells added; new cells legalized at most 0.0 um from where they stood
   eco: 21958 nets hold their wires
   eco: round 1 frees 17 held nets and routes 12 again
   eco: func fast setup 175.1 ps, hold 7.8 ps
   eco: cells added 178, removed 0, resized 0, moved 0; nets routed again 235

Flat timing and flat clock of that build (run 160):

.. code-block:: text

   flat: func slow setup worst slack 35.7
   flat: func fast hold worst slack 9.2
   top         2356 sinks, late arrival   295.8 to   307.7 ps, spread  11.9 ps
   trunk      window middles   301.8 to   316.0 ps, spread  14.2 ps
   clock: func core_clk slow insertion 325.9 ps (limit 595), skew 70.5 ps (limit 100)

Its whole sign-off (run 160) ends SIGNOFF OPEN on the drc tool row alone:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        13 of 13 items passed
   FAIL  drc          rule/M4.W.3: 4165 of 'M4 vertical width may not be an even integer multiple ...' [open: tool: ...]
   SIGNOFF OPEN regbank_eco1 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, record
   frozen figures: cells_added 178, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 252
   hold/func/FF : 0.007494 ns (at least 0), scan_in[4] to u_decoder/scan_in[0]

All 4,165 markers lie on register file pins (make check-macro-pads-regbank_eco1).
They are a subset of run 147's 4,229: the 64 that are gone lie on pads at x
206.5 to 214.7 um and y 95.9 to 98.6 um, in slices 1 and 2 beside their
channel. The merged GDS of release 1.2 and of the ECO were compared flat with
KLayout on every layer from x 205 to 216 um and y 94.5 to 99.5 um, and hold
the same shapes there, so the deck reports the same geometry differently in
the two runs; the ECO does not cause the change. Release 1.1 also gave 4,165. The
least hold, +7.5 ps against 8.7 ps in release 1.2, is on the path from a
scan input port to the decoder, whose clock pin comes 1.4 ps later at SS in
the flat clock run (175.5 against 174.1 ps). The trunk's wires are
unchanged, so coupling from the three new nets that pass under it on M2 to
M5 is the likely cause; it was not traced further. The mutant survivors are those of release 1.2 (20,
a bank write enable stuck at 1, caught by the enable checker's planted fault
in make sim-eco1; 90, the return launch data loaded in every cycle).

3. Before and after
===================

The figures of release 1.2 come from runs 143, 147 and 148, those of the ECO
from run 160 (flat checks and the whole sign-off of commit d403bbf).

.. table:: Release 1.2 and the ECO's top

   =====================================  ===================  ===================
   figure                                 1.2                  ECO 1
   =====================================  ===================  ===================
   top cells                              16,239               16,417
   cells added, moved, sized, removed     --                   178, 0, 0, 0
   nets routed again                      --                   252
   setup at SS, func / shift              +34.2 / +374.3 ps    +36.1 / +371.4 ps
   hold at FF, func / shift               +8.7 / +8.7 ps       +7.5 / +7.5 ps
   flat setup at SS / hold at FF          +34.9 / +9.2 ps      +35.7 / +9.2 ps
   top's register spread at SS            12.1 ps              11.9 ps
   trunk spread at SS                     13.7 ps              14.2 ps
   flat skew at SS / FF                   69.9 / 42.4 ps       70.5 / 43.1 ps
   flat insertion at SS                   324.6 ps             325.9 ps
   power at the workload                  156.26 mW            156.30 mW
   drop VDD / VSS at the top              0.651 / 1.044%       0.651 / 1.044%
   chains 0 / 1 / 2 / 3                   780/780/780/85       796/780/780/85
   top DRC markers, M4.W.3                4,229                4,165
   =====================================  ===================  ===================

4. Checks of the change
=======================

The patched bench passes its twelve runs in the simulator (make sim-eco1);
the count's directed test runs after the register map test, since the
sign-off bench holds twelve runs. Its lines in the registers run:

.. code-block:: text

   conflict_count sustained: 141 reads during 3000 bundles, each from 2 to 22, sum of reads 2221, model 2221 counted bundles
   conflict_count meeting edge: 40 attempts, 4 acted at the edge of a counted bundle, 24 before the pair, 12 after it
   conflict_count saturation: 65735 counted bundles, read 0000ffff at edge 78915, then 142 counted from its edge on, then 0, then 1 after one bundle
   conflict_count fabric reset: read of 6 data phase cycles, count kept at cycles 0, cleared at cycles 1 2 3 4 5 6

All 23 mutants of the new lines in ``tests/cases/eco1_mutants`` are killed,
17 of them by the register map run (make eco1-mutants), and a rewrite that
changes nothing survives and fails the target (make eco1-mutants-cases). The
four-state check passes on the patched RTL, the scan shift passes through
all 24 chains of the ECO's top with chain 0 at 796 registers, SLVT is 4.9% of
97,212 cells, and the floorplan check passes on the ECO's DEF.

5. Failed or unchecked
======================

- Runs 152 to 155 failed as described in section 2.1.
- The plan's estimate was 60 to 100 gates; the count as built has 67, and
  the change adds 178 cells with the select, read terms, decode, leaf and
  repair cells.
- The frozen check does not take the parent clock net of the new leaf as a
  change, since its driver, cells and places stay, so that net is not listed
  under ``except``: a name that matches no change fails the check.
- The test of the meeting edge shows that no bundle is lost or counted twice
  at a read's edge; from the ports it cannot tell on which side of that edge
  a bundle falls, because the interface gives no latency from the address
  phase to the core edge where a read acts.
- Reads that were waiting when ``core_rst_n`` fell completed with OKAY up to
  11.25 ns after the fall (10 of 16 in the test); the interface now states
  that bound (section 7.2).
- Power, drop and the paths through the register files rest on the macros'
  typical-only view and are estimates.
