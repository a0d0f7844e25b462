.. ===========================================================================
.. 119-flat-timing.rst : flat timing and clock of the closed levels
.. ===========================================================================

==============================
119 Flat timing and clock
==============================

1. Run
======

``make flat-timing`` and ``make clock-flat`` ran on the top of run 119 with
the partitions of runs 120 and 121, each level's netlist with the SPEF of
every copy, at SS and FF in the functional and shift modes. The reports are
build/regbank/flat/timing_MODE.rpt (every class of the trips, partition edges
and port groups), timing_MODE_trips.rpt (the worst setup and hold path of each
trip in full) and clock_MODE.rpt. Both scripts pass in both modes.

.. code-block:: text

   flat: func slow setup worst slack 47.7
   flat: func fast hold worst slack 8.8
   flat: shift slow setup worst slack 312.1
   flat: shift fast hold worst slack 8.8
   clock: func core_clk slow insertion 327.6 ps (limit 595), skew 72.0 ps (limit 100)
   clock: func core_clk fast insertion 201.9 ps (limit 595), skew 46.0 ps (limit 100)

2. Trips
========

The worst path of each trip between the levels is given below. The shift mode
runs at 100 MHz, so its setup slack is large.

.. list-table:: Worst path of each trip, run 119 (ps)
   :header-rows: 1

   * - trip
     - func setup, SS
     - func hold, FF
     - shift setup, SS
     - shift hold, FF
   * - broadcast to slice 0
     - 585.7
     - 63.1
     - 9648.2
     - 63.1
   * - broadcast to slice 1
     - 523.9
     - 88.2
     - 9586.4
     - 88.2
   * - broadcast to slice 2
     - 452.2
     - 113.9
     - 9514.7
     - 113.9
   * - broadcast to slice 3
     - 381.4
     - 146.5
     - 9443.9
     - 146.5
   * - broadcast to the east column
     - 278.7
     - 189.3
     - 9341.2
     - 189.3
   * - return to slice 3
     - 474.2
     - 72.1
     - 9536.7
     - 72.1
   * - return to slice 2
     - 386.9
     - 93.4
     - 9449.4
     - 93.4
   * - return to slice 1
     - 336.1
     - 125.2
     - 9398.6
     - 125.2
   * - return to slice 0
     - 271.6
     - 162.2
     - 9334.1
     - 162.2
   * - return to the decoder
     - 277.0
     - 209.9
     - 9339.5
     - 209.9
   * - first-lane chain
     - 102.7
     - 221.5
     - 9165.2
     - 221.5

The broadcast to slice 3 passes three slices at 69 ps each (a BUFx12f of
28 ps and a BUFx6f with its wire of 41 ps), against the pass budget of 125 ps:

.. code-block:: text

   40.94  477.99 ^ u_slice0/feedthrough_out_49/Y (BUFx6f_ASAP7_75t_L)
   28.45  506.44 ^ u_slice1/feedthrough_in_49/Y (BUFx12f_ASAP7_75t_L)
   40.94  547.37 ^ u_slice1/feedthrough_out_49/Y (BUFx6f_ASAP7_75t_L)
   28.45  575.83 ^ u_slice2/feedthrough_in_49/Y (BUFx12f_ASAP7_75t_L)
   40.93  616.76 ^ u_slice2/feedthrough_out_49/Y (BUFx6f_ASAP7_75t_L)
   41.12  657.87 ^ u_slice3/input50/Y (HB2xp67_ASAP7_75t_L)

3. Before and after
===================

The figures of the first pass are set against these below.

.. list-table:: Flat figures, runs 064 and 065 against run 119
   :header-rows: 1

   * - figure
     - runs 064, 065
     - run 119
   * - setup at SS, func
     - +62.8 ps
     - +47.7 ps
   * - hold at FF
     - +0.4 ps at u_decoder/fill_data
     - +8.8 ps; fill_data +15.9 ps
   * - core_clk insertion at SS
     - 335.0 ps
     - 327.6 ps
   * - core_clk skew at SS
     - 86.4 ps
     - 72.0 ps

The decoder's fill inputs now pass a buffer of the west column, which gives
their hold its margin. The spread of late clock arrivals inside the decoder
was 90.3 ps on the build before the macro clocks were delayed (commit
41e0327), and is 24.4 ps now, inside its 25 ps share. Each slice spreads
29.9 ps, over its 25 ps share, but the flat skew of 72.0 ps keeps 28 ps of the
limit.
