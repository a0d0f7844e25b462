.. ===========================================================================
.. 014-forwarding-paths.rst : placed partitions and their longest RTL paths
.. ===========================================================================

==============================
014 Placed partitions
==============================

Both partitions were placed from the RTL at TEMPS_PER_LANE 12, with scan
flops, clock gates, ideal clocks, 5% OCV and 30 ps setup uncertainty at the
slow corner. Both meet setup at placement, as the following table shows.

.. list-table:: Placed partitions
   :header-rows: 1

   * - run
     - level
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - util (%)
     - cells
     - global route WNS (ps)
   * - 030, 032
     - regbank_slice
     - 20.99
     - 0
     - 12.34
     - 62
     - 13,956
     - -13.68
   * - 031, 033
     - regbank_decoder
     - 33.85
     - 0
     - 7.87
     - 62
     - 7,465
     - 33.59

The worst paths at placement are the passes of the slice and the broadcast
launch of the decoder (bank_read to bcast_out). Inside the slice the worst
register path has 170 ps to spare at placement, and at the global route of
run 032 only the return passes miss.

Two slice paths in the RTL are still too long for the layout. Both start at
the write targets at the end of the K-stage delay line (u_write.line_target[K])
and fan out across both lane channels in the same cycle. They met at the global
route of run 032 but missed by 69 ps and 56 ps at that of run 014, so their
margin rests on where the placer happens to put the delay line.

- Temporary forwarding at E6: the write slot's kind and temporary are decoded,
  matched against every read slot's temp_select, gated by lane_write, and then
  steer a 32-bit three-way choice in each of 12 lane slots before the operand
  select. It has 16 levels.
- Bank write enable at E6+K+1: the write slots and the return beat are decoded
  into each bank's write enable, row and data, which drive the wen_in, waddr_in
  and wdata_in pins of all eight macros (50 ps setup).

::

  54.14   54.14 ^ u_write.line_target[4][14]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
 125.62  405.08 ^ _13051_/Y (AND3x1_ASAP7_75t_L)
  83.73  488.81 ^ _16834_/Y (AO332x1_ASAP7_75t_L)
  92.05  951.09 v _17555_/Y (OR4x1_ASAP7_75t_L)
         -69.13   slack (VIOLATED)

Both would close with the decode taken one stage earlier, from
line_target[K-1], into registered one-hot selects (one copy for each lane
channel), so that only lane_write joins them in the last cycle.

The clock tree, hold repair and detailed routing were not run, and the global
routes were made in a scratch folder.
