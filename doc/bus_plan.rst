.. ===========================================================================
.. bus_plan.rst : long buses, their stations, pins and layers
.. ===========================================================================

=========================================
Bus plan
=========================================

1. Buses
========

Three buses run the length of the partition row. The broadcast runs east from
the decoder through every slice, the return beat runs west from the top's east
column through every slice, and the first-lane chain runs west from slice 3 to
the decoder. Each bus crosses a slice on feedthrough pins, and neighbouring
partitions are joined at the top by wires across the channels. Each slice
also has its own operand and result ports on the south edge, which face
its lane quad. The field layouts are the packed structures of ``regbank_pkg``,
and the connections at the top are given in Partitions and their buses,
section 4.

The buses are listed below. The arbiter bits are the part of the broadcast that
the east column reads after the last slice.

.. list-table:: Long buses
   :header-rows: 1

   * - bus
     - bits
     - from
     - to
     - cycle
   * - broadcast (``broadcast_t``)
     - 207 (``BCAST_W``)
     - decoder
     - every slice
     - E3 to E4
   * - arbiter bits
     - 9 of the broadcast
     - decoder
     - east column, through all four slices
     - E3 to E4
   * - return data
     - 512 into slice 3, 128 fewer after each slice
     - east column
     - every slice, 128 bits each
     - R1 to R2
   * - return mask
     - 16 into slice 3, 4 fewer after each slice
     - east column
     - every slice, 4 bits each
     - R1 to R2
   * - return control (``return_ctrl_t``)
     - 19 (``RET_CTRL_W``)
     - east column
     - every slice and the decoder
     - R1 to R2
   * - first-lane chain
     - 33 (``CHAIN_W``)
     - slice 3
     - decoder, through slices 2, 1 and 0
     - E6+K to E6+K+1
   * - operands of slice q
     - 385 (3 x 128 and ``operand_valid``)
     - slice q
     - ``quadq_operand*`` ports
     - E6 to the lane quad
   * - results of slice q
     - 264 (2 x 128 and two 4-bit masks)
     - ``quadq_result*`` ports
     - slice q
     - lane quad to E6+K

Each slice takes the low 128 data bits and the low 4 mask bits of what enters
its east edge, and passes the rest west shifted down by one quad. Bit i+128 of
``ret_in_data`` leaves as bit i of ``ret_out_data``, and bit i+4 of
``ret_in_mask`` as bit i of ``ret_out_mask``. The east column stores the quads
in reverse order, so lane quad 3 enters slice 3 at [127:0] and lane quad 0
reaches [127:0] of slice 0 after three shifts. Every copy therefore reads the
same pins. The control bits pass unchanged.

The arbiter bits are the valid bit (bit 206) and the kind and bank of both
write targets (bits 139 to 136 for target 1 and 124 to 121 for target 0).

2. Stations
===========

Each bus is launched from registers at one edge and captured at the next,
with no register between. The stations of each bus are listed below with
their registers in the RTL. Instance names are those of the top (``u_sliceq``
is any of the four slices).

.. list-table:: Stations
   :header-rows: 1

   * - bus
     - launch
     - capture
   * - broadcast
     - E3, decoder east side. ``u_decoder/u_launch``: ``valid``, ``bank_read``,
       ``target_kind`` and ``debug_taken`` on ``core_clk``. ``active_mask``,
       ``row``, ``read_source``, ``target_bank``, ``target_row``,
       ``target_temp``, ``uniform`` and ``immediate`` behind the clock gate
       ``u_bundle_gate``. ``debug_bank``, ``debug_row`` and
       ``debug_lane_held`` behind ``u_debug_gate``.
     - E4, west side of each slice. ``u_sliceq/u_decode.tap``, all 207 bits.
   * - arbiter bits
     - E3, as the broadcast (``valid``, ``target_kind``, ``target_bank``).
     - E4, east column. ``u_return.write_banks[0]``, the four write banks of
       the bundle.
   * - return data and mask
     - R1, east column. ``u_return.launch_data`` and ``launch_mask``.
     - R2, east side of each slice. ``u_sliceq/u_write.return_data`` and
       ``return_mask``.
   * - return control
     - R1, east column. ``u_return.launch_ctrl``.
     - R2, east side of each slice. ``u_sliceq/u_write.return_valid``,
       ``return_bank`` and ``return_row``. R2, decoder east side.
       ``u_decoder/u_scoreboard.clear_valid``, ``clear_warp`` and
       ``clear_register``.
   * - first-lane chain
     - E6+K, every slice. ``u_sliceq/u_write.result_data``, ``result_mask``,
       ``line_target[K]`` and ``line_lanes[K]``.
     - E6+K+1, decoder. ``u_decoder/u_uniform.chain``.
   * - operands
     - E6, each slice, in the band along the south edge.
       ``u_sliceq/g_slot[s].u_operand.g_lane[j].lane_operand`` behind lane
       clock gates, and ``operand_valid``.
     - Lane quad q, outside the block, at E0+7.
   * - results
     - Lane quad q, outside the block.
     - E6+K, each slice. ``u_sliceq/u_write.result_data`` and
       ``result_mask``.

All 19 control bits pass every slice, but a slice registers only the valid
bit, the bank and the row, and the decoder only the valid bit, the warp and the
register index. The chain is launched in every slice, because each slice
replaces the value from its east neighbour with its own lowest writing lane
when it has one. The path from slice 3 crosses every slice and is the
longest.

3. Paths and layers
===================

3.1 Edge pins
-------------

The west and east pins of both partitions are taken from one list of slots.
The slots are every other M6 track clear of the M6 supply straps and every
other M4 track below 28.5 um, from 0.5 um above the south band to 0.5 um below
the north edge, sorted from north to south. M4 is used only below 28.5 um,
because the slice's macros stand flush with both edges above it. The slice
fills the list with its buses in the order below and spreads their pins evenly
over it. The west and east pins of one bit of a bus (bit i of ``bcast_in`` and
of ``bcast_out``, or of ``ret_out_data`` and ``ret_in_data``) take one slot, so
a bus leaves one copy at the height at which it enters the next.

.. list-table:: Order of the west and east pins, north to south
   :header-rows: 1

   * - bus
     - west pins of the slice
     - east pins of the slice
     - east pins of the decoder
   * - broadcast
     - ``bcast_in``, 207
     - ``bcast_out``, 207
     - ``bcast_out``, 207
   * - return control
     - ``ret_out_ctrl``, 19
     - ``ret_in_ctrl``, 19
     - ``ret_ctrl``, 19
   * - return mask
     - ``ret_out_mask``, 12, with 4 slots empty
     - ``ret_in_mask``, 16
     - 16 slots empty
   * - return data
     - ``ret_out_data``, 384, with 128 slots empty
     - ``ret_in_data``, 512
     - 512 slots empty
   * - first-lane chain
     - ``chain_out``, 33
     - ``chain_in``, 33
     - ``chain_in``, 33

The broadcast and the return control thus lie over the macro rows on M6, and
the chain takes the lowest slots, in the south band, where M4 and M6
alternate. The slots of the decoder's east edge are those of the slice's west
edge, so every wire across a channel can run straight at one height. The pin
positions are listed in section 7.3.

3.2 Segments
------------

Each bus is made of the segments below, in order along the bus. A partition
routes signals on M2 to M6 and the top on M1 to M7. Over the macros, which
block M1 to M4, only M6 runs from west to east. The wire of each segment by
layer, as routed, is given in section 7.5.

.. list-table:: Segments
   :header-rows: 1

   * - bus
     - segment
     - from
     - to
     - layers
   * - broadcast
     - decoder
     - launch registers
     - ``bcast_out`` pins, east edge
     - M2 to M6, pins on M6
   * - broadcast
     - channel
     - ``u_decoder`` ``bcast_out``
     - ``u_slice0`` ``bcast_in``
     - M6 at the pin height
   * - broadcast
     - feedthrough, each slice
     - ``bcast_in`` and its input buffer, with a branch to the tap registers
     - output buffer and ``bcast_out``
     - M6 across the macro rows
   * - broadcast
     - channels
     - ``u_sliceq`` ``bcast_out``
     - ``u_slice(q+1)`` ``bcast_in``
     - M6 at the pin height
   * - arbiter bits
     - east column
     - ``u_slice3`` ``bcast_out``, 9 bits
     - ``u_return`` write-bank logic
     - M1 to M7
   * - return
     - east column
     - launch registers and the top's buffers
     - ``u_slice3`` ``ret_in_*``
     - M1 to M7
   * - return
     - feedthrough, each slice
     - ``ret_in_*``, with the slice's own quad and the control to the tap
       registers
     - output buffer and ``ret_out_*``, one quad lower
     - M6, and M4 in the south band
   * - return
     - channels
     - ``u_slice(q+1)`` ``ret_out_*``
     - ``u_sliceq`` ``ret_in_*``, the low 384 data and 12 mask bits
     - the pin layer, M4 or M6
   * - return control
     - channel
     - ``u_slice0`` ``ret_out_ctrl``
     - ``u_decoder`` ``ret_ctrl``
     - M6 at the pin height
   * - first-lane chain
     - each slice
     - ``chain_in`` and its input buffer
     - lane select in ``u_write``, output buffer and ``chain_out``
     - M2 to M6, pins on M4 and M6
   * - first-lane chain
     - channels
     - ``u_slice(q+1)`` ``chain_out``, then ``u_slice0`` ``chain_out``
     - ``u_sliceq`` ``chain_in``, then ``u_decoder`` ``chain_in``
     - the pin layer, M4 or M6

A return pass shifts its bit by one quad. Bit i+128 of ``ret_in_data`` enters
at the slot of bit i+128 and leaves as bit i of ``ret_out_data`` at the slot of
bit i, and the mask shifts by 4 bits in the same way. Where the two slots
differ in height, the wire between the two buffers of the pass makes the
change inside the slice, so the channel wires stay straight. Section 7.6 gives
the largest change of each bus and that wire by layer.

3.3 South ports
---------------

Lane j of a slice has its pins in quarter j of the slice's south edge, 0.2 um
clear of the quarter's ends. Each quarter holds bits 32j to 32j+31 of the three
operands and the two results and bit j of both result masks, 162 pins, and the
third quarter also ``operand_valid``. They are spread evenly over every other
track of M5 (clear of the M5 straps) and of M3. The top's ports ``quadq_*`` lie
on the block's south edge over the pins of slice q. The positions of both are
listed in section 7.3.

4. Feedthroughs and repeaters
=============================

A pass is an output port of the slice that is reached from an input port
through buffers alone. The slice has 622 of them: 207 broadcast bits, 19
control bits, 12 mask bits and 384 data bits. The feedthrough stage of the
slice's flow removes the buffers of each pass and puts in one pair instead, as
listed below. This is done because repair had shrunk the passes before routing
and could not win them back after (run 040 record). Both buffers and the wire
between them hold dont_touch, so later repair leaves them as they are.

.. list-table:: Buffer pair of pass N
   :header-rows: 1

   * - object
     - name
     - cell
     - place
   * - input buffer
     - ``feedthrough_in_N``
     - ``BUFx12f_ASAP7_75t_L``
     - at the input pin, then moved to a legal site
   * - wire
     - ``feedthrough_N``
     - none
     - from the input buffer to the output buffer
   * - output buffer
     - ``feedthrough_out_N``
     - ``BUFx6f_ASAP7_75t_L``
     - at the output pin, then moved to a legal site

N counts the passes in the order in which the stage finds their output ports,
so it is not a bit index. Section 7.8 maps every N to its pins. All four slices
share one netlist, so the pairs are the same in every copy. The first-lane
chain is not a pass, because it goes through the lane select of ``u_write``,
and its pins get the ordinary input and output buffers of repair. The decoder
has no passes. The channels contain no cells (Register bank specification,
section 3.1), so no repeater stands between two partitions. Section 7.5 counts
the buffers of every segment.

5. Timing
=========

Every long trip has one core cycle. The budgets of its parts are given in
Partition port budgets, sections 2 to 4, and each slice's pass is bounded
alone by the maximum delays of section 6 there. The margins of the two trips
that cross the block are derived in the Register bank specification, section
5.3. The south ports carry the 35% budget of the lane quads, with the port
delays of Partition port budgets, section 5.

The flat slack of the worst bit of each trip at each slice is given in section
7.7. It is read from the reports of ``make flat-timing``, which time the top
and the partitions linked flat with each level's extracted parasitics, in both
modes, at the slow and the fast corner. Each trip is one path class of those
reports, and a class takes every path through the pins of its trip. The return
rows therefore hold the data, mask and control bits of a slice together, and a
chain row takes every path through that slice's ``chain_out``, wherever it
starts.

6. Tied and open pins
=====================

Because the four slices share one abstract, some pins of a copy have no
neighbour. The top ties these to 0 or leaves them open, as listed below, and
section 7.4 counts them in the layout.

.. list-table:: Tied and open pins
   :header-rows: 1

   * - instance
     - pins
     - at the top
   * - ``u_slice0`` to ``u_slice2``
     - ``ret_in_data[511:384]``, ``ret_in_mask[15:12]``
     - tied to 0
   * - ``u_slice3``
     - ``chain_in``
     - tied to 0
   * - ``u_slice0``
     - ``ret_out_data``, ``ret_out_mask``
     - open
   * - ``u_slice3``
     - ``bcast_out`` except the 9 arbiter bits
     - open

7. Layout tables
================

The tables of this section are written by ``make bus-plan`` from the
abstracts, the layouts of all three levels and the flat timing reports, and
name every file they were read from. They must be written again after each
layout or flat timing run. The command stops with an error, and writes
nothing, when a file or a report section that it needs is missing.
``make bus-plan BUS_PLAN_FLAGS=--no-timing`` writes the tables without the
flat slack, and section 7.7 then says so.

.. include:: bus_plan_pins.rst
