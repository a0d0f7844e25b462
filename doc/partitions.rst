.. ===========================================================================
.. partitions.rst : partition ports and internal pipelines
.. ===========================================================================

=========================================
Partitions and their buses
=========================================

1. Levels
=========

The block is built as one decoder partition (``regbank_decoder``, instance
``u_decoder``), four copies of the lane-slice partition (``regbank_slice``,
``u_slice0`` to ``u_slice3``) and the top (``regbank``). Slice q serves lane
quad q. Every partition gets ``core_clk``, the synchronized core reset, the
scan enable and four scan chains. The field layouts of the buses are the packed
structures of ``regbank_pkg``.

.. list-table:: Wrapper modules
   :header-rows: 1

   * - module
     - contents
   * - ``regbank_sram_128x64``
     - one ``fakeregfile_128x64`` (two-port, 128 x 64, bit write mask)
   * - ``regbank_sram_64x64``
     - one ``fakeregfile_64x64``
   * - ``regbank_clock_gate``
     - one ``ICGx1_ASAP7_75t_L``; the test enable is ``scan_en``
   * - ``regbank_sync``
     - a two-flop synchronizer with a synchronous reset
   * - ``regbank_reset_sync``
     - a reset synchronizer; ``test_mode`` selects the raw reset

The wrappers have these ports. ``regbank_sram_128x64`` and
``regbank_sram_64x64``: ``clock``, ``read_enable``, ``read_address``,
``read_data``, ``write_enable``, ``write_address``, ``write_data`` and
``write_mask``. ``regbank_clock_gate``: ``clock``, ``enable``, ``test_enable``
and ``gated_clock``. ``regbank_sync``: ``clock``, ``reset_n``, ``data_in`` and
``data_out``. ``regbank_reset_sync``: ``clock``, ``reset_n_in``, ``test_mode``
and ``reset_n_out``.

Both macro clocks (``rclk``, ``wclk``) are ``core_clk``. A read latched at edge
X returns the row as it was before any write latched at X.

2. Slice (``regbank_slice``)
============================

2.1 Ports
---------

.. list-table:: Slice ports
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     - north
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - north
     - synchronized core reset, active low
   * - ``scan_en``
     - in
     - 1
     - north
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - north
     - scan chains; ``scan_out`` is 0 in the RTL
   * - ``slice_index``
     - in
     - 2
     - north
     - tied to q at the top
   * - ``bcast_in``
     - in
     - ``BCAST_W``
     - west
     - broadcast from the decoder or the west neighbour
   * - ``bcast_out``
     - out
     - ``BCAST_W``
     - east
     - ``bcast_in`` passed through, unregistered
   * - ``ret_in_data``
     - in
     - 512
     - east
     - return data; the slice takes [127:0]
   * - ``ret_in_mask``
     - in
     - 16
     - east
     - return lane mask; the slice takes [3:0]
   * - ``ret_in_ctrl``
     - in
     - ``RET_CTRL_W``
     - east
     - return control
   * - ``ret_out_data``
     - out
     - 384
     - west
     - ``ret_in_data[511:128]``, unregistered
   * - ``ret_out_mask``
     - out
     - 12
     - west
     - ``ret_in_mask[15:4]``, unregistered
   * - ``ret_out_ctrl``
     - out
     - ``RET_CTRL_W``
     - west
     - ``ret_in_ctrl``, unregistered
   * - ``chain_in``
     - in
     - 33
     - east
     - first-lane chain from the east neighbour; 0 at slice 3
   * - ``chain_out``
     - out
     - 33
     - west
     - this slice's lowest writing lane of the uniform write, else
       ``chain_in``; combinational
   * - ``operand0``, ``operand1``, ``operand2``
     - out
     - 128 each
     - south
     - operands, registered at E6
   * - ``operand_valid``
     - out
     - 1
     - south
     - registered at E6
   * - ``result0``, ``result1``
     - in
     - 128 each
     - south
     - results, registered at E6+K
   * - ``result0_mask``, ``result1_mask``
     - in
     - 4 each
     - south
     - lane write masks, registered at E6+K
   * - ``debug_data``
     - out
     - 32
     - north
     - lane ``debug_lane[1:0]`` of the debug read, registered at E6
   * - ``debug_valid``
     - out
     - 1
     - north
     - registered at E6

2.2 Pipeline
------------

.. list-table:: Slice pipeline
   :header-rows: 1

   * - edge
     - action
   * - E4
     - ``bcast_in`` registered (tap registers at the west side)
   * - E5
     - each bank's read row latched by its two macros when ``read_enable`` is
       set; debug read latched when ``debug_valid`` is set and its bank has no
       read
   * - E6
     - per slot, the operand of each active lane is selected from the four
       banks, the temporaries (with forwarding of the temporary write at E6),
       the uniform half and the immediate, and registered through lane clock
       gates; ``operand_valid`` and the debug word are registered
   * - E6..E6+K
     - write targets and the slice's active bits travel a K-stage delay line
   * - E6+K
     - ``result*`` and ``result*_mask`` registered
   * - E6+K+1
     - bank writes latched (result writes, or a return beat in a bank that no
       write slot targets); temporary writes

The return beat is registered at R2 from ``ret_in_*`` at the east side and its
bank write is latched at R3. The top guarantees that no write slot writes that
bank at R3. The slice's lanes are global lanes 4q+j, where q is
``slice_index``, for the active mask.

3. Decoder (``regbank_decoder``)
================================

3.1 Ports
---------

The issue and fill ports are the block's west ports with the same names.

.. list-table:: Decoder ports besides issue and fill
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``core_rst_n``, ``scan_en``
     - in
     - 1 each
     - clock, synchronized reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains; ``scan_out`` is 0 in the RTL
   * - ``bcast_out``
     - out
     - ``BCAST_W``
     - broadcast, registered at E3
   * - ``ret_ctrl``
     - in
     - ``RET_CTRL_W``
     - return control from slice 0; registered at R2 to clear the scoreboard
   * - ``chain_in``
     - in
     - 33
     - first-lane chain from slice 0; registered at E6+K+1
   * - ``warp_base``
     - in
     - 56
     - bits [7w+6:7w] are warp w's base
   * - ``issue_hold``
     - in
     - 1
     - insert an empty issue cycle after the next clause end
   * - ``debug_request``
     - in
     - 1
     - a debug read waits; held until ``debug_taken``
   * - ``debug_warp``, ``debug_register``, ``debug_lane``
     - in
     - 3, 6, 4
     - the debug read
   * - ``debug_taken``
     - out
     - 1
     - one-cycle pulse at the E3 edge that launches the debug read
   * - ``conflict_valid``
     - out
     - 1
     - one-cycle pulse, registered at E3
   * - ``conflict_kind``
     - out
     - 3
     - [0] read, [1] write, [2] pending register outside a clause start
   * - ``conflict_warp``, ``conflict_index``
     - out
     - 3, 7
     - the bundle

3.2 Pipeline
------------

.. list-table:: Decoder pipeline
   :header-rows: 1

   * - edge
     - action
   * - E0
     - issue registered; clause-end table read from ``issue_index`` and
       ``issue_ready`` computed; a bundle of a blocked warp is cancelled
   * - E1
     - clause buffer read address latched (two macros, bits [63:0] and
       [127:64])
   * - E2
     - slots decoded (bank, row from the warp base, temporary, kind),
       conflicts resolved, scoreboard checked and set, uniform macro address
       latched (warp, uniform word)
   * - E3
     - ``bcast_out`` registered with the uniform word, debug read inserted in a
       bank with no read, conflict event registered
   * - E6+K+1
     - ``chain_in`` registered with the uniform write target from the decoder's
       own delay line
   * - E6+K+2
     - uniform macro write latched (half-word mask)

The clause-end table is 128 flops, written at the fill edge. The uniform macro
address is {warp, word}.

4. Top (``regbank``)
====================

The top holds the reset synchronizers, the AHB-Lite slave and its crossings,
the warp bases, ``CONFLICT_STATUS``, the debug read unit, the return station,
the staging buffer and the write-port arbiter, and it ties ``slice_index``.

.. list-table:: Top connections
   :header-rows: 1

   * - bus
     - from
     - to
   * - broadcast
     - ``u_decoder.bcast_out``
     - ``u_slice0.bcast_in``; ``u_sliceq.bcast_out`` to
       ``u_slice(q+1).bcast_in``; ``u_slice3.bcast_out`` to the east column,
       registered at E4
   * - return
     - east column launch registers (R1)
     - ``u_slice3.ret_in_*``; ``u_slice(q+1).ret_out_*`` to the low bits of
       ``u_sliceq.ret_in_*`` with the high bits tied to 0; ``u_slice0`` control
       out to ``u_decoder.ret_ctrl``
   * - first-lane chain
     - 0
     - ``u_slice3.chain_in``; ``u_slice(q+1).chain_out`` to
       ``u_sliceq.chain_in``; ``u_slice0.chain_out`` to
       ``u_decoder.chain_in``
   * - return data order
     - ``return_data`` lanes 12 to 15
     - bits [127:0] of ``u_slice3.ret_in_data``; lanes 8 to 11 at [255:128],
       and so on

The arbiter keeps, from the broadcast registered at E4, the write banks of each
bundle for K+3 cycles, which is when they are written. At R1 it launches the
oldest waiting beat whose bank is free at R1+2. Otherwise the beat enters
staging, or stays in the return station while both staging entries are full.
The debug read unit passes one request to the decoder, captures
``debug_data`` of the slice that holds the lane when ``debug_valid`` rises,
and answers the fabric side.

The crossings between ``fabric_clk`` and ``core_clk`` use four-phase request
and acknowledge handshakes through ``regbank_sync``. The held address, write
data and read data registers have no reset and load only when their own side
starts a transfer.
