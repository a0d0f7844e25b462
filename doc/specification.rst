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
     - laid-out cells (run 092)
     - cells limit
     - macros
   * - ``regbank`` (top)
     - one
     - 14,000 of its own
     - 8,534 (run 020)
     - 14,252
     - 28,000
     - none
   * - ``regbank_decoder``
     - ``u_decoder``
     - 19,000
     - 6,556 (runs 049 to 055)
     - 8,391
     - 38,000
     - 3
   * - ``regbank_slice``
     - ``u_slice0`` to ``u_slice3``
     - 20,000 each
     - 11,877 each (runs 047 and 053)
     - 17,030 each
     - 40,000
     - 8 each
   * - block
     -
     - 113,000
     - 62,598
     - 90,763
     -
     - 35

The laid-out block is 80% of the planned count. The decoder and the slice came
out well under their plans at synthesis. The layout adds repeaters, the clock
trees and hold cells, about 43% to the slice and 28% to the decoder.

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

Both macro clocks (read and write) of every macro are ``core_clk``. The macros'
clock pins hang on the register clock tree of their partition, so no separate
macro tree is built.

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
one clock domain, so shift has no path between domains.

The sign-off constraints of each mode hold ``scan_en`` and ``test_mode`` by
case analysis. The flow's own constraints leave both free and give ``scan_en``
an input delay. This is done because a clock gate held open by case analysis
passes no clock edge in the timer, and the registers behind it would then get
no hold repair on their shift paths.

3. Floorplan
============

3.1 Outline and regions
-----------------------

The outline is a rectangle of 391.392 x 105.300 um (3.72:1), derived in section
5.1 and fixed at RTL freeze. The decoder and the four slices stand in one row
from west to east in lane-quad order, with their south edges on the block's
south edge. Each slice thus sits above its own lane quad. The top's own logic
lives in a north strip and an east column. The regions are listed below, with x
measured from the west edge and y from the south edge. The coordinates follow
from the partition outlines and channel of ``flow/outline.tcl`` and from the
top's floorplan script.

.. table:: Regions of the outline

   =============  ==================  =================  ===========================================
   region         x (um)              y (um)             contents
   =============  ==================  =================  ===========================================
   ``u_decoder``  0 to 34.128         0 to 97.200        clause buffer, decode, scoreboard, uniforms
   channel        34.128 to 39.312    0 to 97.200        wires and grid only
   ``u_slice0``   39.312 to 117.072   0 to 97.200        lane quad 0
   channel        117.072 to 122.256  0 to 97.200        wires and grid only
   ``u_slice1``   122.256 to 200.016  0 to 97.200        lane quad 1
   channel        200.016 to 205.200  0 to 97.200        wires and grid only
   ``u_slice2``   205.200 to 282.960  0 to 97.200        lane quad 2
   channel        282.960 to 288.144  0 to 97.200        wires and grid only
   ``u_slice3``   288.144 to 365.904  0 to 97.200        lane quad 3
   channel        365.904 to 371.088  0 to 97.200        wires and grid only
   east column    371.088 to 391.392  0 to 97.200        return station, staging, arbiter
   north strip    0 to 391.392        97.200 to 105.300  AHB slave, crossings, clock trunk, scan
   =============  ==================  =================  ===========================================

Partition origins, widths and the die width are multiples of 0.432 um, the
common step of the 0.054 um site, the 0.036 um M3 pitch and the 0.048 um M5
pitch, so that partition pins land on the top's tracks. The partitions are 360
rows of 0.27 um high, and the die height is rounded to the row. The planned
5 um channel is rounded up to 5.184 um (10 um at most). The channels contain no
cells, because standard-cell rows that narrow beside a block get no tap cells.
The east column is 20 um rounded up to the die's step, 20.304 um. The north
strip is 8.1 um high and also carries the warp bases, the conflict status, the
debug collection and the scan routing. The east column stands next to the
return pins, so that the return station and the launch registers are one short
hop from the port.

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
one bus sit at the same height, so that neighbouring copies join with straight
wires across the channel. The M5 straps of a partition stop short of its south
edge, to leave every M5 track there to the pins.

3.5 Routing layers and power grid
---------------------------------

The partitions route signals on M2 to M6 and the top on M1 to M7. M8 and M9
carry power only. The partitions keep signal wires off M1 and reach cell pins
there only, because an M1 signal wire beside a cell pin left a DRC marker in
the decoder (run 049, fixed in runs 050 and 052).

Each partition has M1 rails along its rows and M5 and M6 straps. The M5 straps
run over the macros at a 2.7 um pitch to reach the macros' M4 supply pins (run
009), and the M6 straps are the partition's supply pins. The top adds M7, M8
and M9 straps, continues the partitions' M6 straps through the channels, joins
them from M7, and feeds its own rows in the north strip and the east column.
The M9 straps stand in pairs every 10 um from the die's origin, one strap
centred under every bump column, and are 1.6 um wide over the slice row and
1.2 um over the decoder and the east column, because the slices draw most of
the current (run 021).

Power enters from the die's bump grid, which is assumed at a pitch of 50 um a
rail (VDD at x = 25 + 50i, VSS at x = 50i, on two rows). Each bump is modelled
as a pad-sized feed point on the M9 strap under it. The grid-only drop run with
1.5 mW at each macro was made before the first placement of the top (run 021).

3.6 Clock tree
--------------

The ``core_clk`` pin is at the middle of the north edge (x = 195.7 um). From
there the trunk runs as one spine along the north strip, so that the common
part of every path is as long as possible and common-path pessimism removal
gives it back. Each partition's clock pin is on its north edge and is fed by a
short drop from the spine. The slice's pin is in the middle gap between its
back-to-back macros, and the decoder's is beside the clause buffer, as near its
middle as the pins allow. The top's own registers in the north strip and the
east column hang on branches of the same spine. The lengths of spine to be
balanced are listed below.

.. table:: Trunk lengths from the clock pin at x = 195.7 um

   =============  ================  ==========
   partition      clock pin x (um)  spine (um)
   =============  ================  ==========
   ``u_decoder``  13.8              181.9
   ``u_slice0``   78.2              117.5
   ``u_slice1``   161.1             34.6
   ``u_slice2``   244.1             48.4
   ``u_slice3``   327.0             131.3
   =============  ================  ==========

The decoder's tree is 68 ps shorter than the slice's (section 5.4), and the
trunk must make up that difference at the decoder's pin. Its spine is the
longest, which supplies part of it.

The ``fabric_clk`` tree stays in the north strip and reaches only the AHB slave
and the fabric halves of the crossings.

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
worst copy, because the four slices share one abstract. Through the placed
views, each slice passes the broadcast in 72 to 74 ps (run 023 record).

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
port registers, so the partitions are 97.2 um high, and the north strip adds
8.1 um. With the height fixed at 105.3 um, the width is the sum of the
partition widths, the five channels and the east column, 34.128 + 4 x 77.760 +
5 x 5.184 + 20.304 = 391.392 um.

The outline is therefore 391.392 x 105.300 um (41,214 um2), 3.72:1 instead of
4:1. The partition widths come from their synthesized areas and macros. The
slice width is four macro columns, the 1.08 um middle gap and two lane channels
of 21.62 um, which is 55.0% of its core at run 001's area. The decoder width
is the 14.04 um fill channel, the clause buffer column and 11.73 um beside it,
56% of its core at run 003's area (run 013, run 007 record). The decoder cannot be made
much narrower, because its rows beside the macros would fall under the 10 um
that a row piece needs.

The partitions grow at placement, and the utilization script reports every
level and the block on the placed top. The figures are given below. The
placed areas include the macros.

.. table:: Utilization at placement

   ==============================  ==========  ============  ===========  ========
   region                          area (um2)  placed (um2)  utilization  run
   ==============================  ==========  ============  ===========  ========
   decoder, 34.128 x 97.200        3,317.2     2,012         60.7%        031, 023
   slice, 77.760 x 97.200, each    7,558.3     4,588         60.7%        030, 023
   top's own rows                              1,657         33.5%        023
   block, 391.392 x 105.300        41,213.6    22,021        53.4%        023
   ==============================  ==========  ============  ===========  ========

The block starts at 53.4%, on the 53% target. The partitions start at 60.7%,
near the plan's 58.6%, and the top's own rows at 33.5%. The east column
(20.304 x 97.200 um) is the densest part of the top and keeps 2,179 of the
2,207 return registers next to the return pins (run 023).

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

Both long trips have exactly one core cycle. Distances are taken along the row
between the edges of the launching and capturing regions, since the
feedthrough pins of a bus are at one height. The slack of each trip, estimated
through the partitions' placed views with ideal clocks, is given beside it.

.. table:: One-cycle trips

   =============================  ====  ================  ================  ========  ==================
   trip                           bits  launch            capture           distance  slack, run 023
   =============================  ====  ================  ================  ========  ==================
   broadcast to slice 0           207   decoder east, E3  slice 0 west, E4  5 um      743.5 ps
   broadcast to slice 3           207   decoder east, E3  slice 3 west, E4  254 um    523.5 ps
   write banks to the arbiter     9     decoder east, E3  east column, E4   337 um    377.2 ps
   return to slice 3              151   east column, R1   slice 3 east, R2  5 um      693.1 ps
   return to slice 0              151   east column, R1   slice 0 east, R2  254 um    461.6 ps
   return control to the decoder  19    east column, R1   decoder east, R2  337 um    428.5 ps
   =============================  ====  ================  ================  ========  ==================

The 9 arbiter bits are the valid bit and the kind and bank of the two write
targets. The 151 return bits a slice takes are 128 data, 4 mask and 19
control.

Each trip has 820 ps (937.5 ps less 30 ps of setup uncertainty and 88 ps of
planned flat skew) for the launch register, the wire with its repeaters and the
capture setup. That is about 2.4 ps a micron on the 337 um trips. The buses run
on M4 and M6, with repeaters inside each slice and none in the channels. The
slacks above include the 30 ps uncertainty but no clock skew, and they rest on
placed views and the typical-only macro model, so they are estimates. Every
trip keeps more than 370 ps, well beyond the planned 88 ps of skew.

5.4 Clock insertion and skew
----------------------------

The insertion limit of 595 ps is measured flat, from the block's clock pin to
every flop and macro clock pin, at the slow corner with the 5% late derate. It
was divided between the trunk and the partitions as follows. The partitions'
own trees, measured at the slow corner in their sign-off runs, are shown
beside the plan.

.. table:: Clock insertion

   ==============================================  =======  ==========  ===================================
   part                                            nominal  derated 5%  measured
   ==============================================  =======  ==========  ===================================
   trunk, block pin to the partitions' clock pins  250 ps   262.5 ps    not yet measured
   partition, clock pin to flop and macro pins     290 ps   304.5 ps    slice 200 ps (run 053),
                                                                        decoder 132 ps (run 055)
   insertion                                       540 ps   567 ps      pending (flat script)
   limit                                                    595 ps
   margin                                                   28 ps
   ==============================================  =======  ==========  ===================================

Both partition trees are well short of the 290 ps planned. After the slice's
200 ps, up to 395 ps of the limit is left for the trunk to a slice's clock pin,
against 262.5 ps planned. The decoder's tree is 68 ps shorter than the slice's,
and the trunk must add that delay at the decoder's pin to keep the partitions
aligned (run 044 record).

Skew is at most 100 ps flat. Each partition's sinks were planned to lie within
25 ps of one another in a range that contains its nominal insertion, so two
partitions can differ by up to 50 ps. The skew is built up as follows.

.. table:: Flat skew

   ======================================================  =======  =========================
   part                                                    planned  measured
   ======================================================  =======  =========================
   spread inside the launching partition                   25 ps    21 ps (run 053)
   spread inside the capturing partition                   25 ps    21 ps (run 053)
   mismatch between the trunk's partition pins             15 ps    not yet measured
   nominal                                                 65 ps
   5% late derate on the unshared path, 0.05 x (540 - 80)  23 ps
   flat                                                    88 ps    pending (flat script)
   limit                                                   100 ps
   ======================================================  =======  =========================

The derate line takes the first 80 ps of the spine as common to every sink.
Without that credit the derate adds 27 ps and the skew is 92 ps. The flat
insertion and skew script applies the 5% derate on the late side only, as for
the insertion limit. The measured column takes the worst pair, two slices with
21 ps of spread each. The decoder's spread is 17 ps (run 055). Both partitions
are inside their 25 ps, but the top's clock tree and the flat insertion and
skew have not been measured yet, so both flat limits stand open.

5.5 IR drop and power
---------------------

The static drop limit is 2.5% a rail. The drops of the levels add along the
path from the bumps to a cell, so the limit is divided between them. The
shares and the worst drops measured so far are given below, on the worse rail
of each level.

.. table:: IR-drop shares

   ==============  =====  =================================================  ==============================
   level           share  path                                               measured
   ==============  =====  =================================================  ==============================
   top             2.2%   bumps through M9, M8 and M7 to the partition pins  0.58%, grid only (run 021)
   each slice      0.3%   M6 pins through M5 to the M1 rails and macro pins  0.40% (run 053), over
   decoder         0.3%   M6 pins through M5 to the M1 rails and macro pins  0.72% (run 055), over
   total           2.5%
   ==============  =====  =================================================  ==============================

A partition's path is short, one strap pitch from any cell to its M6 pin, and
its drop was expected near 0.2%. The grid estimate at 1.5 mW a macro gave
0.11% in the slice and 0.14% in the decoder (run 009). In sign-off the macros'
typical view draws about 5.7 mW each at the workload, and the limits add
1.5 mW, so the drop lands on the macros. The slice's worst points are at and
beside the upper bank macros. The decoder's worst point is at the uniform
macro, which takes its current through 19 M4 supply bars where a 128 x 64
macro has 45. Both partition drops exceed their 0.3% share and are listed in
``signoff/pending``. They rest on the typical-only macro view and are
estimates.

The top's figure is the grid-only run with 1.5 mW at each macro and no other
load. With the plan's 47.5 mW of logic added by area, the same grid read 1.16%
(run 021). The partitions now draw about three times the planned power, so the
top's drop must be solved again with the measured power before it can be held
against its 2.2% share. That has not been run.

The power that the grid was sized for is given below, beside the partitions'
power at the workload's activity from their sign-off runs.

.. table:: Power

   =================================  ===================  ==================================
   item                               planned              measured (estimate)
   =================================  ===================  ==================================
   macros of a slice                  8 x 1.5 = 12 mW      59.4 mW (run 053)
   slice                              20.4 mW              70.4 mW (run 053)
   macros of the decoder              3 x 1.5 = 4.5 mW     22.3 mW (run 055)
   decoder                            12.5 mW              26.8 mW (run 055)
   top's own logic                    5.9 mW               not yet measured
   block                              about 100 mW         308.4 mW without the top
   block density, over 0.0412 mm2     2.4 W/mm2            7.5 W/mm2 without the top
   slice row, over 0.0302 mm2         2.7 W/mm2            9.3 W/mm2
   bumps under the outline            about 16 a rail      16 VDD and 14 VSS (run 021)
   =================================  ===================  ==================================

The planned logic power of 47.5 mW was spread over the 113,000 cells, which
gives the planned partition figures. The logic itself came out near the plan,
11.0 mW in each slice and 4.5 mW in the decoder (runs 053 and 055). The macros
make the difference. Every measured figure in the table rests on the
typical-only macro view and is an estimate. The bump count depends on where
the block falls under the die's bump grid and is an assumption.

5.6 Slice cycle and macro hold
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
read. The slice met setup with 8.0 ps to spare at sign-off (run 053). That
figure rests on the typical-only macro view and is an estimate.

The macros' inputs need about 50 ps of hold at every corner, because the
typical model is applied unchanged at FF. With the 8 ps hold uncertainty, every
path into a macro input needs at least 58 ps at FF. A slice has 8 x 144 = 1,152
macro input pins (address, data, mask and enables), and the hold repair on them
is placed in the channels. At sign-off the worst hold slack at FF is 8.2 ps in
the slice (run 053) and 8.0 ps in the decoder (run 055). These figures are
estimates.

5.7 Threshold voltage mix
-------------------------

SLVT cells are at most 25% of the cells of every level, which also bounds the
block. LVT is unrestricted. Synthesis maps to LVT first and uses SLVT only where
a path needs it. The bound at the planned sizes and the share counted in the
final netlists are given below.

.. table:: SLVT bound and share

   ===========  =============  ============  ===============  ======  ==========  ===
   level        planned cells  SLVT at most  laid-out cells   SLVT    share       run
   ===========  =============  ============  ===============  ======  ==========  ===
   top          14,000         3,500         14,252           603     4.2%        092
   decoder      19,000         4,750         8,391            1,087   13.0%       091
   slice, each  20,000         5,000         17,030           1,754   10.3%       090
   block        113,000        28,250        90,763           8,706   9.6%        092
   ===========  =============  ============  ===============  ======  ==========  ===

Every level is well inside the 25% bound.

6. Status of the figures
========================

The planned figures in this document were derived from the cell estimates and
the kit's views before the first synthesis, and they remain the targets. The
measured figures beside them come from the runs named with them. Every level
has been synthesized (runs 001, 003 and 020) and placed (runs 023, 030 and
031), both partitions have been routed and signed off except for the drop (runs
052 to 055), and the final netlists have been counted and shifted (runs 090 to
092).

The following remain open. The partitions' static drop exceeds its 0.3% share
(runs 053 and 055) and stands in ``signoff/pending``. Beyond the count of its
final netlist (run 092), the top's clock tree, routing and sign-off have no
run record yet. Neither have the flat insertion, skew and timing across the
levels, nor a drop run of the top with the measured power. Every
figure that rests on the typical-only SRAM model is an estimate. These are the
bank read and the slice cycle, the hold at the macro inputs, the macro power
and the drops, and the trips, which were estimated through placed views.
