.. ===========================================================================
.. 082-coverage-mutants.rst : coverage and mutants of the top-level bench
.. ===========================================================================

==================================================
Runs 082 to 085, 088 and 089: coverage and mutants
==================================================

1. First run
============

Coverage and mutants were run with the sign-off command on the bench of run
081 (``--only coverage,mutants``, 4 jobs). Both passed at once, in 47 s and
183 s. Coverage missed two branch arms, and four mutants survived.

.. code-block:: text

   branches 98.701 % (at least 90), 152 of 154 covered; not rtl/regbank_ahb_slave.sv:152 (else), rtl/regbank_reset_sync.sv:23 (cond_then)
   survivor 2 (all): rtl/regbank_decoder_scoreboard.sv:74: 'clear_register == 6'(r)' stuck at 1 ... clear_mask
   survivor 19 (all): rtl/regbank_slice_bank.sv:34: u_slice3.g_bank[2].u_bank.g_macro[1].u_sram.write_enable stuck at 1
   survivor 20 (all): rtl/regbank_reset_sync.sv:23: u_fabric_reset_sync.u_sync.data_out stuck at 1 ...
   survivor 90 (control): rtl/regbank_return.sv:188: u_return.head_valid stuck at 1 as the condition of 'if (head_valid) begin' ...

Two more draws (``--seed 2`` and ``--seed 3``) passed the bars too, but left
three and four survivors, most of them in the scoreboard's clear logic.

2. Diagnosis and new tests
==========================

The scoreboard survivors each act on one pending bit of one warp. The bench
loaded only registers 48 to 63, never held one register pending in two warps
at once, named a pending register at a clause start only through read slots,
and always had many registers loaded together. The ``loads`` run now ends with
a directed sequence over every register of every warp. Each is made pending
and used at a clause start after a beat of another register of its warp and
a beat of the same register of another warp have cleared. The use names the
register in each of the six slot kinds by turns. It must be replayed, and
reissued once the warp is free it must execute and read the returned data.
The register is then loaded alone and the next use must be replayed again.
Last, every use runs once more with no replay, so that no bit is left set.
This adds 1,024 replays and about 13,000 core cycles.

The fabric reset survivor left the slave running through a fabric reset. A
transfer in flight then held ``ahb_hreadyout`` low after the release, and the
bench accepted the late capture of the next address phase. It now requires
that an address phase offered as ``fabric_rst_n`` rises is captured at the
first edge after it.

Draw 3 showed that a write to ``DEBUG`` taken as a debug read would hold
issue back unseen, because the bench wrote to ``DEBUG`` only without traffic.
The ``debug_load`` run now writes to ``DEBUG`` under full read-port load,
where any hold would show as a bubble that the bench does not allow.

The decoder's own configuration, which runs this bench through the top, left
two conflict survivors. A lost uniform or temporary write conflict changed
only ``CONFLICT_STATUS`` bit 1, which bank conflicts in the same run had
already set. The ``conflicts`` run now ends with each kind of conflict alone
in one bundle, between a clear and a read of the status, and reads the target
of the dropped slot later in the clause.

The uncovered ``test_mode`` arm of the reset synchronizer is now reached by a
core reset in test mode at the end of the ``core_reset`` run, where
``fill_ready`` must fall and rise at the first edge after the port.

Each new test was seen to fail on a copy of the RTL in a scratch folder with
the survivor put in by hand (the uniform conflict, and a pending bit set by
the wrong register's load).

3. Results
==========

The figures before and after the new tests are given in the following table.

.. table:: Coverage and mutants

   ===  ===============  ================  ==========  ==========  ========  ========  ========
   run  configuration    bench             lines       branches    draw      all       control
   ===  ===============  ================  ==========  ==========  ========  ========  ========
   082  regbank          run 081           541 of 541  152 of 154  default   27 of 30  19 of 20
   084  regbank          run 081           not run     not run     seed 2    28 of 30  19 of 20
   084  regbank          run 081           not run     not run     seed 3    27 of 30  19 of 20
   083  regbank          new tests         541 of 541  153 of 154  default   29 of 30  19 of 20
   085  regbank          new tests         not run     not run     seed 2    29 of 30  19 of 20
   085  regbank          new tests         not run     not run     seed 3    30 of 30  20 of 20
   088  regbank_decoder  before conflicts  227 of 227  54 of 54    default   27 of 30  16 of 20
   088  regbank_decoder  new tests         227 of 227  54 of 54    default   28 of 30  18 of 20
   089  regbank_slice    new tests         152 of 152  44 of 44    default   29 of 30  19 of 20
   ===  ===============  ================  ==========  ==========  ========  ========  ========

The bars are 90% of lines and branches, 26 of 30 mutants and 14 of 20 in
control logic. The last run of the top's default draw took 56 s for coverage
and 200 s for mutants, against 47 s and 183 s before. The twelve runs take
3.9 s together in the sign-off bench, and its bench check 48 s with the
build.

4. Survivors left
=================

Eight survivors remain over the five draws. Seven of them change no output in
any legal sequence of inputs, so no test can catch them.

- regbank 19, and regbank_slice 24: a bank macro's read or write enable
  stuck at 1. The write mask is 0 wherever the write enable is 0, and a bank
  output read without a bundle or a debug read is never selected.
- regbank 90, and regbank_decoder 101: the load enable of the return launch
  registers, or of the conflict event's kind, warp and index, stuck at 1.
  Each register is used only together with its own valid bit.
- regbank_slice 109: the slice's check of ``valid`` before a bank read. The
  decoder already clears the read enables of a broadcast that is not valid.
- regbank_decoder 8: the debug clock gate's enable inverted. The debug
  address is stable from the start of the access, so the registers hold the
  same value when they skip the edge that takes the read.
- regbank 24: the core side copies the held AHB request at every edge
  instead of at the start of an access. The fabric side changes the held
  request only when the core side is idle, so the copy is the same.
- regbank 96 and regbank_decoder 16: a lost core reset of the arbiter's
  write-bank line or of the E1 valid bit. During a reset no bundle is valid,
  so zeros flow in at every edge, and the minimum reset of 16 core cycles
  flushes both.

The eighth, regbank_decoder 91, updates ``issue_replay_warp`` and
``issue_replay_index`` at every edge instead of only with a replay. The
interface gives their values only while ``issue_replay_valid`` is high, so
the bench does not check them at other times. It can be caught once the
specification says that both hold until the next replay.

The one branch arm left uncovered is the ``else`` of ``read_data`` in the AHB
slave (``okay_last`` high with ``ahb_hready`` low). ``okay_last`` drives the
slave's own ``ahb_hreadyout`` high in the last cycle of its data phase, and on
an AHB-Lite bus ``ahb_hready`` is then that same signal, so the arm cannot be
reached. No exclusion was needed. Gate-level runs were not made.
