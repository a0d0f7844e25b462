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
and the slice are hardened separately. The top routes signals on M1 to M7 and
leaves M8 and M9 to the power grid. The ports, registers and ordering rules are
given in the interface specification (Register bank interface), and the
floorplan and clocking in the Register bank specification.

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

The west and east pins are on M4 and M6, and the north and south pins on M5
and M3.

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
derate. The lane quads and the warp scheduler build their trees to the same
insertion, which keeps the port budgets valid without clock offsets. Its skew
is at most 100 ps. The tree was planned at 540 ps nominal (567 ps derated). The
partitions' own trees measure 200 ps in the slice (run 053) and 132 ps in the
decoder (run 055) at the slow corner. The flat insertion and skew of the whole
block have not been measured yet. The Liberty view reflects the measured
insertion.

``fabric_clk`` has no insertion target. It reaches only the AHB-Lite slave and
the fabric halves of the crossings in the north strip, and every path between
the two clocks passes a synchronizer inside the block.

4. Resets
=========

Both resets are asynchronous, active-low inputs, synchronized inside the block
in their own domains. Each must be held low for the minimum length of the
interface specification (section 6), with both clocks running, because every
register has a synchronous reset. The order of a full reset is given below.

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
``test_mode`` must be 0.

The chains are stitched in the layout, so ``scan_out`` is 0 in the RTL. The
order and length of every chain, and the ``scan_in`` bit that feeds it, are
taken from the stitched netlist that is handed over.

7. Power
========

The block has one supply pair, VDD and VSS, with no power domains. Its supply
pins are the M9 straps, and the top's grid runs on M7, M8 and M9 above the
partitions' M5 and M6 grids. The grid is designed for bumps at a pitch of 50 um
a rail, each a pad-sized feed point on an M9 strap. A different bump pitch or
offset must be checked with a new drop run. The partitions draw 308.4 mW at
the workload's activity, 70.4 mW in each slice and 26.8 mW in the decoder
(runs 053 and 055), most of it in the bank macros over the slice row. The top's
own power is not yet measured. These figures rest on the macros' typical-only
view and are estimates. The static drop limit is divided between the top and
the partitions as given in the Register bank specification, section 5.5. The
partitions' own drop is over its share (0.40% in the slice and 0.72% in the
decoder against 0.3%, runs 053 and 055) and is listed as open in
``signoff/pending``.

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
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``flow/handoff.tcl``
     - ``write_sdc`` of the timer, from the level's constraints with
       ``SIGNOFF_MODE`` set to the mode (section 8.3).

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
conditions to its falling-edge arcs only. A plain session would therefore
leave every register behind a gate untimed without a warning. The shift SDC
of the decoder and the slice holds ``scan_en`` at 1 on the ``SE`` pin of every
register (``set_case_analysis`` on each pin) in place of the port. The scan
paths are timed as in shift mode, the gates see ``scan_en`` free and pass both
edges, and ``scan_en`` is timed into the gates with its north budget. The top
has no clock gates of its own and keeps the case on its port.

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

The partitions' power and drop figures above rest on the same model. The
top's drop has been solved only on its grid, with 1.5 mW a macro (run 021),
and must be solved again with the measured power and the assumed bump grid.
Measured figures, and whether each target is met, are given in the README and
the run records.
