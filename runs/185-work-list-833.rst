.. ===========================================================================
.. 185-work-list-833.rst : release 2.1 layouts timed flat at 833.3 ps
.. ===========================================================================

===========================================
185 Work list of the 1.2 GHz grade
===========================================

1. Run
======

Before any layout changed for release 3.0, the routed layouts of release 2.1
(the slice and decoder of 2.0 and the top after ECO 2, commit 275ab12) were
timed flat at a core_clk period of 833.3 ps and, for comparison, at 937.5 ps.
The run used ``scripts/flat_timing.tcl`` of commit 05fcfb0, with the top's
constraints reading the period from ``CORE_CLK_PERIOD``, in the functional
and shift modes, at SS for setup and FF for hold, each level with its own
extracted parasitics. The margins of release 1.0 that the plan quoted were
estimates until this run.

The summary lines of the two periods were:

.. code-block:: text

   833.3 ps: flat: func slow setup worst slack -32.0
   833.3 ps: flat: func fast hold worst slack 9.1
   833.3 ps: flat: mode shift meets setup and hold on every class
   937.5 ps: flat: func slow setup worst slack 53.3
   937.5 ps: flat: func fast hold worst slack 9.1

2. Work list
============

The slack of each group at both periods is given in the following table,
setup at SS and hold at FF in the functional mode. Hold does not depend on
the period. A register group holds every path that ends in the level's
registers and macros, whatever its start.

.. list-table:: Flat slack of the 2.1 layouts by group (ps)
   :header-rows: 1

   * - group
     - setup at 937.5
     - setup at 833.3
     - lost
     - hold at FF
   * - broadcast to slice 3
     - +355.4
     - +251.2
     - 104.2
     - +141.6
   * - broadcast to the east column
     - +295.4
     - +191.2
     - 104.2
     - +167.1
   * - return to slice 0
     - +256.3
     - +152.1
     - 104.2
     - +151.9
   * - return to the decoder
     - +257.6
     - +153.4
     - 104.2
     - +192.0
   * - first-lane chain
     - +171.5
     - +67.3
     - 104.2
     - +198.9
   * - decoder chain_in, every start
     - +171.5
     - +67.3
     - 104.2
     - +90.5
   * - registers of the decoder
     - +53.3
     - -32.0
     - 85.3
     - +11.7
   * - registers of each slice
     - +133.9
     - +29.7
     - 104.2
     - +10.6
   * - registers of the top
     - +60.8
     - +7.3
     - 53.5
     - +9.1
   * - west ports (issue_warp)
     - +53.3
     - -4.0
     - 57.3
     - +13.2
   * - decoder issue_index
     - +58.7
     - +1.4
     - 57.3
     - +15.1
   * - east ports (return_warp)
     - +60.8
     - +13.9
     - 46.9
     - +14.0
   * - south ports (operand_valid)
     - +300.5
     - +232.7
     - 67.8
     - +17.3
   * - north ports (AHB)
     - +799.3
     - +799.3
     - 0
     - +10.3

Every loss matches the group's inside share of the 104.2 ps, as review R3-2
gives it: the whole of it register to register, 57.3 ps at the west ports,
67.7 ps at the south ports and 46.9 ps at the east ports. The decoder's
registers lose less because their worst path at 937.5 ps was the issue
input, and the top's because its worst path there was the return input.
In the shift mode every group has at least 143.7 ps of setup.

3. Misses and their causes
==========================

Two groups miss at 833.3 ps.

- Registers of the decoder, -32.0 ps. The path runs from the clause
  buffer's low macro (239.8 ps from its read clock) through two rebuffers
  of fanout 35 and 18 and eleven gates of the replay selection into
  ``u_scoreboard.issue_replay_index[4]``. It is a register-to-register path
  inside the decoder that met its 937.5 ps budget with about 72 ps. The fix
  is the decoder's own build against 833.3 ps, where the repair sees the
  path.
- West ports, -4.0 ps at ``issue_warp[1]`` into ``u_issue.warp_start[1]``,
  and +1.4 ps at ``issue_index``. The decoder's input budget of half the
  cycle falls from 468.75 to 416.65 ps, and its build against that budget
  is the fix.

The first-lane chain keeps +67.3 ps, against the plan's estimate of -1.5 ps
from release 1.0, and the east return inputs +13.9 ps against about +1 ps,
so neither misses. The chain's path still carries 58.4 ps of the decoder's
hold cell ``hold1706`` behind ``chain_in`` at SS, which the minimum delay
at chain_in removes. The top's least setup path at 833.3 ps is
``u_return.staged_count[0]`` to ``u_return.launch_data[244]`` at +7.3 ps.

4. Minimum delays
=================

The earliest flat arrivals allow a minimum input delay at four partition
inputs. Each is the flat hold margin of the group at FF, on its earliest
copy, less the partition's own hold margin at the same pins with no minimum
delay (read from the 2.1 sign-off databases of the partitions at FF), less
5 ps. The figures are given in the following table.

.. list-table:: Minimum input delays from the flat hold (ps)
   :header-rows: 1

   * - pins
     - earliest copy
     - flat hold at FF
     - partition's own hold
     - minimum delay
   * - decoder chain_in
     - slice 0's own registers
     - +90.5
     - +10.4
     - 75
   * - decoder ret_ctrl
     - the return through slice 0
     - +192.0
     - +16.7
     - 170
   * - slice bcast_in
     - slice 0
     - +53.3
     - +14.9
     - 33
   * - slice ret_in_*
     - slice 3
     - +59.4
     - +16.0
     - 38

The slice's result inputs (+17.3 ps flat, +18.1 ps alone) and the decoder's
issue and fill inputs (+13.2 ps flat, +14.0 ps alone) allow none. The
partitions' own hold margins came from a timer session of this project on
the sign-off databases, which is not committed; the flat hold check of the
new layouts shows whether any path races (section 9 of the budgets).
