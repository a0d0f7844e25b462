.. ===========================================================================
.. 011-placement-margin.rst : margin of the placed slice for routing
.. ===========================================================================

==============================
011 Placement margin
==============================

The placed slice of run 005 met setup with 4.75 ps to spare. A global route
of that placement, made in a scratch folder, read 30.92 ps short (run 010).
The forwarding paths into the operand registers lost about 180 ps against the
placement estimate, and the return pass lost about 30 ps on one buffer that
drove the whole width of the slice.

::

  68.77  521.05 ^ output1403/Y (BUFx2_ASAP7_75t_SL)
  54.86  575.92 ^ ret_out_data[16] (out)
         -15.92   slack (VIOLATED)

Two changes were tried, repeaters on long wires and a setup repair towards
60 ps of slack before the last legalization. The figures are given in the
following table.

.. list-table:: Slice at placement and at a global route
   :header-rows: 1

   * - run
     - repeaters
     - setup repair
     - placement WNS (ps)
     - global route WNS (ps)
     - global route TNS (ps)
   * - 010
     - none
     - no
     - 4.75
     - -30.92
     - -219.11
   * - 011
     - over 40 um
     - yes
     - 21.58
     - -10.24
     - -44.37
   * - 014
     - over 40 um
     - yes
     - 22.99
     - -69.13
     - -741.75
   * - 016
     - over 80 um
     - yes
     - 21.61
     - -42.59
     - -131.58
   * - 017, 032
     - none
     - yes
     - 20.99
     - -13.68
     - -66.97

The repeaters at 40 um added 1,894 buffers and gave no steady gain, since the
same settings read -10 ps on one placement and -69 ps on the next. The flow
keeps the setup repair and leaves the repeaters out. The repair reaches only
about 21 ps of its 60 ps aim. The global routes were a look ahead, not a stage
of the flow, and no clock tree was built.
