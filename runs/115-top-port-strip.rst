.. ===========================================================================
.. 115-top-port-strip.rst : port buffers of the top on a south strip
.. ===========================================================================

==============================
115 Top port strip
==============================

1. Change
=========

In run 067 the 2,780 west and south ports of the top lay on the partitions'
own pins at the die edge, so their nets had no wire and no cell of the top,
and sign-off's parasitics and port_buffers checks failed on them. The top's
floorplan now gives every block port a buffer and a wire of its own, inside
the frozen outline of 391.392 x 105.300 um.

.. table:: Regions of the top before and after

   ===============  ==============  ==============
   region           run 067 (um)    run 119 (um)
   ===============  ==============  ==============
   south strip      none            1.620 high
   north strip      8.100 high      6.480 high
   west column      none            13.392 wide
   channels         5.184 wide      3.024 wide
   east column      20.304 wide     17.712 wide
   ===============  ==============  ==============

The south strip holds six rows: the lower four take the 2,596 south port
buffers right under their pins (0.16 um from the pin on average), and the
halo of the partitions keeps the upper two clear. The west column's rows keep
10.368 um after the 3.024 um halo beside the decoder, so they get taps. The
port pins are placed in the span of their slice or beside the decoder with the
first placement, and each lands within 0.14 um of its partition pin.

2. Faults met on the way
========================

- Global routing of the first build overflowed by 5,516 tracks (run 115).
  Repair on the global routes had put 1,635 buffers on 1,366 nets into the
  partitions for sharper edges against crosstalk, which no limit asks for, and
  1,293 hold cells on the south inputs to meet an 8 ps margin, and the four
  strip rows had no room for them. The port nets and the nets from the port
  cells to the south and west partition pins are now held after the tree
  stage, whose repair sized them, and hold is padded to 2 ps on global routes
  (the tree stage pads 10 ps).
- The routed top then kept 126 router violations (run 116). 100 were M3 and
  M5 spacing faults between the top's wires and the partition obstructions at
  the south pins, which stand inside the obstruction that the partition's
  abstract draws over its whole outline. The top's copy of each abstract
  (flow/top/abstract.py) now keeps no M3 or M5 obstruction in a 0.3 um band
  along the south edge, which holds only the pins and the wires up from them.
  The rest were M6 faults beside the decoder's west pins: the continued M6
  straps sat half a strap (0.144 um) below the partitions' bars, because
  pdngen centres a strap on its offset, and met the pins that the partitions
  keep clear of their own bars. The offset now adds the half width.

3. Results
==========

The top routed with no router violation (run 119). The south strip has its
own M6 pair at y = 0.15 and 0.53 um, with M7 landing on it and M5 straps down
to the rails that stop at 1.18 um under the partitions.

.. list-table:: Floorplan check of the placed top (run 119)
   :header-rows: 1

   * - rule
     - result
   * - partitions/south_strip
     - every partition on the 1.62 um south strip
   * - partitions/channels
     - 3.024 um each, at most 10
   * - keepouts/partition_row
     - no top cell over the row, its channels, the halo or the access rows
   * - rows/west_column
     - 363 row pieces, the shortest 10.368 um
   * - utilization
     - 34.4% of the top's own rows

Of the 1,965 nets that cross a channel between two slices, 1,963 run straight
on one M4 or M6 track. The 259 nets between the decoder and slice 0 jog in the
channel where the decoder's east pins stand at other heights than slice 0's
west pins.

Flat timing across both levels reads setup +47.7 ps at SS and hold +8.8 ps at
FF, and the decoder's fill inputs now hold by +15.9 ps behind their port
buffers (+0.4 ps in run 064). The whole sign-off of this top is run 122.
