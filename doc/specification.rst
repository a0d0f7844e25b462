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
partition and the top. The planned sizes below are those the floorplan is sized
from. The cell limits are twice the planned sizes, because synthesis settings
alone can move a count by half.

.. list-table:: Levels and planned sizes
   :header-rows: 1

   * - level (module)
     - instances
     - planned cells
     - cells limit
     - macros
   * - ``regbank`` (top)
     - one
     - 14,000 of its own
     - 28,000
     - none
   * - ``regbank_decoder``
     - ``u_decoder``
     - 19,000
     - 38,000
     - 3
   * - ``regbank_slice``
     - ``u_slice0`` to ``u_slice3``
     - 20,000 each
     - 40,000
     - 8 each

Slice q serves lane quad q (lanes 4q to 4q+3). All four copies share one
netlist and one abstract, and a slice learns its position only from its tied
``slice_index`` pins. The top holds the pipeline stations of the return path,
the staging buffer and write-port arbiter, the reset synchronizers, the AHB-Lite
slave with its crossings, the warp bases, the conflict status and the debug
read unit.

The number of flop temporaries per lane (``TEMPS_PER_LANE`` in
``regbank_pkg``) sizes the slice more than any other choice. It is planned at 8
and may be set from 4 to 12 after the first synthesis, to bring the slice
nearest its planned size. It is a package constant, because a hardened
partition is instantiated without parameter overrides.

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

The outline is a rectangle of 420 x 105 um (4:1), sized in section 5.1 and
fixed at RTL freeze. The decoder and the four slices stand in one row from west
to east in lane-quad order, with their south edges on the block's south edge.
Each slice thus sits above its own lane quad. The top's own logic lives in a
north strip and an east column. The regions are listed below, with x measured
from the west edge and y from the south edge.

.. table:: Regions of the outline

   =============  ==================  =================  ===========================================
   region         x (um)              y (um)             contents
   =============  ==================  =================  ===========================================
   ``u_decoder``  0 to 54.000         0 to 97.200        clause buffer, decode, scoreboard, uniforms
   channel        54.000 to 59.000    0 to 97.200        wires and grid only
   ``u_slice0``   59.000 to 140.648   0 to 97.200        lane quad 0
   channel        140.648 to 145.648  0 to 97.200        wires and grid only
   ``u_slice1``   145.648 to 227.296  0 to 97.200        lane quad 1
   channel        227.296 to 232.296  0 to 97.200        wires and grid only
   ``u_slice2``   232.296 to 313.944  0 to 97.200        lane quad 2
   channel        313.944 to 318.944  0 to 97.200        wires and grid only
   ``u_slice3``   318.944 to 400.592  0 to 97.200        lane quad 3
   east column    400.592 to 420.000  0 to 97.200        return station, staging, arbiter
   north strip    0 to 420.000        97.200 to 105.000  AHB slave, crossings, clock trunk, scan
   =============  ==================  =================  ===========================================

Partition widths are multiples of 0.432 um (eight 0.054 um sites and nine
0.048 um M5 tracks) and their height is 360 rows of 0.27 um. The channels are
5 um wide (10 um at most) and contain no cells, because standard-cell rows that
narrow beside a block get no tap cells. The north strip also carries the warp
bases, the conflict status, the debug collection and the scan routing. The east
column stands next to the return pins, so that the return station and the
launch registers are one short hop from the port.

3.2 Slice
---------

Each slice holds its eight bank macros in two rows of four, stacked against the
north edge. A row is two pairs, each pair a macro in MY followed by one in R0,
so the pin edges of a pair face each other across a channel of 22 um. The two
channels of a slice run through both rows. The four macros that hold lanes 0
and 1 of the four banks face the west channel, and those of lanes 2 and 3 face
the east channel, which matches the lane order of the south pins. Each lane's
temporaries, operand select and port registers are placed in its channel and
in the band below it, next to its south pins. The broadcast tap registers are
placed at the west side and the return tap registers at the east side.

The horizontal arrangement of a slice is given below, from west to east.

.. table:: Slice columns

   ============  ==========  ====================================
   column        width (um)  contents
   ============  ==========  ====================================
   west halo     1.000       no cells
   macro, MY     8.360       lanes 0 and 1, pins east
   west channel  22.000      lanes 0 and 1
   macro, R0     8.360       lanes 0 and 1, pins west
   middle gap    2.208       halo between the backs of two macros
   macro, MY     8.360       lanes 2 and 3, pins east
   east channel  22.000      lanes 2 and 3
   macro, R0     8.360       lanes 2 and 3, pins west
   east halo     1.000       no cells
   total         81.648
   ============  ==========  ====================================

The two macro rows are 2 x 33.6 = 67.2 um high. With a halo of about 1 um at the
north edge, a band of about 29 um remains along the south edge for the operand
and result registers, the delay lines and the repeaters of the feedthrough
buses.

3.3 Decoder
-----------

The two clause buffer macros are placed in R0 near the west edge, their pins
facing the fill port. The uniform macro is placed in MY near the east edge, its
pins facing the broadcast launch registers. The issue registers and the
clause-end table sit near the west pins, and the slot decode and scoreboard
fill the middle.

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

The partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9
carry power only.

Each partition has M1 rails along its rows and M5 and M6 straps. The M5 straps
run over the macros to reach the macros' M4 supply pins, and the M6 straps are
the partition's supply pins. The top adds M7, M8 and M9 straps, joins the
partitions' M6 pins from M7, and feeds its own rows in the north strip and the
east column. The M8 and M9 straps are wider and denser over the slice row than
over the rest of the outline, because the slices draw most of the current.

Power enters from the die's bump grid, which is assumed at a pitch of 50 um a
rail. Each bump is modelled as a pad-sized feed point on the M9 straps above
it. A grid-only drop run with 1.5 mW at each macro is made before the first
placement.

3.6 Clock tree
--------------

The ``core_clk`` pin is at the middle of the north edge. From there the trunk
runs as one spine along the north strip, so that the common part of every path
is as long as possible and common-path pessimism removal gives it back. Each
partition's clock pin is at the middle of its north edge and is fed by a short
drop from the spine. The top's own registers in the north strip and the east
column hang on branches of the same spine. The lengths of spine to be balanced
are listed below.

.. table:: Trunk lengths from the clock pin at x = 210 um

   =============  ================  ==========
   partition      clock pin x (um)  spine (um)
   =============  ================  ==========
   ``u_decoder``  27.0              183
   ``u_slice0``   99.8              110
   ``u_slice1``   186.5             24
   ``u_slice2``   273.1             63
   ``u_slice3``   359.8             150
   =============  ================  ==========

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
worst copy, because the four slices share one abstract.

5. Derived sizes and margins
============================

5.1 Outline and utilization
---------------------------

The outline is sized at 53% utilization of all cells and macros of every level.
The cell area takes an average of 0.12 um2 a cell, which is an assumption until
the first synthesis. Macro areas come from the kit's views (8.36 x 33.6 um for
the 128 x 64 macro, 8.36 x 28.0 um for the 64 x 64 macro).

.. table:: Area from the planned sizes

   ===========  =======  ===========  ===============  ===========
   level        cells    cells (um2)  macros (um2)     total (um2)
   ===========  =======  ===========  ===============  ===========
   slice, each  20,000   2,400        8 x 280.9        4,647
   decoder      19,000   2,280        2 x 280.9 + 234  3,076
   top          14,000   1,680        0                1,680
   block        113,000  13,560       9,785            23,345
   ===========  =======  ===========  ===============  ===========

At 53% the block needs 23,345 / 0.53 = 44,046 um2. A 4:1 rectangle of that area
is 419.7 x 104.9 um, which is taken as 420 x 105 um (44,100 um2, 52.9%).

The top's regions hold few cells and the channels none, so the partitions start
denser than the block. The partition widths are split in proportion to their
areas, and the utilization of each region follows.

.. table:: Utilization by region

   ===============================  ==========  ============  ===========
   region                           area (um2)  filled (um2)  utilization
   ===============================  ==========  ============  ===========
   decoder, 54.000 x 97.200         5,249       3,076         58.6%
   slice, 81.648 x 97.200, each     7,936       4,647         58.6%
   north strip and east column      5,162       1,680         32.5%
   the same with the four channels  7,106       1,680         23.6%
   block                            44,100      23,345        52.9%
   ===============================  ==========  ============  ===========

The east column will be the densest part of the top. It holds the return
station, the launch registers and two staging entries, about 2,200 scan flops
or some 800 um2 of its 1,886 um2 before any logic or buffers. The utilization
script reports every level and the block at the floorplan.

The slice's macro columns and channels take 4 x 8.36 + 2 x 22 = 77.44 um of its
81.648 um width, which leaves 4.2 um for the two edge halos and the middle gap.

5.2 Pin edges
-------------

Pins are counted at two tracks a pin. A slice has 2,137 pins. Their use of the
edges is shown below.

.. table:: Pin slots of the partitions

   =====================  ====  ========  ========  =====  ====
   edge                   pins  track 1   track 2   slots  used
   =====================  ====  ========  ========  =====  ====
   slice south (81.6 um)  649   M5 1,700  M3 2,268  1,984  33%
   slice east (97.2 um)   787   M4 2,025  M6 1,518  1,771  44%
   slice west (97.2 um)   655   M4 2,025  M6 1,518  1,771  37%
   slice north (81.6 um)  46    M5 1,700  M3 2,268  1,984  2%
   decoder west           184   M4 2,025  M6 1,518  1,771  10%
   decoder east           259   M4 2,025  M6 1,518  1,771  15%
   decoder north (54 um)  97    M5 1,125  M3 1,500  1,312  7%
   =====================  ====  ========  ========  =====  ====

The slice's east edge carries the broadcast out (207), the full return in
(512 data, 16 mask, 19 control) and the chain in (33). Its west edge carries the
broadcast in, 384 data and 12 mask bits of return out, the control and the
chain out.

The macros block M1 to M4 over their area, so over the macro rows (67.2 um) the
buses cross a slice on M6 alone, about 1,050 tracks, while M4 and M6 are both
free in the band below (about 1,090 tracks). The 655 nets that cross every
slice (207 broadcast, 415 return and 33 chain) therefore take about 31% of the
horizontal tracks before straps and local wiring.

5.3 Long trips
--------------

Both long trips have exactly one core cycle. Distances are taken along the row
between the launching and capturing registers, since the feedthrough pins of a
bus are at one height.

.. table:: One-cycle trips

   =============================  ====  ================  ================  ========
   trip                           bits  launch            capture           distance
   =============================  ====  ================  ================  ========
   broadcast to slice 0           207   decoder east, E3  slice 0 west, E4  8 um
   broadcast to slice 3           207   decoder east, E3  slice 3 west, E4  270 um
   write banks to the arbiter     9     decoder east, E3  east column, E4   350 um
   return to slice 3              151   east column, R1   slice 3 east, R2  5 um
   return to slice 0              151   east column, R1   slice 0 east, R2  265 um
   return control to the decoder  19    east column, R1   decoder east, R2  350 um
   =============================  ====  ================  ================  ========

The 9 arbiter bits are the valid bit and the kind and bank of the two write
targets. The 151 return bits a slice takes are 128 data, 4 mask and 19
control.

Each trip has 820 ps (937.5 ps less 30 ps of setup uncertainty and 88 ps of
flat skew) for the launch register, the wire with its repeaters and the capture
setup. That is about 2.3 ps a micron on the 350 um trips. The buses run on M4 and M6,
with repeaters inside each slice and none in the channels.

5.4 Clock insertion and skew
----------------------------

The insertion limit of 595 ps is measured flat, from the block's clock pin to
every flop and macro clock pin, at the slow corner with the 5% late derate. It
is divided between the trunk and the partitions as follows.

.. table:: Clock insertion

   ==============================================  =======  ==========
   part                                            nominal  derated 5%
   ==============================================  =======  ==========
   trunk, block pin to the partitions' clock pins  250 ps   262.5 ps
   partition, clock pin to flop and macro pins     290 ps   304.5 ps
   insertion                                       540 ps   567 ps
   limit                                                    595 ps
   margin                                                   28 ps
   ==============================================  =======  ==========

Skew is at most 100 ps flat. Each partition's sinks lie within 25 ps of one
another in a range that contains its 290 ps nominal, so two partitions can
differ by up to 50 ps. The skew is built up as follows.

.. table:: Flat skew

   ======================================================  ===
   part                                                    ps
   ======================================================  ===
   spread inside the launching partition                   25
   spread inside the capturing partition                   25
   mismatch between the trunk's partition pins             15
   nominal                                                 65
   5% late derate on the unshared path, 0.05 x (540 - 80)  23
   flat                                                    88
   limit                                                   100
   ======================================================  ===

The derate line takes the first 80 ps of the spine as common to every sink.
Without that credit the derate adds 27 ps and the skew is 92 ps. The flat
insertion and skew script applies the 5% derate on the late side only, as for
the insertion limit.

5.5 IR drop and power
---------------------

The static drop limit is 2.5% a rail. The drops of the levels add along the
path from the bumps to a cell, so the limit is divided between them.

.. table:: IR-drop shares

   ==============  =====  =================================================
   level           share  path
   ==============  =====  =================================================
   top             2.2%   bumps through M9, M8 and M7 to the partition pins
   each partition  0.3%   M6 pins through M5 to the M1 rails and macro pins
   total           2.5%
   ==============  =====  =================================================

A partition's path is short, one strap pitch from any cell to its M6 pin, and
its drop is expected near 0.2%. The top carries the whole block's current over
the bump pitch and gets the rest.

The power that the grid is sized for is given below.

.. table:: Power

   ====================================  ===================
   item                                  value
   ====================================  ===================
   two-port macro                        1.5 mW
   macros, 35 x 1.5 mW                   52.5 mW
   logic, 113,000 cells (estimate)       47.5 mW
   block (estimate)                      about 100 mW
   current at 0.63 V                     about 159 mA a rail
   block density, 100 mW / 0.0441 mm2    2.27 W/mm2
   slice row, 81.6 mW / 0.0317 mm2       2.6 W/mm2
   bumps under the outline, 50 um pitch  about 16 a rail
   current a bump                        about 10 mA
   ====================================  ===================

At about 100 mW the block averages about 2.2 to 2.3 W/mm2. The slice row's
figure takes 32 macros and 80,000 cells at the same power a cell. The number of
bumps depends on where the block falls under the die's bump grid and is an
assumption. The logic power will be replaced by the figure from the
workload's activity.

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

Operand select chooses, for every lane of every read slot, among the four
banks, the temporaries, the uniform half and the immediate. That is
4 + ``TEMPS_PER_LANE`` + 2 sources a slot, 14 at the planned 8 (10 at 4, 18 at
12). The bank data enter only the last AND-OR level, whose selects come from
registers, so one gate level and the wire from the macro pins follow the bank
read.

The macros' inputs need about 50 ps of hold at every corner, because the
typical model is applied unchanged at FF. With the 8 ps hold uncertainty, every
path into a macro input needs at least 58 ps at FF. A slice has 8 x 144 = 1,152
macro input pins (address, data, mask and enables), and the hold repair on them
is placed in the channels. These figures are estimates.

5.7 Threshold voltage mix
-------------------------

SLVT cells are at most 25% of the cells of every level, which also bounds the
block. LVT is unrestricted. Synthesis maps to LVT first and uses SLVT only where
a path needs it. The bound at the planned sizes is given below.

.. table:: SLVT bound

   ===========  =============  ============
   level        planned cells  SLVT at most
   ===========  =============  ============
   top          14,000         3,500
   decoder      19,000         4,750
   slice, each  20,000         5,000
   block        113,000        28,250
   ===========  =============  ============

6. Status of the figures
========================

Every figure in this document is planned from the cell estimates and the kit's
views, and none has been measured. The outline and utilization rest on an
assumed average cell area. The slice cycle and the macro hold rest on the
typical-only SRAM model, and the power and IR figures on 1.5 mW a macro and an
estimate for the logic. These are estimates until the layout runs replace them.
Measured figures are kept in the run records.
