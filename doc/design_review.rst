.. ===========================================================================
.. design_review.rst : findings against the plan and their fixes
.. ===========================================================================

=========================================
Register bank design review
=========================================

1. Scope
========

The plan was checked against the requirements before any design work, by
working concrete cases through it step by step. Area and pin counts were set
against the floorplan, timing budgets were recomputed across the boundaries and
corners, and the clock and power plans and the design's own hazards were
examined. Nothing was simulated or laid out when the review was made. Findings
R1 to R12 came from that review. Cases C1 to C5 were found in a further reading
of the plan and are settled in the interface specification (Register bank
interface). The plan was changed for every finding as stated below.

2. Findings
===========

Each finding is listed with its failing case, its severity, the fix and the
bench run or layout run that covers it. Bench runs are those of the top-level
testbench, and every one named below passed in run 081. A finding that no run
has closed yet is marked open, with its best figure.

.. list-table:: Findings and their coverage
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Bundle A reads r8 while a load to r8 is outstanding. The pending bit is
       seen only at E2, when two younger bundles are already accepted. Holding
       A there holds all three for the whole load latency and stops every
       other warp, which breaks the 6-cycle issue latency and the rate of one
       bundle a cycle.
     - high
     - An accepted bundle is never held. A hit on a clause start cancels it
       and its warp's younger bundles, reports the replay and blocks the warp
       until the register clears, and the scheduler reissues the clause. The
       compiler starts a clause at each first use of a long-latency result,
       and a hit elsewhere sets a status bit.
     - replay (run 081)
   * - R2
     - A texture fetch and a load both target r9 and share its one pending
       bit. The first beat clears the bit, so a reader gets half its lanes
       stale, or the older beat overwrites the newer one.
     - high
     - The long-latency destination is checked like the slots. Each
       destination returns in exactly one beat, so a register has at most one
       long-latency write outstanding.
     - loads (run 081)
   * - R3
     - The clause-end bit is known only after the clause buffer read at E2,
       when two bundles of the next clause are already accepted. The bubble
       for a waiting return then falls inside a clause, or the clause is
       stretched to a 7-cycle latency.
     - medium
     - A 128-flop clause-end table, written at fill and read with the issue
       index, lowers ``issue_ready`` for exactly the cycle after a clause-end
       bundle.
     - waiting_returns (run 081)
   * - R4
     - A clause that reads banks 0, 1 and 2 in every bundle leaves no free read
       port for a debug read of bank 0. ``ahb_hreadyout`` stays low and the
       fabric bus hangs.
     - high
     - A waiting debug read raises the issue hold like a waiting return beat,
       and its bound is stated. A waiting read is dropped when the
       synchronized request falls.
     - debug_load (run 081)
   * - R5
     - With active mask 0xFFFE lane 0 carries no valid result, so a uniform
       write taken from lane 0 writes garbage or nothing.
     - low
     - A 33-bit chain from slice 3 through every slice to the decoder finds
       the first active lane.
     - uniform (run 081)
   * - R6
     - A core reset during an AHB read clears the read-data register after
       the acknowledge and before the fabric captures it, and the read returns
       0 with OKAY. A fabric reset can zero a warp-base write in flight the
       same way.
     - high
     - The held address and data registers have no reset and load only when
       their own side starts a transfer. Only request, acknowledge and control
       state are reset. The minimum reset length covers the far synchronizer
       and one handshake phase.
     - reset_crossings, core_reset, fabric_reset (run 081)
   * - R7
     - A clock gate held open by case analysis passes no clock edge in the
       timer. With ``scan_en`` fixed in the flow, the gated registers are
       unclocked in shift, their chains get no hold repair, and the sign-off
       shift mode misses hold at FF.
     - low
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. Only
       the sign-off mode constraints hold them by case analysis, and in shift
       they hold ``scan_en`` on the register ``SE`` pins, not on the port.
     - Sign-off shift mode at FF, hold slack +8.2 ps in the slice (run 053)
       and +8.0 ps in the decoder (run 055). Every register and register
       file clock pin clocked in a flat OpenSTA session on the kit's Liberty,
       and flat timing failing on a pin without an edge (run 226).
   * - R8
     - Eight macros in one row are 66.9 um wide in a slice of 77 to 88 um.
       That leaves 1.3 to 2.6 um at a pin edge for 148 to 210 nets and no room
       for taps, hold buffers or clock buffers.
     - high
     - Two rows of four macros a slice, each row two facing pairs around a
       channel of about 22 um. One channel serves lanes 0 and 1 of the four
       banks and the other lanes 2 and 3.
     - Global route overflow 18 tracks, none short of real tracks (run
       046), then 0 with no router marker (run 052). Picture
       ``runs/regbank_slice_final.png``. Closed.
   * - R9
     - At about 100 mW (2.2 W/mm2 on average, 2.8 W/mm2 over the slices) and
       bumps at 50 um, the top's drop scales to about 2.3%, above a 1.75%
       share, while a partition needs only about 0.2%.
     - medium
     - The share is 2.2% for the top and 0.3% for each partition. Bumps are
       modelled as pad-sized feed points, the M9 straps are wider over the
       slice row, and a grid-only drop run comes before placement.
     - Grid-only drop of the top 0.58% against 2.2% (run 021). Partition
       drop 0.40% in the slice and 0.72% in the decoder against 0.3% (runs
       053 and 055, estimates). Open, listed in ``signoff/pending``, and the
       top's drop at the measured power has not been run.
   * - R10
     - The top's strips and channels hold few cells, so at 53% for the block
       the partitions start near 58 to 65%, and a netlist at the cells limit
       would not place.
     - medium
     - The north strip is about 8 um and the channels about 5 um, with no
       cells in the channels. The utilization script reports every level and
       the block. The cells limits stay at twice the planned size, since they
       are a ceiling and the sizing parameter sets the real count.
     - Utilization at placement 60.7% in the slice and the decoder, 33.5%
       in the top's own rows and 53.4% for the block (run 023). Closed.
   * - R11
     - A budget of 250 ps for the trunk and 300 ps in the partitions is
       577.5 ps derated, 17.5 ps under the insertion limit. A 50 ps spread
       inside the partitions gives 98.5 ps of flat skew before any trunk
       mismatch.
     - medium
     - 290 ps nominal in the partitions (567 ps derated), at most 25 ps spread
       in each partition and 15 ps between trunk pins, and a common trunk
       spine.
     - Partition trees 200 ps and 132 ps with 21 ps and 17 ps of skew
       (runs 053 and 055). Open, because the flat insertion and skew have
       not been measured.
   * - R12
     - 649 south pins on about 77 um fill 81% of the M5 slots, or 98% with
       the straps reaching the edge.
     - low
     - South and north pins use M5 and M3, and the M5 straps stop short of
       the south edge.
     - Pin edges and layers pass the floorplan check at every placed level
       (run 024), and the slice routed with no overflow and no router marker
       (run 052). Closed.
   * - C1
     - A clause is cancelled at c+2, but the scheduler learns of it only
       after it has offered the warp's next bundle at c+3. That bundle is
       accepted and runs alone out of its cancelled clause.
     - high
     - Every bundle of a warp accepted while its ``issue_blocked`` bit is high
       is cancelled, which covers the one at c+3, and the scheduler stops
       issuing the warp by c+4 (interface, section 5.6).
     - replay (runs 080 and 081)
   * - C2
     - No rule says when a written bank register can be read, so a reader
       just after a writer can get either value and neither the compiler nor
       the bench can tell which is right.
     - medium
     - A read-after-write table gives the distances (K+3 cycles for banks) and
       the old value when one edge both reads and writes a row. The compiler
       keeps the distances (interface, section 5.1).
     - ordering, debug_load (run 081)
   * - C3
     - An AHB transfer in the first cycle after a fabric reset meets a slave
       still held by its synchronized reset. The transfer is lost and
       answered OKAY.
     - high
     - The address phase is captured by registers outside the synchronized
       reset, and ``ahb_hreadyout`` is held low until the slave leaves reset
       (interface, section 6).
     - fabric_reset (run 081)
   * - C4
     - A return beat for a load issued before a core reset arrives after it
       and clears the pending bit of a new load to the same register, which is
       then read before its own data arrive.
     - high
     - The load/store and texture units discard every outstanding return
       before ``core_rst_n`` is released (interface, section 6).
     - core_reset (run 081)
   * - C5
     - A bundle with two uniform write slots has only one write path to the
       uniform macro, so one of the writes is lost without a trace.
     - low
     - Two uniform writes in one bundle are a write conflict. The lower slot
       writes and bit 1 of ``CONFLICT_STATUS`` is set (interface, section
       5.2).
     - uniform (run 081)

3. Review of the changes after the first full pass
==================================================

The change of the top's floorplan for its port cells and the drop analysis
without added macro power were reviewed in the same way, by reading the plan
and the built design. Findings R13 to R17 came from that reading, and each
names the run or check that covers it.

.. list-table:: Findings on the port cells and the drop
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - The top's drop of run 067 (3.02% at 315 mW) scales to about 2.5% at
       the partitions' measured power, against the top's 2.2% share, before
       the port cells are counted.
     - high
     - A grid-only drop run at the measured load chooses the M7 to M9
       straps of the top; the bump assumption stays.
     - Grid-only drop 1.15% VDD and 1.79% VSS at the measured load (run 119);
       sign-off at the top 1.17% VDD and 1.50% VSS at 266.7 mW (run 122).
       Closed.
   * - R14
     - After the 1.62 um lift the partitions' M6 bars no longer reach the
       south strip, whose rails would be fed only at the channels, 80 um
       apart.
     - medium
     - The strip has its own M6 pair in its lower rows, with M7 landing on
       it and the M5 straps joining it to the rails. Under the partitions
       the M5 straps stop at the access rows.
     - Grid-only drop in the south strip 1.03% VDD and 1.66% VSS (run 119);
       sign-off's worst points lie at slice 2 and in the east column, not in
       the strip (run 122). Closed.
   * - R15
     - The lift takes every east and west partition pin off the top's M4 and
       M6 tracks, and M6 straps continued at the master's offset land on the
       partitions' M6 pins.
     - medium
     - The top's M4 and M6 tracks are laid at the partitions' phase, and the
       continued straps take the placed instance's offset. The straps were
       also found half a strap low, since pdngen centres a strap on its
       offset; they now sit on the partitions' bars.
     - No router violation at the top (run 119); 1,963 of the 1,965 nets
       between slices cross their channel on one track (run 119). DRC of
       run 122 finds no fault at a partition pin.
   * - R16
     - Rows of a 10.8 um west column keep 7.8 um after the channel halo and
       get no taps.
     - low
     - The west column is 13.392 um wide and the channels 3.024 um, so each
       of its rows keeps 10.368 um.
     - Floorplan check rows/west_column on the placed top (run 119) and its
       bad case tests/cases/floorplan_top_access_bad.def. Closed.
   * - R17
     - The floorplan check would fail every new top: it wants the partitions
       at y = 0 and no top cell below their north edge.
     - low
     - The check wants the partitions on the 1.62 um south strip and no top
       cell over the row, its channels, the halo beside it or the access
       rows under it. Both bad cases fail it as they must.
     - make check-floorplan-cases (run 119). Closed.

4. Review of release 1.1
========================

The gating of the register-file clocks (section 2.1 and 5.6 of the
specification) was reviewed by reading the plan of the change against the
requirements and the design as built, and by recomputing its power estimate.
Nothing was run for the review. Findings R18 to R21 came from that reading.

.. list-table:: Findings on the gated macro clocks
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - One read gate per bank would drive both macros of the bank, which stand
       at different channels 17 to 40 um apart. The far macro's clock then
       comes 10 to 30 ps late on a read path with a few ps of slack, and hold
       at its inputs shrinks. The clause buffer pair has the same fault.
     - high
     - Every macro clock pin has a gate of its own inside the memory wrapper,
       16 in a slice and 6 in the decoder. Each macro's leaf buffer stands
       beside its pins and drives its two gates, and the leaf is padded to
       the partition's median register arrival.
     - Slice setup +10.2 and hold +10.4 ps (run 131), decoder +1.4 and +11.1 ps (run 130); macro paths and gate enables by make macro-paths; flat insertion 336.9 ps, skew 99.9 ps (run 133). Closed, with the slice's spread of 58.0 ps open.
   * - R19
     - The testbench cannot kill a mutant that holds a gate open or passes
       the ungated clock, because ``ren_in`` and ``wen_in`` still act.
     - medium
     - The macro clock checker, a file of its own bound to both macro models,
       wants an edge at each clock pin in every cycle with its enable or
       ``scan_en`` high and none otherwise. It runs with the bench in the
       simulator, as an extra bench in every level's sign-off, and in a
       planted fault at every level.
     - make sim-gate-cases (six faulty wrappers); the planted faults of runs 130 to 132; the mutant run with the extra bench caught the gate mutant that survived run 128. Closed.
   * - R20
     - The plan's 47.4 mW of slice macros does not follow from 1.345 pJ an
       edge, which gives 2.87 mW a pin and 45.9 mW for eight macros.
     - low
     - The specification states both: 45.9 mW on the clock pins and 47.4 mW
       with leakage and data pins in the power report (section 5.6).
     - Power table of run record 128 (47.44 mW of slice macros in run 124). Closed.
   * - R21
     - Narrowing the uniform read enable below 46% of cycles would take that
       macro under the 1.5 mW that the drop limit takes, and the drop would
       be solved below the required load.
     - low
     - No enable is narrowed. A later change that takes a macro under
       1.5 mW adds the difference in the drop runs.
     - Every macro at 2.60 mW or more in runs 130 and 131. Closed.

5. Review of release 1.3
========================

The conflict count and its functional ECO (section 6 of the specification)
were reviewed by reading the plan of the change against the requirements, the
interface's conflict, reset and register sections and the two RTL files that
the change touches. The access bound of 12 ``fabric_clk`` cycles, the meeting
rule of a counted bundle and a clear, and the depth of the new count path
were recomputed. Nothing was run for the review. Findings E1 to E4 came from
that reading.

.. list-table:: Findings on the conflict count ECO
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Copying the fan-in cone of ``acknowledge_data`` from the new netlist
       takes in the four slices' debug data mux (128 nets) and the warp base
       mux without the repeaters of release 1.2, over 150 um and more of
       bare wire. That is about 300 cells in place of about 100, and slew
       and setup are lost on those nets.
     - high
     - The ECO edits at the sink end. Every existing driver and repeater
       stays, and only the count, its select and the terms into bits [15:0]
       of the read word are added, with buffers on the new nets only. Only
       the count registers' own cones are copied.
     - Goals cells_added (178 of at most 240), cells_moved and
       cells_removed (0), slew, load, setup (+36.1 ps) and hold (+7.5 ps) of
       regbank_eco1 (run 160); flat timing +35.7 and +9.2 ps (run 160).
       Closed.
   * - E2
     - Hanging the new registers on an existing ``core_clk`` leaf changes
       that leaf's fanout and wire, so the frozen clock tree comparison
       fails and every old sink on it arrives later. The script also went
       from routing to fill with no hold step on the spliced scan wires.
     - medium
     - A new leaf buffer of their own on the ungated net that feeds the core
       registers' leaves. The chain is spliced between two core registers
       on leaves of that net. Hold and setup are repaired on the changed
       nets at FF and SS with ``scan_en`` free, and reported in each mode
       before fill.
     - Frozen clock tree, and hold at FF in both modes, +7.5 ps (run 160);
       flat clock: top spread 11.9 ps, skew 70.5 ps (run 160); scan shift
       through chain 0 of 796 registers. Closed.
   * - E3
     - A fabric reset in the cycle that raises a clearing read. The core side
       acts about 3.75 ns later and clears the count, while the synchronized
       fabric reset drops the request no sooner than 5 ns. The count is
       cleared by an access that never completed, against "fabric reset
       keeps it".
     - medium
     - The interface states that an access that the core side has acted on
       takes effect even when a fabric reset then ends the AHB transfer, as
       a ``WARP_BASE`` write does (sections 7.2 and 7.3).
     - Directed test in the registers run with ``fabric_rst_n`` asserted in
       each fabric cycle of a read: count kept in the first cycle of the
       data phase, cleared in the six later ones (make sim-eco1, and the
       sign-off bench of run 160). Closed.
   * - E4
     - Read, then write to clear: the clear acts 17 to 20 core cycles after
       the read, so up to about 20 counted bundles are lost at each sample
       under sustained conflicts, and a count that holds at 0xFFFF cannot be
       differenced instead.
     - medium
     - A read clears the count at the core edge where it acts, a bundle
       counted at that edge leaves 1, and writes are ignored.
     - Directed test: 141 back-to-back reads during 3,000 bundles sum to the
       model's 2,221 counted bundles, and 4 of 40 swept reads act at the
       edge of a counted bundle (make sim-eco1); the mutant that drops that
       bundle is killed (make eco1-mutants). Closed.

6. Review of release 2.0
========================

The new base with spare cells (section 7 of the specification) was reviewed by
reading the plan of the change against the requirements and the earlier
sections of the plan, the flow's placement, stitching and tree scripts, the
project's own checks and the sign-off command's documentation. Two timer checks
were also run on a four-cell netlist with a tied spare flop. The review found
that the repair stages leave a free spare flop in place, that equivalence
checking proves a netlist with a tied spare flop equal to its RTL, and that the
25 um bound holds inside the slice and the decoder. Findings S1 to S5 came from
that review. Each is closed by the runs named in the table.

.. list-table:: Findings on the spare cells
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The groups are created after global placement, so they stand in the
       placed database that chain stitching reads, and stitching takes every
       SDFHx1 instance. The 36 spare flops of a slice and the 18 of the
       decoder join the chains with ``CLK`` and ``SE`` tied low, so every
       chain is cut at its first spare. The scan shift simulation fails, and
       the floorplan and scan rule check fails on the spare's clock.
     - high
     - Every spare instance carries the prefix ``spare_``, and stitching
       leaves those instances out by name. The spare check fails when a spare
       stands on a chain.
     - ``make scan-shift`` through every chain at every level;
       ``make spares-cases`` with a spare flop stitched into a chain (both
       run 169). Closed.
   * - S2
     - A spare flop's ``CLK`` takes no ``core_clk`` edge. The tree stage's
       arrival report stops at the first one, the timer lists it as an
       unclocked register pin, which the placed design check in CI counts as
       a finding, and the clock gate report and the hand-off SDC check stop
       on it.
     - high
     - Every project script that lists registers, clock pins or scan flops
       leaves out the prefix ``spare_`` and prints how many instances it left
       out. The placed design check has a bad case with a spare flop that is
       not left out.
     - ``make check-place-regbank_slice`` in CI; ``make clock-gates``; the
       bad case ``tests/cases/check_place_spare_flop.tcl`` (all run 169);
       the SDC check of ``make handoff`` (run 173). Closed.
   * - S3
     - The south strip (y = 0 to 1.62 um) holds the 2,596 port buffers from
       x = 16 to 370 um and no group. A buffer under slice 1 at (150, 0.8) um
       is about 98 um from the nearest group in the north strip, so the top
       fails the 25 um bound by construction, and a metal fix at a south port
       has no spare within reach.
     - high
     - About 18 groups stand 20 um apart along the strip's buffer rows,
       which are about half full. The top's spares rise to about 5% of its
       cells.
     - the largest distance that ``make spares`` reports on the top, 21.9 um,
       and its strip windows, none empty (run 169). Closed.
   * - S4
     - The lock still holds ``regbank_eco1.limits.toml`` and the testbench
       of release 1.2. Once the configuration ``regbank_eco1`` is gone, a
       locked limits file belongs to no configuration, and once ``tb/`` is
       patched, the locked testbench files differ from it. The lock check
       in CI then fails at every level.
     - high
     - The lock takes the three changed testbench files
       (``tb/README.rst``, ``tb/regbank_model.sv``, ``tb/regbank_tb.sv``)
       and drops ``regbank_eco1.limits.toml`` in the same step, and the
       patch of release 1.3 is merged into ``rtl/`` and ``tb/`` in the first
       landing of the release.
     - the lock check in CI and in the whole sign-off of every level (runs
       166 to 168). Closed.
   * - S5
     - A group was planned as about seven sites in each of two rows. From the
       kit's LEF its 16 cells take 6.642 um of row (SDFHx1 alone is
       1.35 um), 61 and 62 sites in its two rows. A free-site search
       sized for seven sites would place no group.
     - low
     - A group takes two rows of 62 sites, 3.294 and 3.348 um of cells,
       or 1.808 um2 (specification, section 7.2).
     - the groups that the spare stage prints at every level: 15, 10 and
       59 (runs 166 to 168). Closed.

7. Review of release 2.1
========================

The plan of the metal-only ECO (section 8 of the specification) was reviewed
against the requirements, the earlier sections of the plan, the interface's
register and access sections, the two RTL files that the change touches, the
spare stage and check, the ECO script and configuration of release 1.3 and
the sign-off command's notes on ECOs, [frozen] and equivalence. The review
found sound the same-edge rule for a write and a counted bundle, the read
word term at ``acknowledge_data[0]``, the reset and ERROR rules, equivalence
with a renamed flop, the [frozen] keep list with the new flop excepted from
the tree, the margin on the fabric-side decode and the leaf load. Findings M1
to M4 came from that review.

.. list-table:: Findings on the metal-only ECO
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The first function planned, a FREEZE bit to line up the count windows
       of the 24 engines, fails its purpose: software writes the engines in
       turn at up to 12 ``fabric_clk`` cycles an access, so engine 24
       freezes up to 690 ns after engine 1, the windows stay staggered, and
       bundles counted while frozen are lost against the rule that every
       counted bundle is returned by exactly one read.
     - medium
     - The function is replaced by ``CONFLICT_CONTROL.READ_CONFLICTS``,
       which restricts the count to read conflicts. No event is lost and
       ``CONFLICT_STATUS`` is unchanged.
     - the directed test of ``CONFLICT_CONTROL`` against the model under a
       mixed-event stream and the sum of repeated count reads
       (``make sim-eco2``)
   * - M2
     - A group holds 11 two-input logic cells, its flops give QN only and its
       inputs tie low, so the plan's 12 to 18 gates from one group do not
       fit. The 0x0028 decodes alone need 13 to 14 cells each unless 2.0
       decode nets are reused, and four neighbouring groups used on the
       10 um row leave a cell more than 25 um from an unused group.
     - medium
     - The specification lists each function's cells, the reused nets by
       name, the groups and cells taken and the nets routed again before any
       wiring (section 8.2). Reusing 2.0 decode nets brings the fix to 13
       gates and a flop from two groups 40 um apart.
     - ``make spares`` on the ECO's top; the goals of
       ``signoff/regbank_eco2.toml``
   * - M3
     - Every spare gate is ``dont_touch`` in the routed database, so the
       first move of an input off the tie and the first connect stop with an
       error, as would a timing fix with a spare buffer.
     - low
     - The ECO stage clears ``dont_touch`` on each spare that it uses and
       sets it again after wiring.
     - the ECO stage's printout of every used cell with its flag
   * - M4
     - Taken literally, the rule that a spare is unused while every input is
       on the tie and no output is connected makes every TIELOx1 used, since
       it has no input and its output is always connected, so no group is
       unused and the 25 um bound fails at every level.
     - low
     - A group is used when one of its 15 other cells is used. Its tie is
       judged by what it drives, which must be inputs of its own group only.
     - ``make spares`` on the 2.0 and ECO layouts; the bad case
       ``tests/cases/spares_tie_logic.awk``

8. Review of release 3.0
========================

The plan of the 1.2 GHz grade (section 9 of the specification) was reviewed
against the requirements, the port budgets, the locked limits of both grades
and the flat runs of releases 1.0 and 2.1. The review found sound the one
layout signed off at both grades, the power goals scaled with the clock and
the drop taken at the higher power. Findings R3-1 to R3-4 came from that
review.

.. list-table:: Findings on the 1.2 GHz grade
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - A slice pass is bounded at its input delay plus the pass plus the late
       clock arrival at the reference register, 505 + 125 + 1.05 x 204 =
       844.1 ps for the broadcast and 834.1 ps for the return. A bar of one
       period, 833.3 ps, on the longest maximum delay fails the slice's
       constraint check by construction, and the top's levels check with it.
     - high
     - The slice's 1.2 GHz limit on the longest maximum delay is the pass
       bound at the planned partition insertion, 505 + 125 + 1.05 x 290 =
       934.5 ps; the decoder and the top keep one period.
     - the sdc check of ``regbank_slice_1200``; the pass bounds in the port
       budgets, section 8.1
   * - R3-2
     - A uniform loss of 104.2 ps is wrong both ways, because a port path
       loses only its inside share. The decoder's issue inputs fall below
       zero and the east return inputs keep little, and neither was on the
       work list.
     - medium
     - Losses by group: 104.2 ps register to register, 57.3 ps west,
       67.7 ps south, 46.9 ps east, none for the passes, which stay held to
       their bounds. The issue and return inputs join the work list.
     - flat timing at 833.3 ps by port group (run 185 and the flat timing of
       release 3.0)
   * - R3-3
     - The example of a minimum delay used the chain's trip through slice 3.
       The earliest arrival at the decoder's ``chain_in`` is slice 0's own,
       and a minimum delay taken from slice 3 would hide a race. The same
       misreading on the slice's shared abstract would take slice 3's
       broadcast arrival for ``bcast_in`` instead of slice 0's.
     - low
     - Minimum delays come from the earliest copy (slice 0 for the
       broadcast and ``chain_in``, slice 3 for the return) at FF with the
       early derate, less the partition's own hold margin: 75 ps at
       ``chain_in``.
     - flat hold at FF in both modes (``make flat-timing``)
   * - R3-4
     - The margins given for release 2.x were release 1.0 figures. Release
       2.0 rebuilt the trees and the decoder's east pins, and the decoder's
       ``chain_in`` slack moved by 7 ps across releases, so a verdict of
       -1.5 ps on the chain lies inside that drift.
     - low
     - The work list comes from flat timing of the 2.1 layouts at 833.3 ps,
       run before any change and recorded.
     - run 185

9. Faults found after release 3.0
=================================

The following faults were found in the sign-off runs of release 3.0 and in
the work that followed, not by a review of the plan. The testbench is held
unchanged in ``tb/``, so its fix is a patch of it beside its run record,
and the two survivors have no fix because no port or register read shows
them. Row T5 is a gap in the tests, found by a one-line fault that passed
every CI step.

.. list-table:: Faults found after release 3.0
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - At 0.8333 ns the testbench's CONFLICT_CONTROL meeting check fails
       under some random starts (27 bundles counted, 26 expected), because
       its phase pick takes the fabric cycle modulo 3 as one phase of both
       clocks, which holds only for 3 fabric cycles to 8 core cycles
       (0.9375 ns). At other periods the three trials of a set can stand on
       either side of a core edge. Every 1.2 GHz level ends open on it.
     - high
     - Trials start at a fabric edge measured to stand a quarter of the core
       period clear of a core edge, the core edges of each fabric rise are
       recorded, and a set is judged only where its trials recorded the
       same relation; four writes of each value are still judged.
     - run 202: test=registers at twelve periods from 0.80 to 1.00 ns under
       eight random starts, held and amended, and the late-write case
   * - T2
     - At 0.88 ns the testbench's CONFLICT_COUNT meeting check fails under
       one random start with no read at the edge of a counted bundle. A
       count read acts a whole number of fabric cycles after it is queued,
       so its act edge steps over the pair as the sweep moves it one core
       cycle, and no attempt meets it. The RTL gives a value that the model
       allows on every read.
     - medium
     - Every read of a sweep pass starts at the clock relation of the
       first, and passes are added until five reads have met the pair.
     - run 202, section 4
   * - T3
     - Sign-off mutant 20 (slice 3, bank 2, macro 1 write enable stuck at 1)
       survives every bench run.
     - none
     - No fix. Wherever the mutant differs, both lane bits are 0 and so is
       the write mask, so the macro writes no bit, and no port or register
       read shows it. Only the macro's write clock toggles, which costs
       power. The macro enable checker catches it (``wen_in`` of bank 2
       macro 1 in slice 3 was 1, expected 0, in 4,150 of 6,630 judged
       cycles of the workload at 0.9375 ns). Sign-off's draw still counts
       it survived, because the top's mutant bench does not carry that
       checker.
     - ``make sim-enable-mutant`` with
       ``tests/cases/macro_enable_slice3_bank2_write_stuck.patch`` at
       0.9375 and 0.8333 ns, which passes on ``rtl/`` and fails on the
       mutant as it must (run 202, section 9); sign-off's draw with the
       amended bench (run 202, section 8)
   * - T4
     - Sign-off mutant 90 (``head_valid`` stuck at 1 as the load enable of
       ``launch_data``) survives every bench run.
     - none
     - No fix. Every extra load comes with ``launch_ctrl.valid`` at 0, and
       the slices register the launch bus at the next edge and write a beat
       only with that bit set, so no port or register read shows it.
     - run 202, section 9
   * - T5
     - A scan output driven to 1 in place of 0 in the RTL (the decoder's
       assignment in ``rtl/regbank_decoder.sv``, or the slice's or the
       top's) passed every CI step at commit 4ba00ce. The testbench reads
       no scan output, the four-state check looks only for an unknown
       value, and equivalence leaves the scan outputs out.
     - low
     - The scan output checker (``tests/bench/regbank_scan_out_check.sv``)
       is bound to ``regbank`` and requires every bit of ``scan_out`` to be
       0 at each edge of both clocks. It runs in a short bench of its own
       that passes through functional mode, shift with a capture and a
       second reset (``make scan-out``, a CI step), in every ``make sim``
       run and in each level's mutant bench.
     - ``make scan-out`` with ``tests/cases/scan_out_decoder_high.patch``,
       ``scan_out_slice_high.patch`` and ``scan_out_top_high.patch``, each
       of which fails as it must, and the same patches as planted faults of
       each level's sign-off (runs 239 and 243 to 249)
   * - L1
     - The top's registers spread 16.7 ps flat at SS against their 15 ps
       share. The tree builder spent 13.5 ps of its 20 ps skew bound at the
       tree stage, and the west tree's long upper nets, routed on M6, came
       out about 5 ps earlier than the east tree's against the estimate.
     - low
     - The top's own trees are built with a skew bound of 8 ps: 5.6 ps at
       the tree stage, 7.5 ps routed, flat setup unchanged, flat hold
       +6.8 to +8.9 ps.
     - run 213, sections 1 and 2; flat clock check of make signoff
   * - L2
     - A trial top drew a return station register and its port buffer
       44 um into the north strip. The route stage held every port net as
       if under 2 um long, so the 49 fF port net stayed unrepaired and flat
       setup missed by 93 ps. About 50 station registers stand in the strip
       on every build, because the east column is 70% full.
     - medium
     - Port nets that reach more than 10 um are left to the route stage's
       repairs: the trial placement then meets flat setup (+2.1 ps at
       833.3 ps). Six constraints that held the station in the column each
       missed elsewhere, so the sensitivity stays listed in the release
       notes.
     - run 213, section 4; flat timing of make signoff
