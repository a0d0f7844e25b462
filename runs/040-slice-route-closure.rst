.. ===========================================================================
.. 040-slice-route-closure.rst : slice clock tree and routing brought to closure
.. ===========================================================================

==============================
040 Slice routing closure
==============================

The slice was taken from its placed database (run 030) through scan
stitching, the clock tree, global and detailed routing in a scratch folder.
Five faults stood between it and a clean route. Each is given below with its
cause and fix, and the figures before and after are in the table at the end.

Mean arrival read before the wires. After the tree the constraints are read
again with the tree built, and the pass bounds take the mean register arrival.
It was read before the placement estimate, so it came out 117 ps where the
reference register sits at 205 ps, and every pass missed by 61 ps. The stages
now estimate the wires first. The slice constraints also name the slow corner
to the arrival, because the flow loads two corners at once.

::

   204.97 ^ u_write.result_data[101]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   450.00  654.97 v input external delay
   738.57   data arrival time
   677.28   max_delay
   -61.29   slack (VIOLATED)

Passes shrunk by repair. Setup repair before the tree took the input buffer
off the return passes, so the port's own driver pulled 78 um of wire, and at
the global route ret_in_data[176] to ret_out_data[48] missed by 25 ps. A new
stage now gives every pass (622 in the slice) a BUFx12f at its input pin and a
BUFx6f at its output pin, held with dont_touch until the global route.

M6 full over the middle macros. Over the macros only M6 runs east to west, and
745 nets with all their pins above the lower macro row cross the middle pair
there, 238 of them passes, against about 880 free M6 tracks. With every layer
derated by 25% the global route overflowed by 3,569 tracks and the passes took
stairs of M4 and M5 up to 40 fF. M6 now keeps its whole capacity (its wires
over a macro are straight runs) and M1 to M5 are derated by 15%.

Edge pins in a strap. The pin slots took the offset of an M6 strap set for its
lower edge, where pdngen centres the strap on it, so slots up to 0.14 um below
a VSS strap lay inside it. The router found no access to 11 west pins
(DRT-0073). The partition pin scripts now move the offset down by half a
strap, which moves every edge pin of both partitions by a few tracks.

Drops at one macro edge. The detailed router then left 1,748 markers after
three rounds, 1,003 of them on M4, all at the pin edge of the middle east
macros (x = 47.8 um). Nets that cross the middle on M6 came down to the east
channel there, where the macros' own pins come up, and the other three pin
edges are covered by an M5 strap, which this one is not. A strip of M5
blockage over every macro pin edge during routing sends the pins out on M4 and
the drops further into the channel. The route then closed to a single marker.

::

   Violations left: 499 Metal Spacing on M4, 236 Lef58SpacingEndOfLine on M4,
   171 Short on M6, 147 Lef58EolKeepOut on M4, 117 Corner Spacing on M4
   49 at ( 47.37 33.15 ) - ( 47.89 34.59 ): more nets than tracks

The last markers were M1 corner spacing at input pin A of HB4xp67 hold cells
(net287, net380, net637), which stayed through rerouting and through mirroring
the cell. That cell is no longer offered to hold repair, and the route and its
repair close with no marker.

The figures are given in the following table, at the slow corner unless
marked.

.. list-table:: Slice from placement to detailed route
   :header-rows: 1

   * - step
     - before
     - after
   * - tree, worst setup (ps)
     - -61.3 (mean arrival read without wires)
     - +0.2
   * - tree, hold at FF (ps) and hold cells
     - -16.0, 2,748 (limit reached, 15 ps margin)
     - +8.0, 1,740 (8 ps margin)
   * - global route overflow (tracks over derated capacity)
     - 3,569 (0.25 on every layer)
     - 18, none short of real tracks
   * - global route, worst setup after repair (ps)
     - -24.7 (passes)
     - +0.4
   * - detailed route markers
     - DRT-0073, then 1,748
     - 0

The strips, the pin move and the layer settings were tried in the scratch
folder on the run 030 placement and then run through make (run 046). The
decoder needed none of the fixes but the pin move, which it shares. Signals
later moved to M2 to M6 for the decoder's DRC (run 044 record). On the slice
that left the global route at -4.5 ps after repair and 126 tracks over the
derated capacity in its first pass, none after the incremental one, and the
detailed route and the repair on extracted wires closed with no marker and
+7.3 ps (run 052).
