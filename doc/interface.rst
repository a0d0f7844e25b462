.. ===========================================================================
.. interface.rst : ports, registers and ordering rules of regbank
.. ===========================================================================

=========================================
Register bank interface
=========================================

1. Overview
===========

The register bank (module ``regbank``) holds the registers of one shader
execution engine. It stores the clause buffer, decodes the register port slots
of one VLIW bundle per cycle, reads three 32-bit operands for each of 16 lanes,
writes two results for each lane, and writes the 512-bit load/store and texture
returns into the same banks. An AHB-Lite slave on its own clock sets the warp
bases, reads the conflict status, the conflict count and any register, and
selects which conflicts the count takes.

This document gives everything that can be seen at the ports. All cycle numbers
count rising edges of ``core_clk``. An edge "at which a transfer is accepted" is
the rising edge at which both its valid and its ready are sampled high.

The sizes below are those of ``regbank_pkg``.

.. list-table:: Sizes
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``K``
     - 4
     - execution depth of the lane quads, in cycles
   * - ``TEMPS_PER_LANE``
     - 12
     - flop temporaries in each lane
   * - warps
     - 8
     - warps with their own registers
   * - lanes
     - 16
     - threads of a warp, four in each lane quad

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The block has two clocks, asynchronous to each other.

.. list-table:: Clock, reset and test ports
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 937.5 ps
   * - ``fabric_clk``
     - in
     - 1
     - AHB-Lite clock, 2500 ps, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous input
   * - ``fabric_rst_n``
     - in
     - 1
     - AHB ``HRESETn``, active low, asynchronous input
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test mode; 0 in functional mode. When 1 the reset ports act on the
       registers directly, without their synchronizers
   * - ``scan_in``
     - in
     - 24
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - scan chain outputs; 0 in the RTL, chains are stitched in the layout.
       Bits [3:0] are the top's own chains (bit 3 on ``fabric_clk``), [7:4]
       the decoder's and [4q+11:4q+8] slice q's

2.2 West edge: issue and clause fill
------------------------------------

.. list-table:: Issue and fill ports
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``issue_valid``
     - in
     - 1
     - a bundle is offered
   * - ``issue_ready``
     - out
     - 1
     - registered; see section 5.5
   * - ``issue_warp``
     - in
     - 3
     - warp of the bundle
   * - ``issue_index``
     - in
     - 7
     - clause buffer row that holds the bundle
   * - ``issue_active_mask``
     - in
     - 16
     - active lanes; bit l is lane l
   * - ``issue_replay_valid``
     - out
     - 1
     - one-cycle pulse: a clause was cancelled (section 5.6). The warp and
       index outputs below hold their values until the next replay, and a
       core reset sets them to 0
   * - ``issue_replay_warp``
     - out
     - 3
     - warp of the cancelled clause
   * - ``issue_replay_index``
     - out
     - 7
     - clause buffer row of its first bundle
   * - ``issue_blocked``
     - out
     - 8
     - bit w high while warp w waits for a register (section 5.6)
   * - ``fill_valid``
     - in
     - 1
     - a bundle is offered for the clause buffer
   * - ``fill_ready``
     - out
     - 1
     - high except during core reset
   * - ``fill_index``
     - in
     - 7
     - clause buffer row to write
   * - ``fill_data``
     - in
     - 128
     - the bundle (section 3)

2.3 South edge: lane quads
--------------------------

Lane quad q (q = 0 to 3) serves lanes 4q to 4q+3. In each 128-bit bus, lane
4q+j occupies bits [32j+31:32j].

.. list-table:: Ports of lane quad q
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``quadq_operand0``, ``quadq_operand1``, ``quadq_operand2``
     - out
     - 128 each
     - operands of read slots 0, 1 and 2, registered
   * - ``quadq_operand_valid``
     - out
     - 1
     - registered; high for one cycle with the operands of a bundle
   * - ``quadq_result0``, ``quadq_result1``
     - in
     - 128 each
     - results for write slots 0 and 1
   * - ``quadq_result0_mask``, ``quadq_result1_mask``
     - in
     - 4 each
     - bit j set: lane 4q+j writes that result

2.4 East edge: load/store and texture return
--------------------------------------------

.. list-table:: Return ports
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``return_valid``
     - in
     - 1
     - a return beat is offered
   * - ``return_ready``
     - out
     - 1
     - registered; low after an edge that leaves two beats in the staging
       buffer (section 5.4) and while the core is in reset
   * - ``return_data``
     - in
     - 512
     - lane l in bits [32l+31:32l]
   * - ``return_mask``
     - in
     - 16
     - bit l set: lane l is written
   * - ``return_warp``
     - in
     - 3
     - warp
   * - ``return_register``
     - in
     - 6
     - bank register

2.5 North edge: AHB-Lite slave
------------------------------

The slave follows AMBA AHB-Lite with 32-bit data on ``fabric_clk``. Section 7
gives its registers.

.. list-table:: AHB-Lite ports
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - byte address; bits [1:0] are ignored
   * - ``ahb_htrans``
     - in
     - 2
     - only NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ignored; every access acts on the whole word
   * - ``ahb_hburst``
     - in
     - 3
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - bus HREADY
   * - ``ahb_hreadyout``
     - out
     - 1
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - read data

3. Bundles
==========

3.1 Format
----------

A bundle is 128 bits, written into the clause buffer by the fill port. Reserved
bits are ignored.

.. list-table:: Bundle fields
   :header-rows: 1

   * - bits
     - field
     - description
   * - [7:0]
     - read slot 0
     - kind [7:6], index [5:0]
   * - [15:8]
     - read slot 1
     - kind [15:14], index [13:8]
   * - [23:16]
     - read slot 2
     - kind [23:22], index [21:16]
   * - [31:24]
     - write slot 0
     - kind [31:30], index [29:24]
   * - [39:32]
     - write slot 1
     - kind [39:38], index [37:32]
   * - [45:40]
     - long-latency destination
     - bank register that a load or texture fetch will return to
   * - [46]
     - long-latency valid
     - 1 if the bundle has a long-latency destination
   * - [50:48]
     - uniform word
     - word of the warp's uniform registers that the bundle reads
   * - [95:64]
     - immediate
     - 32-bit value
   * - [127]
     - clause end
     - 1 for the last bundle of a clause
   * - others
     - reserved
     -

3.2 Read slots
--------------

.. list-table:: Read slot kinds
   :header-rows: 1

   * - kind
     - name
     - operand of lane l
   * - 0
     - bank register r = index
     - register r of the bundle's warp, lane l
   * - 1
     - temporary t = index[3:0]
     - temporary t of lane l; 0 when t >= ``TEMPS_PER_LANE``
   * - 2
     - uniform
     - the uniform word's low 32 bits when index[0] is 0, else its high 32 bits;
       the same value in every lane
   * - 3
     - immediate
     - the immediate field in every lane

3.3 Write slots
---------------

.. list-table:: Write slot kinds
   :header-rows: 1

   * - kind
     - name
     - target
   * - 0
     - none
     - nothing is written
   * - 1
     - bank register r = index
     - register r of the bundle's warp, in each lane that writes (section 5.3)
   * - 2
     - temporary t = index[3:0]
     - temporary t of each lane that writes; dropped when
       t >= ``TEMPS_PER_LANE``
   * - 3
     - uniform u = index[3:0]
     - uniform register u of the bundle's warp, from the first lane that writes

3.4 Storage
-----------

Each warp w has 64 bank registers. Register r of warp w lies in bank r[1:0],
row ``warp_base[w] + r[5:2]`` (modulo 128), where ``warp_base`` is the 7-bit
base of section 7. A row holds the register for all 16 lanes. Warps whose rows
overlap share those registers.

Each warp has 16 uniform registers of 32 bits. Uniform register u lies in word
u[3:1] of the warp, in the low half when u[0] is 0. The uniform word field of a
bundle names one such word, and a uniform read slot takes one of its halves.

Each lane has ``TEMPS_PER_LANE`` temporaries of 32 bits, shared by all warps.
The scheduler never issues another warp inside a clause, so the temporaries
belong to the running clause.

The banks, the clause buffer and the uniform registers are memories. Their
contents are undefined after power-up and are kept through both resets.

4. Issue and fill
=================

4.1 Fill
--------

A fill accepted at edge f writes row ``fill_index`` of the clause buffer. A
bundle accepted for issue at edge f+1 or later reads the new contents. A bundle
accepted at edge f or earlier reads the old contents, clause-end bit included.

4.2 Issue pipeline
------------------

A bundle is accepted at edge E0. Unless it is cancelled (section 5.6), its
operands are registered on the ``quadq_operand*`` outputs of all four lane
quads at edge E0+6, with ``quadq_operand_valid`` high from E0+6 to E0+7. A
receiver samples them at edge E0+7. The issue latency is therefore 6 cycles, the
same at all four quads.

.. list-table:: Issue pipeline
   :header-rows: 1

   * - edge
     - action
   * - E0
     - issue accepted
   * - E1
     - clause buffer read
   * - E2
     - slots decoded, scoreboard checked and set, uniform word read
   * - E3
     - slot decode sent to the slices
   * - E4
     - received by every slice
   * - E5
     - banks read
   * - E6
     - operands registered at the south outputs
   * - E6+K
     - results sampled on ``quadq_result*``
   * - E6+K+1
     - bank registers and temporaries written
   * - E6+K+2
     - uniform register written

In a lane that is not active, or in a cycle without a bundle, the operand
outputs keep their values. After a core reset they are undefined in each lane
until a bundle with that lane active.

5. Bundle rules
===============

5.1 Operands
------------

A bank read at edge X returns the contents after every write at an edge before
X. A write at edge X is not seen by a read at the same edge. Temporaries
forward: an operand registered at edge X sees a temporary write at edge X.

For a writer accepted at edge c and a reader of the same storage accepted at
edge c', the reader sees the new value when:

.. list-table:: Read after write
   :header-rows: 1

   * - storage
     - reader sees the write when
     - K = 4
   * - bank register
     - c' >= c + K + 3
     - c' >= c + 7
   * - temporary
     - c' >= c + K + 1
     - c' >= c + 5
   * - uniform register
     - c' >= c + K + 7
     - c' >= c + 11

An earlier reader sees the old value. The compiler keeps these distances, across
clause boundaries too; the scheduler does not enforce them. Bank reads of one
warp never meet the same warp's writes on one edge unless the distance is
exactly K+2, where the read returns the old value.

5.2 Bank conflicts
------------------

A bank has one read port and one write port. Two read slots of kind 0 whose
registers lie in one bank and differ conflict. The lower slot's register is
read and both slots receive it. Two write slots of kind 1 in one bank conflict
whether or not they name one register. The lower slot writes and the other is
dropped. Two write slots of kind 2 with one index[3:0], whether or not it is
below ``TEMPS_PER_LANE``, and two write slots of kind 3 conflict in the same
way. A read conflict sets bit 0 of ``CONFLICT_STATUS`` and a write conflict
sets bit 1. Nothing stalls.

5.3 Results
-----------

The results of the bundle accepted at E0 are sampled on ``quadq_result0`` and
``quadq_result1`` at edge E0+6+K. Lane 4q+j writes a result when it was active
in the bundle's ``issue_active_mask`` and bit j of that result's mask on lane
quad q is set.
Results that arrive for a cycle without a bundle, for a cancelled bundle or for
a write slot of kind 0 are ignored.

A uniform write takes the result of the lowest-numbered lane that writes, and
is dropped when no lane writes.

5.4 Returns
-----------

A beat accepted at edge R0 is written to register ``return_register`` of warp
``return_warp``, in each lane whose ``return_mask`` bit is set, at edge R0+3
when it waits for nothing. The return latency is therefore 3 cycles at all four
slices. Its bank is taken from the register and its row from the warp base at
R0.

A beat uses its bank's write port at an edge where no write slot of kind 1 of
a bundle that was not cancelled names that bank, whether or not the slot writes
a lane. A beat that cannot be written at R0+3 enters a 2-entry staging buffer
at R0+1. If the buffer held two beats before that edge, the beat waits in the
return station instead, and enters the buffer at the first edge before which
the buffer holds fewer than two. Beats are written in the order in which they
were accepted, at most one at each edge, and a beat leaves the buffer two edges
before its write. ``return_ready`` is low after each edge that leaves two beats
in the buffer and high otherwise, so up to three beats wait at once. While a
beat is in the staging buffer, the block inserts one empty issue cycle at each
clause boundary (section 5.5), and that cycle frees every write port K+7
cycles later.

A bundle accepted at edge c' reads a returned register with its new data when
c' >= R0 - 1 and the beat waited for nothing. The bench measures the return
latency in this way: it takes the earliest such c' and reports c' + 4 - R0. The
probing bundles are not clause starts, so they proceed past the scoreboard and
set bit 2 of ``CONFLICT_STATUS`` (section 5.6).

Each long-latency destination returns in exactly one beat. The load/store and
texture units send no beat for a register that has none outstanding, and offer
the beat of a destination named by the bundle accepted at E0 no earlier than
E0+K+4. Every result write of an older bundle has then landed, so it cannot
overwrite the returned data.

5.5 Issue ready
---------------

``issue_ready`` is low during core reset. Otherwise it is low for exactly one
cycle, the one after an edge at which a bundle with its clause-end bit set is
accepted when, before that edge, a beat stood in the staging buffer (section
5.4) or a debug read had waited for at least one cycle (section 7.2). At all
other times ``issue_ready`` is high.

5.6 Scoreboard and replay
-------------------------

The block keeps one pending bit for each bank register of each warp. A bundle
with a long-latency destination sets that register's bit at its E2. The return
beat of the register clears it one edge before its bank write, which is R0+2
when the beat waits for nothing. A set and a clear at one edge leave the bit
set.

Clause starts are tracked for each warp. A bundle of warp w is a clause start
when it is warp w's first bundle accepted after reset, after warp w's last
bundle with its clause-end bit set, or after a replay of warp w. Cancelled
bundles do not count, except that a cancelled bundle is still a clause start
when one of these holds for it.

At its E2 every bundle is checked: a hit is a read slot of kind 0, a write slot
of kind 1 or a long-latency destination that names a register whose pending bit
is set. The check uses the pending bits as they stand after the bundle's E1
edge. It therefore sees the bit set by the bundle accepted one edge earlier,
and a clear at edge X is seen by bundles whose E1 is X or later.

- A hit on a clause start at edge c+2 (bundle accepted at c) cancels that
  bundle, raises ``issue_replay_valid`` for the cycle after c+2 with its warp
  and index, and raises that warp's ``issue_blocked`` bit from c+2 until one
  edge after the last register that hit has been cleared. A register that
  hit and is cleared at c+2 itself still raises the bit for the one cycle
  from c+2 to c+3, so that the bundle accepted at c+3 is cancelled with the
  rest of its clause.
- Bundles of the same warp accepted at c+1 and c+2 are cancelled too. So is
  every bundle of a warp accepted while its ``issue_blocked`` bit is high, which
  covers the bundle accepted at c+3. The scheduler stops issuing the warp by
  c+4 and reissues the clause from its first bundle once the bit falls.
- The next bundle of the replayed warp is a clause start.
- A hit on a bundle that is not a clause start sets bit 2 of
  ``CONFLICT_STATUS``, and the bundle proceeds.

A cancelled bundle sets no pending bit, sets no conflict status, sends no
operands (``quadq_operand_valid`` stays low) and writes nothing.

The compiler puts the first bundle that reads, writes or again loads a
register after its long-latency destination at the start of a clause.

6. Resets
=========

Each reset port is synchronized in its own domain. The minimum low time of
either reset is 15 ns, that is 16 cycles of ``core_clk`` and 6 of
``fabric_clk``. This covers the synchronizers of both sides, the pipelines and
one handshake phase between the clocks.

.. list-table:: Effect of each reset
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - empties the issue, result and return pipelines and the staging buffer;
       clears the scoreboard, the blocked bits, the replay state, the
       temporaries, ``CONFLICT_STATUS`` and ``CONFLICT_COUNT``; restores the
       warp bases; drops a waiting debug read. ``issue_ready``, ``fill_ready`` and
       ``return_ready`` are low until the first edge after the reset ends. The
       AHB slave keeps running and answers registers that need the core with
       ERROR.
   * - ``fabric_rst_n``
     - returns the AHB slave and the fabric halves of the crossings to idle. The
       core side drops a request from the fabric within 4 core cycles of
       seeing it fall. Core state is kept, except that an access the core
       side has already acted on takes effect (section 7.2).

A transfer offered in the first cycle after a reset ends is accepted:
``issue_ready``, ``fill_ready`` and ``return_ready`` are high from the first
edge after the internal reset is released, and an AHB address phase in the first cycle after
``fabric_rst_n`` rises is captured and completed once the slave leaves reset,
with ``ahb_hreadyout`` low until then.

The load/store and texture units discard every outstanding return before
``core_rst_n`` is released, because the block cannot tell a beat from before
the reset from one after it.

7. AHB-Lite registers
=====================

7.1 Map
-------

Addresses are byte offsets in the 64 KB window of ``ahb_haddr``.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x0000 + 4w
     - ``WARP_BASE[w]``
     - RW
     - 16w
     - [6:0] row of register 0 of warp w; other bits read 0
   * - 0x0020
     - ``CONFLICT_STATUS``
     - RW1C
     - 0
     - [0] read conflict, [1] write conflict, [2] pending register used
       outside a clause start, [10:8] warp and [22:16] bundle index of the
       first event since bits [2:0] were last all clear. Writing 1 to a bit of
       [2:0] clears it. [10:8] and [22:16] keep their values while bits [2:0]
       are clear, and an event at the edge at which a write clears every set
       bit is the first event
   * - 0x0024
     - ``CONFLICT_COUNT``
     - RC
     - 0
     - [15:0] bundles that set at least one bit of ``CONFLICT_STATUS[2:0]``
       since the count was last read, held at 0xFFFF; [31:16] read 0. A read
       clears it (section 7.3)
   * - 0x0028
     - ``CONFLICT_CONTROL``
     - RW
     - 0
     - [0] ``READ_CONFLICTS``: 1 counts only bundles that raise a read
       conflict, 0 counts bundles with any of the three events (section 7.4);
       [31:1] read 0, writes to them ignored. From release 2.1
   * - 0x8000 + 4(1024w + 16r + l)
     - ``DEBUG``
     - RO
     - none
     - register r of warp w in lane l
   * - others
     -
     - RO
     - 0
     - read 0, writes ignored, OKAY

Writes to ``DEBUG`` and ``CONFLICT_COUNT`` are ignored. They are core-held
accesses all the same, so they complete with OKAY, or with ERROR under the
reset rule of section 7.2. Releases before 1.3 treat 0x0024 as unmapped, and
releases before 2.1 treat 0x0028 as unmapped: it reads 0 at once with OKAY.

7.2 Access rules
----------------

Every register above except the unmapped offsets is held in the core domain. An
access to one waits (``ahb_hreadyout`` low) until the core side has acted. It
completes with ERROR when the core is in reset when it starts or enters reset
before it completes. The core is in reset here from the edge at which its
synchronized reset takes hold, and the slave sees that state through a
synchronizer of its own, so an access that the core side acts on in the first
cycles after ``core_rst_n`` falls can still complete with OKAY, at most
11.25 ns after the fall. In the same way, an access that starts up to 11.25 ns
after ``core_rst_n`` rises can still complete with ERROR. An address phase
taken while the slave is in reset (section 6) starts when the slave leaves
reset. Writes and reads of ``WARP_BASE``, ``CONFLICT_STATUS``,
``CONFLICT_COUNT`` and ``CONFLICT_CONTROL`` take at most 12 ``fabric_clk``
cycles. An access during which ``core_rst_n`` falls completes within 12
``fabric_clk`` cycles of the fall.

A ``WARP_BASE`` write takes effect at one core edge. A bundle uses the base in
force at its E1 and a return beat the one in force at its R0. Software changes
a warp's base only while the warp has no bundle in flight and no return
outstanding.

A ``DEBUG`` read is made through a free bank read port. The top raises the
issue hold while it waits, so it completes within the longest clause plus 24
``core_clk`` cycles and 12 ``fabric_clk`` cycles. It returns the register as a
bundle read at the same edge would.

A ``CONFLICT_STATUS`` read shows the events of bundles whose E2 came before the
read reached the core side.

An access that the core side has acted on takes effect even when a fabric
reset then ends the AHB transfer. A ``WARP_BASE`` write is then in force and a
``CONFLICT_COUNT`` read has cleared the count, whose value is lost. An access
that the core side has not acted on has no effect.

7.3 Conflict count
------------------

``CONFLICT_COUNT`` counts bundles whose E2 check raises a read conflict, a
write conflict or a pending register used outside a clause start (sections
5.2 and 5.6), or only those that raise a read conflict while
``CONFLICT_CONTROL.READ_CONFLICTS`` is 1 (section 7.4). A bundle with several
of these events counts once, at the core
edge at which it sets its bits of ``CONFLICT_STATUS``. A cancelled bundle
raises none and is not counted. Bits [2:0] of ``CONFLICT_STATUS`` are not
needed for counting: a bundle is counted whether or not they are already set,
and a write to ``CONFLICT_STATUS`` leaves the count as it is.

A read acts at one core edge, the same point at which a ``CONFLICT_STATUS``
read samples its register. It returns the count as it stood before that edge
and clears it at that edge. A bundle counted at that same edge is not in the
value read and leaves the count at 1. Every counted bundle is therefore
returned by exactly one read, and the values of successive reads add up to the
number of counted bundles as long as none of them is 0xFFFF. The count stops
at 0xFFFF, which means 65,535 or more.

.. list-table:: Effect of each reset on ``CONFLICT_COUNT``
   :header-rows: 1

   * - event
     - effect
   * - ``core_rst_n`` low
     - clears the count. A read that starts, or is waiting, while the core is
       in reset completes with ERROR and returns nothing.
   * - ``fabric_rst_n`` low
     - keeps the count. A read that the core side has acted on has cleared
       it, even when the reset ends the AHB transfer before the data is
       returned; the value read is then lost. A read that the core side has
       not acted on leaves the count as it is.

7.4 Conflict control
--------------------

``CONFLICT_CONTROL.READ_CONFLICTS`` selects the bundles that
``CONFLICT_COUNT`` counts. With the bit at 0 a bundle counts when its E2 check
raises any of the three events of section 7.3. With the bit at 1 it counts only
when the check raises a read conflict (bit 0 of ``CONFLICT_STATUS``). A bundle
that raises a read conflict and another event counts once in either setting,
and a bundle that raises only a write conflict or a pending use counts only
with the bit at 0. The bit changes nothing else. ``CONFLICT_STATUS`` records
every event as before, and a ``CONFLICT_COUNT`` read returns and clears the
count as section 7.3 gives, in either setting.

A write acts at one core edge, the same point at which a ``WARP_BASE`` write
takes effect. A bundle counted at that same edge is judged by the bit as it
stood before the edge, and the bundles of every later edge by the new value.
Changing the bit leaves the count as it is. A read returns the bit in [0] and
0 in [31:1], and writes to [31:1] are ignored.

.. list-table:: Effect of each reset on ``CONFLICT_CONTROL``
   :header-rows: 1

   * - event
     - effect
   * - ``core_rst_n`` low
     - clears ``READ_CONFLICTS`` to 0. An access that starts, or is waiting,
       while the core is in reset completes with ERROR and has no effect.
   * - ``fabric_rst_n`` low
     - keeps ``READ_CONFLICTS``. A write that the core side has acted on is in
       force even when the reset ends the AHB transfer. A write that the core
       side has not acted on has no effect.

8. Modes
========

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - func
     - 0
     - 0
     - ``core_clk`` 937.5 ps, ``fabric_clk`` 2500 ps
   * - shift
     - 1
     - 1
     - both 10 ns; every clock gate open

Each scan chain holds registers of one clock domain.

9. Measurements
===============

The testbench reports these figures from its workload run.

.. list-table:: Bench figures
   :header-rows: 1

   * - figure
     - definition
   * - ``bundles_per_cycle``
     - executed bundles over cycles in the measured window
   * - ``operand_bits_per_cycle``
     - 3 x 512 x executed bundles over cycles
   * - ``result_bits_per_cycle``
     - 2 x 512 x bundles whose results were written over cycles
   * - ``issue_latency_cycles``
     - edge at which ``quadq_operand_valid`` is first seen high, minus 1,
       minus E0; the largest over all bundles and quads
   * - ``issue_latency_spread_cycles``
     - largest minus smallest issue latency over the four quads
   * - ``return_latency_cycles``
     - as in section 5.4; the largest over beats and quads
   * - ``return_latency_spread_cycles``
     - largest minus smallest return latency over the four quads
   * - ``issue_latency_cycles_sliceq``
     - the largest issue latency at slice q (q = 0 to 3); a slice with no
       sample fails the run
   * - ``return_latency_cycles_sliceq``
     - the largest return latency at slice q; a slice with no settled probe
       fails the run
