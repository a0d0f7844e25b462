.. ===========================================================================
.. specification.rst : register bank design, floorplan and clocking
.. ===========================================================================

=========================================
Register bank specification
=========================================

1. Design
=========

1.1 Function
------------

The register bank (``regbank``) serves one shader execution engine of the GPU.
It keeps the engine's clause buffer, decodes the register port slots of one
VLIW bundle per cycle, reads three operands and writes two results for a
16-thread warp in every cycle, and writes the 512-bit load/store and texture
returns into the same banks. An AHB-Lite slave on the fabric clock sets the
warp bases and reads the conflict status and any register. The GPU has 12
shader cores of two engines each and carries 24 copies of the block.

At one bundle per cycle the block reads 1,536 operand bits and writes 1,024
result bits per cycle. The compiler names the port slots explicitly and keeps
bank conflicts out of its bundles. The hardware only flags a conflict and never
stalls for one.

The bundle format, the slot kinds, the mapping of a register to its bank and
row, the issue and return pipelines and every ordering rule are given in the
interface specification (Register bank interface, sections 3 to 5). The ports
and pipelines of each partition are given in Partitions and their buses. This
document covers the structure, the floorplan and the clocking, and derives the
main sizes and margins.

1.2 Levels
----------

The block is a hierarchy of one decoder partition, four copies of one lane-slice
partition and the top. The planned sizes are the targets that the floorplan was
first sized from. The cell limits are twice the planned sizes, because synthesis
settings alone can move a count by half. The planned, synthesized and laid-out
counts are compared below. A laid-out count includes the scan flops, clock tree,
buffers and hold cells of the final netlist, without fill and tap cells.

.. list-table:: Levels and their sizes
   :header-rows: 1

   * - level (module)
     - instances
     - planned cells
     - synthesized cells
     - laid-out cells (run 119)
     - cells limit
     - macros
   * - ``regbank`` (top)
     - one
     - 14,000 of its own
     - 8,534 (run 020)
     - 16,333
     - 28,000
     - none
   * - ``regbank_decoder``
     - ``u_decoder``
     - 19,000
     - 6,556 (runs 049 to 055)
     - 9,009
     - 38,000
     - 3
   * - ``regbank_slice``
     - ``u_slice0`` to ``u_slice3``
     - 20,000 each
     - 11,877 each (runs 047 and 053)
     - 18,404 each
     - 40,000
     - 8 each
   * - block
     -
     - 113,000
     - 62,598
     - 98,958
     -
     - 35

The laid-out block is 88% of the planned count. The decoder and the slice came
out well under their plans at synthesis. The layout adds repeaters, the clock
trees and hold cells, about 55% to the slice and 37% to the decoder. The top
nearly doubles, and its added cells include a buffer at each south and west
port (section 3.1).
The first estimate of 113,000 cells was made before any synthesis. The block as
laid out, 98,958 cells, is the corrected size, and no logic was added to reach
a size.

Slice q serves lane quad q (lanes 4q to 4q+3). All four copies share one
netlist and one abstract, and a slice learns its position only from its tied
``slice_index`` pins. The top holds the pipeline stations of the return path,
the staging buffer and write-port arbiter, the reset synchronizers, the AHB-Lite
slave with its crossings, the warp bases, the conflict status and the debug
read unit.

The number of flop temporaries per lane (``TEMPS_PER_LANE`` in
``regbank_pkg``) sizes the slice more than any other choice. It was planned at
8, with 4 to 12 accepted, and is set to 12. The first synthesis, at 12, gave a
slice of 11,905 cells (run 001), far short of the planned 20,000, so the top of
the accepted range is the value nearest the planned size. It is a package
constant, because a hardened partition is instantiated without parameter
overrides.

1.3 Memories
------------

All 35 macros are two-port register files of the kit (one read port and one
write port, separate read and write clocks, bit write mask). They are
instantiated through the wrappers of Partitions and their buses, section 1.
The uses are listed below.

.. list-table:: Macros
   :header-rows: 1

   * - use
     - macro
     - count
     - organisation
   * - clause buffer
     - ``fakeregfile_128x64``
     - 2 in the decoder
     - 128 bundles of 128 bits, one macro for each half
   * - uniform registers
     - ``fakeregfile_64x64``
     - 1 in the decoder
     - 8 warps of 8 words of 64 bits
   * - register banks
     - ``fakeregfile_128x64``
     - 8 in each slice
     - 4 banks of 2 macros, 128 rows of 128 bits a bank

The macros' Liberty is characterized at the typical corner only. Sign-off
applies it at every corner with a 10% derate, and every figure below that rests
on it is marked as an estimate.

Each macro port is enabled only in a cycle in which the port is used, because
its clock pin is gated by that enable (section 2.1) and an idle port then draws
no clock power. The rules below give each enable in the cycle that ends with
the edge at which the macro latches, from the ports of the partition that
holds the macro. An edge name refers to the pipelines of the interface
specification (sections 4.2 and 5.4), and K is the execution depth. A
broadcast word is the value on ``bcast_in`` at a slice's E4 edge. A core reset
empties the pipelines (interface specification, section 6), so after an edge
at which ``core_rst_n`` is low no port is enabled by a word, result or beat
registered before that edge.

.. list-table:: Macro port enables
   :header-rows: 1

   * - port
     - asserted in the cycle before edge
     - exactly when
   * - slice bank b, read (both macros)
     - E5
     - the broadcast word is valid and reads bank b, or it carries a debug
       read of bank b
   * - slice bank b, macro m, write
     - E6+K+1 or R3
     - the first write slot of the valid broadcast word that names bank b
       (slot 0 before slot 1) has a lane of macro m (lane 2m or 2m+1) that is
       active in the word and set in that slot's result mask at E6+K; where
       no slot names bank b, the return beat registered at R2 names bank b
       and has one of those lanes set in the slice's part of its mask
   * - decoder clause buffer, read (both macros)
     - E1
     - only after an issue accepted at E0 (a cancelled bundle may leave the
       read out)
   * - decoder clause buffer, write (both macros)
     - the edge after the fill is accepted
     - a fill was accepted (``fill_valid`` and ``fill_ready``) at the edge
       before
   * - decoder uniform macro, read
     - E2
     - only after an issue accepted at E0
   * - decoder uniform macro, write
     - E6+K+2
     - only when the first-lane chain arrived valid at the decoder's
       ``chain_in`` at the edge before

A slot that names a bank holds that bank's write port for the cycle even
where none of its lanes is written, unless its bundle is cancelled, so a return
beat for the bank waits in the top's staging buffer as the arbiter plans.

1.4 Pipeline stations
---------------------

The actions of each edge are given in the interface specification (sections
4.2 and 5.4). The places where the stations stand are listed below, because
they set the floorplan.

.. list-table:: Stations of the issue and return pipelines
   :header-rows: 1

   * - edge
     - place
   * - E0
     - decoder, near its west edge (issue registers, clause-end table)
   * - E1, E2
     - decoder (clause buffer macros, slot decode, scoreboard, uniform macro)
   * - E3
     - decoder, east side (broadcast launch registers)
   * - E4
     - every slice, west side (broadcast tap registers), and the east column
       of the top (write banks for the arbiter)
   * - E5
     - every slice (bank macros)
   * - E6
     - every slice, band along the south edge (operand registers)
   * - R0, R1
     - east column of the top (return station, staging, arbiter, launch
       registers)
   * - R2
     - every slice, east side (return tap registers), and the decoder, east
       side (scoreboard clear)
   * - R3
     - every slice (bank macros)

The trips from E3 to E4 and from R1 to R2 cross most of the block in one cycle
(section 5.3). The issue path uses every cycle of its latency bound, and no
station can be added to it. The return path writes two cycles inside its
bound when the beat waits for nothing.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two functional clocks, which are asynchronous to each other.
Their values are listed below.

.. table:: Clocks

   ==============  ========  ==========  =======================================
   clock           period    frequency   source and use
   ==============  ========  ==========  =======================================
   ``core_clk``    937.5 ps  1.0667 GHz  common PLL, 8,533 MT/s LPDDR5X rate / 8
   ``fabric_clk``  2500 ps   400 MHz     fabric clock, AHB-Lite slave only
   scan shift      10 ns     100 MHz     both clock ports in shift mode
   ==============  ========  ==========  =======================================

The core clock is the LPDDR5X rate of 8,533 MT/s divided by 8, which is
1,066.7 MHz or 937.5 ps. It runs the pipelines, the banks, the decoder and the
return path. Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock. Timing is
signed off at SS (0.63 V, 100 C) with a 5% on-chip variation derate, and hold
also at FF.

Both macro clocks (read and write) of every macro are ``core_clk``, each
through a clock gate of its own in the memory wrapper. The read gate of a macro
is enabled by the signal on its ``ren_in`` pin and the write gate by the signal
on its ``wen_in`` pin, so that a port that is not enabled in a cycle gets no
edge. The enables still reach ``ren_in`` and ``wen_in``, and a gate adds no
behaviour that the macro does not already have. The test enable of every gate
is ``scan_en``, so every macro clock runs in shift. A slice has 16 gates (the
read gates of both macros of a bank share that bank's read enable, and each
write gate takes its macro's write enable, the OR of its two lanes), and the
decoder has 6. The gates' clock pins hang on the register clock tree of their
partition, so no separate macro tree is built.

The gated edge comes in the same time step as the register edges and before
any register is updated, in RTL simulation, in gate simulation and in the
four-state check, so each macro samples its inputs as with an ungated clock.

.. table:: Macro clock pins and their gates

   ================================  ==========  =============================
   pin                               gates       edge in a cycle when
   ================================  ==========  =============================
   ``rclk`` of a bank macro          8 a slice   the bank's read enable or
                                                 ``scan_en`` is 1
   ``wclk`` of a bank macro          8 a slice   the macro's write enable or
                                                 ``scan_en`` is 1
   ``rclk`` of a clause buffer       2           the clause read enable or
   macro                                         ``scan_en`` is 1
   ``wclk`` of a clause buffer       2           the fill write enable or
   macro                                         ``scan_en`` is 1
   ``rclk`` of the uniform macro     1           the uniform read enable or
                                                 ``scan_en`` is 1
   ``wclk`` of the uniform macro     1           the uniform write enable or
                                                 ``scan_en`` is 1
   ================================  ==========  =============================

The macro clock checker (``tests/bench/regbank_macro_clock_check.sv``) holds
every macro clock pin to the last column: an edge in each core cycle in which
the enable at that macro's ``ren_in`` or ``wen_in``, or ``scan_en``, was 1 at
the core clock edge, and no edge in any other cycle. The testbench alone cannot
tell a gate held open from a working one, because ``ren_in`` and ``wen_in``
still act. The checker is bound to both macro models and runs with the
testbench in every simulator run (``make sim``). The sign-off command's own
bench accepts no file that binds into the design, so each level's sign-off
runs the testbench with the checker as an extra bench, which its coverage and
mutant runs use, and plants a gate held open as a fault that ``make sim`` must
catch. The sign-off bench runs and gate simulation run without the checker.

2.2 Resets
----------

Each reset port is an asynchronous, active-low input and is synchronized in its
own domain by a two-flop reset synchronizer. The kit's scan flops have no
asynchronous reset, so every register uses a synchronous reset from its
domain's synchronizer, and both the assertion and the release take two edges of
that clock. Both clocks must run while a reset is held. The effect of each reset
is given in the interface specification (section 6).

The minimum low time must cover the reset's own synchronizer, the far side's
synchronizer and one handshake phase of the crossings. Each step below is taken
at its worst alignment, so a synchronizer followed by the register that acts on
it counts three periods of its clock.

.. table:: Minimum reset length

   =======================================  ==============  ================
   step                                     ``core_rst_n``  ``fabric_rst_n``
   =======================================  ==============  ================
   own synchronizer and first reset edge    3 x 937.5 ps    3 x 2500 ps
   far side's synchronizer sees the reset   3 x 2500 ps     4 x 937.5 ps
   request drops and the core side sees it  4 x 937.5 ps    included above
   total                                    14.06 ns        11.25 ns
   minimum low time                         15 ns           15 ns
   =======================================  ==============  ================

A core reset must last until the fabric half has seen it, answered ERROR and
dropped its request, because a request still high when the core half leaves
reset would start a transfer that the fabric already closed. A fabric reset
must last until the core half has dropped the request and its acknowledge. The
fabric half's acknowledge synchronizer is held in reset meanwhile, so no
further phase is needed. The pipelines clear at the first reset edge, because
every valid bit and every control register has a synchronous reset.

The longer total, 14.06 ns, is rounded up to 15 ns, which is exactly 16 periods
of ``core_clk`` and 6 periods of ``fabric_clk``. The same length holds when
both resets are asserted together.

2.3 Modes
---------

The block has two modes, func and shift (Register bank interface, section 8).
The design has full scan and clock gating. In shift ``scan_en`` and
``test_mode`` are 1, every clock gate is open through its test enable, and the
reset ports act on the registers directly. Every scan chain holds registers of
one clock domain, so shift has no path between domains. The chains are
stitched in the layout, so every level's RTL drives its ``scan_out`` bits with
0 in both modes. The scan output checker
(``tests/bench/regbank_scan_out_check.sv``) holds the block's 24 bits to 0 at
every edge of both clocks in a short run through both modes (``make
scan-out``), in every testbench run of ``make sim`` and in each level's
mutant runs.

The sign-off constraints of each mode hold ``scan_en`` and ``test_mode`` by
case analysis. In shift the case on ``scan_en`` is held on the ``SE`` pins of
the registers that it drives, not on the port, because a clock gate held open
by case analysis passes no clock edge in OpenSTA on the kit's Liberty, and
the registers behind it would be left untimed. The flow's own constraints
leave both free and give ``scan_en`` an input delay, so that those registers
also get hold repair on their shift paths.

3. Floorplan
============

3.1 Outline and regions
-----------------------

The outline is a rectangle of 391.392 x 105.300 um (3.72:1), derived in section
5.1 and fixed at RTL freeze. The decoder and the four slices stand in one row
from west to east in lane-quad order, on a strip of six rows along the block's
south edge, so each slice sits above its lane quad. The top's logic is
placed in that south strip, in a column at each end of the row and in a strip
along the north edge. The regions are listed below, with x measured from the
west edge and y from the south edge. The coordinates follow from the partition
outlines of ``flow/outline.tcl`` and from the top's floorplan script (commit
025ac5b, run 119).

.. table:: Regions of the outline

   =============  ==================  =================  ==============================================
   region         x (um)              y (um)             contents
   =============  ==================  =================  ==============================================
   south strip    0 to 391.392        0 to 1.620         south port buffers, access rows
   west column    0 to 13.392         1.620 to 98.820    issue and fill port buffers
   ``u_decoder``  13.392 to 47.520    1.620 to 98.820    clause buffer, decode, scoreboard, uniforms
   channel        47.520 to 50.544    1.620 to 98.820    wires and grid only
   ``u_slice0``   50.544 to 128.304   1.620 to 98.820    lane quad 0
   channel        128.304 to 131.328  1.620 to 98.820    wires and grid only
   ``u_slice1``   131.328 to 209.088  1.620 to 98.820    lane quad 1
   channel        209.088 to 212.112  1.620 to 98.820    wires and grid only
   ``u_slice2``   212.112 to 289.872  1.620 to 98.820    lane quad 2
   channel        289.872 to 292.896  1.620 to 98.820    wires and grid only
   ``u_slice3``   292.896 to 370.656  1.620 to 98.820    lane quad 3
   channel        370.656 to 373.680  1.620 to 98.820    wires and grid only
   east column    373.680 to 391.392  1.620 to 98.820    return station, staging, arbiter
   north strip    0 to 391.392        98.820 to 105.300  AHB slave, crossings, clock trunk, scan
   =============  ==================  =================  ==============================================

Partition origins, widths and the die width are multiples of 0.432 um, the
common step of the 0.054 um site, the 0.036 um M3 pitch and the 0.048 um M5
pitch, so that the north and south pins of every copy land on the top's tracks.
In y the partitions stand on a row. They are 360 rows of 0.27 um high, and the
die is 390 rows. The lift of 1.620 um would move the partitions' east and west
pins off the kit's M4 and M6 tracks, so the top lays those two layers' tracks
at the partitions' phase after the lift.

Each block port has a buffer and a wire of the top. In the first top (run
067) the 2,780 west and south ports lay on the partitions' pins, and
sign-off found no wire or cell of the top on their nets. The lower four rows of
the south strip now hold the 2,596 south port buffers under their pins, and
the upper two are kept clear under the partitions for access to their south
pins. The west column holds the buffers of the 184 issue and fill ports. Its
rows keep 10.368 um after the 3.024 um halo beside the decoder, which is enough
for tap cells. The room was taken from the north strip (8.100 to 6.480 um),
the channels (5.184 to 3.024 um, against 10 um at most) and the east column
(20.304 to 17.712 um) inside the frozen outline (run 115 record).

The channels contain no cells, because the halo removes their rows, and
standard-cell rows that narrow beside a block would get no tap cells. The east
column stands next to the return pins, so that the return station and the
launch registers are one short hop from the port. The north strip also carries
the warp bases, the conflict status, the debug collection and the scan
routing.

3.2 Slice
---------

Each slice holds its eight bank macros in two rows of four, flush with the
north edge. A row is two pairs, each pair a macro in MY followed by one in R0,
so the pin edges of a pair face each other across a lane channel. Banks 0 and 1
stand in the upper row and banks 2 and 3 in the lower one. The four macros that
hold lanes 0 and 1 of the four banks face the west channel, and those of lanes
2 and 3 face the east channel, which matches the lane order of the south pins.
Each lane's temporaries, operand select and port registers are placed in its
channel and in the band below it, next to its south pins. The broadcast tap
registers are placed at the west side and the return tap registers at the east
side.

The horizontal arrangement of a slice is given below, from west to east. The
outer macros are flush with the slice edges, so no row beside a macro is
narrower than a channel, and the two middle macros stand back to back.

.. table:: Slice columns

   ============  ==========  ====================================
   column        width (um)  contents
   ============  ==========  ====================================
   macro, MY     8.360       lanes 0 and 1, pins east
   west channel  21.620      lanes 0 and 1
   macro, R0     8.360       lanes 0 and 1, pins west
   middle gap    1.080       clock pin, no rows
   macro, MY     8.360       lanes 2 and 3, pins east
   east channel  21.620      lanes 2 and 3
   macro, R0     8.360       lanes 2 and 3, pins west
   total         77.760
   ============  ==========  ====================================

The two macro rows take 2 x 33.6 um with a gap of 0.96 um between them, 68.16 um
in all. A band of 29.04 um remains along the south edge for the operand and
result registers, the delay lines and the repeaters of the feedthrough buses.
Its lowest 1.89 um hold no rows and keep the south pins clear.

3.3 Decoder
-----------

The decoder is 34.128 um wide. Its three macros stand in one column, 95.2 um
high in a core of 95.31 um, so the partition height of 97.2 um cannot shrink
while the decoder keeps a single column. The two clause buffer macros are placed
in R0 under the north edge, 14.04 um from the west edge, their pins facing the
fill port across a 14.04 um channel. The uniform macro is placed in MY on the
south band, 0.11 um below the lower clause buffer and 14.04 um from the east
edge, its pins facing the broadcast launch registers. The issue registers and
the clause-end table sit near the west pins, and the slot decode and scoreboard
fill the rest. The column has no height left for a gap between the clause buffer
halves, so they abut (run 007 record).

3.4 Pins
--------

Pin layers follow the preferred direction of each edge. The pins of each level
are listed below.

.. list-table:: Pin edges and layers
   :header-rows: 1

   * - level
     - edge
     - layers
     - pins
   * - slice
     - west
     - M4, M6
     - broadcast in, return out, first-lane chain out
   * - slice
     - east
     - M4, M6
     - broadcast out, return in, first-lane chain in
   * - slice
     - south
     - M5, M3
     - operands, operand valid, results and masks, in lane order
   * - slice
     - north
     - M5, M3
     - clock, reset, scan, ``slice_index``, debug data
   * - decoder
     - west
     - M4, M6
     - issue and fill
   * - decoder
     - east
     - M4, M6
     - broadcast out, return control in, first-lane chain in
   * - decoder
     - north
     - M5, M3
     - clock, reset, scan, warp bases, issue hold, debug request, conflict
       events
   * - top
     - west
     - M4, M6
     - ``issue_*`` and ``fill_*``
   * - top
     - south
     - M5, M3
     - ``quadq_*``, each over the pins of slice q
   * - top
     - east
     - M4, M6
     - ``return_*``
   * - top
     - north
     - M5, M3
     - ``ahb_*``, clocks, resets, ``scan_*``, ``test_mode``

Every bus that crosses a slice uses feedthrough pins. The west and east pins of
one bit of a bus sit at the same height, so that neighbouring copies join with
straight wires across the channel. The return data and mask pins are
interleaved by lane quad on both edges, so that bit k of quad q stands in slot
4k + q. A return bit then leaves each slice one slot from where it entered, and
no pass jogs across the macro rows (Partition port budgets, section 6.1). The
pin counts of both partitions are those of section 5.2. The M5 straps of a
partition stop short of its south edge, to leave every M5 track there to the
pins.

The top's pins are placed with its first placement, each in the span of the
logic behind it. The ``quadq_*`` pins stand in the span of slice q and the
issue and fill pins beside the decoder, each within 0.14 um of its partition
pin along the edge (run 115 record).

3.5 Routing layers and power grid
---------------------------------

The partitions route signals on M2 to M6 and the top on M1 to M7. M8 and M9
carry power only. The partitions keep signal wires off M1 and reach cell pins
there only, because an M1 signal wire beside a cell pin left a DRC marker in
the decoder (run 049, fixed in runs 050 and 052).

The straps of both levels are listed below. Apart from the rails, each set is
a VSS and VDD pair at the pitch given, and the partitions' sets are laid from
the partition's origin.

.. table:: Power straps

   =====  =========================  ==========  ============  ==========  ================================================
   layer  level                      width (um)  spacing (um)  pitch (um)  use
   =====  =========================  ==========  ============  ==========  ================================================
   M1     both                       0.018                     row         rails, doubled on M2
   M5     both                       0.120       0.072         2.7         from the M6 straps down to the rails
   M5     partitions, over a macro   0.216       0.072         1.8         to the macro's M4 supply bars
   M6     partitions                 0.288       0.096         5.4         supply pins of the partition
   M6     top                        0.288       0.096         5.4         partition straps continued through the channels
   M6     top, south strip           0.288       0.096         one pair    at y = 0.15 and 0.53 um
   M7     top                        0.544       0.072         5.4         a pair within 0.54 um of each partition middle
   M8     top                        2.000       1.000         6.0
   M9     top                        2.000       1.571         7.143       a strap centred under each bump column
   =====  =========================  ==========  ============  ==========  ================================================

The macros' supply pins are M4 bars across their width, and the drop analysis
feeds each bar at its middle. Over a macro the core straps therefore give way
to wider pairs at 1.8 um, with the middle pair across the centre line, and a
pair of core straps is added over the row ends beside each macro, where its
clock leaf stands (run 100 record).

The top continues the partitions' M6 straps through the channels and the north
strip at the placed partitions' phase, and M7 lands on them. The offset adds
half a strap width, because pdngen centres a strap on its offset. Without it
the straps sat 0.144 um below the partitions' bars and met the decoder's west
pins (run 116). The continued straps start above the south strip, so the strip
has a separate M6 pair, with M7 on it and M5 straps down to its rails. Under the
partitions those M5 straps stop at y = 1.18 um, clear of the partitions' south
pins. The drop analysis draws a partition's current at the middle of each of
its M6 bars, so the M7 pairs stand at their least spacing and are phased to
pass within 0.54 um of the middle of each partition. Seven M9 pairs to the
50 um bump pitch keep a strap centred under each bump column and are the most
that 2 um straps allow at the 1 um spacing that the kit asks between wide M8
or M9 wires. The pair at x = 0 would cross the die's west edge and is left
out.

Power enters from the die's bump grid, which is assumed at a pitch of 50 um a
rail (VDD at x = 25 + 50i, VSS at x = 50i), on two rows at y = 27.65 and
77.65 um. Each bump is modelled as a 16 um pad on the M9 strap centred under
it, fed at the pad's middle and 6 um either side. Pads that would cross the
die's edge are left out, which leaves 16 VDD and 14 VSS bumps. The drop of the
grid is given in section 5.5.

3.6 Clock tree
--------------

The ``core_clk`` pin is on M5 at the middle of the north edge (x = 195.7 um).
From there the trunk runs along the north strip at y = 102.6 um. A root buffer
under the pin drives one branch buffer in the middle of each half (x = 98.7
and 314.0 um). Each branch drives a tap buffer just above each partition clock
pin of its half and one tap for the top's registers of that half, which hang on
a separate tree. The root and the branch are common to all paths of a half,
and common-path pessimism removal gives them back.

Each partition's clock pin is on its north edge. The slice's pin is 38.888 um
from its west edge, in the middle gap between its back-to-back macros, and the
decoder's is 13.8 um from its west edge, beside the clause buffer. The trunk to
each partition is listed below. The trunk length is the wire from the root to
the branch and on to the tap, and the arrival at the pin is that of run 143 at
the slow corner.

.. table:: Trunk from the clock pin at x = 195.7 um

   =============  ================  ======  ==========  ===============
   partition      clock pin x (um)  branch  trunk (um)  arrival at SS
   =============  ================  ======  ==========  ===============
   ``u_decoder``  27.2              west    168.5       174.1 ps
   ``u_slice0``   89.4              west    106.3       131.3 ps
   ``u_slice1``   170.2             west    168.5       125.9 ps
   ``u_slice2``   251.0             east    181.3       122.8 ps
   ``u_slice3``   331.8             east    136.1       123.6 ps
   =============  ================  ======  ==========  ===============

Each group of sinks, a partition behind its tap or the top's registers of one
half, is brought to the latest group's flat latency at the slow corner by delay
buffers between its branch and its tap, and then the sizes of the tap and of
those buffers set each group nearest that latency (section 5.4). The decoder's
tree is about 50 ps shorter than a slice's, so its tap has two of them (a BUFx4
and a BUFx2) and its pin is clocked 43 to 51 ps after the slices' pins.
``u_slice0`` has one, the top's west tap four and its east tap two, nine in
all (run 143).

The ``fabric_clk`` tree stays in the north strip and reaches only the AHB slave
and the fabric halves of the crossings. Its insertion is 79.2 ps and its skew
7.8 ps at the slow corner (run 143).

4. Buses between levels
=======================

The broadcast leaves the decoder at E3, passes every slice on feedthrough pins
and is registered by every slice and by the east column at E4. It is 207 bits
wide (``BCAST_W``). The return beat leaves the east column at R1 and enters
slice 3. Each slice takes its own 128 data bits and 4 mask bits from the low
end and passes the rest down by 128, so that every copy taps the same pins. Its
19 control bits (``RET_CTRL_W``) pass every slice and reach the decoder at R2.
The 33-bit first-lane chain runs from slice 3 west through every slice to the
decoder, each slice offering its lowest writing lane or passing its east
neighbour's value. The connections are given in Partitions and their buses,
section 4.

Feedthroughs of a slice are unregistered, so each slice's feedthrough delay is
bounded in its own constraints. The partition port budgets are derived for the
worst copy, because the four slices share one abstract. A slice passes the
broadcast and the return in at most 125 ps and the chain in at most 110 ps
(Partition port budgets, section 6). The worst return pass of the routed
slice meets its bound by 8.2 ps (run 118).

5. Derived sizes and margins
============================

5.1 Outline and utilization
---------------------------

The outline is sized at a starting utilization of 53% of all cells and macros
of every level. The plan assumed an average of 0.12 um2 a cell. The areas of
the first synthesized netlists replace that assumption. They are given below,
with the macro areas from the kit's views (8.36 x 33.6 um for the 128 x 64
macro, 8.36 x 28.0 um for the 64 x 64 macro).

.. table:: Area, planned and synthesized

   ===========  =======  ===============  ===========  ================
   level        planned  planned          synthesized  run
                cells    total (um2)      total (um2)
   ===========  =======  ===============  ===========  ================
   slice, each  20,000   4,647            4,077.2      001
   decoder      19,000   3,076            1,822.7      003
   top          14,000   1,680            1,235.2      020
   block        113,000  23,345           19,366.7     001, 003 and 020
   ===========  =======  ===============  ===========  ================

At 53% the synthesized block needs 19,366.7 / 0.53 = 36,541 um2, and a 4:1
rectangle of that area would be 382.3 x 95.6 um. The height cannot go below
that of the partition row, though. The decoder stacks its three macros in a
95.2 um column, and the slice carries two macro rows above the band of its
port registers, so the partitions are 97.2 um high. At RTL freeze an 8.1 um
north strip was added above them, and the width was the sum of the partition
widths, five channels of 5.184 um and an east column of 20.304 um. The outline
was therefore fixed at 391.392 x 105.300 um (41,214 um2), 3.72:1 instead of
4:1.

The same outline now also holds the south strip and the west column of the
port buffers (section 3.1). It is divided as given below, from west to east
(west column, decoder, slices, channels, east column) and from south to north
(south strip, partition row, north strip).

.. table:: Division of the outline

   ======  ===================================================  ========
   size    parts (um)                                           sum (um)
   ======  ===================================================  ========
   width   13.392 + 34.128 + 4 x 77.760 + 5 x 3.024 + 17.712    391.392
   height  1.620 + 97.200 + 6.480                               105.300
   ======  ===================================================  ========

The partition widths come from their synthesized areas and macros. The slice
width is four macro columns, the 1.08 um middle gap and two lane channels of
21.62 um, which is 55.0% of its core at run 001's area. The decoder width is
the 14.04 um fill channel, the clause buffer column and 11.73 um beside it, 56%
of its core at run 003's area (run 013, run 007 record). The decoder cannot be
made much narrower, because its rows beside the macros would fall under the
10 um that a row piece needs.

The partitions grow at placement. The utilization script reports each level
and the block on the placed top, and its figures for the build of run 119 are
given below. The placed areas include the macros, 2,247.2 um2 in a slice and
795.9 um2 in the decoder.

.. table:: Utilization at placement (run 119)

   ==============================  ==========  ============  ===========
   region                          area (um2)  placed (um2)  utilization
   ==============================  ==========  ============  ===========
   slice, 77.760 x 97.200, each    7,558.3     4,579.3       60.6%
   decoder, 34.128 x 97.200        3,317.2     2,015.6       60.8%
   top's own rows                  5,507.3     1,872.1       34.0%
   block, 391.392 x 105.300        41,213.6    22,204.8      53.9%
   ==============================  ==========  ============  ===========

The block stands near its 53% target and the partitions near the plan's
58.6%. The top's rows hold the port buffers as well as its logic.

5.2 Pin edges
-------------

Pins are counted at two tracks a pin, and the slots of an edge are the mean of
its two layers' tracks. A slice has 2,137 signal pins and the decoder 540.
Their use of the edges at the built widths is shown below.

.. table:: Pin slots of the partitions

   =========================  ====  ========  ========  =====  ====
   edge                       pins  track 1   track 2   slots  used
   =========================  ====  ========  ========  =====  ====
   slice south (77.760 um)    649   M5 1,620  M3 2,160  1,890  34%
   slice east (97.200 um)     787   M4 2,025  M6 1,518  1,771  44%
   slice west (97.200 um)     655   M4 2,025  M6 1,518  1,771  37%
   slice north (77.760 um)    46    M5 1,620  M3 2,160  1,890  2%
   decoder west               184   M4 2,025  M6 1,518  1,771  10%
   decoder east               259   M4 2,025  M6 1,518  1,771  15%
   decoder north (34.128 um)  97    M5 711    M3 948    829    12%
   =========================  ====  ========  ========  =====  ====

The slice's east edge carries the broadcast out (207), the full return in
(512 data, 16 mask, 19 control) and the chain in (33). Its west edge carries the
broadcast in, 384 data and 12 mask bits of return out, the control and the
chain out. The south edge is the tightest on M5 alone, where its 649 pins
would take 80% of 810 two-track slots, so the south pins use M3 as well.

The macros block M1 to M4 over their area, so over the macro rows (68.16 um)
the buses cross a slice on M6 alone, about 1,065 tracks, while M4 and M6 are
both free in the 29.04 um band below (about 1,058 tracks). The 655 nets that
cross every slice (207 broadcast, 415 return and 33 chain) therefore take about
31% of the horizontal tracks before straps and local wiring. The middle pair of
macros is the narrow place in practice. There 745 nets, 238 of them passes,
cross on M6 against about 880 free tracks, and the global route overflowed
until M6 kept its whole capacity (run 040 record). The slice then routed with
no overflow and no marker (run 052).

5.3 Long trips
--------------

The two long trips and the first-lane chain each have one core cycle.
Distances are taken along the row between the edges of the launching and
capturing regions, since the feedthrough pins of a bus are at one height. The
slack of each trip was timed flat across the levels, with each level's
extracted parasitics and the clock trees as built (run 119). It is given below
at SS for setup and at FF for hold.

.. table:: One-cycle trips

   =============================  ====  ================  =================  ========  =========  ========
   trip                           bits  launch            capture            distance  setup, SS  hold, FF
   =============================  ====  ================  =================  ========  =========  ========
   broadcast to slice 0           207   decoder east, E3  slice 0 west, E4   3 um      585.7 ps   63.1 ps
   broadcast to slice 3           207   decoder east, E3  slice 3 west, E4   245 um    381.4 ps   146.5 ps
   write banks to the arbiter     9     decoder east, E3  east column, E4    326 um    278.7 ps   189.3 ps
   return to slice 3              151   east column, R1   slice 3 east, R2   3 um      474.2 ps   72.1 ps
   return to slice 0              151   east column, R1   slice 0 east, R2   245 um    271.6 ps   162.2 ps
   return control to the decoder  19    east column, R1   decoder east, R2   326 um    277.0 ps   209.9 ps
   first-lane chain               33    slice 3, E6+K     decoder, E6+K+1    245 um    102.7 ps   221.5 ps
   =============================  ====  ================  =================  ========  =========  ========

The 9 arbiter bits are the valid bit and the kind and bank of the two write
targets. The 151 return bits a slice takes are 128 data, 4 mask and 19
control.

Each trip has 907.5 ps (937.5 ps less 30 ps of setup uncertainty) for the
launch register, the wire with its repeaters and the capture setup. The flat
slack also takes the skew between the two registers as the trees were built.
The buses run on M4 and M6, with repeaters inside each slice and none in the
channels. Each trip across the block meets setup by at least 271.6 ps, and
the first-lane chain, which passes the lane select of each slice, by
102.7 ps. The least hold is 63.1 ps, on the broadcast to slice 0, whose wire
is the shortest. These paths run from register to register and do not rest on
the macro model. They replace the estimates of run 023, which were timed
through placed views with ideal clocks. The flat margin of each port group of
the partitions is given in Partition port budgets, section 7.

5.4 Clock insertion and skew
----------------------------

The insertion limit of 595 ps is measured flat, from the block's clock pin to
every flop and macro clock pin, at the slow corner with the 5% late derate. It
was divided between the trunk and the partitions as follows. The parts measured
flat in run 143 (release 1.2) are given beside the plan. A partition's part is
the late arrival at its latest sink less the arrival at its clock pin.

.. table:: Clock insertion

   ==============================================  =======  ==========  ==============================
   part                                            nominal  derated 5%  measured at SS (run 143)
   ==============================================  =======  ==========  ==============================
   trunk, block pin to the partitions' clock pins  250 ps   262.5 ps    122.8 to 131.3 ps at the
                                                                        slices, 174.1 ps at the decoder
   partition, clock pin to flop and macro pins     290 ps   304.5 ps    193.3 ps in a slice,
                                                                        142.7 ps in the decoder
   insertion                                       540 ps   567 ps      324.6 ps
   limit                                                    595 ps      595 ps
   margin                                                   28 ps       270.4 ps
   ==============================================  =======  ==========  ==============================

Both parts are well short of the plan. At FF the insertion is 199.3 ps.
Releases 1.0 and 1.1 measured 327.6 ps and 336.9 ps at SS (runs 119 and 133).
The trunk makes up the difference between the two partition trees in front of
the decoder's tap (section 3.6).

Skew is at most 100 ps flat. The budget gives each partition 25 ps for the
spread of its own sinks and the trunk 15 ps for the mismatch between the
partitions. Because the decoder's tree is about 50 ps shorter than a slice's,
the trunk clocks the decoder's pin that much later on purpose, so the trunk's
part is not the spread of the pins but that of the places where the trunk lands
each level's window of sinks: the spread of the windows' middles, the top's
own registers included. The top's own registers hang on two trees of their
own and are held to a partition's 25 ps. The remaining 23 ps are for the 5%
late derate on the part of the tree that the worst pair does not share. The
flat clock check reports each level's window of late arrivals and, on the
trunk's row, the range of the six windows' middles, given below for the slow
corner.

.. table:: Late clock arrivals by level at SS (run 143)

   =============  =====  =================  ===========  =====
   level          sinks  late arrival (ps)  spread (ps)  share
   =============  =====  =================  ===========  =====
   top            2,340  294.8 to 307.0     12.1         25 ps
   ``u_decoder``  1,740  296.2 to 316.8     20.5         25 ps
   ``u_slice0``   2,947  304.7 to 324.6     19.9         25 ps
   ``u_slice1``   2,947  300.2 to 320.0     19.9         25 ps
   ``u_slice2``   2,947  296.2 to 316.0     19.9         25 ps
   ``u_slice3``   2,947  296.5 to 316.4     19.9         25 ps
   trunk          6      300.9 to 314.6     13.7         15 ps
   =============  =====  =================  ===========  =====

The flat skew is derived again below from these parts. The late arrivals of
all 15,868 sinks lie within 29.8 ps, from 294.8 ps at the top's registers to
324.6 ps in ``u_slice0``. The rest of the flat skew is the gap between the
late and the early arrival on the part of the tree that the worst pair does
not share. The top's constraints derate that part by 5% on both sides, late
and early, where the plan counted the late side alone.

.. table:: Flat skew

   ====================================  =======  ===============  ===============
   part                                  planned  1.1 (run 133)    1.2 (run 143)
   ====================================  =======  ===============  ===============
   late arrivals of all sinks            65 ps    66.8 ps          29.8 ps
   late less early on the unshared path  23 ps    33.1 ps          40.1 ps
   flat                                  88 ps    99.9 ps          69.9 ps
   limit                                 100 ps   100 ps           100 ps
   ====================================  =======  ===============  ===============

At FF the flat skew is 42.4 ps. In release 1.1 the slices spread over 58.0 ps:
each temporary's clock gate drove its 32 registers, strung over up to 52 um
of a lane's channel, with no tree of its own, so the routed slew was repaired
after routing by a buffer that clocked seven registers 37 ps late, and a bank
macro ended 18 ps before the registers (run record 138).

Release 1.2 builds the clock so that slew and spread are met when the tree
stage ends. The tree builder takes sink clusters of at most 20 um with a sink
slew aim of 45 ps, so every register clock gate drives a few buffers near its
registers: the slice has 337 clock buffers at the tree stage (81 in release
1.1), and no register clock pin is over 40 ps at SS there or once routed. The
ECO's clock split for slew then takes no pin.

The macros' clock gates hang on the register tree of their partition. Each
macro's leaf buffer stands beside its clock pins and drives its two gates. At
the tree stage delay buffers go in front of the leaf until the macro's read
pin is clocked at the median register arrival plus 5 ps. Routed, the macro
pins came 0 to 14 ps earlier than that estimate against about 2 ps for the
registers, so the ECO sets each macro's clock again on the extracted wires, to
the middle of the routed register window, by a delay buffer more or less and
the sizes of the leaf and its delay buffers. The slice's macros then lie
within 3 ps of the middle. The decoder's lie 6 to 13 ps after it, because
their leaves have no delay buffer to take out, and they stay inside its 25 ps
share.

The top's own trees and the ``fabric_clk`` tree are built in one call with a
skew bound of 8 ps. The tree builder spends skew on timing up to its bound,
and at 20 ps it spread the top's registers over 13.5 ps at the tree stage
and 16.7 ps once routed, over their 15 ps share. At 8 ps they spread 5.6 ps
at the tree stage and 7.5 ps routed (run 213).

At the top, each group of sinks (a partition behind its tap, or the top's
registers of one half) is brought to within 7 ps of the latest group's middle
by BUFx2 pads, and then the sizes of each group's tap and pads, and a pad
less where a group ends over 7 ps late, bring each middle nearest that target.

5.5 IR drop and power
---------------------

The static drop limit is 2.5% a rail. The drops of the levels add along the
path from the bumps to a cell, so the limit is divided between them. The shares
and the worst drops measured at sign-off are given below for both rails.

.. table:: IR-drop shares

   ==============  =====  =================================================  ============================
   level           share  path                                               measured, VDD and VSS
   ==============  =====  =================================================  ============================
   top             2.2%   bumps through M9, M8 and M7 to the partition pins  0.651% and 1.044% (run 147)
   each slice      0.3%   M6 pins through M5 to the M1 rails and macro pins  0.224% and 0.225% (run 144)
   decoder         0.3%   M6 pins through M5 to the M1 rails and macro pins  0.148% and 0.136% (run 145)
   total           2.5%                                                      at most 0.88% and 1.27%
   ==============  =====  =================================================  ============================

All levels are within their shares, at the power of release 1.2. The total
adds the worst point of the top to the worst point of a slice, which need not
lie at the same place. The top's worst VDD point is over ``u_slice2`` and its
worst VSS point at a port cell of the east column. The partitions' worst
points are at clock cells (a leaf and an operand clock gate near the slice's
south band, a leaf behind a clock gate in the decoder) and not at the macros,
since the macro straps of section 3.5 were added (run 100 record). Release
1.0 measured 1.17% and 1.50% at the top at 266.7 mW (run 122), release 1.1
0.64% and 1.01% at 154.0 mW (run 132).

The drops are solved with the power of the workload run. Each macro draws what
its typical view gives at that activity with its clocks gated, 2.60 to
4.83 mW (runs 144 and 145), which is more than the 1.5 mW a macro that the
limit takes, so no macro power is added (section 5.6). The top's
sign-off counts each partition with the power of its sign-off run.

The top's grid was also solved alone, before placement, with each partition's
measured power at its M6 pins and 7.0 mW for the top's logic spread over its
rows by length (run 119). It reads 1.15% VDD over ``u_slice2`` and 1.79% VSS at
the west corner of the north strip, and 1.03% and 1.66% in the south strip.
The sign-off figure of the placed top is the one held to the share.

The power that the grid was sized for is given below, beside the power at the
workload's activity from the sign-off runs.

.. table:: Power

   =================================  ================  ==================  ==================  ==================
   item                               planned           release 1.0         release 1.1         release 1.2
   =================================  ================  ==================  ==================  ==================
   macros of a slice                  8 x 1.5 = 12 mW   47.4 mW (run 121)   21.2 mW (run 131)   21.2 mW (run 144)
   slice                              20.4 mW           58.9 mW (run 121)   31.9 mW (run 131)   32.5 mW (run 144)
   macros of the decoder              3 x 1.5 = 4.5 mW  17.8 mW (run 120)   12.8 mW (run 130)   12.8 mW (run 145)
   decoder                            12.5 mW           22.3 mW (run 120)   17.3 mW (run 130)   17.4 mW (run 145)
   top's own logic                    5.9 mW            9.0 mW (run 122)    8.9 mW (run 132)    9.0 mW (run 147)
   block                              about 100 mW      266.7 mW (run 122)  154.0 mW (run 132)  156.3 mW (run 147)
   block density, over 0.0412 mm2     2.4 W/mm2         6.5 W/mm2           3.7 W/mm2           3.8 W/mm2
   slice row, over 0.0302 mm2         2.7 W/mm2         7.8 W/mm2           4.2 W/mm2           4.3 W/mm2
   bumps under the outline            about 16 a rail   16 VDD and 14 VSS   16 VDD and 14 VSS   16 VDD and 14 VSS
   =================================  ================  ==================  ==================  ==================

The clock subtrees of release 1.2 add 0.43 mW to each slice's clock (1.44 to
1.87 mW) and 0.20 mW to the decoder's (0.96 to 1.16 mW).

The planned logic power of 47.5 mW was spread over the 113,000 cells, which
gives the planned partition figures. The logic itself came out near the plan,
10.8 mW in each slice and 4.5 mW in the decoder (runs 131 and 130). The top's
logic, which now includes a buffer on each port, is above its plan. The
macros make the difference. Every measured figure in the table rests on the
typical-only macro view and is an estimate. The bump count depends on where
the block falls under the die's bump grid and is an assumption.

5.6 Macro clock gating
----------------------

In release 1.0 every macro clock pin ran on every cycle. The macros' typical
view charges 1.345 pJ on each edge of a clock pin, whether the port is used or
not, so a free-running pin draws 2 x 1.345 pJ x 1.0667 GHz = 2.87 mW, and a
macro 5.74 mW on its two pins. The power reports of release 1.0 (run 124) give
47.4 mW for the eight macros of a slice (45.9 mW on their clock pins, the rest
leakage and data pins) and 17.8 mW for the decoder's three (17.2 mW on their
clock pins). The workload's own activity in the partitions' sign-off runs of
release 1.0 gives the fraction of cycles in which each port is enabled.

.. table:: Enabled fractions of the macro ports at the workload (run 124)

   ==============================================  ===============
   port                                            enabled
   ==============================================  ===============
   slice bank read (both macros of a bank)         0.477 to 0.506
   slice bank macro write (by its lane pair)       0.352 to 0.374
   decoder clause buffer read / write              0.98 / 0.62
   decoder uniform macro read / write              0.98 / 0.06
   ==============================================  ===============

With each clock pin gated by its port's enable (section 2.1), a pin draws
2.87 mW times its enabled fraction. The expected power of release 1.1 follows
below. It takes the mean fractions, counts no power for the gates themselves
and rests on the typical-only macro view, so every figure is an estimate.

.. table:: Expected macro clock power with gated clocks (estimate)

   =================================  ===========  =============  ========
   item                               1.0          gated          1.1
   =================================  ===========  =============  ========
   slice read pins, 8 x 2.87 mW       23.0 mW      x 0.49         11.3 mW
   slice write pins, 8 x 2.87 mW      23.0 mW      x 0.36         8.3 mW
   slice                              58.9 mW      -26.3 mW       32.6 mW
   decoder clause buffer read pins    5.74 mW      x 0.98         5.6 mW
   decoder clause buffer write pins   5.74 mW      x 0.62         3.6 mW
   decoder uniform read / write pin   2 x 2.87 mW  x 0.98 / 0.06  3.0 mW
   decoder                            22.3 mW      -5.1 mW        17.2 mW
   block (four slices, decoder, top)  266.7 mW     -110.3 mW      156.4 mW
   =================================  ===========  =============  ========

The goals are 36 mW for the slice, 18.5 mW for the decoder and 172 mW for the
block, which leaves about 10% for the gates, the leaf buffers in front of them
and the tree. The least loaded macro is a slice bank macro, at about
2.87 mW x (0.48 + 0.35) + 0.19 mW of leakage and data pins, or 2.6 mW. That is
still more than the 1.5 mW a macro that the drop limit takes, so the drop is
still solved at the power that the view gives at the workload, and no macro
power is added. A change that takes any macro below 1.5 mW at the workload
must add the difference in the drop runs.

5.7 Slice cycle and macro hold
------------------------------

The cycle that binds inside a slice runs from the bank macros' clock at E5 to
the operand registers at E6. Its budget is shown below.

.. table:: Bank read to operand register (estimate)

   =================================================  ======
   part                                               ps
   =================================================  ======
   period                                             937.5
   setup uncertainty                                  -30.0
   bank read, 218 ps typical + 10%                    -239.8
   skew between macro and register clock pins         -25.0
   left for wires, operand select and register setup  642.7
   =================================================  ======

Operand select chooses, for every lane of every read slot, among the sources
listed below. At ``TEMPS_PER_LANE`` = 12 a slot has 20 sources.

.. table:: Operand select sources of one slot

   ==============================  =========================  =======
   source                          selected by                count
   ==============================  =========================  =======
   banks                           one-hot bank select        4
   temporaries of the lane         one-hot temporary select   12
   result 0 forwarded              write slot 0 to the same   1
                                   temporary in that cycle
   result 1 forwarded              write slot 1, likewise     1
   uniform word half               slot kind and half bit     1
   immediate                       slot kind                  1
   total                                                      20
   ==============================  =========================  =======

The temporaries and the two forwarded results are merged into one value a
lane, and the uniform half and the immediate into one constant registered at
E5. The bank data enter only the last AND-OR level, whose selects come from
registers, so one gate level and the wire from the macro pins follow the bank
read. The sign-off slack of both partitions is given below, at SS for setup
and at FF for hold.

.. table:: Partition slack at sign-off

   =========  ===  =========  ========  ============================================
   partition  run  setup, SS  hold, FF  worst paths
   =========  ===  =========  ========  ============================================
   slice      121  +6.5 ps    +11.3 ps  a return pass (setup), a scan input (hold)
   decoder    120  +4.6 ps    +9.6 ps   ``chain_in`` to the chain registers (both)
   =========  ===  =========  ========  ============================================

In the slice all paths into an operand register, the bank reads included,
keeps at least 157.4 ps at SS (run 121), and the level's worst slack lies on
the passes instead. Paths through a macro rest on the typical-only macro view,
and their slack is an estimate.

The macros' inputs need about 50 ps of hold at every corner, because the
typical model is applied unchanged at FF. With the 8 ps hold uncertainty, every
path into a macro input needs at least 58 ps at FF. A slice has 8 x 144 = 1,152
macro input pins (address, data, mask and enables), and the hold repair on them
is placed in the channels. At sign-off the worst hold slack at a macro input
at FF is 20.3 ps in the slice, on a read address (run 121), and 16.2 ps in the
decoder, on the clause buffer's write data (run 120). These figures are
estimates.

5.8 Threshold voltage mix
-------------------------

SLVT cells are at most 25% of the cells of every level, which also bounds the
block. LVT is unrestricted. Synthesis maps to LVT first and uses SLVT only where
a path needs it. The bound at the planned sizes and the share counted in the
final netlists of the run 119 build are given below.

.. table:: SLVT bound and share (run 119)

   ===========  =============  ============  ===============  =====  =====
   level        planned cells  SLVT at most  laid-out cells   SLVT   share
   ===========  =============  ============  ===============  =====  =====
   top          14,000         3,500         16,333           599    3.7%
   decoder      19,000         4,750         9,009            999    11.1%
   slice, each  20,000         5,000         18,404           1,210  6.6%
   block        113,000        28,250        98,958           6,438  6.5%
   ===========  =============  ============  ===============  =====  =====

Every level is well inside the 25% bound.

6. ECO 1: conflict count
========================

This section describes release 1.3, which is built from its own commit
(642ceab). From release 2.0 the count is part of the RTL (section 7.1), and
the patch, the ECO script and the configuration named below are no longer
in the checkout.

6.1 Change
----------

Release 1.3 adds ``CONFLICT_COUNT`` at offset 0x0024 (Register bank interface,
section 7.3). ``regbank_core_registers`` holds a 16-bit count that rises by
one at each edge at which ``CONFLICT_STATUS`` records an event, stops at
0xFFFF and is cleared at the edge where a read of 0x0024 acts. The count goes
into bits [15:0] of the read word, and the AHB slave takes 0x0024 to the core
side like ``CONFLICT_STATUS``. No port, crossing, partition or pipeline
changes, and the partitions of release 1.2 are used as they are.

6.2 How it is built
-------------------

The change is made as a functional ECO of the routed top of release 1.2, so
that the RTL, testbench and flow of release 1.2 stay as they are and make
still rebuilds that database. ``eco/regbank_eco1.patch`` changes the two RTL
files, the reference model and the testbench. make applies it to a copy in
``build/regbank_eco1/src`` and synthesizes the patched top as before. The
layout's own netlist must equal that synthesis.

``flow/eco1/eco.tcl`` edits ``build/regbank/final.odb`` at the sink end, as
listed below. Every cell of release 1.2 keeps its place and size, and
repair may buffer and size only the new nets and cells. The names of the
count registers come from the patched top's netlist
(``flow/eco1/registers.py``, which also checks that the patch adds no other
register), so that equivalence pairs them.

.. list-table:: Edits of the routed top
   :header-rows: 1
   :widths: 30 70

   * - edit
     - cells
   * - count
     - 16 scan flops (``u_core_registers.conflict_count``) with a ripple
       carry on their inverted outputs (15 OR2), a toggle, an XNOR2 and an
       AND2 a bit, and 7 gates of step, keep and bit 0, beside the
       ``acknowledge_data[15:0]`` registers that they feed
   * - select and event
     - 9 gates beside the access registers and the decoder's conflict pins:
       the 0x0024 select, the act condition, the load and clear of a read,
       and the event (``conflict_valid`` with any ``conflict_kind`` bit)
   * - read terms
     - a NOR2 and an OR2 at the input of each ``acknowledge_data[15:0]``
       register, which add the count bit when a read of 0x0024 acts. The old
       input is 0 for that address, so its driver and repeaters stay.
   * - slave decode
     - six gates that add 0x0024 to the core-register term at the input of
       ``address_core``
   * - clock
     - a leaf buffer of the size of its neighbours on the ungated
       ``core_clk`` net that feeds the leaf of the nearest
       ``acknowledge_data`` registers, so that no existing leaf gains load
   * - scan
     - the 16 registers spliced into chain 0 between two core registers on
       leaves of the same parent, with a buffer of their own on
       ``scan_en``; the scan ports and the number of chains stay
   * - repair
     - buffers and hold cells on the new nets

The count stands by the registers that it feeds, so that of its nets only
the load, the clear and the event cross the 100 to 150 um from the access
registers, on M2 to M5. Copying the count's cones from the new netlist (97
gates, 30 of them inverters) put the count beside the access registers
instead, and its 17 output nets then took 62 repair buffers on M6 and M7
(206 cells added in all) or 93 on M2 to M5 (237 cells). On M6 and M7 those
nets ran beside the clock trunk, and their coupling made the west trunk
13 ps slower (top spread 31.1 ps). The reset is taken from the repeater of the
synchronized core reset nearest to the count.

The new cells are first placed on the register that they feed, or among
the cells that drive them. Each then takes the nearest free run of sites in
the north strip. The layout tool's own legalizer shifted held cells by a
site, so the script places the new cells itself. Hold and setup are repaired
on the changed nets at the slow and fast corners with ``scan_en`` free,
which covers both modes, and then checked in each mode. Only the changed
nets are routed. The router moves other nets' wires to make way, the clock
trunk's too, so every other net is marked special during the route, which
holds its wires; a net whose wires still block a new one is freed by the
marker that it leaves. The fill is then placed again.

6.3 Cell estimate
-----------------

The plan estimated 16 scan flops and 60 to 100 gates. The count as built is
16 flops and 67 gates, the select and event 9, the read terms 33 and the
slave decode 6 gates, with the leaf and the ``scan_en`` buffer 133 cells.
Repair adds buffers on the three long nets and on nets into the partitions'
pins, and hold cells on the short count paths. The goal of
``signoff/regbank_eco1.toml``, set from the first estimate of about 210
cells, is at most 240 cells added, none moved or removed, and at most 300
nets routed again.

7. Release 2.0: spare cells
===========================

7.1 New base
------------

Release 2.0 is a new base layout of every level. Releases 1.0 to 1.3 carry no
spare cells, so any later change of function must add cells and rebuild the
base layers, as ECO 1 did (section 6). In release 2.0 the conflict count of
section 6.1 is part of the RTL of ``regbank_core_registers`` and the AHB
slave, the reference model holds the count and the testbench its directed
test, so the new base starts from the function of release 1.3. This is the third change
of the RTL after freeze, and its reason is release 1.3's sign-off of the same
function. Release 1.3 is built from its own commit (642ceab).

Every level carries groups of spare cells, which a later fix can connect by
changing metal and via layers alone. The outline, the floorplan, the power
grid, the clock structure and the port budgets of release 1.3 stay as they
are. Every level is placed, routed and signed off again against its unchanged
limits.

The fill stays plain filler. No dynamic drop target is set and sign-off
analyses static drop only, so no decoupling capacitance is planned.

7.2 Spare group
---------------

A group holds 16 LVT cells, chosen for the usual metal fixes. Its cells are
listed below with their instance names, widths from the kit's LEF and the
inputs that each one ties low.

.. table:: Cells of one spare group

   ============  ========  ==========  =====  ======
   cell          master    width (um)  row    inputs
   ============  ========  ==========  =====  ======
   flop0, flop1  SDFHx1    1.350 each  lower  4 each
   nand0, nand1  NAND2xp5  0.216 each  lower  2 each
   tie           TIELOx1   0.162       lower  none
   nor0, nor1    NOR2xp33  0.216 each  upper  2 each
   inv0, inv1    INVx2     0.216 each  upper  1 each
   aoi22         AOI22xp5  0.324       upper  4
   oai22         OAI22xp5  0.324       upper  4
   xnor2         XNOR2xp5  0.486       upper  2
   ao21          AO21x1    0.324       upper  3
   oa21          OA21x2    0.378       upper  3
   buf           BUFx4f    0.432       upper  1
   hold          HB1xp67   0.216       upper  1
   total         16 cells  6.642              36
   ============  ========  ==========  =====  ======

Every spare instance is named ``spare_<group>_<cell>``. All 36 inputs of a
group, the flops' ``CLK``, ``SE`` and ``SI`` included, are tied low on the net
``spare_<group>_low`` by the group's one tie cell. One tie cell is enough,
because the kit's Liberty gives the tie output no fanout or load limit.
Every output is left open.

The group stands in two abutting rows. Its size follows from the widths above
and the 0.054 um site, as given below.

.. table:: Size of one spare group

   =====  ================================  ==========  =====
   row    cells                             width (um)  sites
   =====  ================================  ==========  =====
   lower  flop0, flop1, nand0, nand1, tie   3.294       61
   upper  the other eleven                  3.348       62
   group  two rows of 0.270 um              3.348       62
   =====  ================================  ==========  =====

A group therefore takes 3.348 x 0.540 um, or 1.808 um2 of row.

A fix that takes a spare flop into use cuts its tie connections. Its ``CLK``
is then connected to a neighbouring leaf net of the clock tree, its ``SI`` and
``SE`` to the scan chain that passes it, and its reset is built as logic on
``D``, since the design's registers reset synchronously.

7.3 Grid
--------

Every placed cell must lie within 25 um (Manhattan, centre to centre) of a
whole group. The groups stand on a square grid of 20 um pitch over the
standard-cell rows of each level. On a square grid of pitch p the point
farthest from every grid point is the middle of a square, p/2 + p/2 = p away,
so a 20 um pitch leaves 5 um of the 25 um bound for a group's move to free
sites and for the legalizer.

Each level sets the phase of its grid so that the grid columns or rows fall
on the middle of its narrow row regions, as given below.

.. table:: Grid phase of each level

   ===============  ==============  ==========================================
   level            phase x, y      row region on a grid line
   ===============  ==============  ==========================================
   regbank_slice    19.17, 10.0 um  middle of the west lane channel (9.45 to
                                    28.89 um), so the next column falls in the
                                    east lane channel
   regbank_decoder  7.02, 10.0 um   middle of the 14.04 um west channel
   regbank          6.696, 2.33 um  middle of the 13.392 um west column, and
                                    102.33 um, the middle of the north strip's
                                    rows, which puts a row of points 1.5 um
                                    above the south strip
   ===============  ==============  ==========================================

A grid point takes the nearest free two-row place within 8 um (0.4 of a
pitch), unless a group already stands within 10 um of it. A point that no row
reaches, over a macro, its halo or a channel, stays empty. At the top a second
grid of 10 um pitch covers the box of the cells of ``u_ahb_slave`` and
``u_core_registers``, where the register map is kept. A last pass walks every
row at 1 um steps and adds a group wherever a row site is still more than
22 um from every group, placed 11 um ahead of that site in x and y where a
free place there still reaches it. The 3 um between 22 um and the bound is
kept for the legalizer's moves of the cells around the groups.

A spare 25 um away costs a route of about that length, which adds about 10 to
15 ps at SS on M2 to M5. A metal fix can afford that on most paths. The least
setup slack of the partitions is +6.2 ps (the slice's return pass), so a fix
on such a path takes a nearer spare or resizes a cell.

7.4 Groups by level
-------------------

In a slice the groups run down the middle of both lane channels, 20 um
apart from 30 um up, and stand three in a row across the band of port
registers at 10 um, one at the top of the band between the channels, and
three more at the band's west and east edges. In the decoder they form two columns,
one down the west channel beside the clause buffer and one in the rows east
of it at the broadcast registers. In the top they stand along the north
strip, 10 um apart over the AHB slave and the core registers (x 23.5 to
192.6 um) and 20 um apart elsewhere, in the west and east columns, and every
20 um along the buffer rows of the south strip, from 26.7 to 366.7 um.

The planned and built groups of each level are given below. The built
figures are those that the spare stage printed and ``make spares`` read from
the final DEFs of this release. Each group takes 1.808 um2 of row and 1.807
um2 of cell area.

.. table:: Spare cells by level

   ========================  =================  ===============================
   level                     planned            built
   ========================  =================  ===============================
   each slice                about 18 groups    15 groups, 240 cells, 26.90 um2
   decoder                   about 9 groups     10 groups, 160 cells, 17.93 um2
   top                       about 50 groups    59 groups, 944 cells, 105.81
                                                um2
   block                     about 131 groups,  129 groups, 2,064 cells,
                             about 230 um2      231.3 um2, 0.56% of the outline
   ========================  =================  ===============================

Every grid point of a slice over its band and channels found a place, and
three groups more cover the band's corners. The top has
more groups than planned, because its east column, 17.7 um wide, is wider
than one grid column reaches, and three groups were added there.

7.5 Placement and names
-----------------------

A spare stage of each level's flow creates the groups after global placement
and before detailed placement, so that the logic is legalized around them. It
finds free sites by query of the rows, the fixed cells, the macros and their
halos, and prints the place of every group and the count of groups, cells
and area. The gates are ``dont_touch``.
The flops are left without ``dont_touch``, because a ``dont_touch`` flop
stops the tree builder. Every spare is FIXED, so no later stage sizes, moves or
removes one. No spare stands in a scan chain or on a clock net. The stage
places exactly the same groups on every run, since it reads only the rows,
the fixed cells and, at the top, the placed cells of the register map's
modules. The resizer warns that each group's tie output holds 36 pins and
leaves it, because the tie and the gates are held. The kit's Liberty sets no
limit there, and sign-off's electrical check passes on every level.

A spare other than the tie is unused while every input is on its group's
tie net and no output is connected, and used otherwise. A group is used when
one of its 15 other cells is used, and its tie is judged by what it drives,
which must be inputs of its own group's spares. Every project script that
lists registers, clock pins or scan flops leaves out the unused spares alone
and prints how many unused and used spares it saw, and a used spare is an
ordinary cell to it. These are chain stitching, the tree stage's reports, the
partition ECO stage, the top's trip report, the placed design check, the
floorplan and scan rule check, the clock gate report, the hand-off SDC and
its check, flat clock, flat timing and the scan shift simulation. The state
comes from ``scripts/spare_cells.tcl`` in the layout tool and the timer, and
from ``scripts/layout_reader.py`` for DEF and netlists. Before release 2.1 the
scripts left out every name that begins with ``spare_``. The four-state check
runs on the RTL, which holds no spare. The timer lists the unused spare flops
as unclocked registers only where a script asks it without that filter.
Sign-off needs no entry for the spares, and their leakage counts in the power
figures.

7.6 Spare check
---------------

``make spares`` reads the final DEF of each level and prints its groups, its
spare cells by master, the used cells by group with the nets on their pins,
and the largest distance from a placed cell to the centre of a whole group
with no used cell. It fails when a level has no group, a group lacks a
master, an unused spare is not clean (an input open or off the tie while no
output is connected), a used spare has an input left open or its clock on the
tie, an unused spare stands on a scan chain, a tie drives anything but its
own group's spare inputs, a spare is not FIXED, or a cell is more than 25 um
from every group with no used cell. At the top it also reads the partitions'
abstracts and fails when a 20 um window of the logic under the partition row
(the south strip's port buffers) holds no whole group. ``make spares-cases``
runs the check on the slice's DEF without spares, with a spare flop stitched
into a chain, with one group left and with a tie that drives a logic input,
and on the top's DEF without one strip group, and requires it to fail on
each.

7.7 Decoder to slice 0
----------------------

The decoder's east pins take the heights and layers of slice 0's west pins on
the same nets. The slice's floorplan stage writes a pin abstract and the
decoder's pin placement reads it, so the decoder's floorplan follows the
slice's. The nets across the 3.024 um channel then run straight, as those
between two slices do. ``make channel-jogs`` counts the nets that jog in that
channel and fails on any.

8. Release 2.1: CONFLICT_CONTROL as a metal-only ECO
====================================================

8.1 Change
----------

Release 2.1 adds ``CONFLICT_CONTROL`` at offset 0x0028 (Register bank
interface, section 7.4). Its bit ``READ_CONFLICTS`` restricts
``CONFLICT_COUNT`` to bundles with a read conflict. The change goes into the
routed top of release 2.0 by changing metal and via layers alone, with spare
cells of the top's north strip as its only logic. No cell is added, removed,
moved or resized, the fill stays, and the partitions are not touched.
``eco/regbank_eco2.patch`` changes ``regbank_core_registers`` and
``regbank_ahb_slave``, the reference model and the testbench. make applies it
to a copy in ``build/regbank_eco2/src`` and synthesizes the patched top as
the base was, so that sign-off's equivalence compares the ECO's layout with
that netlist.

8.2 Functions and cells
-----------------------

The budget below was drawn up from the routed top of release 2.0 before any
wiring. Each function reuses nets of that netlist by name, which keeps the
fix to 13 gates and one flop, below the plan's 17 to 35 cells.
The 0x0028 decode on the AHB side needs one gate because the 2.0 decode
already holds the term ``(haddr[3] | haddr[4]) & haddr[5]``, which rules
0x0020 to 0x003C out of the core registers before the 0x0020 and 0x0024 terms
take those two back. ANDing it with ``haddr[4] | haddr[2]`` leaves it low for
0x0028 alone, and it sits behind the HREADY gating of ``address_core`` as the
other terms do. On the core side the base index decode already has a net
that is low for bits [4:2] = 010 (``WARP_BASE[2]``), and the two upper terms
of the ``CONFLICT_STATUS`` select cover bits 15 to 4.

.. list-table:: ECO 2 budget by function
   :header-rows: 1
   :widths: 22 22 30 26

   * - function
     - spare cells (group)
     - 2.0 nets reused
     - nets routed again
   * - 0x0028 term of the AHB core-register decode, gated as the other terms
     - OA21 (48)
     - ``net9`` (``haddr[4]``), ``net7`` (``haddr[2]``), ``_11528_`` (the
       0x0020 to 0x003C term)
     - ``net9``, ``net7``, ``_11528_``, ``eco2_decode_range``
   * - core-side select of 0x0028
     - NAND2, NOR2 (48)
     - ``_11197_``, ``_11199_`` (upper terms), ``_06117_`` (index 2 low)
     - the three reused nets, ``eco2_select_upper_n``,
       ``eco2_select_control``
   * - write enable and its complement
     - NAND2, NOR2, INV (48)
     - ``_06080_`` (act), ``_02417_`` (``access_write`` low)
     - the two reused nets, ``eco2_select_act_n``, ``eco2_control_write``,
       ``eco2_control_write_n``
   * - register with write mux and reset on D
     - SDFHx1, INV, INV, AOI22, NOR2 (50)
     - ``net7166`` (``access_data[0]``), ``net7439`` (synchronized core
       reset, low in reset), ``clknet_leaf_3_clock_tap_top_west_net``
     - the three reused nets, ``eco2_control_qn``, ``eco2_control``,
       ``eco2_control_reset``, ``eco2_control_next_n``,
       ``eco2_control_next``
   * - count event, ``count_event & (!READ_CONFLICTS | read event)``, at the
       count's loads only
     - OA21 (50)
     - ``net6601`` (the event's repeater into the count), ``_02651_``
       (``conflict_kind[0]``, with ``conflict_valid`` implied by the event)
     - ``net6601``, ``_02651_``, ``eco2_count_event``
   * - bit 0 of the read word ahead of ``acknowledge_data[0]``,
       ``READ_CONFLICTS & select & act``
     - NOR2, AO21 (50)
     - ``_11215_`` (bit 0 of the old read word, 0 for 0x0028), and
       ``eco2_select_act_n`` of the write enable
     - ``_11215_``, ``eco2_select_act_n``, ``eco2_read_word_term``,
       ``eco2_read_word_0``
   * - scan splice into chain 0
     - (the flop above)
     - ``_02361_`` (``conflict_count[3]`` to ``[4]``), ``net6559``
       (``scan_en``)
     - ``_02361_``, ``net6559``
   * - tie nets of the two groups
     - TIELOx1 stays
     - ``spare_48_low``, ``spare_50_low``
     - both

The count of nets routed again is 32. The [frozen] goal allows 35, three more
for a timing fix with a group's hold buffer or BUFx4f, which the ECO stage
adds only where a changed net misses hold or setup. Every reused net gains or
loses loads, so it is routed again whole. The register's reset comes from the
copy of the synchronized core reset nearest to its group, and its data bit
from the nearest copy of ``access_data[0]`` with the true polarity.

The read word term carries ``act`` as well as the select. A select with
``act`` implies that no debug read is under way, so the term is 0 whenever
``acknowledge_data[0]`` does not load the read word, as the RTL's mux has
it. A first version without ``act`` (select and bit alone) failed
sign-off's equivalence on ``acknowledge_data[0]``: with registers compared
from free states, a debug capture at the same time as a 0x0028 select ORs
the bit into the captured word, which the RTL never does.

8.3 Timing of the joined paths
------------------------------

The paths that the fix joins have the slack below in the flat timing of
release 2.0 (``make eco2-paths-base``, run 174, slow corner for setup and
fast for hold, func mode). The gate that each path gains costs about 20 to
30 ps at SS with its wire, well inside every setup slack. Hold only grows on
these paths, since each gains a gate. The new register's own paths (its
write from the access registers, and its output into the count and the read
word) have no 2.0 counterpart, and their slack is measured on the ECO's
layout.

.. list-table:: Release 2.0 slack of the joined paths
   :header-rows: 1
   :widths: 40 20 20 20

   * - path
     - setup SS (ps)
     - hold FF (ps)
     - function that joins it
   * - decoder's conflict pins into ``conflict_count``
     - 378.4
     - 85.1
     - count event
   * - read word into ``acknowledge_data[0]``
     - 199.9
     - 35.4
     - read word bit 0
   * - AHB address phase into ``address_core``
     - 1018.8
     - 12.2
     - 0x0028 decode

8.4 Groups, clock and scan
--------------------------

The ECO stage chooses groups by query. The access group is the unused group
nearest to the ``CONFLICT_STATUS`` select, which stands among the select's
inputs and 5 um from the AHB decode: group 48 at (36.8, 102.4) um. The
register group is the unused group nearest to the mean of the count event's
repeater, the load gate of ``acknowledge_data[0]`` and ``conflict_count[0]``,
passing over any group within 15 um of one in use: group 50 at (76.8,
102.4) um. The two stand 40 um apart on the dense row over the core
registers, with the unused groups 29, 30, 49, 31 and 32 between and beside
them 10 um apart, so a cell whose nearest group was 48 or 50 has an unused one
at most 10 um further, and the spare check's bound of 25 um holds (its
figure is in the run record).

The flop's clock pin joins ``clknet_leaf_3_clock_tap_top_west_net``, the
leaf of the count registers, which gains one sink, and its wire grows from
55.2 to 57.5 um in the routed DEF.
Its scan input and output are spliced into chain 0 between
``conflict_count[3]`` and ``conflict_count[4]``, the linked pair on that leaf
nearest to the flop, so chain 0 grows from 786 to 787 registers and no
register leaves a chain. Its scan enable joins the net of the register after
it.

8.5 ECO stage
-------------

``flow/eco2/eco.tcl`` (``make eco2``) reads ``build/regbank/final.odb`` and
changes connections alone. For each spare that it takes it checks that the
cell is unused, clears ``dont_touch``, moves the inputs off the group's tie
onto the new nets and connects the outputs, then sets ``dont_touch`` again
and checks that no input of a used cell is left on the tie. A used spare
keeps its name. The wires of every net whose pins changed are removed, the
global route is opened and closed again so that those nets alone get new
guides, and the detailed router routes them while every other net is marked
special and keeps its wires. The stage reports the setup at SS and the hold
at FF through every changed net in func and shift, at global route and after
extraction, and stops if any cell was added, removed, moved or resized. It
prints every used cell with its group and nets. The run repeats exactly at
a fixed thread count.

9. Release 3.0: the 1.2 GHz grade
=================================

9.1 Grades
----------

Parts that pair the GPU with LPDDR5X at 9,600 MT/s divide the same PLL by 8
and clock ``core_clk`` at 1.2 GHz (833.3 ps). Release 3.0 closes one layout
of every level at 833.3 ps and signs that layout off at both grades, because
a part binned at the faster clock also runs at 1.0667 GHz (937.5 ps). The
function of release 2.1, the testbench, the outline, the 35 macros, the
spare groups and every latency in cycles are unchanged.

Every constraints file reads the core_clk period from ``CORE_CLK_PERIOD``.
The Makefile sets it to 833.3 for every stage of the flow, and each sign-off
configuration sets it in its modes: ``regbank_slice``, ``regbank_decoder``
and ``regbank`` at 937.5, and ``regbank_slice_1200``, ``regbank_decoder_1200``
and ``regbank_1200`` at 833.3. Both sets judge the same GDS and netlists, and
the testbench runs at each grade's period.

The targets that differ between the grades are given in the following
table. Every other target, including the insertion limit of 595 ps, the
skew limit of 100 ps, the uncertainties, the 5% derates, the port budgets in
percent of the period, the AHB budget, scan shift at 100 MHz, the SLVT share
and the drop shares, is the same at both.

.. list-table:: Targets that differ between the grades
   :header-rows: 1

   * - target
     - 1.0667 GHz
     - 1.2 GHz
   * - core_clk period (ps)
     - 937.5
     - 833.3
   * - one-cycle trip, less setup uncertainty (ps)
     - 907.5
     - 803.3
   * - longest maximum delay, decoder and top (ps)
     - 937.5
     - 833.3
   * - longest maximum delay, slice (ps)
     - 937.5
     - 934.5
   * - power of the slice (mW)
     - 36
     - 40.5
   * - power of the decoder (mW)
     - 18.5
     - 20.8
   * - power of the block (mW)
     - 172
     - 193.5

Dynamic power scales with the clock, so the 1.2 GHz goals are those of
release 1.1 times 1.125. The drop runs of the 1.2 GHz configurations take
the power at 1.2 GHz, the higher of the two. The slice's longest maximum
delay is the bound of its passes at the planned partition insertion
(505 + 125 + 1.05 x 290 = 934.5 ps), because a pass is bounded from the last
copy's arrival plus the late clock arrival at the reference register
(design review, row R3-1).

9.2 Margins by group
--------------------

A faster clock takes 104.2 ps from a path that runs register to register
inside the block. A path with a port budget in percent loses only its inside
share of that: 57.3 ps at the west ports (55%), 67.7 ps at the south ports
(65%) and 46.9 ps at the east ports (45%). A pass through a slice loses
nothing, but stays held to its bound. The layouts of release 2.1 were timed
flat at 833.3 ps before anything changed (run 185). The groups that set the
work are given in the following table, setup at SS in the functional mode.

.. list-table:: Flat setup slack of the 2.1 layouts (run 185)
   :header-rows: 1

   * - group
     - 937.5 ps
     - 833.3 ps
   * - broadcast to slice 3
     - +355.4
     - +251.2
   * - return to slice 0
     - +256.3
     - +152.1
   * - first-lane chain
     - +171.5
     - +67.3
   * - decoder issue inputs (issue_warp)
     - +53.3
     - -4.0
   * - east return inputs (return_warp)
     - +60.8
     - +13.9
   * - registers of each slice, including the bank writes and reads
     - +133.9
     - +29.7
   * - registers of the decoder (clause buffer read into the scoreboard)
     - +53.3
     - -32.0
   * - registers of the top (return staging)
     - +60.8
     - +7.3

Each loss equals the group's share above. The plan's estimates from release
1.0 put the first-lane chain at about -1.5 ps and the top's least setup at
about -50 ps. The new trees, pins and repairs of releases 1.1 to 2.0 left
more than that, and neither misses in the 2.1 layouts.

9.3 Misses and fixes
--------------------

Two groups miss at 833.3 ps on the 2.1 layouts, and each fix was set before
the flow changed.

- The decoder's clause buffer read into ``u_scoreboard.issue_replay_index``
  misses by 32.0 ps. The macro's read takes 239.8 ps from its clock, and the
  replay selection behind it is eleven gates deep after two rebuffers of
  fanout 35 and 18. It met its budget at 937.5 ps with about 72 ps. The
  decoder is synthesized and placed against 833.3 ps, where the repair sees
  the path.
- The decoder's issue inputs miss by 4.0 ps (``issue_warp`` into
  ``u_issue.warp_start``). Their budget of half the cycle falls to 416.65 ps,
  and the same build against that budget is the fix.

Three groups keep a thin margin and get their own fixes.

- The first-lane chain carries a hold cell of 58.4 ps at SS behind the
  decoder's ``chain_in``, built because the input had no minimum delay. A
  minimum delay at ``chain_in`` (section 9.4) removes it, and the
  decoder's share of the chain falls from 158.75 to 100 ps, which leaves
  slice 3 373.3 ps from its result registers to ``chain_out``.
- The east return inputs keep +13.9 ps. Their path is the top's port buffer
  and wire into ``u_return.station``; the top is placed and repaired against
  833.3 ps.
- The top's least setup path, ``u_return.staged_count`` to
  ``u_return.launch_data`` at +7.3 ps, is likewise inside the top.

The bank read into the operand register is the slice's main register path.
It leaves about 538.5 ps for wire, operand select and setup at 833.3 ps
(833.3 less 30 of uncertainty, 239.8 of bank read and 25 of skew), and every
slice register group keeps +29.7 ps in run 185. The slice is rebuilt against
833.3 ps like the other levels, and no RTL changes for timing.

9.4 Budgets and minimum delays
------------------------------

The partition budgets at both grades are derived in the port budget
document (Partition port budgets, sections 8 and 9). Each pass keeps its
125 ps (110 ps on the chain), the arrivals after the passes keep their ps,
and the shares of the registers at either end of each trip take the loss.
Minimum input delays stand where the flat hold of the earliest copy allows
them, with a few ps left for a rebuild: 65 ps at the decoder's
``chain_in``, 160 ps at its ``ret_ctrl``, 24 ps at the slice's
``bcast_in`` and 28 ps at its ``ret_in_*``. ``make
min-delays`` derives the allowed values from the routed layouts and fails
where a constraints file sets more (run 203).

10. Status of the figures
=========================

The planned figures in this document were derived from the cell estimates and
the kit's views before the first synthesis, and they remain the targets. The
measured figures beside them come from the runs named with them.

Release 3.0 builds every level at 833.3 ps and signs the same layout off at
both grades (section 9). At 1.0667 GHz the slice (run 191) and the decoder
(run 192) end SIGNOFF PASS, and the top is open on the drc tool row alone
(run 197). At 1.2 GHz every level meets its timing, power and drop limits and
ends SIGNOFF OPEN (runs 190, 193 and 195): the locked testbench's
CONFLICT_CONTROL meeting check fails in sign-off's gate-level runs under one
random initial state at 0.8333 ns, and the top carries the drc tool row too.
Flat timing meets both periods in both modes (run 196: +20.0 ps setup at
833.3 ps, +69.3 ps at 937.5 ps, +7.8 ps hold). The whole ``make signoff``
from a clean checkout of release 3.0 is run 198.

Release 2.1 wires ``CONFLICT_CONTROL`` into the routed top of 2.0 from 14
spare cells (section 8). Its top, ``regbank_eco2``, passes every check of its
whole sign-off except drc (run 178), with the same 3,664 M4.W.3 markers on
the register files' bars as the 2.0 top, [frozen] passing and its goals met
(no cell added, removed, resized or moved, and 32 nets routed again against
an estimate of 32). Flat timing, flat clock, scan shift and the spare check
pass on it with the 2.0 partitions (run 179), and the whole ``make signoff``
from a clean checkout of release 2.1 is run 181.

Release 2.0 rebuilds every level with its spares (section 7). The slice
(run 167) and the decoder (run 166) end SIGNOFF PASS. The top passes all
checks of its whole sign-off except drc (run 168), which marks 3,664 edges
of rule M4.W.3 in the windows that it drew. All markers lie on the M4 supply
bars of the kit's register files, which the kit ships without layout, and
the item stands in ``signoff/pending`` as a tool row, as it did for the tops
of releases 1.0 to 1.3. Flat timing and flat clock insertion and skew across
the levels meet their limits, and every level's clock spread is within its
share (run 169). In the sign-off bench of runs 166 to 168, each slice shows
an issue latency of 6 cycles and a return latency of 3.

The whole ``make signoff`` from a clean checkout of release 2.0 is run 170,
that of release 1.3 run 161 and that of release 1.2 run 148. Releases 1.0 and 1.1 were run 124 and run
134.

Every figure that rests on the typical-only SRAM model is an estimate. These
are the bank read and the slack of paths through a macro, the hold at the
macro inputs, the power and the drops.
