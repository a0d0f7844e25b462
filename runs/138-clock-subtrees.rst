.. ===========================================================================
.. 138-clock-subtrees.rst : clock spread within its shares, runs 138 to 151
.. ===========================================================================

===========================================
138 Clock subtrees and the spread shares
===========================================

1. Diagnosis
============

Release 1.1 met the flat skew limit with 0.1 ps to spare (99.9 ps, run 133),
and each slice spread over 58.0 ps against its 25 ps share. The new report
``make clock-gates`` (scripts/clock_gates.tcl, commit f8d28ab) lists every
clock gate of a partition with its sinks and the path of clock cells to the
earliest and latest sink, at the tree stage and on the routed partition. On
the release 1.1 slice it gave these lines (SS, late arrivals from the
partition's clock pin):

.. code-block:: text

   regbank_slice final sinks 2955, late arrival 178.5 to 236.6 ps, spread 58.1 ps, largest slew 62.1 ps, 711 over 55 ps
   regbank_slice final earliest sink g_bank[1].u_bank.g_macro[1].u_sram.u_macro/rclk at 178.5 ps
       clkbuf_0_core_clk                          BUFx16f_ASAP7_75t_L   64.6 ps  fanout    9  233.6 um wire
       clock_delay_g_bank_1_..._03296             BUFx2_ASAP7_75t_L    109.7 ps  fanout    1    0.6 um wire
       clock_leaf_g_bank_1_u_bank_g_macro_1_...   BUFx6f_ASAP7_75t_L   138.2 ps  fanout    2    0.8 um wire
       g_bank[1].u_bank.g_macro[1].u_sram.u_read_gate.u_cell  ICGx6p67DC  176.9 ps  fanout 1
   regbank_slice final latest sink u_temps.g_lane[2].g_temp[4].value[25]$_SDFF_PP0_/CLK at 236.6 ps
       clkbuf_0_core_clk                          BUFx16f_ASAP7_75t_L   64.6 ps  fanout    9  233.6 um wire
       clkbuf_2_0__f_core_clk                     BUFx16f_ASAP7_75t_L  112.8 ps  fanout   10   89.4 um wire
       clkbuf_leaf_1_core_clk                     BUFx16f_ASAP7_75t_L  154.7 ps  fanout    5   50.5 um wire
       u_temps.g_lane[2].g_temp[4].u_gate.u_cell  ICGx8DC_ASAP7_75t_SL 192.3 ps  fanout   26  103.4 um wire
       clock_split_06968                          BUFx6f_ASAP7_75t_L   235.8 ps  fanout    7   15.3 um wire

Each of the 48 temporaries' gates and the 12 operand gates of a slice drove
its 32 registers directly. A temporary's registers follow its operand-select
logic along the lane's channel, 37 to 52 um high and 6 to 27 um wide, so the
gate's net had about 100 um of wire:

.. code-block:: text

   gate                                      cell                sinks  x um  y um  gclk   sinks ps       slew
   u_temps.g_lane[2].g_temp[3].u_gate  8_cts ICGx8DC_ASAP7_75t_L   32  24.1  40.2  194.5  198.5 - 202.3   52.9 ps
   u_temps.g_lane[2].g_temp[3].u_gate  final ICGx8DC_ASAP7_75t_L   32  24.1  40.2  192.5  197.2 - 199.5   62.1 ps
   u_temps.g_lane[2].g_temp[4].u_gate  8_cts ICGx8DC_ASAP7_75t_SL  32  25.3  45.4  192.6  195.4 - 203.1   53.6 ps
   u_temps.g_lane[2].g_temp[4].u_gate  final ICGx8DC_ASAP7_75t_SL  32  25.3  45.4  192.3  196.0 - 236.6   52.7 ps

Two causes follow from these lines and the tree stage's log.

- The tree builder treats a clock gate with a cluster's worth of sinks as a
  leaf driver: it sizes the gate, and builds below it only where its slew
  aim is missed (``-max_slew 55``, with one cluster of up to 64 sinks and no
  bound on the cluster's size). It judges that slew on the tree stage's wire
  estimate, which takes a Steiner tree of each clock net at M5's resistance
  and no vias (set_wire_rc -clock -layer M5). Routed, a gate's net is longer
  and climbs from M1 to M5 or M6 at each of its 32 pins (the net of
  ``u_temps.g_lane[2].g_temp[3]`` has 128 pieces of wire on M2 and M3, 123 on
  M4 and M5 and 32 on M1; that of ``g_temp[4]`` has 103.4 um of wire). So the
  tree stage saw 55.4 ps at most and 9 pins over 55 ps, the routed layout
  62.1 ps and 711 pins, and the ECO's clock split took the seven worst pins of
  one gate to a buffer of their own, 37 ps later than the rest: the latest
  sinks.
- The macro leaves were set to the median register plus 5 ps on the same
  estimate. The leaf of ``g_bank[1].g_macro[1]`` had been raised onto the root
  net, a 233.6 um wire that the estimate made slower than its routed M4 to M6
  wire, and its pin ended at 178.5 ps, 9 ps before its tree-stage figure of
  187.8 ps: the earliest sink. The slice's macro pins came out 0 to 14 ps
  earlier than their estimate, the registers about 2 ps.

In the decoder, whose three gated groups have 13 to 184 registers and whose
registers mostly sit in compact blocks, the routed spread was 16.4 ps with
484 pins over 55 ps at SS (run 130).

2. Fix
======

- Tree (commit 3ff280e). The tree builder takes sink clusters of at most
  20 um and a sink slew aim of 45 ps (``-sink_clustering_max_diameter 20
  -max_sink_slew 45``), so every register gate gets a subtree of three to
  eight buffers near its registers. Trials at the tree stage alone on the
  slice's placed database (build/scratch, not committed) decided the setting:

  .. code-block:: text

     setting                                   clock cells  tree skew  largest slew  registers, M3 estimate
     release 1.1                               81           24.1 ps    55.4 ps       176.8 to 205.8 ps
     -max_sink_slew 45                         259          13.7 ps    36.3 ps       208.1 to 230.0 ps
     -max_sink_slew 40                         289          15.3 ps    32.0 ps       201.5 to 227.6 ps
     -max_sink_slew 45, clusters of 20 um      337           8.4 ps    35.9 ps       195.0 to 212.4 ps
     the same, -max_skew 12                    406           6.6 ps    35.6 ps       229.8 to 243.1 ps
     the same, -no_timing                      337          19.5 ps    36.1 ps       195.8 to 225.7 ps (*)

  The register windows are the tree stage's alone, on placement wires with
  M3's resistance as a stand-in for routed nets; (*) is after the stage's
  repair on the M5 estimate. Holding the register gates' sizes through
  repair changed nothing, and
  repair_clock_tree on the built tree kept it as it was (24.0 ps in three
  rounds).

- Macro clocks on the routed wires (commit c8407e2). The ECO, on the
  extracted parasitics, brings each macro's two clock pins to the middle of
  the routed register window: a BUFx2 in front of its leaf where it is over
  12 ps early, its last delay buffer out where over 12 ps late, then the sizes
  of the leaf and its delay buffers nearest the aim.

  .. code-block:: text

     eco: registers clocked from 196.7 to 216.4 ps, macro aim 206.6 ps
     eco: g_bank\[2\].u_bank.g_macro\[0\].u_sram.u_macro clocked -9.8 ps from the aim, now -2.8 ps
     eco: g_bank\[3\].u_bank.g_macro\[0\].u_sram.u_macro clocked -13.7 ps from the aim, now +0.1 ps
     eco: 8 macro clocks set again
     eco: 0 clock nets split for slew

  The clock split for slew stays as a guard, prints its count, and took no pin
  in either partition.

- Trunk (commit 1053176). The top's balance stops at 7 ps from the target
  (12 before), and then each group's tap and pads take the sizes that bring
  its middle nearest the target, since a BUFx2 pad moved a group by 15 to
  20 ps and had left ``u_slice0`` 12.5 ps past it:

  .. code-block:: text

     cts: u_slice0 +12.5 ps from the target before trimming, +5.1 ps after
     cts: top_west +7.7 ps from the target before trimming, -0.6 ps after
     cts: groups spread over 56.9 ps, their middles over 5.3 ps

  The trunk's share is judged on the middles of the levels' windows, because
  the trunk clocks the decoder's pin about 50 ps after the slices' on purpose
  (its tree is that much shorter). Flat clock now prints that spread.

3. Runs
=======

Each run below is in runs/runs.csv.

.. list-table:: Runs of the change
   :header-rows: 1

   * - run
     - what ran
     - result
   * - 138
     - top drc alone on the release 1.1 layout, current sign-off command
     - The same 4,165 M4.W.3 markers on the register files' M4 bars; the
       tool row stays.
   * - 139
     - tree stage alone, seven settings, on the slice's placed database
     - The table above.
   * - 140
     - slice and decoder rebuilt with subtrees
     - Routed spread 24.1 ps (slice) and 20.5 ps (decoder), largest slew
       38.3 ps at SS; the slice's macros 4 to 14 ps before the register
       window's middle.
   * - 141
     - partitions with the ECO's macro clocks; slack, power and drop alone
     - Slice spread 19.9 ps, setup +7.7 ps, hold +10.9 ps, 32.46 mW, drop
       0.225%; decoder setup +9.3 ps, hold +10.1 ps, 17.43 mW, drop 0.148%.
   * - 142
     - top rebuilt, balance stopping at 7 ps, flat clock
     - Flat skew 79.4 ps; ``u_slice0`` 12.5 ps past the balance target and
       the trunk's spread 21.5 ps.
   * - 143
     - top rebuilt with the trim, flat clock and flat timing
     - Flat skew 69.9 ps, trunk 13.7 ps, insertion 324.6 ps, flat setup
       +34.9 ps at SS and hold +9.2 ps at FF in both modes.
   * - 144
     - slice whole sign-off, --record
     - SIGNOFF PASS. The mutant ``u_decode.bank_read_enable[2]`` stuck at 1,
       the survivor of release 1.1, is caught by the macro enable checker in
       the extra bench (30 of 30 caught).
   * - 145
     - decoder whole sign-off, --record
     - SIGNOFF PASS.
   * - 146
     - top whole sign-off, --record
     - SIGNOFF FAIL. The top's GDS was older than its database, because
       ``make flat-timing`` had rebuilt the top's layout for run 143 without
       streaming it again (drc and lvs: 135,593 shapes missing), and the
       macro enable checker did not build in the top's mutant run, which
       flattens the whole block into one module. The checker left the top's
       extra bench (commit 72d8d5a) and the GDS was streamed again.
   * - 147
     - top whole sign-off, --record
     - SIGNOFF OPEN on the drc tool row alone: 4,229 M4.W.3 markers, every one
       on a register file's M4 pin (make check-macro-pads).
   * - 148
     - make signoff in a fresh clone of a68b866 with an empty build folder
     - Slice and decoder SIGNOFF PASS, top SIGNOFF OPEN on the drc tool row
       alone, each record check passing; every own check passes; every DEF
       equal byte for byte to runs 144, 145 and 147; 2,116 s.
   * - 149, 150
     - slice and decoder sign-off with the release bars, same checkout
     - SIGNOFF PASS at both.
   * - 151
     - make handoff, same checkout
     - Every view of the three levels built; each stand-alone SDC passes its
       plain STA check in both modes at SS and FF.

The verdict lines of the clean checkout (run 148) and the release bars
(runs 149 and 150):

.. code-block:: text

   run 148  SIGNOFF PASS regbank_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   run 148  SIGNOFF PASS regbank_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   run 148  OPEN  drc          3 of 4 items passed, 628 s
   run 148  SIGNOFF OPEN regbank (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, rebuilt
   run 149  SIGNOFF PASS regbank_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   run 150  SIGNOFF PASS regbank_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels

4. Checks after the change
==========================

The clock-gating checks are part of sign-off's slack check, which passes at
every corner in both modes at each level (runs 144 to 147). The gates'
enables, the macro read paths and the hold at the macro inputs were read on
the routed partitions with ``make macro-paths``:

.. code-block:: text

   regbank_slice slow gate enable  max slack 164.9 ps at g_bank[1].u_bank.g_macro[0].u_sram.u_write_gate.u_cell/ENA
   regbank_slice slow macro read   max slack 249.3 ps at debug_data[12]$_DFF_P_/D
   regbank_slice fast macro inputs min slack  24.5 ps at g_bank[3].u_bank.g_macro[0].u_sram.u_macro/raddr_in[2]
   regbank_decoder slow gate enable  max slack 127.1 ps at u_uniform.u_uniform.u_write_gate.u_cell/ENA (min 62.6 ps at FF)
   regbank_decoder slow macro read   max slack  92.2 ps at u_scoreboard.waiting_held[13]$_SDFF_PP0_/D
   regbank_decoder fast macro inputs min slack  12.6 ps at u_uniform.u_uniform.u_macro/wdata_in[44]

Release 1.1 read 264.3 ps and 102.4 ps on the macro read paths and 22.8 ps
and 19.4 ps of hold at the macro inputs (a slice read address and a clause
buffer read address). The least hold at a decoder macro input is now at the
uniform macro's write data, whose clock comes 6 ps after the middle of the
register window; 12.6 ps remain after the 8 ps uncertainty.

The decoder's setup slack of release 1.1 (+1.4 ps at ``chain_in[19]``) is
now +9.3 ps on the same input port group (``chain_in[0]`` to
``u_uniform.chain[0]``), since the registers behind the chain are clocked later
in the new tree. It is no longer the least of the block: the slice's return
passes (``ret_in_data`` to ``ret_out_data``) keep +7.7 ps, within 2.5 ps of
release 1.1's +10.2 ps.

5. Before and after
===================

Release 1.1's figures come from runs 130 to 133, those of 1.2 from runs 143 to
147. Power and drop rest on the macros' typical-only view and are estimates.

.. table:: Release 1.1 and 1.2

   =======================================  ===================  ===================
   figure                                   1.1                  1.2
   =======================================  ===================  ===================
   flat skew at SS / FF                     99.9 / 70.0 ps       69.9 / 42.4 ps
   flat insertion at SS / FF                336.9 / 211.4 ps     324.6 / 199.3 ps
   spread at SS: each slice / decoder       58.0 / 16.5 ps       19.9 / 20.5 ps
   spread at SS: top's registers / trunk    22.8 / 9.6 ps        12.1 / 13.7 ps
   largest clock slew, slice at TT          45.7 ps              26.3 ps
   clock pins split for slew by the ECO     7 a slice            none
   clock buffers: slice / decoder / top     97 / 57 / 143        354 / 68 / 122
   clock gates: slice / decoder             77 / 10              77 / 10
   macro leaf delay buffers: slice / dec.   7 / 2                9 / 0
   clock power: slice / decoder / top       1.44 / 0.96 /        1.87 / 1.16 /
                                            1.60 mW              1.66 mW
   power: slice / decoder / block           31.94 / 17.26 /      32.46 / 17.43 /
                                            153.95 mW            156.26 mW
   setup: slice / decoder / top             +10.2 / +1.4 /       +7.7 / +9.3 /
                                            +36.5 ps             +34.2 ps
   hold: slice / decoder / top              +10.4 / +11.1 /      +10.9 / +10.1 /
                                            +8.6 ps              +8.7 ps
   flat setup at SS / hold at FF            +40.8 / +3.8 ps      +34.9 / +9.2 ps
   drop VDD: slice / decoder / top          0.265 / 0.155 /      0.224 / 0.148 /
                                            0.64%                0.651%
   drop VSS: slice / decoder / top          0.190 / 0.161 /      0.225 / 0.136 /
                                            1.01%                1.044%
   cells: slice / decoder / top             17,657 / 8,850 /     18,005 / 8,775 /
                                            16,281               16,239
   cells of the block                       95,759               97,034
   top DRC markers, M4.W.3                  4,165                4,229
   mutants, slice: all / control            29 of 30 / 19 of 20  30 of 30 / 19 of 20
   =======================================  ===================  ===================

The trunk's spread is that of the middles of the levels' windows; it rose
from 9.6 to 13.7 ps because the slices' windows narrowed around different
centres, and it stays within the 15 ps share.

6. What failed or went unchecked
================================

- The top's drc row stays open as a tool row, so the block is not signed off.
- The decoder's macros are clocked 6 to 13 ps after the middle of its register
  window: their leaves have no delay buffer that the ECO could take out, and
  their sizes gave nothing nearer. The decoder's spread of 20.5 ps is within
  its 25 ps share, but wider than release 1.1's 16.5 ps.
- The tree builder's own skew figure (8.4 ps in the slice) is not what the
  timer reads on the same tree (21.2 ps at the tree stage): the builder spends
  skew on timing up to its -max_skew of 20 ps. A tighter -max_skew and the
  builder's own repair of a standing tree were tried (run 139) and gave no
  narrower window.
- The macro enable checker runs in the simulator's bench runs, the
  partitions' extra benches and the planted faults. It does not run in
  sign-off's own bench or gate simulation (no file may bind into the design
  there), nor in the top's mutant run, whose flattened netlist keeps no
  partition instance; the top's survivor 20 (a bank macro's write enable
  stuck at 1 in ``u_slice3``) is that case, and the same mutant planted as the
  top's fault is caught by ``make sim``. Its decoder rules for the clause
  buffer read and the uniform macro are one-sided, so a read that never comes
  is left to the bench. A beat and a write slot for one bank never met in a
  test, so the rule that the slot holds the bank's port was not exercised.
  Shift mode is not judged.
- The slice's control survivor 109 (``u_decode.tap[206]``, the broadcast's
  valid bit, stuck at 1 where a bank's read enable is formed) cannot be
  killed from the block's ports: the decoder never sends a read enable bit
  without the valid bit (it forms both from one launch), so the mutant
  changes nothing that reaches a macro. The decoder's survivors of release
  1.1 remain (16: a reset of ``u_issue.e1_valid_held``; 91: the replay index
  loaded only on a replay; 101: the conflict warp loaded only on the first
  event); no new test was written for them.
- The trials of run 139 ran in build/scratch on the tree stage alone; their
  register windows use M3's resistance for the clock wires and are a
  comparison, not a routed figure.
- Every power, drop and macro path figure rests on the macros' typical-only
  view and is an estimate.
