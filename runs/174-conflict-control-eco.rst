.. ===========================================================================
.. 174-conflict-control-eco.rst : release 2.1 metal-only ECO, runs 174 to 184
.. ===========================================================================

===========================================
174 CONFLICT_CONTROL as a metal-only ECO
===========================================

1. Change
=========

Release 2.1 adds ``CONFLICT_CONTROL`` at 0x0028, whose bit ``READ_CONFLICTS``
restricts ``CONFLICT_COUNT`` to bundles with a read conflict, to the routed
top of release 2.0 by changing connections alone. ``eco/regbank_eco2.patch``
holds the RTL, model and testbench change, and ``flow/eco2/eco.tcl`` wires 14
spare cells of two groups in the top's north strip. The budget (specification,
section 8.2) was written from the 2.0 netlist and the 2.0 flat timing of the
joined paths (run 174) before the script wired anything. The partitions are
the 2.0 partitions; their rebuilt DEFs equal those of runs 166 and 167 byte
for byte, and their GDS equal them record for record apart from the
timestamps that the GDS writer puts in.

2. ECO stage
============

The stage finds the 2.0 nets it reuses by their connections and prints them,
the groups that it takes, and every used cell:

.. code-block:: text

   eco: 2.0 nets: address range _11528_, upper terms _11197_ _11199_, index 2 low _06117_, act _06080_,
        write low _02417_, count event _11244_ into the count as net6601, read conflict _02651_,
        read word bit 0 _11215_, count leaf clknet_leaf_3_clock_tap_top_west_net
   eco: access group 48 at 36.823 102.381, register group 50 at 76.783 102.381
   eco: chain spliced between u_core_registers.conflict_count\[3\]$_SDFFE_PP0P_ and u_core_registers.conflict_count\[4\]$_SDFFE_PP0P_, 4.0 um of links
   eco: chain 0 now holds 787 registers
   eco: used spare_48_oa21 (OA21x2_ASAP7_75t_L) of group 48, dont_touch 1: A1=net9, A2=net7, B=_11528_, Y=eco2_decode_range
   eco: used spare_50_flop0 (SDFHx1_ASAP7_75t_L) of group 50, dont_touch 0: CLK=clknet_leaf_3_clock_tap_top_west_net, QN=eco2_control_qn, D=eco2_control_next, SE=net6559, SI=_02361_
   eco: used spare_50_oa21 (OA21x2_ASAP7_75t_L) of group 50, dont_touch 1: A1=eco2_control_qn, A2=_02651_, B=net6601, Y=eco2_count_event
   eco: used spare_50_nor1 (NOR2xp33_ASAP7_75t_L) of group 50, dont_touch 1: A=eco2_select_act_n, B=eco2_control_qn, Y=eco2_read_word_term
   eco: used spare_50_ao21 (AO21x1_ASAP7_75t_L) of group 50, dont_touch 1: A1=eco2_read_word_term, A2=eco2_control, B=_11215_, Y=eco2_read_word_0
   eco: 14 spare cells used in groups 48 50
   eco: 32 nets changed
   eco: 22326 nets hold their wires
   eco: 0 held nets freed for the router:
   eco: routed func least hold at FF on the changed nets 13.9 ps
   eco: func slow setup 54.2 ps, hold 28.7 ps
   eco: func fast setup 183.3 ps, hold 8.3 ps
   eco: cells added 0, removed 0, resized 0, moved 0; nets routed again 32

The router left no marker, so no held net was freed, and no changed net
missed hold at FF in either mode, so no hold buffer or BUFx4f was used. The
whole stage takes 16 s at 8 threads, and two runs gave the same DEF byte for
byte. The picture ``runs/regbank_eco2_change.png`` shows the used groups
(orange), the unused groups (magenta) and the 32 rerouted nets (green) in the
north strip.

The budget of the specification's first version (commit 73dbc55) is set
against what was built in the table below. The one difference is the read
word term, which needed ``act`` as well (section 3).

.. table:: Budget and build by function

   ==========================  ==============  ==============  ==========  ==========
   function                    cells budgeted  cells built     nets, plan  nets, built
   ==========================  ==============  ==============  ==========  ==========
   AHB decode of 0x0028        OA21            OA21 (48)       4           4
   select                      NAND2, NOR2     NAND2, NOR2     5           5
                                               (48)
   write enable                NAND2, NOR2,    NAND2, NOR2,    5           5
                               INV             INV (48)
   register, mux, reset        SDFHx1, 2 INV,  SDFHx1, 2 INV,  8           8
                               AOI22, NOR2     AOI22, NOR2
                                               (50)
   count event                 OA21            OA21 (50)       3           3
   read word bit 0             AO21            NOR2, AO21      2           3
                                               (50)
   scan splice                 the flop        the flop        2           2
   tie nets                                                    2           2
   total                       12 gates and a  13 gates and a  31          32
                               flop, 2 groups  flop, 2 groups
   ==========================  ==============  ==============  ==========  ==========

The write enable's NAND output (``eco2_select_act_n``) is counted under the
write enable and gains the read word term as a load, so the read word adds
one net to the plan's two (``eco2_read_word_term``).

3. Equivalence
==============

The first version of the read word term was ``select & READ_CONFLICTS``
into bit 0 of the old read word. Sign-off's equivalence (run 175, frozen and
equiv alone) failed on one register:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 43 s
           fail registers: 1 of 2442 registers' next states differ from the synthesised netlist: u_core_registers.acknowledge_data[0]

Registers are compared from free states, and in a state with a debug capture
and a 0x0028 select at once the term ORed the bit into the captured word,
which the RTL never does. The term is now ``READ_CONFLICTS & select & act``,
taken from the write's own NAND through one more NOR2 of group 50; a select
with act implies no debug read, so the term is 0 whenever the register does
not load the read word. Run 176 then passed equiv and frozen, with the spare
flop ``spare_50_flop0`` matched to ``u_core_registers.read_conflicts`` by the
command itself; no renaming was needed.

4. Sign-off
===========

The first whole sign-off of ``regbank_eco2`` (run 177) failed on three
checks. drc gave the 3,664 M4.W.3 markers of the 2.0 top, all on register
file pins (``make check-macro-pads-regbank_eco2``), which took a pending
row of its own, since the 2.0 row names the configuration ``regbank``.
levels failed because the rebuild of the base after the spare scripts
changed had rewritten the partitions' GDS with new timestamps, so no
partition run had judged those files; the signed-off files were put back,
as their records equal the rebuilt ones. record failed because the new
configuration had no row yet. Run 178, with ``--record``, ended SIGNOFF
OPEN on the drc tool row alone.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        14 of 14 items passed     cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 32 (at most 35)
   OPEN  drc          3 of 4 items passed       rule/M4.W.3: 3664 [open: tool: ...]
   PASS  mutants      2 of 2 items passed       survivors 20 (all) and 90 (control), as in 2.0
   SIGNOFF OPEN regbank_eco2 (not signed off): 30 passed; open: drc

5. Figures
==========

The table compares the ECO's top with release 2.0. The 2.0 figures are those
of runs 168 and 169; those of 2.1 come from runs 178 and 179 on the same
partitions. Power and drop rest on the macros' typical-only view and are
estimates.

.. table:: Release 2.0 and the ECO's top

   =======================================  ========================  ==============================
   figure                                   2.0                       2.1
   =======================================  ========================  ==============================
   cells added / removed / resized / moved                            0 / 0 / 0 / 0
   nets routed again                                                  32 (budget 32, goal 35)
   spare cells used, top / partitions       0 / 0                     14 in groups 48 and 50 / 0
   spare cells left unused, top             944                       930 (57 groups whole)
   top setup at SS, func / shift            +51.0 / +351.4 ps         +53.7 / +350.8 ps
   top hold at FF                           +8.5 ps                   +8.2 ps
   flat setup at SS / hold at FF            +53.0 / +9.1 ps           +53.3 / +9.1 ps
   conflict pins into the count, SS / FF    +378.4 / +85.1 ps         +312.3 / +79.2 ps
   read word into acknowledge_data[0]       +199.9 / +35.4 ps         +145.6 / +35.4 ps
   AHB address phase into address_core      +1018.8 / +12.2 ps        +993.2 / +12.3 ps
   into / from READ_CONFLICTS, SS                                     +260.4 / +503.4 ps
   into / from READ_CONFLICTS, hold FF                                +42.0 / +21.0 ps
   spread slices / decoder                  15.1 / 15.5 ps            15.1 / 15.5 ps
   spread top's registers / trunk           9.6 / 8.6 ps              9.3 / 8.8 ps
   flat skew at SS / FF                     63.4 / 40.2 ps            63.6 / 40.1 ps
   flat insertion at SS                     336.4 ps                  336.5 ps
   power of the block                       157.24 mW                 157.24 mW
   drop VDD / VSS at the top                0.656 / 1.038%            0.656 / 1.038%
   scan chains 0 / 1 / 2 / 3                786 / 786 / 784 / 85      787 / 786 / 784 / 85
   top DRC markers, M4.W.3                  3,664                     3,664
   farthest cell from an unused group       21.9 um                   21.9 um
   =======================================  ========================  ==============================

The count path lost 66 ps against the 20 to 30 ps that the budget expected
for its gate: the event now runs from the repeater at x = 60 um to the OA21
of group 50 at x = 77 um and back to the count's gates, and the OA21x2
drives the three loads that the repeater drove. It keeps +312.3 ps.

6. Own checks
=============

Run 179 ran every own check on the ECO's top with the 2.0 partitions: flat
timing and flat clock in func and shift at SS and FF (above), the joined
paths (``make eco2-paths``), scan shift through all 24 chains with chain 0 at
787, the spare check (14 used cells by group, every cell within 21.9 um of a
group with no used cell), the decoder channel (259 of 259 straight), the
floorplan and scan rule check (16 passed; 117 unused and 1 used spare flop),
the SLVT share (5.5% of 99,659 cells), utilization (60.5% of the block at
final, spares 0.56% of the outline), the register file pad check (3,664 of
3,664), the patched bench (12 runs), the four-state check on the patched RTL,
and the 19 mutants of the patch's lines, all killed, with the no-op rewrite
surviving as its bad case requires. One mutant (the select decoded from
address bits [4:2] alone) had survived every run, because nothing read
0x0028 after a write to ``WARP_BASE[2]`` or a DEBUG lane 2 word; the bench
gained a check of 104 writes to every other register in both settings, which
kills it. Clock slew is judged by sign-off's clocks check (22.7 ps at
the worst clock pin, run 178); the flat clock check prints that no
constraint file sets a clock-path slew limit, so it judges none.

7. Release
==========

``make signoff`` in a fresh clone of commit 275ab12 with an empty build
folder (run 181, 2,933 s) rebuilt every level of 2.0, applied the ECO and
gave SIGNOFF PASS for the slice and the decoder and SIGNOFF OPEN for
``regbank_eco2`` on the drc tool row alone, with frozen, goals, equivalence,
levels and record passing. Every final DEF and the ECO's chain record equal
those of the working build byte for byte, and every own check passed. The
release bars then passed for the slice (run 182) and the decoder (run 183),
and ``make handoff`` wrote every view with the top's from the ECO (run 184).

8. Failed or unchecked
======================

- Runs 175 (equivalence of the first read word term) and 177 (levels and
  record, above) failed. The first clean-checkout ``make signoff`` (run 180)
  failed size, equiv, gatesim and record at the ECO's top, because the make
  rule of its sign-off did not build the patched RTL's synthesis in a new
  build folder; the working build had it from an earlier step. Every other
  step of run 180 passed, and its DEFs equal the working build's. Commit
  275ab12 adds the prerequisite, and run 181 is the release's clean run.
- The bench takes the edge at which a ``CONFLICT_CONTROL`` write acts from
  two count reads at the same clock phase, and rests on the core side acting
  on a read and a write at the same edge, which the interface does not state.
  Every checked write met the stream at the same bundle, so one relative
  timing alone is exercised.
- The hold fix with spare cells was written into the plan but not needed, so
  no spare hold buffer or BUFx4f was wired and that path is untried.
- The top's drc stays open on the tool row, as in every release.
