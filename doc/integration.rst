.. ===========================================================================
.. integration.rst : notes for chip integration of regbank
.. ===========================================================================

=========================================
Register bank integration notes
=========================================

1. Block
========

The register bank (``regbank``) is a hard block of 391.392 x 105.300 um in
ASAP7. It holds the registers of one shader execution engine and is placed once
for every engine, 24 times on the GPU. It contains one decoder partition, four
copies of one lane-slice partition and a top level that joins them. The decoder
and the slice are hardened separately and are signed off. The top routes
signals on M1 to M7 and leaves M8 and M9 to the power grid. The ports,
registers and ordering rules are given in the interface specification
(Register bank interface), and the floorplan and clocking in the Register bank
specification. The block is not yet signed off as a whole (section 10).

Release 2.1 adds one AHB-Lite register, ``CONFLICT_CONTROL``, by a
metal-only ECO of the top of release 2.0 (section 13). The partitions, the
ports, the pins, the outline, the cells and their places, and the clocks are
those of release 2.0.

2. Edges and connections
========================

Every edge of the block faces one neighbour. The connections are listed below
with the share of each period that the block leaves to the outside, for input
and output delays alike.

.. list-table:: Edges
   :header-rows: 1

   * - edge
     - ports
     - connects to
     - outside share
   * - west
     - ``issue_*``
     - warp scheduler
     - 45% of ``core_clk`` (421.9 ps)
   * - west
     - ``fill_*``
     - instruction cache link (128-bit valid/ready)
     - 45% of ``core_clk`` (421.9 ps)
   * - south
     - ``quad0_*`` to ``quad3_*``, west to east
     - lane quads 0 to 3, which abut the block
     - 35% of ``core_clk`` (328.1 ps)
   * - east
     - ``return_*``
     - load/store and texture return units, across the core
     - 55% of ``core_clk`` (515.6 ps)
   * - north
     - ``ahb_*``
     - AHB-Lite fabric (32-bit)
     - 50% of ``fabric_clk`` (1250 ps)
   * - north
     - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``
     - clock and reset distribution
     - none (section 3)
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - test controller
     - shift mode only (section 6)

The ports of lane quad q sit on the south edge under slice q, in lane order
from west to east, and face that quad. The budgets assume a
``BUFx4_ASAP7_75t_R`` driving every input and a load of 5 fF on every output.
The return units sit across the core, which is why the east edge has the
largest outside share.

2.1 Pins
--------

Each signal port has one pin on the edge of its group, on a layer of that
edge's preferred direction. The pins of the block's abstract (build of run 119)
are counted below by edge and layer.

.. table:: Signal pins by edge and layer

   ======  ===========================================  =====  =====  =====  =====  =====
   edge    ports                                        M3     M4     M5     M6     total
   ======  ===========================================  =====  =====  =====  =====  =====
   west    ``issue_*``, ``fill_*``                             150           34     184
   south   ``quad0_*`` to ``quad3_*``, 649 each         2,168         428           2,596
   east    ``return_*``                                        360           179    539
   north   ``ahb_*``, clocks, resets, ``scan_*``,       104           47            151
           ``test_mode``
   total                                                2,272  510    475    213    3,470
   ======  ===========================================  =====  =====  =====  =====  =====

``core_clk`` is on M5 at the middle of the north edge (x = 195.7 um). The
south and west ports each have a buffer of the top close to their pin, the
south ones in a strip of four rows under the partitions and the west ones in a
column beside the decoder. The supply pins are given in section 7.

2.2 Abstracts
-------------

Each abstract obstructs the layers that its level occupies, and the signal
pins lie inside that obstruction at the edge. The obstructions are listed
below.

.. list-table:: Obstructions of the abstracts
   :header-rows: 1

   * - abstract
     - used by
     - obstruction
   * - ``regbank.lef``
     - the chip
     - M1 to M9 and the implant layers over the whole outline, and 0.023 um
       past the north and south edges
   * - ``regbank_slice.lef``, ``regbank_decoder.lef``, as handed over
     - a flow that places the partitions
     - M1 to M6 and the implant layers over the outline, and 0.023 um past the
       north edge, where the partition's M5 straps, their via stacks and some
       M3 fill reach
   * - the top's copies of the partition abstracts (``flow/top/abstract.py``)
     - the top's placement, routing and sign-off
     - as handed over, but M3 to M6 are cut back to the outline at the north
       edge, with a window kept past it around each strap end and fill shape,
       and M3 and M5 keep only the supply metal in a 0.3 um band along the
       south edge

The top's router met its wires at the partitions' south pins with 100 spacing
faults against the full obstruction (run 116), which the south band cleared
(run 119). The block's abstract has no such band (section 10).

3. Clocks
=========

The block's clocks are listed below. Both enter at the north edge, and
``core_clk`` enters at its middle (x = 195.7 um).

.. table:: Clocks

   ==============  ========  ======================================
   clock           period    relation
   ==============  ========  ======================================
   ``core_clk``    937.5 ps  from the common PLL (LPDDR5X rate / 8)
   ``fabric_clk``  2500 ps   asynchronous to ``core_clk``
   both in shift   10 ns     scan shift
   ==============  ========  ======================================

The insertion delay of ``core_clk`` from the block pin to every flop and macro
clock pin is at most 595 ps, measured flat at the slow corner with the 5% late
derate, and its skew is at most 100 ps. The lane quads and the warp scheduler
build their trees to the insertion of the block, which keeps the port budgets
valid without clock offsets. The insertion and skew measured flat on the
assembled block of release 1.2 are given below (run 143).

.. table:: Clock insertion at the block pin (run 143, release 1.2)

   ==============  ======  =========  ===================  ========
   clock           corner  insertion  late arrivals (ps)   skew
   ==============  ======  =========  ===================  ========
   ``core_clk``    SS      324.6 ps   294.8 to 324.6       69.9 ps
   ``core_clk``    FF      199.3 ps   174.8 to 199.3       42.4 ps
   ``fabric_clk``  SS      79.2 ps    77.4 to 79.2         7.8 ps
   ``fabric_clk``  FF      46.8 ps    43.9 to 46.8         6.4 ps
   ==============  ======  =========  ===================  ========

The neighbours' trees must match the ``core_clk`` insertion of this table at
both corners. The Liberty view reflects the measured insertion.

Each partition's own part of the insertion, from its clock pin to its sinks,
and the spread of its sinks are given below for a partition that is used in
another assembly. They are the flat figures of run 143, read through the
partition's pin in the block.

.. table:: Partition clock insertion and spread (run 143, release 1.2)

   ===================  ======  =========  =================  ======
   partition            corner  clock pin  pin to sinks (ps)  spread
   ===================  ======  =========  =================  ======
   ``u_slice0``         SS      131.3 ps   173.4 to 193.3     19.9 ps
   ``u_slice0``         FF      78.4 ps    104.4 to 120.9     16.5 ps
   ``u_decoder``        SS      174.1 ps   122.1 to 142.7     20.5 ps
   ``u_decoder``        FF      104.7 ps   74.2 to 86.1       11.9 ps
   ===================  ======  =========  =================  ======

The other slices' pins are clocked 122.8 to 125.9 ps at SS, and their sinks
lie within 1 ps of ``u_slice0``'s own figures.

The top's own registers spread over 12.1 ps at SS, and the middles of the six
windows (the top and each partition) lie within 13.7 ps, the trunk's part.

``fabric_clk`` has no insertion target. It reaches only the AHB-Lite slave and
the fabric halves of the crossings in the north strip, and every path between
the two clocks passes a synchronizer inside the block.

4. Resets
=========

Both resets are asynchronous, active-low inputs, synchronized inside the block
in their own domains. All registers have a synchronous reset, so both clocks
must run while a reset is held. The rules for each reset are given below.

.. list-table:: Reset rules
   :header-rows: 1

   * - reset
     - minimum low time
     - release
   * - ``core_rst_n``
     - 15 ns (16 ``core_clk`` and 6 ``fabric_clk`` periods)
     - only after the load/store and texture units have discarded all
       outstanding returns
   * - ``fabric_rst_n``
     - 15 ns
     - at any time after the minimum

The minimum covers the synchronizers of both sides, the pipelines and one
handshake phase between the clocks (Register bank interface, section 6). The
order of a full reset is given below.

.. list-table:: Reset order
   :header-rows: 1

   * - step
     - action
   * - 1
     - Assert ``core_rst_n`` and ``fabric_rst_n`` with both clocks running.
   * - 2
     - Have the load/store and texture units discard every outstanding return
       and stop offering beats for the old loads.
   * - 3
     - Release ``core_rst_n`` and ``fabric_rst_n`` after at least the minimum
       length, in either order.
   * - 4
     - Fill the clause buffer through ``fill_*``. Its contents, like those of
       the banks and the uniform registers, are undefined after power-up.
   * - 5
     - Program ``WARP_BASE`` where the reset values do not suit, while the
       warps have nothing in flight.
   * - 6
     - Start issue.

Step 2 must be complete before ``core_rst_n`` rises, because the block cannot
tell a beat from before the reset from one after it. Either reset can also be
applied alone. A core reset alone leaves the AHB-Lite slave running, and it
answers accesses to core registers with ERROR meanwhile. A fabric reset alone
keeps the core state. The memories keep their contents through both resets.

``issue_ready``, ``fill_ready`` and ``return_ready`` are low while the core
logic is in reset, so no transfer is accepted then.

5. Obligations of the neighbours
================================

The block relies on the scheduler, the compiler, the return units and the
software for the rules below. The block neither checks nor enforces them,
except where the table says it flags a breach.

.. list-table:: Obligations
   :header-rows: 1

   * - party
     - obligation
     - interface section
   * - compiler
     - Keeps bank conflicts out of every bundle. The block flags a conflict
       in ``CONFLICT_STATUS`` and resolves it by slot order.
     - 5.2
   * - compiler
     - Keeps the read-after-write distances for banks, temporaries and
       uniform registers, across clause boundaries too.
     - 5.1
   * - compiler
     - Places every bundle that reads, writes or loads again a register with
       a long-latency write outstanding at the start of a clause. A breach is
       flagged in ``CONFLICT_STATUS``.
     - 5.6
   * - compiler
     - Gives every long-latency destination exactly one return beat.
     - 5.4
   * - scheduler
     - Never issues another warp inside a clause.
     - 3.4
   * - scheduler
     - Stops issuing a warp within the stated cycles of its replay, and
       reissues the clause from its first bundle once the warp's
       ``issue_blocked`` bit falls. Other warps may issue meanwhile.
     - 5.6
   * - scheduler
     - Issues a bundle only after its fill has been accepted.
     - 4.1
   * - return units
     - Send one beat for each outstanding long-latency destination and none
       for a register without one. Discard outstanding returns before
       ``core_rst_n`` is released.
     - 5.4, 6
   * - software
     - Changes a warp's base only while the warp has no bundle in flight and
       no return outstanding.
     - 7.2

6. Scan and test
================

The block has full scan and clock gating. It has 24 chains, four in the top,
four in the decoder and four in each slice. Every chain holds registers of one
clock domain. In shift mode both clocks run at 10 ns, ``scan_en`` and
``test_mode`` are 1, every clock gate is open, and the reset ports act on the
registers without their synchronizers. In functional mode ``scan_en`` and
``test_mode`` must be 0. All test ports (``scan_en``, ``test_mode``,
``scan_in[23:0]`` and ``scan_out[23:0]``) are on the north edge.

The chains are stitched in the layout, so ``scan_out`` is 0 in the RTL. Chain
n runs from ``scan_in[n]`` to ``scan_out[n]``. The chains of the stitched
netlists of release 2.1 are listed below. Chain 0 holds the spare flop that
release 2.1 takes into use for ``READ_CONFLICTS``, between
``conflict_count[3]`` and ``conflict_count[4]``, so it has 787 registers
(786 in release 2.0) and its output polarity turns. No unused spare flop
stands on a chain. The order of each chain is taken from the stitched netlist
that is handed over.

.. table:: Scan chains (release 2.1)

   ==============  ===============  ==============  ==================
   chains          instance         clock           flops
   ==============  ===============  ==============  ==================
   0               top              ``core_clk``    787
   1               top              ``core_clk``    786
   2               top              ``core_clk``    784
   3               top              ``fabric_clk``  85
   4 to 7          ``u_decoder``    ``core_clk``    433, 434, 433, 434
   4q+8 to 4q+11   ``u_sliceq``     ``core_clk``    732, 733, 733, 733
   total                                            15,900
   ==============  ===============  ==============  ==================

7. Power
========

The block has one supply pair, VDD and VSS, with no power domains. Its supply
pins are the M9 straps, 54 of each net, 2 um wide in seven pairs to each
50 um. The top's grid runs on M7, M8 and M9 above the partitions' M5 and M6
grids. The grid is designed for the bump grid below, and a different bump
pitch or offset must be checked with a new drop run.

.. table:: Bumps assumed over the block

   ====  ========  ===============  ======================================  =====
   rail  x (um)    y (um)           model                                   bumps
   ====  ========  ===============  ======================================  =====
   VDD   25 + 50i  27.65 and 77.65  16 um pad on the M9 strap centred       16
                                    under it, fed at its middle and 6 um
                                    either side
   VSS   50i       27.65 and 77.65  as for VDD                              14
   ====  ========  ===============  ======================================  =====

Pads that would cross the die's edge are left out. The static drop limit of
2.5% a rail is divided between the top and the partitions, whose drops add.
The shares and the worst drops measured at sign-off are given below.

.. table:: Drop shares

   ==========  =====  =============  =============  =====
   level       share  VDD            VSS            run
   ==========  =====  =============  =============  =====
   top         2.2%   0.656%         1.038%         178
   each slice  0.3%   0.235%         0.225%         167
   decoder     0.3%   0.151%         0.160%         166
   total       2.5%   0.89% at most  1.26% at most
   ==========  =====  =============  =============  =====

Release 1.1 gates each register-file clock pin with its port's enable. At
release 2.1 the block draws 157.2 mW at the workload's activity (run 178),
as at release 2.0 (run 168), since the ECO's 14 gates add under 0.01 mW,
32.7 mW in each slice and 17.4 mW in the decoder (runs 167 and 166). Most of
it is still drawn in the bank macros under the slice row, and the spares'
leakage is included. At release 1.2 the block drew 156.3 mW (run 147), 32.5 mW in each
slice and 17.4 mW in the decoder (runs 144 and 145); the clock subtrees of
release 1.2 add 0.4 mW a slice to release 1.1's 154.0 mW. Release 1.0 drew
266.7 mW, with 58.9 mW a slice and 22.3 mW in the decoder, and its drops were
1.17% and 1.50% at the top. These figures and the drops rest on the macros'
typical-only view and are estimates. Every macro draws 2.60 mW or more at the
workload, above the 1.5 mW that the drop limit takes, so the drops are solved
at the view's own power. A change that takes a macro below 1.5 mW must add
the difference in the drop runs.

8. Views handed over
====================

``make handoff`` builds the views of the decoder, the slice and the top from
their routed databases and places them in ``build/handoff/LEVEL/``, where
LEVEL is ``regbank_decoder``, ``regbank_slice`` or ``regbank``. A view is
written again when its database, its script or the constraints change. The
views are build results and are not committed. The port budgets of the
partitions are given in Partition port budgets.

8.1 Views
---------

Every level is handed over with the views in the following table. The
abstract, the netlist, the Liberty views and the parasitics are those of the
level's own view rules (``routed-views-LEVEL`` for a partition,
``views-regbank`` for the top), copied into the hand-off folder.

.. list-table:: Views of each level
   :header-rows: 1

   * - view
     - file in ``build/handoff/LEVEL/``
     - script
     - how it is made
   * - GDS
     - ``LEVEL.gds``
     - ``flow/gds.py``, ``flow/top/gds.py``
     - A partition's final DEF streamed with the kit's cells. The top's GDS
       merges its own layout, the kit's cells and the GDS of both partitions.
   * - LEF abstract
     - ``LEVEL.lef``
     - ``flow/views.tcl``, ``flow/top/handoff.tcl``
     - Written from the routed database in the slow corner's session, with
       the outline, signal and supply pins, and obstructions over every layer
       that the level occupies.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``flow/views.tcl``, ``flow/top/handoff.tcl``
     - ``write_timing_model`` in a session of its own for each corner, with
       only that corner's libraries loaded, on the level's parasitics and with
       propagated clocks. The constraints are read without their
       ``set_driving_cell`` lines, whose delay would otherwise enter every arc
       from a clock port. The top's session reads the partitions' Liberty of
       the same corner.
   * - netlist
     - ``LEVEL.v``
     - ``flow/views.tcl``, ``flow/top/handoff.tcl``
     - Verilog of the routed database with the scan chains stitched. It
       contains the fill and tap cells, which have no Liberty view, so a
       timer reads them as empty black boxes.
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ``flow/views.tcl``, ``flow/top/handoff.tcl``
     - ``extract_parasitics`` on the routed database with the kit's rule
       file (section 8.2).
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_1200_func.sdc``,
       ``LEVEL_1200_shift.sdc``
     - ``flow/handoff.tcl``
     - ``write_sdc`` of the timer, from the level's constraints with
       ``SIGNOFF_MODE`` set to the mode and ``CORE_CLK_PERIOD`` to the
       grade's period (sections 8.3 and 14.1).

The Liberty views are written with the constraints of the layout flow, which
time the functional clocks with ``scan_en`` and ``test_mode`` free.

8.2 Parasitics and corners
--------------------------

ASAP7 gives a single extraction rule file (``rcx_patterns.rules`` of the
platform), with no separate minimum and maximum RC. The three SPEF files of a
level therefore hold the same parasitics. Sign-off works the same way: it
extracts once with that file and times the slow, typical and fast corners on
the one result. A partition's file is extracted in each corner's own view
session. The top's is extracted once, in its slow session, and copied for the
typical and fast corners.

The corners differ only in the cell libraries, which are the kit's SS, TT and
FF views. The macros have one typical view, which every corner reads and the
constraints derate by 10%.

8.3 Constraints
---------------

The level's constraints (``constraints/LEVEL.sdc``) set each port budget
against the mean clock arrival at the registers, which the sign-off command's
script ``/opt/signoff/sdc.tcl`` measures on the built clock tree. The
hand-off SDC of each mode is written by the timer after that script has run,
in one session with the slow and fast corners loaded, on the routed database
and the SPEF of each corner. Each budget then stands as a plain input or
output delay with the clock pin of a reference register (``-reference_pin``),
and each bound as a number, so the file reads in a plain OpenSTA session
without that script. The clocks are propagated in the file.

In the file, the reference of each clock is the register that is clocked
through buffers and inverters alone and whose arrival lies nearest the mean at
both corners. A reference pin carries the integrator's own parasitics, derates
and corner into every port path, so one file for each mode serves every
corner, where a mean arrival written as a number would need a file for each
corner and would leave the derates out. The session log
(``build/LEVEL/logs/handoff_MODE.log``) names the register of each clock and
its distance from the mean.

The bounds that the slice's constraints derive from the clock arrival (its
feedthrough passes) hold the slow corner's mean, as in the flow's own
sessions. At the fast corner they are looser than sign-off's, which takes
that corner's arrival. With two corners loaded the timer names the slow
library in every ``set_driving_cell``. The name is taken out of the file,
because a file that names it fails at the other corners.

In shift mode ``scan_en`` is 1, and OpenSTA passes no rising edge through a
clock gate (ICG) whose ``SE`` is held at 1. The ASAP7 cell's Liberty view gives
conditions to its falling-edge arcs only. A session that holds ``scan_en`` at 1
on the port would therefore leave every register behind a gate untimed without
a warning. The shift SDC of every level holds ``scan_en`` at 1 on the ``SE``
pin of each register that the port drives (``set_case_analysis`` on each pin)
in place of the port. The scan paths are timed as in shift mode, the gates see
``scan_en`` free and pass both edges, and ``scan_en`` is timed into the gates
with its north budget. The top's file names the top's own registers. A flat
session that reads it with the partitions' netlists therefore clocks every
register, and also times the partitions' functional register inputs at the
shift period, because their ``SE`` pins are free there. The ``SE`` cases of a
partition's own shift SDC, with the instance name in front of each pin, hold
them as in sign-off.

8.4 Check of the constraints
----------------------------

``make handoff`` ends with a check of every SDC (``scripts/handoff_sdc.tcl``,
also ``make handoff-sdc``). Each file is read in a plain OpenSTA session with
the level's hand-off netlist and SPEF, the kit's libraries and, for the top,
the partitions' hand-off Liberty, once at the slow and once at the fast
corner. The typical corner is not checked. The check fails on any of the
following:

- an error that stops the reading;
- a warning while the file is read, because the timer skips a command whose
  objects it cannot find and only warns;
- a ``source`` command in the file, which is refused during the check even
  where ``/opt/signoff/sdc.tcl`` is installed;
- a file that defines no clock;
- a reference register that gets no rising clock edge, because the timer
  then drops every port delay on it without a warning;
- a register clock pin that gets no rising clock edge, because the timer then
  leaves that register's paths untimed without a warning.

Otherwise the check prints the worst setup and hold slack of the level, mode
and corner, and the number of endpoints that the timer finds unconstrained, on
a line that begins with ``sdc:``. Its log is kept in
``build/LEVEL/logs/handoff_sdc_MODE_CORNER.log``. These figures come from the
hand-off views alone. The sign-off figures are those of the README and the
run records. Endpoints that only a bound from an asynchronous reset port
reaches are counted as unconstrained. At the top these are the first stages
of the reset synchronizers and, in shift mode with ``test_mode`` at 1, a few
registers and partition reset pins that the raw resets reach.

The check is itself tested on the bad files in the following table, each read
as the slice's shift SDC at the slow corner (``make handoff-sdc-cases``, also
part of ``make handoff``). Each must fail with its own message.

.. list-table:: Bad hand-off constraints
   :header-rows: 1

   * - file in ``tests/cases/``
     - fault
     - failure
   * - ``handoff_sdc_gated_reference.sdc``
     - ``scan_en`` held at 1 on the port, budgets on a register behind a
       clock gate
     - reference register gets no rising clock edge
   * - ``handoff_sdc_gated_registers.sdc``
     - ``scan_en`` held at 1 on the port, budgets on an ungated register
     - register clock pins without a rising clock edge
   * - ``handoff_sdc_source.sdc``
     - budgets through ``/opt/signoff/sdc.tcl``
     - the file stops the timer where it sources another

9. Estimates
============

The following figures are estimates. The macros' timing rests on a
typical-only model derated by 10% at every corner, so the figures below rest
on it:

- every arc of the Liberty views that passes through a macro, at all three
  corners and at every level, since the top's views carry the partitions'
  arcs;
- the slice's critical cycle;
- the slack that the hand-off check prints (section 8.4).

The power and drop figures of section 7 rest on the same model.
Measured figures, and whether each target is met, are given in the README and
the run records.

10. Known limits
================

The limits that an integrator should know are listed below.

.. list-table:: Known limits
   :header-rows: 1

   * - limit
     - effect
   * - typical-only macro view
     - The register files have a timing and power view at the typical corner
       only, which all corners read with a 10% derate. Any figure that
       passes through a macro is an estimate (section 9).
   * - block size
     - The block as laid out has 99,659 cells (releases 2.0 and 2.1), 2,064
       of them spares, 14 of which release 2.1 uses, against the first estimate of 113,000, which was made before
       synthesis. The laid-out count is the corrected size, and no logic was
       added to reach a size.
   * - drc rule M4.W.3
     - The sign-off of the ECO's top of release 2.1 (run 178) passes all
       checks but drc, which marks 3,664 edges of rule M4.W.3 in the windows
       that it drew, as on the top of release 2.0 (run 168). All markers lie on the M4 supply
       bars of the 35 register files, which the kit ships without layout, so
       the deck sees the partitions' via pads without the bars under them.
       The item stands in ``signoff/pending`` as a tool row, and the top ends
       SIGNOFF OPEN with it.
   * - south pins of the abstract
     - The block's abstract keeps its obstruction over the south pins
       (section 2.2). The top's router met spacing faults at the partitions'
       south pins under such an obstruction (run 116), and no chip router has
       been tried on the block's south pins.
   * - sign-off from a clean checkout
     - ``make signoff`` rebuilds all levels from the checkout, applies the
       ECO and signs them off. Run 181 did so for release 2.1 from a fresh
       clone with the verdicts above, run 170 for release 2.0, run 161 for
       release 1.3 and run 148 for release 1.2.

11. Changes in release 1.3
==========================

Release 1.3 changes the register map and the top's layout, and nothing that
a neighbour sees at a pin. The change to the map is given in the following
table (Register bank interface, sections 7.1 to 7.3).

.. list-table:: Register map change
   :header-rows: 1

   * - offset
     - release 1.2
     - release 1.3
   * - 0x0024
     - unmapped: reads 0 at once with OKAY, writes ignored
     - ``CONFLICT_COUNT``: [15:0] bundles with a conflict event since the
       last read, held at 0xFFFF, cleared by a read; [31:16] read 0. A
       core-held register: an access waits for the core side, at most 12
       ``fabric_clk`` cycles, and answers ERROR while the core is in reset.
       Writes are ignored.
   * - 0x0028 and above, below 0x8000
     - unmapped
     - unmapped, as before

Software that read 0x0024 as an unmapped offset sees the count there, and
its access now waits for the core side. Core reset clears the count, and a
fabric reset keeps it, apart from a read that the core side has acted on.

The top is the routed top of release 1.2 with 185 cells added and none
moved, sized or removed (section 6 of the specification). Its hand-off views
are written again from the ECO's database, and the partitions' views are
those of release 1.2. The scan ports and the number of chains are unchanged,
and chain 0 is 16 registers longer (section 6).

12. Spare cells (release 2.0)
=============================

Every level of release 2.0 carries groups of spare cells for fixes that
change metal and via layers alone (specification, section 7). A group holds
two scan flops (``SDFHx1``), two ``NAND2xp5``, two ``NOR2xp33``, two
``INVx2``, one each of ``AOI22xp5``, ``OAI22xp5``, ``XNOR2xp5``, ``AO21x1``,
``OA21x2``, ``BUFx4f`` and the hold buffer ``HB1xp67``, and one ``TIELOx1``
that ties every input of the group low. Outputs are open. Every instance is
named ``spare_<group>_<cell>``, and every placed cell of a level lies within
25 um of a whole group. The groups of each level are given in the following
table (``make spares`` on the final DEFs).

.. table:: Spare groups by level (release 2.0)

   ===============  ======  =====  ==========  ===================================
   level            groups  cells  area (um2)  where
   ===============  ======  =====  ==========  ===================================
   regbank_slice    15      240    26.90       both lane channels, the port band
   regbank_decoder  10      160    17.93       west channel, east rows
   regbank          59      944    105.81      north strip, columns, south strip
   block            129     2,064  231.3       0.56% of the outline
   ===============  ======  =====  ==========  ===================================

A metal-only fix connects a spare as follows.

- A gate is cut from its group's tie net ``spare_<group>_low`` at each input
  it uses, and wired to the fix's nets. Unused inputs stay tied.
- A flop takes its ``CLK`` from a neighbouring leaf net of the clock tree,
  its ``SI`` and ``SE`` from the chain that passes nearest, with the chain
  relinked around it, and its reset as logic on ``D``, since the design's
  registers reset synchronously. ``SDFHx1`` has only ``QN``, so the chain's
  polarity after it turns.
- The spare's instance name stays. From release 2.1 every project script
  tells a used spare from an unused one by its connections (an unused spare
  has every input on its group's tie net and no output connected) and treats
  a used spare as an ordinary cell, so a used flop is a register, a clock
  sink and a scan flop to every check.

The unused spare flops' clock pins are tied, so a timer lists them as
unclocked registers unless it is asked for clocked registers only. The
hand-off SDCs need no entry for them. Their leakage is in every power figure
of releases 2.0 and 2.1.

13. Changes in release 2.1
==========================

Release 2.1 changes the register map and the top's wiring, and nothing that a
neighbour sees at a pin. The change to the map is given in the following
table (Register bank interface, sections 7.1 and 7.4).

.. list-table:: Register map change
   :header-rows: 1

   * - offset
     - release 2.0
     - release 2.1
   * - 0x0028
     - unmapped: reads 0 at once with OKAY, writes ignored
     - ``CONFLICT_CONTROL``: [0] ``READ_CONFLICTS``, RW, 0 after core reset
       and kept through fabric reset; with 1, ``CONFLICT_COUNT`` counts only
       bundles with a read conflict. [31:1] read 0. A core-held register: an
       access waits for the core side, at most 12 ``fabric_clk`` cycles, and
       answers ERROR while the core is in reset.
   * - 0x002C and above, below 0x8000
     - unmapped
     - unmapped, as before

Software that read 0x0028 as an unmapped offset now sees the bit there, and
its access waits for the core side. With the bit at 0, the reset value, the
count behaves as in release 2.0.

The top is the routed top of release 2.0 with 14 spare cells wired up and
no cell added, moved, sized or removed, and the fill unchanged (section 8 of
the specification). Only the 32 nets whose pins changed were routed again.
Its hand-off views are written again from the ECO's database, and the
partitions' views are those of release 2.0. The spares used and left at
each level are given below.

.. table:: Spare cells used and left (release 2.1)

   ===============  ======================  ===========================
   level            used                    left unused
   ===============  ======================  ===========================
   regbank_slice    none                    15 groups, 240 cells a slice
   regbank_decoder  none                    10 groups, 160 cells
   regbank          14 in groups 48 and 50  57 whole groups and 16
                                            cells of groups 48 and 50
   ===============  ======================  ===========================

Group 48 gives the 0x0028 term of the AHB decode, the select and the write
enable (OA21, two NAND2, two NOR2 and an INV). Group 50 gives the register
(``spare_50_flop0``, clocked from the count registers' leaf), its mux and
reset, the count's event term and the read word term (two INV, AOI22, two
NOR2, OA21 and AO21). Each keeps its flop, cells and hold buffer for a later
fix.


14. Grades of release 3.0
=========================

Release 3.0 hands over one layout of every level, built at 833.3 ps and
signed off at both grades. A part binned at 1.2 GHz and a part at
1.0667 GHz take the same GDS, LEF, netlist, Liberty and SPEF, and differ
only in the constraints that they time them with. Nothing at the pins, in
the register map or in the latencies changes from release 2.1.

14.1 Constraints
----------------

Every constraints file of the project reads the core_clk period in ps from
the variable ``CORE_CLK_PERIOD``. The hand-off gives a stand-alone file for
each grade and mode, written by the timer from those constraints on the
routed database, as given in the following table.

.. list-table:: Hand-off constraints of each level
   :header-rows: 1

   * - grade
     - core_clk period
     - functional mode
     - shift mode
   * - 1.0667 GHz
     - 937.5 ps
     - ``LEVEL_func.sdc``
     - ``LEVEL_shift.sdc``
   * - 1.2 GHz
     - 833.3 ps
     - ``LEVEL_1200_func.sdc``
     - ``LEVEL_1200_shift.sdc``

In both grades ``fabric_clk`` stays at 2.5 ns, scan shift at 10 ns, and the
crossings between the two functional clocks are bounded by one core_clk
period of the grade.

14.2 Port budgets
-----------------

The block's own port budgets are shares of the period and follow the grade.
They are given in ps in the following table, against the mean clock arrival
at the registers.

.. list-table:: Block port budgets at both grades (ps)
   :header-rows: 1

   * - ports
     - share
     - 1.0667 GHz
     - 1.2 GHz
   * - south, quad*
     - 35%
     - 328.1
     - 291.7
   * - west, issue_* and fill_*
     - 45%
     - 421.9
     - 375.0
   * - east, return_*
     - 55%
     - 515.6
     - 458.3
   * - north, ahb_*
     - 50% of fabric_clk
     - 1250
     - 1250
   * - scan_in, scan_out
     - 50%
     - 468.75
     - 416.65

The partitions' budgets at both grades, with their minimum delays, are
given in Partition port budgets, section 8. The slice's passes keep their
125 ps at both grades, so a part at 1.2 GHz leaves the lane quads and the
scheduler the same share of the cycle in percent as before, and less time
in ps.

14.3 Views to use
-----------------

The Liberty views of a level do not depend on the grade, because a timing
model holds delays and checks, not the period. The top of a chip at either
grade reads ``LEVEL_slow.lib``, ``LEVEL_typical.lib`` and ``LEVEL_fast.lib``
with the SDC of its grade. Flat timing across the levels, with each level's
SPEF, is the project's own check at both periods (``make flat-timing``).
