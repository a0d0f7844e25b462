.. ===========================================================================
.. 110-reset-bypass-crossing.rst : reset bypass in the crossings check
.. ===========================================================================

==============================
110 Reset bypass crossing
==============================

1. Failing lines
================

The top's first whole sign-off (run 067) failed the crossings check on two
entries.

.. code-block:: text

   fail reset/core_rst_n: core_rst_n reaches u_decoder.core_rst_n, which is
        no flip-flop ... and 86 more
   fail other/core_rst_n: fabric_rst_n: matches no crossing that an earlier
        entry has not taken

2. Diagnosis
============

The functional mode holds test_mode at 0 by case analysis, which should close
the bypass arm of regbank_reset_sync. The case value is right: at the bypass
cell test_mode arrives at A1 as 1 (through an inverter) and at B1 as 0. The
fault is the cell that synthesis chose for the plain mux. It became an
OA222x2 with a third term on the raw reset.

.. code-block:: text

   _11521_ OA222x2_ASAP7_75t_SL
     A1 = !test_mode      A2 = !core_rst_n
     B1 =  test_mode      B2 = synchronized reset (QN)
     C1 = !core_rst_n     C2 = synchronized reset (QN)

Y = (A1 + A2)(B1 + B2)(C1 + C2). The third factor is logically redundant, so
with test_mode at 0 the output follows the synchronized reset alone, but no
constant reaches C1, and the check follows the raw reset through it. A timing
disable on the C1 arc changed nothing, since the check does not read arcs.
The same term came back in four trial syntheses with other constraints
(no false path to outputs, timed resets, an input delay on test_mode, case
analysis on test_mode) and in a small design with the mux driving a black-box
reset pin. A kit AND-OR cell instantiated in the RTL kept the plain form.

The shift entry named both raw resets. The check searches no crossing in
shift and reports fabric_rst_n there as unmatched, while it takes core_rst_n
with 0 crossings.

3. Fix
======

The bypass select in rtl/regbank_reset_sync.sv is now an AO22x1 kit cell
(A1 = test_mode, A2 = raw reset, B1 = inverted test_mode, B2 = synchronized
reset), kept by synthesis like the clock gates, with a behavioural model in
tb/cells for the project's own simulator runs. The shift entry of
signoff/regbank.toml names core_rst_n alone.

4. Results
==========

The crossings check was run alone on a copy of run 067's top with the C1 pin
held at 0 as a probe (not a fix), which showed that C1 was the only open
path: 170 crossings fell to 59 and the reset entry passed with two crossings,
both into the synchronizers' first stages. With the shift entry changed, the
shift item passes with 0 crossings.

.. list-table:: Crossings check on run 067's top
   :header-rows: 1

   * - entry
     - before
     - after
   * - reset/core_rst_n
     - fail, 87 reset pins through the bypass
     - pass with C1 held at 0 (probe only)
   * - other/core_rst_n (shift)
     - fail, fabric_rst_n unmatched
     - pass, 0 crossings

All twelve bench runs and the four-state check pass on the changed RTL, and
the sign-off bench passes in Verilator. The check on the rebuilt top with the
kept cell is part of the top's next whole sign-off.
