==============================================================
Run 226: scan_en held at the register SE pins in shift
==============================================================

Run 226 times the layouts of the main line (a3c7502, built by ``make`` with 8
threads in a working build) in shift mode, first with the constraints and
scripts as they stood and then with those of ae9aac8, 441d4c3 and ce76b4f.
Its flat timing figures equal those of run 221 (func setup +22.5 ps at
833.3 ps and +79.8 ps at 937.5 ps, hold +8.9 ps), and sign-off's slice and
decoder slacks equal those of runs 215 and 216, so the layouts are taken to
be those of run 214.

1. Cause
========

In shift every level's constraints held ``scan_en`` at 1 on the port. The
kit's Liberty gives the ICG's rising clock arc a ``when`` condition, and
OpenSTA on that Liberty then passes no rising edge through a gate whose
``SE`` is held at 1. A one-gate, one-flop netlist shows it (tools/README.rst,
section 4): ``sta`` and ``openroad`` report no rising arrival at the flop and
no path to its D pin, while the layout tool's timer clocks the flop.

The clock pins that got no rising edge in shift are given in the following
table, with unused spare flops left out where the count says so.

.. table:: Register and register file clock pins without a rising edge, shift

   ===========================================  ========================  =================
   session                                      old constraints           new constraints
   ===========================================  ========================  =================
   ``sta``, flat, kit's Liberty, no spares      8,272 of 16,005           0 of 16,005
   ``openroad``, slice alone, kit's Liberty     2,006 of 2,985            30, unused spares
   ``openroad``, decoder alone, kit's Liberty   388 of 1,763              20, unused spares
   layout tool, flat, ``flat_timing.tcl``       0 of 16,005               0 of 16,005
   ===========================================  ========================  =================

In the flat ``sta`` session the 8,272 pins were 368 in the decoder and 1,976
in each slice. The layout tool's count with the old constraints was taken by
putting the case back onto the port after the new ones (the same 16,005
pins, none without an edge).

Sign-off's own timing sessions were not affected. Each reads its own copy of
the kit's sequential Liberty, in which the ICG arcs carry no ``when``
condition (seen in the library list of its session script), and the shift
reports of the slice before the change hold the temporaries' D and SI paths
(``u_temps.g_lane[2].g_temp[5].value[20]``, SI hold +17.4 ps at FF). The
project's flat checks run in the layout tool and had also timed every
register. The gap was therefore in sessions on the kit's Liberty alone: the
top's shift hand-off SDC, which kept the case on its port, read by a
chip-level flat session. The partitions' hand-off SDCs already held the
case on their SE pins.

2. Fix
======

Each level's shift branch sets the case on the port, takes the register
``SE`` pins that it holds at 1, lifts it from the port and holds those pins
(ae9aac8). The top's file, read flat, reaches the partitions' registers, and
the hand-off files are written from the constraints as they stand, so the
move in ``flow/handoff.tcl`` and the lift in ``scripts/clock_flat.tcl`` were
taken out. ``scripts/flat_timing.tcl`` now fails where a register or
register file clock pin has no rising arrival at a corner (441d4c3).

Sign-off's timing group on the slice and the decoder at 1.0667 GHz
(``signoff run --only timing``, each with its own ``--out``) gave the figures
below. The additional endpoints are the clock gates' ``SE`` pins, which now
see ``scan_en`` free: the slice's 313 gates and the decoder's 10, each
checked for setup and hold (626 and 20 more slack lines at FF in shift).

.. table:: Sign-off's timing group before and after

   ==================================  ==============  ==============
   figure                              before          after
   ==================================  ==============  ==============
   slice setup, shift, SS              +8.95 ps        +8.95 ps
   slice hold, shift, FF               +10.79 ps       +10.79 ps
   slice timed endpoints               16,808          17,121
   slice exceptions                    5               6
   decoder setup, shift, SS            +9,090.5 ps     +9,090.5 ps
   decoder hold, shift, FF             +12.43 ps       +12.43 ps
   decoder timed endpoints             8,054           8,064
   decoder exceptions                  2               3
   ==================================  ==============  ==============

The first form of the change failed sign-off's early run on the top's
synthesized netlist (CI's ``ci-early-regbank``) twice. The top's ``scan_en``
had an input delay in the flow alone, so it was unconstrained in shift once
free (``fail input_delay/shift: scan_en``, then with a tenth of the period
``[0, 1] ns as written at SS (min at most 0, max at least 3.5)``, the share
that every port keeps in shift). And a netlist before scan insertion has no
``SE`` pins, so the case on an empty list matched no path. The top now gives
``scan_en`` 35% of the shift period in shift, and a netlist without ``SE``
pins keeps the case on the port (ce76b4f). The early run then passes, and
the top's timing group on its final layout gives setup +77.5 ps and hold
+8.6 ps, as in run 217, with 18,507 timed endpoints against 18,502: the five
partition ``scan_en`` pins.

The slice's run before the change ended FAIL on its exceptions check alone:
the constraints file was replaced while the run was reading it, and the
check matched the old file's line numbers against the new text. Its timing
figures come from the old file. The run after passes every item of the
group.

3. Flat timing
==============

Flat timing in the layout tool, before (scripts and constraints of
a3c7502) and after, gave the same worst slacks. Every class meets in both
modes. The worst shift setup path is ``core_rst_n`` into the decoder's
scoreboard, because the reset's bound is one ``core_clk`` cycle of the grade
in both modes, and the
worst hold path in both modes is inside the top's return unit.

.. table:: Flat worst slack, before and after

   ==============  ============  ============  =========
   period          func setup    shift setup   hold, FF
   ==============  ============  ============  =========
   833.3 ps        +22.5 ps      +219.9 ps     +8.9 ps
   937.5 ps        +79.8 ps      +324.1 ps     +8.9 ps
   ==============  ============  ============  =========

The bad case ``tests/cases/flat_timing_gate_closed.sdc`` holds both enables
of slice 2's debug word gates at 0. The script of a3c7502 passes it (shift,
833.3 ps, setup +219.9 ps, hold +8.9 ps). The mended script fails:

.. code-block:: text

   flat: shift 16005 register and macro clock pins, 32 without a rising edge
   flat: 32 clock pins get no rising clock edge in mode shift, such as
   {u_slice2/debug_data[0]$_DFF_P_/CLK} ...

4. Runs that followed
=====================

``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of ce76b4f with
an empty build (runs 227 to 233, 4,800 s of steps) gave every final DEF
byte-identical to the working build's and the verdicts of runs 215 to 221.
Only the timed endpoints and exceptions of sign-off's figures moved
(runs/signoff.csv). Flat timing there gave the figures of section 3 with all
16,005 clock pins clocked in both modes, and ``make flat-cases`` failed on
each of its three bad cases.

``make handoff`` in the same clone (run 234, 254 s) wrote the top's shift
files with the case on 2,442 register ``SE`` pins and on ``test_mode``, and
none on ``scan_en``. Every file passed its STA check at SS and FF, and the
bad cases failed. The top's shift file read in a flat ``sta`` session with
the three hand-off netlists on the kit's Liberty left none of the 16,005
clock pins without a rising edge.

5. Not checked
==============

A chip-level flat session that reads the top's shift file times the
partitions' registers with their ``SE`` pins free, so it times their
functional inputs at the shift period as well. That was read from the
constraints and not timed here (integration notes, section 8.3).
