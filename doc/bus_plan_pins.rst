.. ===========================================================================
.. bus_plan_pins.rst : written by make bus-plan (scripts/bus_plan.py)
.. ===========================================================================

7.1 Sources
-----------

The tables of this section are written by ``scripts/bus_plan.py`` (``make
bus-plan``) from the files listed below and are not edited by hand. Positions
are in um. Partition pins are given in the partition's own coordinates and
block ports in the block's.

.. table:: Sources

   ==========================================================  ==================================================
   file                                                        read for
   ==========================================================  ==================================================
   ``build/regbank_slice/views/routed/regbank_slice.lef``      pins of ``regbank_slice``
   ``build/regbank_decoder/views/routed/regbank_decoder.lef``  pins of ``regbank_decoder``
   ``build/regbank/final.def``                                 partition origins, block ports and the top's wires
   ``build/regbank_slice/final.def``                           wires and buffers inside ``regbank_slice``
   ``build/regbank_decoder/final.def``                         wires and buffers inside ``regbank_decoder``
   ``build/regbank/flat/timing_func.rpt``                      flat slack, mode func
   ``build/regbank/flat/timing_shift.rpt``                     flat slack, mode shift
   ==========================================================  ==================================================

7.2 Partition origins
---------------------

The top places the partitions as follows. In orientation N, a partition pin
lies in the block at the origin of its instance plus its own position.

.. table:: Partition origins

   =============  ===================  =======  ======  ===========  ==========  ===========
   instance       master               x (um)   y (um)  orientation  width (um)  height (um)
   =============  ===================  =======  ======  ===========  ==========  ===========
   ``u_decoder``  ``regbank_decoder``   13.392   1.620  N                34.128       97.200
   ``u_slice0``   ``regbank_slice``     50.544   1.620  N                77.760       97.200
   ``u_slice1``   ``regbank_slice``    131.328   1.620  N                77.760       97.200
   ``u_slice2``   ``regbank_slice``    212.112   1.620  N                77.760       97.200
   ``u_slice3``   ``regbank_slice``    292.896   1.620  N                77.760       97.200
   =============  ===================  =======  ======  ===========  ==========  ===========

7.3 Pins by bus
---------------

The pins of every bus are listed below by level, side and layer, with the range
of their bits and positions. The arbiter bits are the 9 broadcast bits whose
``u_slice3`` pin the east column reads.

.. table:: Pins by bus

   ================  ===================  =======================  =========  =====  =====  =====  ==================  ================
   bus               level                port                     bits       count  side   layer  x (um)              y (um)
   ================  ===================  =======================  =========  =====  =====  =====  ==================  ================
   broadcast         ``regbank_decoder``  ``bcast_out``            0 to 206     207  east   M6                 34.128  60.688 to 96.656
   broadcast         ``regbank_slice``    ``bcast_in``             0 to 206     207  west   M6                  0.000  63.376 to 96.656
   broadcast         ``regbank_slice``    ``bcast_out``            0 to 206     207  east   M6                 77.760  63.376 to 96.656
   return data       ``regbank_slice``    ``ret_in_data``          32 to 511    234  east   M4                 77.760  4.620 to 28.428
   return data       ``regbank_slice``    ``ret_in_data``          0 to 507     278  east   M6                 77.760  4.624 to 49.296
   return data       ``regbank_slice``    ``ret_out_data``         32 to 380    177  west   M4                  0.000  4.716 to 28.428
   return data       ``regbank_slice``    ``ret_out_data``         0 to 383     207  west   M6                  0.000  4.624 to 49.296
   return mask       ``regbank_slice``    ``ret_in_mask``          0 to 15       16  east   M6                 77.760  49.808 to 59.792
   return mask       ``regbank_slice``    ``ret_out_mask``         0 to 11       12  west   M6                  0.000  52.880 to 59.792
   return control    ``regbank_slice``    ``ret_in_ctrl``          0 to 18       19  east   M6                 77.760  59.920 to 63.248
   return control    ``regbank_slice``    ``ret_out_ctrl``         0 to 18       19  west   M6                  0.000  59.920 to 63.248
   return control    ``regbank_decoder``  ``ret_ctrl``             0 to 18       19  east   M6                 34.128  58.000 to 60.560
   first-lane chain  ``regbank_slice``    ``chain_in``             0 to 32       22  east   M4                 77.760  2.412 to 4.524
   first-lane chain  ``regbank_slice``    ``chain_in``             1 to 23       11  east   M6                 77.760  3.216 to 4.496
   first-lane chain  ``regbank_slice``    ``chain_out``            0 to 32       22  west   M4                  0.000  2.412 to 4.524
   first-lane chain  ``regbank_slice``    ``chain_out``            1 to 23       11  west   M6                  0.000  3.216 to 4.496
   first-lane chain  ``regbank_decoder``  ``chain_in``             1 to 32       20  east   M4                 34.128  2.412 to 4.620
   first-lane chain  ``regbank_decoder``  ``chain_in``             0 to 25       13  east   M6                 34.128  3.088 to 4.624
   south operands    ``regbank_slice``    ``operand0``             0 to 126      83  south  M3     0.297 to 76.329                0.000
   south operands    ``regbank_slice``    ``operand0``             2 to 127      45  south  M5     1.548 to 76.860                0.000
   south operands    ``regbank_slice``    ``operand1``             0 to 127      84  south  M3     0.441 to 76.977                0.000
   south operands    ``regbank_slice``    ``operand1``             3 to 124      44  south  M5     2.220 to 75.132                0.000
   south operands    ``regbank_slice``    ``operand2``             0 to 127      83  south  M3     0.657 to 77.121                0.000
   south operands    ``regbank_slice``    ``operand2``             2 to 126      45  south  M5     1.740 to 76.572                0.000
   south operands    ``regbank_slice``    ``operand_valid``        one            1  south  M5                 58.092             0.000
   south results     ``regbank_slice``    ``result0``              0 to 127      86  south  M3     0.801 to 77.193                0.000
   south results     ``regbank_slice``    ``result0``              1 to 126      42  south  M5     1.356 to 76.668                0.000
   south results     ``regbank_slice``    ``result1``              1 to 127      80  south  M3     1.449 to 77.337                0.000
   south results     ``regbank_slice``    ``result1``              0 to 126      48  south  M5     0.876 to 76.764                0.000
   south results     ``regbank_slice``    ``result0_mask``                 2      1  south  M3                 57.897             0.000
   south results     ``regbank_slice``    ``result0_mask``         0 to 3         3  south  M5     19.020 to 77.436               0.000
   south results     ``regbank_slice``    ``result1_mask``                 0      1  south  M3                 19.161             0.000
   south results     ``regbank_slice``    ``result1_mask``         1 to 3         3  south  M5     38.652 to 77.532               0.000
   arbiter bits      ``regbank_slice``    ``bcast_out``                  121      1  east   M6                 77.760            76.560
   arbiter bits      ``regbank_slice``    ``bcast_out``                  122      1  east   M6                 77.760            76.432
   arbiter bits      ``regbank_slice``    ``bcast_out``                  123      1  east   M6                 77.760            76.304
   arbiter bits      ``regbank_slice``    ``bcast_out``                  124      1  east   M6                 77.760            76.176
   arbiter bits      ``regbank_slice``    ``bcast_out``                  136      1  east   M6                 77.760            74.512
   arbiter bits      ``regbank_slice``    ``bcast_out``                  137      1  east   M6                 77.760            74.384
   arbiter bits      ``regbank_slice``    ``bcast_out``                  138      1  east   M6                 77.760            74.256
   arbiter bits      ``regbank_slice``    ``bcast_out``                  139      1  east   M6                 77.760            74.128
   arbiter bits      ``regbank_slice``    ``bcast_out``                  206      1  east   M6                 77.760            63.376
   south operands    ``regbank``          ``quad0_operand0``       0 to 126     110  south  M3     50.841 to 126.873              0.000
   south operands    ``regbank``          ``quad0_operand0``       33 to 127     18  south  M5     70.764 to 127.404              0.000
   south operands    ``regbank``          ``quad0_operand1``       0 to 127     104  south  M3     50.985 to 127.521              0.000
   south operands    ``regbank``          ``quad0_operand1``       32 to 124     24  south  M5     70.284 to 125.676              0.000
   south operands    ``regbank``          ``quad0_operand2``       0 to 127     107  south  M3     51.201 to 127.665              0.000
   south operands    ``regbank``          ``quad0_operand2``       33 to 124     21  south  M5     70.956 to 125.772              0.000
   south operands    ``regbank``          ``quad0_operand_valid``  one            1  south  M3                108.657             0.000
   south results     ``regbank``          ``quad0_result0``        0 to 127     109  south  M3     51.345 to 127.737              0.000
   south results     ``regbank``          ``quad0_result0``        34 to 124     19  south  M5     71.628 to 125.868              0.000
   south results     ``regbank``          ``quad0_result1``        0 to 127     103  south  M3     51.417 to 127.881              0.000
   south results     ``regbank``          ``quad0_result1``        32 to 124     25  south  M5     70.668 to 125.964              0.000
   south results     ``regbank``          ``quad0_result0_mask``   0 to 2         2  south  M3     69.561 to 108.441              0.000
   south results     ``regbank``          ``quad0_result0_mask``   1 to 3         2  south  M5     89.100 to 127.980              0.000
   south results     ``regbank``          ``quad0_result1_mask``   0 to 2         2  south  M3     69.705 to 108.513              0.000
   south results     ``regbank``          ``quad0_result1_mask``   1 to 3         2  south  M5     89.196 to 128.076              0.000
   south operands    ``regbank``          ``quad1_operand0``       0 to 127     108  south  M3     131.625 to 208.089             0.000
   south operands    ``regbank``          ``quad1_operand0``       2 to 93       20  south  M5     132.876 to 187.404             0.000
   south operands    ``regbank``          ``quad1_operand1``       0 to 127     111  south  M3     131.769 to 208.305             0.000
   south operands    ``regbank``          ``quad1_operand1``       3 to 95       17  south  M5     133.548 to 188.748             0.000
   south operands    ``regbank``          ``quad1_operand2``       0 to 127     109  south  M3     131.985 to 208.449             0.000
   south operands    ``regbank``          ``quad1_operand2``       2 to 104      19  south  M5     133.068 to 194.892             0.000
   south operands    ``regbank``          ``quad1_operand_valid``  one            1  south  M3                189.441             0.000
   south results     ``regbank``          ``quad1_result0``        0 to 127     107  south  M3     132.129 to 208.521             0.000
   south results     ``regbank``          ``quad1_result0``        3 to 113      21  south  M5     133.740 to 200.268             0.000
   south results     ``regbank``          ``quad1_result1``        1 to 127     109  south  M3     132.777 to 208.665             0.000
   south results     ``regbank``          ``quad1_result1``        0 to 126      19  south  M5     132.204 to 208.044             0.000
   south results     ``regbank``          ``quad1_result0_mask``   1 to 3         3  south  M3     169.857 to 208.737             0.000
   south results     ``regbank``          ``quad1_result0_mask``           0      1  south  M5                150.348             0.000
   south results     ``regbank``          ``quad1_result1_mask``   0 to 3         4  south  M3     150.489 to 208.881             0.000
   south operands    ``regbank``          ``quad2_operand0``       0 to 126     110  south  M3     212.409 to 288.441             0.000
   south operands    ``regbank``          ``quad2_operand0``       33 to 127     18  south  M5     232.332 to 288.972             0.000
   south operands    ``regbank``          ``quad2_operand1``       0 to 127     106  south  M3     212.553 to 289.089             0.000
   south operands    ``regbank``          ``quad2_operand1``       32 to 124     22  south  M5     231.852 to 287.244             0.000
   south operands    ``regbank``          ``quad2_operand2``       0 to 127     106  south  M3     212.769 to 289.305             0.000
   south operands    ``regbank``          ``quad2_operand2``       37 to 126     22  south  M5     234.924 to 288.684             0.000
   south operands    ``regbank``          ``quad2_operand_valid``  one            1  south  M3                270.225             0.000
   south results     ``regbank``          ``quad2_result0``        0 to 125     107  south  M3     212.913 to 288.081             0.000
   south results     ``regbank``          ``quad2_result0``        1 to 127      21  south  M5     213.420 to 289.356             0.000
   south results     ``regbank``          ``quad2_result1``        0 to 127     103  south  M3     212.985 to 289.449             0.000
   south results     ``regbank``          ``quad2_result1``        6 to 126      25  south  M5     216.492 to 288.876             0.000
   south results     ``regbank``          ``quad2_result0_mask``   0 to 2         2  south  M3     231.129 to 270.009             0.000
   south results     ``regbank``          ``quad2_result0_mask``   1 to 3         2  south  M5     250.668 to 289.548             0.000
   south results     ``regbank``          ``quad2_result1_mask``   0 to 2         2  south  M3     231.273 to 270.081             0.000
   south results     ``regbank``          ``quad2_result1_mask``   1 to 3         2  south  M5     250.764 to 289.644             0.000
   south operands    ``regbank``          ``quad3_operand0``       0 to 127     104  south  M3     293.193 to 369.729             0.000
   south operands    ``regbank``          ``quad3_operand0``       2 to 93       24  south  M5     294.444 to 348.972             0.000
   south operands    ``regbank``          ``quad3_operand1``       0 to 127     112  south  M3     293.337 to 369.873             0.000
   south operands    ``regbank``          ``quad3_operand1``       3 to 95       16  south  M5     295.116 to 350.316             0.000
   south operands    ``regbank``          ``quad3_operand2``       0 to 127     109  south  M3     293.553 to 370.017             0.000
   south operands    ``regbank``          ``quad3_operand2``       6 to 93       19  south  M5     297.036 to 349.164             0.000
   south operands    ``regbank``          ``quad3_operand_valid``  one            1  south  M5                350.988             0.000
   south results     ``regbank``          ``quad3_result0``        0 to 127     107  south  M3     293.697 to 370.089             0.000
   south results     ``regbank``          ``quad3_result0``        1 to 100      21  south  M5     294.252 to 354.156             0.000
   south results     ``regbank``          ``quad3_result1``        1 to 127     103  south  M3     294.345 to 370.305             0.000
   south results     ``regbank``          ``quad3_result1``        0 to 104      25  south  M5     293.772 to 356.556             0.000
   south results     ``regbank``          ``quad3_result0_mask``   1 to 3         3  south  M3     331.425 to 370.377             0.000
   south results     ``regbank``          ``quad3_result0_mask``           0      1  south  M5                311.916             0.000
   south results     ``regbank``          ``quad3_result1_mask``   0 to 3         3  south  M3     312.057 to 370.449             0.000
   south results     ``regbank``          ``quad3_result1_mask``           2      1  south  M5                350.892             0.000
   ================  ===================  =======================  =========  =====  =====  =====  ==================  ================

7.4 Bus ports at the top
------------------------

Each bus port of each partition instance is counted below as connected to
another level, tied to a constant or left open.

.. table:: Bus ports at the top

   =============  ================  ===============  =========  ====  ====
   instance       port              pins with a net  connected  tied  open
   =============  ================  ===============  =========  ====  ====
   ``u_decoder``  ``bcast_out``                 207        207     0     0
   ``u_decoder``  ``ret_ctrl``                   19         19     0     0
   ``u_decoder``  ``chain_in``                   33         33     0     0
   ``u_slice0``   ``bcast_in``                  207        207     0     0
   ``u_slice0``   ``bcast_out``                 207        207     0     0
   ``u_slice0``   ``ret_in_data``               512        384   128     0
   ``u_slice0``   ``ret_in_mask``                16         12     4     0
   ``u_slice0``   ``ret_in_ctrl``                19         19     0     0
   ``u_slice0``   ``ret_out_data``              384          0     0   384
   ``u_slice0``   ``ret_out_mask``               12          0     0    12
   ``u_slice0``   ``ret_out_ctrl``               19         19     0     0
   ``u_slice0``   ``chain_in``                   33         33     0     0
   ``u_slice0``   ``chain_out``                  33         33     0     0
   ``u_slice1``   ``bcast_in``                  207        207     0     0
   ``u_slice1``   ``bcast_out``                 207        207     0     0
   ``u_slice1``   ``ret_in_data``               512        384   128     0
   ``u_slice1``   ``ret_in_mask``                16         12     4     0
   ``u_slice1``   ``ret_in_ctrl``                19         19     0     0
   ``u_slice1``   ``ret_out_data``              384        384     0     0
   ``u_slice1``   ``ret_out_mask``               12         12     0     0
   ``u_slice1``   ``ret_out_ctrl``               19         19     0     0
   ``u_slice1``   ``chain_in``                   33         33     0     0
   ``u_slice1``   ``chain_out``                  33         33     0     0
   ``u_slice2``   ``bcast_in``                  207        207     0     0
   ``u_slice2``   ``bcast_out``                 207        207     0     0
   ``u_slice2``   ``ret_in_data``               512        384   128     0
   ``u_slice2``   ``ret_in_mask``                16         12     4     0
   ``u_slice2``   ``ret_in_ctrl``                19         19     0     0
   ``u_slice2``   ``ret_out_data``              384        384     0     0
   ``u_slice2``   ``ret_out_mask``               12         12     0     0
   ``u_slice2``   ``ret_out_ctrl``               19         19     0     0
   ``u_slice2``   ``chain_in``                   33         33     0     0
   ``u_slice2``   ``chain_out``                  33         33     0     0
   ``u_slice3``   ``bcast_in``                  207        207     0     0
   ``u_slice3``   ``bcast_out``                 207          9     0   198
   ``u_slice3``   ``ret_in_data``               512        512     0     0
   ``u_slice3``   ``ret_in_mask``                16         16     0     0
   ``u_slice3``   ``ret_in_ctrl``                19         19     0     0
   ``u_slice3``   ``ret_out_data``              384        384     0     0
   ``u_slice3``   ``ret_out_mask``               12         12     0     0
   ``u_slice3``   ``ret_out_ctrl``               19         19     0     0
   ``u_slice3``   ``chain_in``                   33          0    33     0
   ``u_slice3``   ``chain_out``                  33         33     0     0
   =============  ================  ===============  =========  ====  ====

7.5 Wire by segment
-------------------

The wire of each segment is summed by layer below. A segment inside a partition
holds the nets that reach the bus pins through buffers, and a segment at the
top those that reach the partition pins through buffers from the driving side.
A total of 0.0 means that the nets carry no wire in the DEF. The straight
column counts the channel nets that are routed as one wire on one layer.

.. table:: Wire by segment

   ================  ==============================  ====  =======  =======  =======  =======  =======  =======  =======  ==========  ========
   bus               segment                         nets  buffers  M2 (um)  M3 (um)  M4 (um)  M5 (um)  M6 (um)  M7 (um)  total (um)  straight
   ================  ==============================  ====  =======  =======  =======  =======  =======  =======  =======  ==========  ========
   broadcast         inside u_decoder                 414      207    149.1     54.2    107.2     10.5     60.6                381.7
   broadcast         channel, u_decoder to u_slice0   207        0               1.1     77.2    128.7    559.6     85.3       851.8         8
   broadcast         channel, u_slice0 to u_slice1    207        0                                        635.9                635.9       207
   broadcast         channel, u_slice1 to u_slice2    207        0                                        636.7                636.7       207
   broadcast         channel, u_slice2 to u_slice3    207        0                                        643.4                643.4       207
   broadcast         inside each slice                869      662    415.9    237.0   2676.4   2168.0  14007.5              19504.8
   arbiter bits      u_slice3 to the east column       14        5     52.7     34.5    117.0    122.3     31.9     47.1       405.6
   return data       east column to u_slice3         1068      556    908.3   4975.0   1704.9   5703.0   1316.5   3152.2     18051.3
   return data       inside each slice               1701     1189   1585.4    809.4   9177.0   4575.1  20517.6              36664.5
   return data       channel, u_slice3 to u_slice2    384        0                      542.2             643.4               1185.5       384
   return data       channel, u_slice2 to u_slice1    384        0                      542.9      0.1    636.0               1179.0       382
   return data       channel, u_slice1 to u_slice0    384        0                      542.8      0.1    635.2               1178.2       383
   return mask       east column to u_slice3           43       27     75.5    289.4     61.0    227.5     63.0    179.4       898.5
   return mask       inside each slice                 55       39     18.0     21.6     59.8    120.8    886.5               1106.6
   return mask       channel, u_slice3 to u_slice2     12        0                                         37.3                 37.3        12
   return mask       channel, u_slice2 to u_slice1     12        0                                         36.9                 36.9        12
   return mask       channel, u_slice1 to u_slice0     12        0                                         36.9                 36.9        12
   return control    east column to u_slice3           58       39     88.2    203.8    191.2    285.0    242.1    232.4      1243.2
   return control    inside each slice                 61       42     35.9     14.1    305.4    140.0   1154.9               1650.3
   return control    channel, u_slice3 to u_slice2     19        0                                         59.1                 59.1        19
   return control    channel, u_slice2 to u_slice1     19        0                                         58.4                 58.4        19
   return control    channel, u_slice1 to u_slice0     19        0                                         58.4                 58.4        19
   return control    channel, u_slice0 to u_decoder    19        0               2.6     11.0     27.9     48.0      9.3        98.7         0
   return control    inside u_decoder                  52       33     15.5     24.6     11.7     20.7     20.7                 93.3
   first-lane chain  inside each slice                132       66     83.8     42.4   1235.9    108.9   1223.4               2694.4
   first-lane chain  channel, u_slice3 to u_slice2     33        0                       67.4              34.2                101.6        33
   first-lane chain  channel, u_slice2 to u_slice1     33        0                       67.4              33.8                101.2        33
   first-lane chain  channel, u_slice1 to u_slice0     33        0                       67.4              33.8                101.2        33
   first-lane chain  channel, u_slice0 to u_decoder    33        0      0.4      0.8     67.0      1.3     33.8      0.3       103.6         8
   first-lane chain  inside u_decoder                 142      109     45.3     59.3     35.8     31.6     18.5                190.4
   south operands    inside each slice                770      385    527.1   2624.1    255.2    458.7     15.4               3880.4
   south results     inside each slice               1089      825    589.2   1266.9    298.7     90.8      4.3               2249.9
   south operands    u_slice0 to quad0 ports          770      385     69.7    456.2     22.0    114.7                         666.3
   south results     quad0 ports to u_slice0          528      264     55.4    373.9      8.1     17.2                         457.7
   south operands    u_slice1 to quad1 ports          770      385     70.5    460.0     18.3    111.0                         663.4
   south results     quad1 ports to u_slice1          528      264     57.3    372.8      7.4     18.8                         459.4
   south operands    u_slice2 to quad2 ports          770      385     69.1    461.8     15.3    108.8                         658.7
   south results     quad2 ports to u_slice2          528      264     51.3    375.4      7.3     15.7                         452.6
   south operands    u_slice3 to quad3 ports          770      385     95.8    452.2     23.4    119.7                         694.4
   south results     quad3 ports to u_slice3          528      264     71.5    375.7      8.5     16.2                         474.9
   ================  ==============================  ====  =======  =======  =======  =======  =======  =======  =======  ==========  ========

7.6 Feedthrough buffers of the slice
------------------------------------

The passes of the slice and their buffers are summarized below. The bit shift
is the input bit less the output bit, the height change is the largest between
the two pins of a pass, and the wire is that between the two buffers of each
pass.

.. table:: Feedthrough buffers of the slice

   ==============  ======  ========================  =======================  =========  ==================  =======================  ==============  ======================  ==============  ===================================================
   bus             passes  input pins                output pins              bit shift  height change (um)  input buffer             x (um)          output buffer           x (um)          wire between (um)
   ==============  ======  ========================  =======================  =========  ==================  =======================  ==============  ======================  ==============  ===================================================
   broadcast          207  ``bcast_in[206:0]``       ``bcast_out[206:0]``             0               0.000  ``BUFx12f_ASAP7_75t_L``  9.56 to 22.63   ``BUFx6f_ASAP7_75t_L``  52.87 to 67.66  M2 21.0, M3 35.5, M4 1006.0, M5 1946.2, M6 9174.7
   return control      19  ``ret_in_ctrl[18:0]``     ``ret_out_ctrl[18:0]``           0               0.000  ``BUFx12f_ASAP7_75t_L``  61.67 to 67.23  ``BUFx6f_ASAP7_75t_L``  9.56 to 15.17   M2 8.9, M3 6.9, M4 202.2, M5 129.7, M6 834.3
   return mask         12  ``ret_in_mask[15:4]``     ``ret_out_mask[11:0]``           4               3.072  ``BUFx12f_ASAP7_75t_L``  62.10 to 67.23  ``BUFx6f_ASAP7_75t_L``  10.10 to 16.36  M2 1.6, M3 2.1, M4 34.1, M5 102.4, M6 596.3
   return data        384  ``ret_in_data[511:128]``  ``ret_out_data[383:0]``        128               1.024  ``BUFx12f_ASAP7_75t_L``  62.37 to 76.68  ``BUFx6f_ASAP7_75t_L``  4.21 to 20.74   M2 50.9, M3 127.7, M4 5988.6, M5 3783.0, M6 17412.5
   ==============  ======  ========================  =======================  =========  ==================  =======================  ==============  ======================  ==============  ===================================================

7.7 Flat slack
--------------

The worst setup and hold slack of each trip is taken below from the flat timing
reports, over every mode and corner that they hold. The bits are those of the
trip at its capture.

.. table:: Flat slack of the worst bit of each trip

   =================================================  =============  ====  ==========  ============  =========  ============  =====================================================  ======================================================
   trip                                               capture        bits  setup (ps)  mode, corner  hold (ps)  mode, corner  worst setup start                                      worst setup end
   =================================================  =============  ====  ==========  ============  =========  ============  =====================================================  ======================================================
   broadcast, E3 to E4                                ``u_slice0``    207       585.7  func, slow         63.1  func, fast    ``u_decoder/u_launch.read_source[8]$_DFF_P_/QN``       ``u_slice0/u_decode.tap[148]$_DFF_P_/D``
   broadcast, E3 to E4                                ``u_slice1``    207       523.9  func, slow         88.2  func, fast    ``u_decoder/u_launch.read_source[8]$_DFF_P_/QN``       ``u_slice1/u_decode.tap[148]$_DFF_P_/D``
   broadcast, E3 to E4                                ``u_slice2``    207       452.2  func, slow        113.9  func, fast    ``u_decoder/u_launch.read_source[4]$_DFF_P_/QN``       ``u_slice2/u_decode.tap[144]$_DFF_P_/D``
   broadcast, E3 to E4                                ``u_slice3``    207       381.4  func, slow        146.5  func, fast    ``u_decoder/u_launch.read_source[4]$_DFF_P_/QN``       ``u_slice3/u_decode.tap[144]$_DFF_P_/D``
   arbiter bits, E3 to E4                             east column       9       278.7  func, slow        189.3  func, fast    ``u_decoder/u_launch.target_kind[3]$_SDFF_PP0_/QN``    ``u_return.write_banks[0][1]$_SDFF_PP0_/D``
   return, R1 to R2                                   ``u_slice3``    151       474.2  func, slow         72.1  func, fast    ``u_return.launch_data[118]$_DFFE_PP_/QN``             ``u_slice3/u_write.return_data[118]$_DFF_P_/D``
   return, R1 to R2                                   ``u_slice2``    151       386.9  func, slow         93.4  func, fast    ``u_return.launch_data[215]$_DFFE_PP_/QN``             ``u_slice2/u_write.return_data[87]$_DFF_P_/D``
   return, R1 to R2                                   ``u_slice1``    151       336.1  func, slow        125.2  func, fast    ``u_return.launch_data[268]$_DFFE_PP_/QN``             ``u_slice1/u_write.return_data[12]$_DFF_P_/D``
   return, R1 to R2                                   ``u_slice0``    151       271.6  func, slow        162.2  func, fast    ``u_return.launch_data[402]$_DFFE_PP_/QN``             ``u_slice0/u_write.return_data[18]$_DFF_P_/D``
   return control, R1 to R2                           ``u_decoder``    19       277.0  func, slow        209.9  func, fast    ``u_return.launch_ctrl[2]$_DFFE_PP_/QN``               ``u_decoder/u_scoreboard.clear_register[2]$_DFF_P_/D``
   first-lane chain through u_slice3, E6+K to E6+K+1  ``u_decoder``    33       102.7  func, slow        221.5  func, fast    ``u_slice3/u_write.line_target[4][13]$_SDFF_PP0_/QN``  ``u_decoder/u_uniform.chain[24]$_DFF_P_/D``
   first-lane chain through u_slice2, E6+K to E6+K+1  ``u_decoder``    33       102.7  func, slow        178.8  func, fast    ``u_slice3/u_write.line_target[4][13]$_SDFF_PP0_/QN``  ``u_decoder/u_uniform.chain[24]$_DFF_P_/D``
   first-lane chain through u_slice1, E6+K to E6+K+1  ``u_decoder``    33       102.7  func, slow        137.6  func, fast    ``u_slice3/u_write.line_target[4][13]$_SDFF_PP0_/QN``  ``u_decoder/u_uniform.chain[24]$_DFF_P_/D``
   first-lane chain through u_slice0, E6+K to E6+K+1  ``u_decoder``    33       102.7  func, slow         88.6  func, fast    ``u_slice3/u_write.line_target[4][13]$_SDFF_PP0_/QN``  ``u_decoder/u_uniform.chain[24]$_DFF_P_/D``
   operands out, E6                                   quad0 port      385       297.6  func, slow         25.6  func, fast    ``u_slice0/operand_valid$_SDFF_PP0_/QN``               ``quad0_operand_valid``
   results in, E6+K                                   ``u_slice0``    264       334.5  func, slow         18.9  func, fast    ``quad0_result0[58]``                                  ``u_slice0/u_write.result_data[58]$_DFF_P_/D``
   operands out, E6                                   quad1 port      385       291.5  func, slow         30.1  func, fast    ``u_slice1/operand_valid$_SDFF_PP0_/QN``               ``quad1_operand_valid``
   results in, E6+K                                   ``u_slice1``    264       339.6  func, slow         13.3  func, fast    ``quad1_result0[58]``                                  ``u_slice1/u_write.result_data[58]$_DFF_P_/D``
   operands out, E6                                   quad2 port      385       296.5  func, slow         35.2  func, fast    ``u_slice2/operand_valid$_SDFF_PP0_/QN``               ``quad2_operand_valid``
   results in, E6+K                                   ``u_slice2``    264       341.0  func, slow         13.2  func, fast    ``quad2_result0[58]``                                  ``u_slice2/u_write.result_data[58]$_DFF_P_/D``
   operands out, E6                                   quad3 port      385       306.6  func, slow         43.9  func, fast    ``u_slice3/operand_valid$_SDFF_PP0_/QN``               ``quad3_operand_valid``
   results in, E6+K                                   ``u_slice3``    264       339.5  func, slow         14.4  func, fast    ``quad3_result0[58]``                                  ``u_slice3/u_write.result_data[58]$_DFF_P_/D``
   =================================================  =============  ====  ==========  ============  =========  ============  =====================================================  ======================================================

7.8 Feedthrough pins by bit
---------------------------

Every pass of the slice is listed below with its pins and its buffers. The
buffer positions are the cells' origins in the slice.

.. table:: Feedthrough pins and buffers by bit

   ====  ====================  ====  =====  ======  =====================  ====  =====  ======  =================  ==================
   pass  input pin             side  layer  y (um)  output pin             side  layer  y (um)  input buffer (um)  output buffer (um)
   ====  ====================  ====  =====  ======  =====================  ====  =====  ======  =================  ==================
      0  ``bcast_in[0]``       west  M6     96.656  ``bcast_out[0]``       east  M6     96.656  10.746, 96.660     55.458, 96.660
    111  ``bcast_in[1]``       west  M6     96.528  ``bcast_out[1]``       east  M6     96.528  19.440, 96.390     67.554, 96.390
    129  ``bcast_in[2]``       west  M6     96.400  ``bcast_out[2]``       east  M6     96.400  9.558, 96.390      64.638, 96.390
    140  ``bcast_in[3]``       west  M6     96.272  ``bcast_out[3]``       east  M6     96.272  9.612, 96.120      57.294, 96.120
    151  ``bcast_in[4]``       west  M6     96.144  ``bcast_out[4]``       east  M6     96.144  21.384, 96.120     67.068, 96.120
    162  ``bcast_in[5]``       west  M6     96.016  ``bcast_out[5]``       east  M6     96.016  20.358, 95.850     66.582, 95.850
    173  ``bcast_in[6]``       west  M6     95.888  ``bcast_out[6]``       east  M6     95.888  9.612, 95.850      67.122, 95.850
    184  ``bcast_in[7]``       west  M6     95.760  ``bcast_out[7]``       east  M6     95.760  22.626, 95.850     67.662, 95.850
    195  ``bcast_in[8]``       west  M6     95.504  ``bcast_out[8]``       east  M6     95.504  19.062, 95.580     61.884, 95.580
    206  ``bcast_in[9]``       west  M6     95.376  ``bcast_out[9]``       east  M6     95.376  20.628, 95.310     66.690, 95.310
     11  ``bcast_in[10]``      west  M6     95.248  ``bcast_out[10]``      east  M6     95.248  20.196, 94.770     66.474, 94.770
     22  ``bcast_in[11]``      west  M6     95.120  ``bcast_out[11]``      east  M6     95.120  9.558, 95.040      67.662, 95.040
     33  ``bcast_in[12]``      west  M6     94.992  ``bcast_out[12]``      east  M6     94.992  10.530, 95.040     58.806, 95.040
     44  ``bcast_in[13]``      west  M6     94.864  ``bcast_out[13]``      east  M6     94.864  9.558, 94.770      55.674, 94.770
     55  ``bcast_in[14]``      west  M6     93.840  ``bcast_out[14]``      east  M6     93.840  13.986, 94.230     59.616, 94.230
     66  ``bcast_in[15]``      west  M6     93.712  ``bcast_out[15]``      east  M6     93.712  9.720, 93.960      60.426, 93.960
     77  ``bcast_in[16]``      west  M6     93.584  ``bcast_out[16]``      east  M6     93.584  12.042, 93.690     55.242, 93.690
     88  ``bcast_in[17]``      west  M6     93.456  ``bcast_out[17]``      east  M6     93.456  9.720, 93.690      61.236, 93.690
     99  ``bcast_in[18]``      west  M6     93.328  ``bcast_out[18]``      east  M6     93.328  10.692, 93.690     58.968, 93.690
    110  ``bcast_in[19]``      west  M6     93.200  ``bcast_out[19]``      east  M6     93.200  10.692, 93.420     57.186, 93.420
    119  ``bcast_in[20]``      west  M6     93.072  ``bcast_out[20]``      east  M6     93.072  11.610, 93.150     60.588, 93.150
    120  ``bcast_in[21]``      west  M6     92.944  ``bcast_out[21]``      east  M6     92.944  12.906, 92.880     59.346, 92.880
    121  ``bcast_in[22]``      west  M6     92.816  ``bcast_out[22]``      east  M6     92.816  10.638, 93.150     58.482, 93.150
    122  ``bcast_in[23]``      west  M6     92.688  ``bcast_out[23]``      east  M6     92.688  15.390, 92.610     62.154, 92.610
    123  ``bcast_in[24]``      west  M6     92.432  ``bcast_out[24]``      east  M6     92.432  9.720, 92.340      64.098, 92.340
    124  ``bcast_in[25]``      west  M6     92.304  ``bcast_out[25]``      east  M6     92.304  10.854, 92.340     58.536, 92.340
    125  ``bcast_in[26]``      west  M6     92.176  ``bcast_out[26]``      east  M6     92.176  9.720, 92.070      66.960, 92.070
    126  ``bcast_in[27]``      west  M6     92.048  ``bcast_out[27]``      east  M6     92.048  11.016, 92.070     58.320, 92.070
    127  ``bcast_in[28]``      west  M6     91.920  ``bcast_out[28]``      east  M6     91.920  14.850, 91.800     59.670, 91.800
    128  ``bcast_in[29]``      west  M6     91.792  ``bcast_out[29]``      east  M6     91.792  10.692, 91.800     55.620, 91.800
    130  ``bcast_in[30]``      west  M6     91.664  ``bcast_out[30]``      east  M6     91.664  11.610, 91.530     58.698, 91.530
    131  ``bcast_in[31]``      west  M6     91.536  ``bcast_out[31]``      east  M6     91.536  11.988, 92.070     55.350, 92.070
    132  ``bcast_in[32]``      west  M6     91.408  ``bcast_out[32]``      east  M6     91.408  13.662, 91.260     67.662, 91.260
    133  ``bcast_in[33]``      west  M6     91.280  ``bcast_out[33]``      east  M6     91.280  10.638, 91.260     57.456, 91.260
    134  ``bcast_in[34]``      west  M6     91.152  ``bcast_out[34]``      east  M6     91.152  12.420, 90.990     58.050, 90.990
    135  ``bcast_in[35]``      west  M6     91.024  ``bcast_out[35]``      east  M6     91.024  10.692, 90.990     59.022, 90.990
    136  ``bcast_in[36]``      west  M6     90.896  ``bcast_out[36]``      east  M6     90.896  9.558, 90.990      53.838, 90.990
    137  ``bcast_in[37]``      west  M6     90.768  ``bcast_out[37]``      east  M6     90.768  12.420, 90.720     59.454, 90.720
    138  ``bcast_in[38]``      west  M6     90.640  ``bcast_out[38]``      east  M6     90.640  9.720, 90.720      60.642, 90.720
    139  ``bcast_in[39]``      west  M6     90.384  ``bcast_out[39]``      east  M6     90.384  11.340, 90.450     54.054, 90.450
    141  ``bcast_in[40]``      west  M6     90.256  ``bcast_out[40]``      east  M6     90.256  11.610, 90.180     59.454, 90.180
    142  ``bcast_in[41]``      west  M6     90.128  ``bcast_out[41]``      east  M6     90.128  10.260, 90.180     56.214, 90.180
    143  ``bcast_in[42]``      west  M6     90.000  ``bcast_out[42]``      east  M6     90.000  11.610, 89.910     59.292, 89.910
    144  ``bcast_in[43]``      west  M6     89.872  ``bcast_out[43]``      east  M6     89.872  10.314, 89.910     62.046, 89.910
    145  ``bcast_in[44]``      west  M6     89.744  ``bcast_out[44]``      east  M6     89.744  10.692, 89.640     59.724, 89.640
    146  ``bcast_in[45]``      west  M6     89.616  ``bcast_out[45]``      east  M6     89.616  9.774, 89.370      57.294, 89.370
    147  ``bcast_in[46]``      west  M6     89.488  ``bcast_out[46]``      east  M6     89.488  14.472, 89.370     59.616, 89.370
    148  ``bcast_in[47]``      west  M6     88.464  ``bcast_out[47]``      east  M6     88.464  9.720, 88.560      59.076, 88.560
    149  ``bcast_in[48]``      west  M6     88.336  ``bcast_out[48]``      east  M6     88.336  10.746, 88.560     58.806, 88.290
    150  ``bcast_in[49]``      west  M6     88.208  ``bcast_out[49]``      east  M6     88.208  12.906, 88.290     60.858, 88.020
    152  ``bcast_in[50]``      west  M6     88.080  ``bcast_out[50]``      east  M6     88.080  9.720, 88.290      63.072, 88.020
    153  ``bcast_in[51]``      west  M6     87.952  ``bcast_out[51]``      east  M6     87.952  11.448, 88.020     56.430, 88.020
    154  ``bcast_in[52]``      west  M6     87.824  ``bcast_out[52]``      east  M6     87.824  9.882, 87.750      52.866, 88.020
    155  ``bcast_in[53]``      west  M6     87.696  ``bcast_out[53]``      east  M6     87.696  10.854, 87.750     57.942, 87.750
    156  ``bcast_in[54]``      west  M6     87.568  ``bcast_out[54]``      east  M6     87.568  9.720, 87.480      59.778, 87.480
    157  ``bcast_in[55]``      west  M6     87.312  ``bcast_out[55]``      east  M6     87.312  11.178, 87.210     66.744, 87.210
    158  ``bcast_in[56]``      west  M6     87.184  ``bcast_out[56]``      east  M6     87.184  12.312, 87.210     58.104, 87.210
    159  ``bcast_in[57]``      west  M6     87.056  ``bcast_out[57]``      east  M6     87.056  10.638, 86.940     59.616, 86.940
    160  ``bcast_in[58]``      west  M6     86.928  ``bcast_out[58]``      east  M6     86.928  11.610, 86.940     57.942, 86.940
    161  ``bcast_in[59]``      west  M6     86.800  ``bcast_out[59]``      east  M6     86.800  14.472, 86.670     62.910, 86.670
    163  ``bcast_in[60]``      west  M6     86.672  ``bcast_out[60]``      east  M6     86.672  11.070, 86.670     57.942, 86.670
    164  ``bcast_in[61]``      west  M6     86.544  ``bcast_out[61]``      east  M6     86.544  13.284, 86.400     59.832, 86.400
    165  ``bcast_in[62]``      west  M6     86.416  ``bcast_out[62]``      east  M6     86.416  11.556, 86.400     59.184, 86.400
    166  ``bcast_in[63]``      west  M6     86.288  ``bcast_out[63]``      east  M6     86.288  11.178, 86.130     57.942, 86.130
    167  ``bcast_in[64]``      west  M6     86.160  ``bcast_out[64]``      east  M6     86.160  9.720, 86.130      56.484, 86.130
    168  ``bcast_in[65]``      west  M6     86.032  ``bcast_out[65]``      east  M6     86.032  12.150, 86.130     61.992, 86.130
    169  ``bcast_in[66]``      west  M6     85.904  ``bcast_out[66]``      east  M6     85.904  12.150, 85.860     60.426, 85.860
    170  ``bcast_in[67]``      west  M6     85.776  ``bcast_out[67]``      east  M6     85.776  11.016, 85.860     59.886, 85.860
    171  ``bcast_in[68]``      west  M6     85.648  ``bcast_out[68]``      east  M6     85.648  9.720, 85.590      57.726, 85.590
    172  ``bcast_in[69]``      west  M6     85.520  ``bcast_out[69]``      east  M6     85.520  14.526, 85.590     61.668, 85.590
    174  ``bcast_in[70]``      west  M6     85.392  ``bcast_out[70]``      east  M6     85.392  10.908, 85.320     60.480, 85.320
    175  ``bcast_in[71]``      west  M6     85.136  ``bcast_out[71]``      east  M6     85.136  12.204, 85.050     60.858, 85.050
    176  ``bcast_in[72]``      west  M6     85.008  ``bcast_out[72]``      east  M6     85.008  10.854, 85.050     61.506, 85.050
    177  ``bcast_in[73]``      west  M6     84.880  ``bcast_out[73]``      east  M6     84.880  12.690, 84.780     67.662, 84.780
    178  ``bcast_in[74]``      west  M6     84.752  ``bcast_out[74]``      east  M6     84.752  11.016, 84.780     60.696, 84.780
    179  ``bcast_in[75]``      west  M6     84.624  ``bcast_out[75]``      east  M6     84.624  10.530, 84.510     58.266, 84.510
    180  ``bcast_in[76]``      west  M6     84.496  ``bcast_out[76]``      east  M6     84.496  11.502, 84.510     57.726, 84.510
    181  ``bcast_in[77]``      west  M6     84.368  ``bcast_out[77]``      east  M6     84.368  11.610, 84.240     60.696, 84.240
    182  ``bcast_in[78]``      west  M6     84.240  ``bcast_out[78]``      east  M6     84.240  13.014, 84.240     67.122, 84.240
    183  ``bcast_in[79]``      west  M6     84.112  ``bcast_out[79]``      east  M6     84.112  12.420, 83.970     59.454, 83.970
    185  ``bcast_in[80]``      west  M6     83.088  ``bcast_out[80]``      east  M6     83.088  12.420, 83.160     60.264, 83.160
    186  ``bcast_in[81]``      west  M6     82.960  ``bcast_out[81]``      east  M6     82.960  13.770, 82.890     64.152, 82.890
    187  ``bcast_in[82]``      west  M6     82.832  ``bcast_out[82]``      east  M6     82.832  11.610, 82.890     58.320, 82.890
    188  ``bcast_in[83]``      west  M6     82.704  ``bcast_out[83]``      east  M6     82.704  10.746, 83.160     56.862, 83.160
    189  ``bcast_in[84]``      west  M6     82.576  ``bcast_out[84]``      east  M6     82.576  14.526, 82.620     57.078, 82.620
    190  ``bcast_in[85]``      west  M6     82.448  ``bcast_out[85]``      east  M6     82.448  9.828, 82.350      57.726, 82.350
    191  ``bcast_in[86]``      west  M6     82.320  ``bcast_out[86]``      east  M6     82.320  11.556, 82.350     60.642, 82.350
    192  ``bcast_in[87]``      west  M6     82.064  ``bcast_out[87]``      east  M6     82.064  12.420, 82.080     59.022, 82.080
    193  ``bcast_in[88]``      west  M6     81.936  ``bcast_out[88]``      east  M6     81.936  12.744, 82.620     58.806, 82.620
    194  ``bcast_in[89]``      west  M6     81.808  ``bcast_out[89]``      east  M6     81.808  13.824, 81.540     59.886, 81.540
    196  ``bcast_in[90]``      west  M6     81.680  ``bcast_out[90]``      east  M6     81.680  10.800, 82.080     59.940, 82.080
    197  ``bcast_in[91]``      west  M6     81.552  ``bcast_out[91]``      east  M6     81.552  11.448, 81.810     60.048, 81.810
    198  ``bcast_in[92]``      west  M6     81.424  ``bcast_out[92]``      east  M6     81.424  11.340, 81.270     62.154, 81.270
    199  ``bcast_in[93]``      west  M6     81.296  ``bcast_out[93]``      east  M6     81.296  12.690, 81.540     67.500, 81.270
    200  ``bcast_in[94]``      west  M6     81.168  ``bcast_out[94]``      east  M6     81.168  15.012, 81.000     62.046, 81.000
    201  ``bcast_in[95]``      west  M6     81.040  ``bcast_out[95]``      east  M6     81.040  14.148, 80.730     63.126, 80.730
    202  ``bcast_in[96]``      west  M6     80.912  ``bcast_out[96]``      east  M6     80.912  10.098, 81.270     61.614, 81.270
    203  ``bcast_in[97]``      west  M6     80.784  ``bcast_out[97]``      east  M6     80.784  12.366, 80.730     62.424, 80.730
    204  ``bcast_in[98]``      west  M6     80.656  ``bcast_out[98]``      east  M6     80.656  10.206, 80.730     61.290, 80.730
    205  ``bcast_in[99]``      west  M6     80.528  ``bcast_out[99]``      east  M6     80.528  11.178, 80.730     61.884, 80.730
      1  ``bcast_in[100]``     west  M6     80.400  ``bcast_out[100]``     east  M6     80.400  11.610, 80.460     60.480, 80.460
      2  ``bcast_in[101]``     west  M6     80.272  ``bcast_out[101]``     east  M6     80.272  10.476, 80.190     61.074, 80.190
      3  ``bcast_in[102]``     west  M6     80.016  ``bcast_out[102]``     east  M6     80.016  16.254, 79.920     61.506, 79.920
      4  ``bcast_in[103]``     west  M6     79.888  ``bcast_out[103]``     east  M6     79.888  11.610, 79.920     62.046, 79.920
      5  ``bcast_in[104]``     west  M6     79.760  ``bcast_out[104]``     east  M6     79.760  10.638, 79.650     62.370, 79.650
      6  ``bcast_in[105]``     west  M6     79.632  ``bcast_out[105]``     east  M6     79.632  12.420, 79.650     62.964, 79.650
      7  ``bcast_in[106]``     west  M6     79.504  ``bcast_out[106]``     east  M6     79.504  13.608, 79.380     63.072, 79.380
      8  ``bcast_in[107]``     west  M6     79.376  ``bcast_out[107]``     east  M6     79.376  9.990, 79.380      62.370, 79.380
      9  ``bcast_in[108]``     west  M6     79.248  ``bcast_out[108]``     east  M6     79.248  11.610, 79.110     61.452, 79.110
     10  ``bcast_in[109]``     west  M6     79.120  ``bcast_out[109]``     east  M6     79.120  14.742, 79.110     63.720, 79.110
     12  ``bcast_in[110]``     west  M6     78.992  ``bcast_out[110]``     east  M6     78.992  9.990, 79.110      62.100, 79.110
     13  ``bcast_in[111]``     west  M6     78.864  ``bcast_out[111]``     east  M6     78.864  10.800, 78.840     62.586, 78.840
     14  ``bcast_in[112]``     west  M6     78.736  ``bcast_out[112]``     east  M6     78.736  16.578, 78.570     62.856, 78.570
     15  ``bcast_in[113]``     west  M6     77.712  ``bcast_out[113]``     east  M6     77.712  14.040, 78.300     64.098, 78.300
     16  ``bcast_in[114]``     west  M6     77.584  ``bcast_out[114]``     east  M6     77.584  14.202, 77.490     60.480, 77.490
     17  ``bcast_in[115]``     west  M6     77.456  ``bcast_out[115]``     east  M6     77.456  10.692, 77.490     61.020, 77.490
     18  ``bcast_in[116]``     west  M6     77.328  ``bcast_out[116]``     east  M6     77.328  10.908, 77.220     60.858, 77.220
     19  ``bcast_in[117]``     west  M6     77.200  ``bcast_out[117]``     east  M6     77.200  12.852, 77.220     62.910, 77.220
     20  ``bcast_in[118]``     west  M6     76.944  ``bcast_out[118]``     east  M6     76.944  10.638, 76.950     63.882, 76.950
     21  ``bcast_in[119]``     west  M6     76.816  ``bcast_out[119]``     east  M6     76.816  12.960, 76.680     63.180, 76.680
     23  ``bcast_in[120]``     west  M6     76.688  ``bcast_out[120]``     east  M6     76.688  11.880, 77.220     63.828, 77.220
     24  ``bcast_in[121]``     west  M6     76.560  ``bcast_out[121]``     east  M6     76.560  11.394, 76.410     60.966, 76.410
     25  ``bcast_in[122]``     west  M6     76.432  ``bcast_out[122]``     east  M6     76.432  12.366, 76.410     62.316, 76.410
     26  ``bcast_in[123]``     west  M6     76.304  ``bcast_out[123]``     east  M6     76.304  14.904, 76.140     64.854, 76.140
     27  ``bcast_in[124]``     west  M6     76.176  ``bcast_out[124]``     east  M6     76.176  15.876, 76.140     59.616, 76.140
     28  ``bcast_in[125]``     west  M6     76.048  ``bcast_out[125]``     east  M6     76.048  10.800, 76.140     60.156, 76.140
     29  ``bcast_in[126]``     west  M6     75.920  ``bcast_out[126]``     east  M6     75.920  10.692, 76.680     59.454, 76.680
     30  ``bcast_in[127]``     west  M6     75.792  ``bcast_out[127]``     east  M6     75.792  12.636, 75.870     65.340, 75.870
     31  ``bcast_in[128]``     west  M6     75.664  ``bcast_out[128]``     east  M6     75.664  11.394, 75.330     62.316, 75.330
     32  ``bcast_in[129]``     west  M6     75.536  ``bcast_out[129]``     east  M6     75.536  11.610, 75.870     62.262, 75.870
     34  ``bcast_in[130]``     west  M6     75.408  ``bcast_out[130]``     east  M6     75.408  10.746, 75.600     64.152, 75.600
     35  ``bcast_in[131]``     west  M6     75.280  ``bcast_out[131]``     east  M6     75.280  13.014, 75.060     64.800, 75.330
     36  ``bcast_in[132]``     west  M6     75.152  ``bcast_out[132]``     east  M6     75.152  13.986, 75.060     64.530, 75.060
     37  ``bcast_in[133]``     west  M6     75.024  ``bcast_out[133]``     east  M6     75.024  16.308, 74.790     62.802, 74.790
     38  ``bcast_in[134]``     west  M6     74.768  ``bcast_out[134]``     east  M6     74.768  15.174, 74.790     60.912, 74.790
     39  ``bcast_in[135]``     west  M6     74.640  ``bcast_out[135]``     east  M6     74.640  12.852, 74.520     65.394, 74.520
     40  ``bcast_in[136]``     west  M6     74.512  ``bcast_out[136]``     east  M6     74.512  17.550, 74.520     66.150, 74.520
     41  ``bcast_in[137]``     west  M6     74.384  ``bcast_out[137]``     east  M6     74.384  14.148, 74.520     64.692, 74.520
     42  ``bcast_in[138]``     west  M6     74.256  ``bcast_out[138]``     east  M6     74.256  14.796, 73.980     63.936, 73.980
     43  ``bcast_in[139]``     west  M6     74.128  ``bcast_out[139]``     east  M6     74.128  11.340, 72.900     62.910, 73.170
     45  ``bcast_in[140]``     west  M6     74.000  ``bcast_out[140]``     east  M6     74.000  13.824, 73.980     66.258, 73.980
     46  ``bcast_in[141]``     west  M6     73.872  ``bcast_out[141]``     east  M6     73.872  11.556, 73.980     63.234, 73.980
     47  ``bcast_in[142]``     west  M6     73.744  ``bcast_out[142]``     east  M6     73.744  10.800, 73.710     61.182, 73.710
     48  ``bcast_in[143]``     west  M6     73.616  ``bcast_out[143]``     east  M6     73.616  9.882, 73.440      60.534, 73.440
     49  ``bcast_in[144]``     west  M6     73.488  ``bcast_out[144]``     east  M6     73.488  13.932, 73.440     65.394, 73.440
     50  ``bcast_in[145]``     west  M6     73.360  ``bcast_out[145]``     east  M6     73.360  11.934, 73.440     64.584, 73.440
     51  ``bcast_in[146]``     west  M6     73.232  ``bcast_out[146]``     east  M6     73.232  11.340, 73.170     63.720, 73.170
     52  ``bcast_in[147]``     west  M6     72.336  ``bcast_out[147]``     east  M6     72.336  12.096, 72.360     60.102, 72.360
     53  ``bcast_in[148]``     west  M6     72.208  ``bcast_out[148]``     east  M6     72.208  13.932, 72.090     62.424, 72.090
     54  ``bcast_in[149]``     west  M6     72.080  ``bcast_out[149]``     east  M6     72.080  10.530, 72.090     61.884, 72.090
     56  ``bcast_in[150]``     west  M6     71.824  ``bcast_out[150]``     east  M6     71.824  14.850, 71.820     61.992, 71.820
     57  ``bcast_in[151]``     west  M6     71.696  ``bcast_out[151]``     east  M6     71.696  14.634, 71.550     60.588, 71.550
     58  ``bcast_in[152]``     west  M6     71.568  ``bcast_out[152]``     east  M6     71.568  13.176, 71.550     64.638, 71.550
     59  ``bcast_in[153]``     west  M6     71.440  ``bcast_out[153]``     east  M6     71.440  10.692, 71.550     61.668, 71.550
     60  ``bcast_in[154]``     west  M6     71.312  ``bcast_out[154]``     east  M6     71.312  9.612, 71.550      64.098, 71.550
     61  ``bcast_in[155]``     west  M6     71.184  ``bcast_out[155]``     east  M6     71.184  9.612, 71.280      64.584, 71.280
     62  ``bcast_in[156]``     west  M6     71.056  ``bcast_out[156]``     east  M6     71.056  11.070, 71.280     59.238, 71.280
     63  ``bcast_in[157]``     west  M6     70.928  ``bcast_out[157]``     east  M6     70.928  9.720, 71.010      63.882, 71.010
     64  ``bcast_in[158]``     west  M6     70.800  ``bcast_out[158]``     east  M6     70.800  11.232, 71.010     64.422, 71.010
     65  ``bcast_in[159]``     west  M6     70.672  ``bcast_out[159]``     east  M6     70.672  11.448, 70.740     62.316, 70.740
     67  ``bcast_in[160]``     west  M6     70.544  ``bcast_out[160]``     east  M6     70.544  9.720, 70.740      60.426, 70.740
     68  ``bcast_in[161]``     west  M6     70.416  ``bcast_out[161]``     east  M6     70.416  10.584, 70.470     54.648, 70.470
     69  ``bcast_in[162]``     west  M6     70.288  ``bcast_out[162]``     east  M6     70.288  9.720, 70.200      59.940, 70.200
     70  ``bcast_in[163]``     west  M6     70.160  ``bcast_out[163]``     east  M6     70.160  10.692, 70.200     59.400, 70.200
     71  ``bcast_in[164]``     west  M6     70.032  ``bcast_out[164]``     east  M6     70.032  9.612, 70.470      56.754, 70.470
     72  ``bcast_in[165]``     west  M6     69.776  ``bcast_out[165]``     east  M6     69.776  9.882, 69.660      62.154, 69.660
     73  ``bcast_in[166]``     west  M6     69.648  ``bcast_out[166]``     east  M6     69.648  10.206, 69.930     61.938, 69.930
     74  ``bcast_in[167]``     west  M6     69.520  ``bcast_out[167]``     east  M6     69.520  9.720, 69.390      63.990, 69.390
     75  ``bcast_in[168]``     west  M6     69.392  ``bcast_out[168]``     east  M6     69.392  10.854, 69.390     64.530, 69.390
     76  ``bcast_in[169]``     west  M6     69.264  ``bcast_out[169]``     east  M6     69.264  9.720, 67.770      62.910, 68.850
     78  ``bcast_in[170]``     west  M6     69.136  ``bcast_out[170]``     east  M6     69.136  10.746, 69.120     65.016, 69.120
     79  ``bcast_in[171]``     west  M6     69.008  ``bcast_out[171]``     east  M6     69.008  12.150, 68.850     60.966, 68.850
     80  ``bcast_in[172]``     west  M6     68.880  ``bcast_out[172]``     east  M6     68.880  11.178, 68.850     66.960, 68.850
     81  ``bcast_in[173]``     west  M6     68.752  ``bcast_out[173]``     east  M6     68.752  9.774, 69.120      66.798, 69.120
     82  ``bcast_in[174]``     west  M6     68.624  ``bcast_out[174]``     east  M6     68.624  10.206, 68.580     66.960, 68.580
     83  ``bcast_in[175]``     west  M6     68.496  ``bcast_out[175]``     east  M6     68.496  10.854, 68.310     66.204, 68.310
     84  ``bcast_in[176]``     west  M6     68.368  ``bcast_out[176]``     east  M6     68.368  9.558, 68.310      62.748, 68.310
     85  ``bcast_in[177]``     west  M6     68.240  ``bcast_out[177]``     east  M6     68.240  9.882, 68.040      64.584, 68.040
     86  ``bcast_in[178]``     west  M6     68.112  ``bcast_out[178]``     east  M6     68.112  10.854, 66.960     63.936, 66.960
     87  ``bcast_in[179]``     west  M6     67.984  ``bcast_out[179]``     east  M6     67.984  9.720, 67.230      62.262, 67.230
     89  ``bcast_in[180]``     west  M6     67.856  ``bcast_out[180]``     east  M6     67.856  10.800, 67.230     62.802, 67.230
     90  ``bcast_in[181]``     west  M6     66.704  ``bcast_out[181]``     east  M6     66.704  10.692, 66.690     67.284, 66.690
     91  ``bcast_in[182]``     west  M6     66.576  ``bcast_out[182]``     east  M6     66.576  9.558, 66.690      66.744, 66.690
     92  ``bcast_in[183]``     west  M6     66.448  ``bcast_out[183]``     east  M6     66.448  11.664, 66.420     66.312, 66.420
     93  ``bcast_in[184]``     west  M6     66.320  ``bcast_out[184]``     east  M6     66.320  10.692, 66.420     64.422, 66.420
     94  ``bcast_in[185]``     west  M6     66.192  ``bcast_out[185]``     east  M6     66.192  9.720, 66.420      67.068, 66.420
     95  ``bcast_in[186]``     west  M6     66.064  ``bcast_out[186]``     east  M6     66.064  9.882, 66.150      67.122, 66.150
     96  ``bcast_in[187]``     west  M6     65.936  ``bcast_out[187]``     east  M6     65.936  9.558, 65.880      67.014, 65.880
     97  ``bcast_in[188]``     west  M6     65.808  ``bcast_out[188]``     east  M6     65.808  12.312, 65.610     67.122, 65.610
     98  ``bcast_in[189]``     west  M6     65.680  ``bcast_out[189]``     east  M6     65.680  11.016, 65.610     63.018, 65.610
    100  ``bcast_in[190]``     west  M6     65.552  ``bcast_out[190]``     east  M6     65.552  9.720, 65.610      67.662, 65.610
    101  ``bcast_in[191]``     west  M6     65.424  ``bcast_out[191]``     east  M6     65.424  14.040, 65.340     64.584, 65.340
    102  ``bcast_in[192]``     west  M6     65.296  ``bcast_out[192]``     east  M6     65.296  9.558, 65.340      63.126, 65.340
    103  ``bcast_in[193]``     west  M6     65.168  ``bcast_out[193]``     east  M6     65.168  9.558, 65.070      64.638, 65.070
    104  ``bcast_in[194]``     west  M6     65.040  ``bcast_out[194]``     east  M6     65.040  9.558, 64.800      67.014, 65.070
    105  ``bcast_in[195]``     west  M6     64.912  ``bcast_out[195]``     east  M6     64.912  9.558, 64.530      67.554, 64.800
    106  ``bcast_in[196]``     west  M6     64.784  ``bcast_out[196]``     east  M6     64.784  12.042, 64.530     67.662, 64.530
    107  ``bcast_in[197]``     west  M6     64.528  ``bcast_out[197]``     east  M6     64.528  9.558, 64.260      66.960, 64.260
    108  ``bcast_in[198]``     west  M6     64.400  ``bcast_out[198]``     east  M6     64.400  9.558, 63.990      65.502, 63.990
    109  ``bcast_in[199]``     west  M6     64.272  ``bcast_out[199]``     east  M6     64.272  9.558, 63.720      66.582, 63.990
    112  ``bcast_in[200]``     west  M6     64.144  ``bcast_out[200]``     east  M6     64.144  12.690, 63.720     66.042, 63.990
    113  ``bcast_in[201]``     west  M6     64.016  ``bcast_out[201]``     east  M6     64.016  9.558, 62.370      67.230, 63.720
    114  ``bcast_in[202]``     west  M6     63.888  ``bcast_out[202]``     east  M6     63.888  10.098, 63.180     66.690, 63.180
    115  ``bcast_in[203]``     west  M6     63.760  ``bcast_out[203]``     east  M6     63.760  10.422, 61.830     63.396, 61.830
    116  ``bcast_in[204]``     west  M6     63.632  ``bcast_out[204]``     east  M6     63.632  10.098, 63.450     66.690, 63.450
    117  ``bcast_in[205]``     west  M6     63.504  ``bcast_out[205]``     east  M6     63.504  12.312, 62.640     64.692, 62.640
    118  ``bcast_in[206]``     west  M6     63.376  ``bcast_out[206]``     east  M6     63.376  13.014, 62.910     66.690, 62.910
    207  ``ret_in_ctrl[0]``    east  M6     63.248  ``ret_out_ctrl[0]``    west  M6     63.248  63.936, 63.450     9.558, 63.450
    217  ``ret_in_ctrl[1]``    east  M6     63.120  ``ret_out_ctrl[1]``    west  M6     63.120  67.230, 63.180     9.558, 63.180
    218  ``ret_in_ctrl[2]``    east  M6     62.992  ``ret_out_ctrl[2]``    west  M6     62.992  67.230, 62.910     9.990, 62.910
    219  ``ret_in_ctrl[3]``    east  M6     62.864  ``ret_out_ctrl[3]``    west  M6     62.864  67.230, 63.450     10.530, 62.910
    220  ``ret_in_ctrl[4]``    east  M6     62.736  ``ret_out_ctrl[4]``    west  M6     62.736  66.096, 62.640     11.772, 62.640
    221  ``ret_in_ctrl[5]``    east  M6     62.608  ``ret_out_ctrl[5]``    west  M6     62.608  67.068, 62.640     9.882, 62.640
    222  ``ret_in_ctrl[6]``    east  M6     61.456  ``ret_out_ctrl[6]``    west  M6     61.456  67.230, 61.830     9.882, 61.830
    223  ``ret_in_ctrl[7]``    east  M6     61.328  ``ret_out_ctrl[7]``    west  M6     61.328  67.122, 62.370     15.174, 62.370
    224  ``ret_in_ctrl[8]``    east  M6     61.200  ``ret_out_ctrl[8]``    west  M6     61.200  67.230, 61.560     10.530, 61.560
    225  ``ret_in_ctrl[9]``    east  M6     61.072  ``ret_out_ctrl[9]``    west  M6     61.072  67.230, 61.020     14.688, 61.020
    208  ``ret_in_ctrl[10]``   east  M6     60.944  ``ret_out_ctrl[10]``   west  M6     60.944  67.230, 61.290     10.098, 61.290
    209  ``ret_in_ctrl[11]``   east  M6     60.816  ``ret_out_ctrl[11]``   west  M6     60.816  66.096, 60.750     12.150, 60.750
    210  ``ret_in_ctrl[12]``   east  M6     60.688  ``ret_out_ctrl[12]``   west  M6     60.688  65.880, 59.940     10.206, 59.940
    211  ``ret_in_ctrl[13]``   east  M6     60.560  ``ret_out_ctrl[13]``   west  M6     60.560  67.230, 60.480     10.314, 60.480
    212  ``ret_in_ctrl[14]``   east  M6     60.432  ``ret_out_ctrl[14]``   west  M6     60.432  66.744, 59.670     11.610, 59.670
    213  ``ret_in_ctrl[15]``   east  M6     60.304  ``ret_out_ctrl[15]``   west  M6     60.304  67.230, 60.210     10.530, 60.210
    214  ``ret_in_ctrl[16]``   east  M6     60.176  ``ret_out_ctrl[16]``   west  M6     60.176  64.692, 58.590     9.558, 58.590
    215  ``ret_in_ctrl[17]``   east  M6     60.048  ``ret_out_ctrl[17]``   west  M6     60.048  61.668, 59.940     9.666, 59.940
    216  ``ret_in_ctrl[18]``   east  M6     59.920  ``ret_out_ctrl[18]``   west  M6     59.920  65.934, 59.130     10.206, 59.130
    610  ``ret_in_mask[4]``    east  M6     57.616  ``ret_out_mask[0]``    west  M6     59.792  66.474, 57.510     14.958, 57.780
    613  ``ret_in_mask[5]``    east  M6     56.080  ``ret_out_mask[1]``    west  M6     59.152  67.230, 56.160     13.176, 56.700
    614  ``ret_in_mask[6]``    east  M6     55.568  ``ret_out_mask[2]``    west  M6     58.640  66.906, 55.890     15.012, 56.700
    615  ``ret_in_mask[7]``    east  M6     55.056  ``ret_out_mask[3]``    west  M6     58.128  66.258, 55.620     13.122, 57.780
    616  ``ret_in_mask[8]``    east  M6     54.544  ``ret_out_mask[4]``    west  M6     57.616  62.100, 55.890     12.366, 55.890
    617  ``ret_in_mask[9]``    east  M6     53.904  ``ret_out_mask[5]``    west  M6     56.080  66.366, 54.540     10.098, 54.540
    618  ``ret_in_mask[10]``   east  M6     53.392  ``ret_out_mask[6]``    west  M6     55.568  66.906, 53.460     11.988, 53.460
    619  ``ret_in_mask[11]``   east  M6     52.880  ``ret_out_mask[7]``    west  M6     55.056  67.014, 53.190     16.362, 53.190
    620  ``ret_in_mask[12]``   east  M6     52.368  ``ret_out_mask[8]``    west  M6     54.544  66.042, 52.650     10.098, 52.650
    621  ``ret_in_mask[13]``   east  M6     51.728  ``ret_out_mask[9]``    west  M6     53.904  67.230, 51.570     12.420, 52.110
    611  ``ret_in_mask[14]``   east  M6     50.320  ``ret_out_mask[10]``   west  M6     53.392  64.854, 52.110     12.960, 52.110
    612  ``ret_in_mask[15]``   east  M6     49.808  ``ret_out_mask[11]``   west  M6     52.880  66.798, 51.030     15.228, 51.030
    226  ``ret_in_data[128]``  east  M6     49.040  ``ret_out_data[0]``    west  M6     49.296  67.230, 50.220     11.772, 50.220
    337  ``ret_in_data[129]``  east  M6     48.528  ``ret_out_data[1]``    west  M6     48.656  65.880, 49.950     10.908, 49.950
    448  ``ret_in_data[130]``  east  M6     48.016  ``ret_out_data[2]``    west  M6     48.144  67.230, 48.870     20.574, 48.870
    543  ``ret_in_data[131]``  east  M6     47.504  ``ret_out_data[3]``    west  M6     47.632  67.230, 48.600     14.310, 48.600
    554  ``ret_in_data[132]``  east  M6     46.864  ``ret_out_data[4]``    west  M6     47.120  66.258, 47.790     10.152, 47.520
    565  ``ret_in_data[133]``  east  M6     46.352  ``ret_out_data[5]``    west  M6     46.480  67.176, 46.710     10.692, 46.710
    576  ``ret_in_data[134]``  east  M6     44.944  ``ret_out_data[6]``    west  M6     45.072  67.230, 45.090     10.260, 45.090
    587  ``ret_in_data[135]``  east  M6     44.432  ``ret_out_data[7]``    west  M6     44.560  67.014, 45.360     11.664, 45.360
    598  ``ret_in_data[136]``  east  M6     43.792  ``ret_out_data[8]``    west  M6     44.048  67.230, 44.550     14.580, 44.550
    609  ``ret_in_data[137]``  east  M6     43.280  ``ret_out_data[9]``    west  M6     43.408  67.230, 43.470     15.066, 43.470
    237  ``ret_in_data[138]``  east  M6     42.768  ``ret_out_data[10]``   west  M6     42.896  66.906, 42.660     11.826, 42.660
    248  ``ret_in_data[139]``  east  M6     42.256  ``ret_out_data[11]``   west  M6     42.384  67.230, 42.120     9.558, 42.120
    259  ``ret_in_data[140]``  east  M6     41.616  ``ret_out_data[12]``   west  M6     41.872  67.014, 40.770     18.090, 40.500
    270  ``ret_in_data[141]``  east  M6     41.104  ``ret_out_data[13]``   west  M6     41.232  64.800, 40.500     18.198, 40.770
    281  ``ret_in_data[142]``  east  M6     39.824  ``ret_out_data[14]``   west  M6     39.952  67.176, 38.340     13.284, 38.880
    292  ``ret_in_data[143]``  east  M6     39.312  ``ret_out_data[15]``   west  M6     39.440  67.230, 39.150     11.448, 39.150
    303  ``ret_in_data[144]``  east  M6     38.672  ``ret_out_data[16]``   west  M6     38.800  66.204, 38.340     10.206, 38.340
    314  ``ret_in_data[145]``  east  M6     38.160  ``ret_out_data[17]``   west  M6     38.288  75.492, 28.080     10.854, 38.070
    325  ``ret_in_data[146]``  east  M6     37.648  ``ret_out_data[18]``   west  M6     37.776  70.956, 28.080     9.558, 37.260
    336  ``ret_in_data[147]``  east  M6     37.136  ``ret_out_data[19]``   west  M6     37.264  72.900, 27.810     4.212, 27.810
    348  ``ret_in_data[148]``  east  M6     36.496  ``ret_out_data[20]``   west  M6     36.624  71.928, 28.080     11.286, 28.080
    359  ``ret_in_data[149]``  east  M6     35.984  ``ret_out_data[21]``   west  M6     36.112  73.872, 27.270     6.804, 27.540
    370  ``ret_in_data[150]``  east  M6     35.472  ``ret_out_data[22]``   west  M6     35.600  74.736, 27.540     8.154, 28.080
    381  ``ret_in_data[151]``  east  M6     34.064  ``ret_out_data[23]``   west  M6     34.192  71.820, 27.540     6.696, 28.080
    392  ``ret_in_data[152]``  east  M6     33.424  ``ret_out_data[24]``   west  M6     33.552  68.634, 27.540     8.964, 27.540
    403  ``ret_in_data[153]``  east  M6     32.912  ``ret_out_data[25]``   west  M6     33.040  73.764, 27.000     7.884, 27.540
    414  ``ret_in_data[154]``  east  M6     32.400  ``ret_out_data[26]``   west  M6     32.528  70.956, 27.270     8.424, 27.540
    425  ``ret_in_data[155]``  east  M6     31.888  ``ret_out_data[27]``   west  M6     32.016  76.464, 27.270     5.292, 27.000
    436  ``ret_in_data[156]``  east  M6     31.248  ``ret_out_data[28]``   west  M6     31.376  70.470, 26.730     9.018, 26.730
    447  ``ret_in_data[157]``  east  M6     30.736  ``ret_out_data[29]``   west  M6     30.864  71.928, 26.190     8.046, 26.190
    459  ``ret_in_data[158]``  east  M6     30.224  ``ret_out_data[30]``   west  M6     30.352  74.736, 27.000     8.316, 27.000
    470  ``ret_in_data[159]``  east  M6     28.816  ``ret_out_data[31]``   west  M6     28.944  72.900, 26.190     8.586, 26.190
    481  ``ret_in_data[160]``  east  M4     28.332  ``ret_out_data[32]``   west  M4     28.428  73.872, 26.190     5.022, 26.460
    492  ``ret_in_data[161]``  east  M4     28.140  ``ret_out_data[33]``   west  M6     28.176  73.386, 26.730     5.346, 26.730
    503  ``ret_in_data[162]``  east  M6     27.920  ``ret_out_data[34]``   west  M4     27.948  74.736, 25.920     8.640, 27.270
    514  ``ret_in_data[163]``  east  M6     27.664  ``ret_out_data[35]``   west  M4     27.756  74.952, 26.190     8.100, 27.270
    525  ``ret_in_data[164]``  east  M6     27.408  ``ret_out_data[36]``   west  M4     27.468  76.680, 25.920     6.966, 25.920
    536  ``ret_in_data[165]``  east  M4     27.180  ``ret_out_data[37]``   west  M4     27.276  69.984, 26.190     6.426, 26.190
    541  ``ret_in_data[166]``  east  M4     26.988  ``ret_out_data[38]``   west  M6     27.024  71.928, 25.650     7.290, 25.650
    542  ``ret_in_data[167]``  east  M6     26.768  ``ret_out_data[39]``   west  M4     26.796  72.900, 25.650     6.048, 25.650
    544  ``ret_in_data[168]``  east  M4     26.508  ``ret_out_data[40]``   west  M6     26.512  73.872, 25.110     7.290, 25.110
    545  ``ret_in_data[169]``  east  M6     26.256  ``ret_out_data[41]``   west  M4     26.316  75.924, 25.650     7.776, 25.920
    546  ``ret_in_data[170]``  east  M4     26.028  ``ret_out_data[42]``   west  M4     26.124  73.764, 24.840     11.286, 24.840
    547  ``ret_in_data[171]``  east  M4     25.836  ``ret_out_data[43]``   west  M6     25.872  67.662, 25.650     5.346, 25.650
    548  ``ret_in_data[172]``  east  M4     25.548  ``ret_out_data[44]``   west  M6     25.616  68.850, 25.110     8.370, 25.110
    549  ``ret_in_data[173]``  east  M4     25.356  ``ret_out_data[45]``   west  M6     25.360  69.228, 25.380     8.640, 25.380
    550  ``ret_in_data[174]``  east  M6     25.104  ``ret_out_data[46]``   west  M4     25.164  68.040, 24.840     12.528, 24.840
    551  ``ret_in_data[175]``  east  M4     24.876  ``ret_out_data[47]``   west  M4     24.972  72.900, 24.570     10.152, 24.570
    552  ``ret_in_data[176]``  east  M4     24.588  ``ret_out_data[48]``   west  M4     24.684  70.956, 24.570     8.856, 24.570
    553  ``ret_in_data[177]``  east  M4     24.204  ``ret_out_data[49]``   west  M4     24.300  73.602, 24.030     11.232, 24.030
    555  ``ret_in_data[178]``  east  M4     23.820  ``ret_out_data[50]``   west  M4     23.916  69.228, 23.760     7.776, 23.760
    556  ``ret_in_data[179]``  east  M6     23.568  ``ret_out_data[51]``   west  M4     23.628  74.952, 23.490     9.180, 23.490
    557  ``ret_in_data[180]``  east  M6     23.312  ``ret_out_data[52]``   west  M4     23.340  75.708, 23.220     14.256, 23.220
    558  ``ret_in_data[181]``  east  M6     23.056  ``ret_out_data[53]``   west  M4     23.148  75.924, 22.950     9.612, 22.950
    559  ``ret_in_data[182]``  east  M4     22.860  ``ret_out_data[54]``   west  M6     22.928  73.872, 22.410     13.716, 22.410
    560  ``ret_in_data[183]``  east  M4     22.668  ``ret_out_data[55]``   west  M6     22.672  74.142, 22.680     11.502, 22.680
    561  ``ret_in_data[184]``  east  M4     22.380  ``ret_out_data[56]``   west  M6     22.416  71.658, 22.140     9.180, 22.140
    562  ``ret_in_data[185]``  east  M6     22.160  ``ret_out_data[57]``   west  M4     22.188  75.924, 21.870     7.776, 21.870
    563  ``ret_in_data[186]``  east  M6     21.904  ``ret_out_data[58]``   west  M4     21.996  73.764, 21.600     9.504, 21.600
    564  ``ret_in_data[187]``  east  M4     21.708  ``ret_out_data[59]``   west  M6     21.776  68.580, 21.330     14.904, 21.330
    566  ``ret_in_data[188]``  east  M4     21.420  ``ret_out_data[60]``   west  M4     21.516  67.608, 21.330     13.284, 21.330
    567  ``ret_in_data[189]``  east  M4     21.228  ``ret_out_data[61]``   west  M6     21.264  71.766, 20.790     10.692, 20.790
    568  ``ret_in_data[190]``  east  M6     21.008  ``ret_out_data[62]``   west  M4     21.036  74.250, 21.060     9.342, 21.060
    569  ``ret_in_data[191]``  east  M6     20.752  ``ret_out_data[63]``   west  M4     20.844  66.744, 20.520     9.180, 20.520
    570  ``ret_in_data[192]``  east  M6     20.496  ``ret_out_data[64]``   west  M4     20.556  71.388, 20.250     11.826, 20.250
    571  ``ret_in_data[193]``  east  M4     20.268  ``ret_out_data[65]``   west  M4     20.364  69.552, 20.250     14.256, 20.250
    572  ``ret_in_data[194]``  east  M4     20.076  ``ret_out_data[66]``   west  M6     20.112  70.956, 19.980     10.800, 19.980
    573  ``ret_in_data[195]``  east  M4     19.788  ``ret_out_data[67]``   west  M4     19.884  75.654, 19.440     10.476, 19.710
    574  ``ret_in_data[196]``  east  M4     19.596  ``ret_out_data[68]``   west  M6     19.600  74.682, 19.440     11.286, 19.440
    575  ``ret_in_data[197]``  east  M6     19.344  ``ret_out_data[69]``   west  M4     19.404  74.952, 19.170     10.044, 19.170
    577  ``ret_in_data[198]``  east  M4     19.020  ``ret_out_data[70]``   west  M4     19.116  73.764, 18.900     11.340, 18.900
    578  ``ret_in_data[199]``  east  M4     18.540  ``ret_out_data[71]``   west  M4     18.732  69.984, 18.360     9.396, 18.360
    579  ``ret_in_data[200]``  east  M4     18.252  ``ret_out_data[72]``   west  M6     18.320  75.492, 18.090     10.098, 18.090
    580  ``ret_in_data[201]``  east  M4     18.060  ``ret_out_data[73]``   west  M6     18.064  71.874, 17.820     9.018, 17.820
    581  ``ret_in_data[202]``  east  M6     17.808  ``ret_out_data[74]``   west  M4     17.868  69.930, 17.820     9.936, 17.820
    582  ``ret_in_data[203]``  east  M6     17.552  ``ret_out_data[75]``   west  M4     17.676  75.924, 17.550     11.826, 17.550
    583  ``ret_in_data[204]``  east  M6     17.296  ``ret_out_data[76]``   west  M4     17.388  71.604, 17.280     12.960, 17.280
    584  ``ret_in_data[205]``  east  M4     17.100  ``ret_out_data[77]``   west  M6     17.168  68.634, 17.010     9.018, 17.010
    585  ``ret_in_data[206]``  east  M4     16.908  ``ret_out_data[78]``   west  M6     16.912  74.196, 16.740     8.478, 16.740
    586  ``ret_in_data[207]``  east  M4     16.620  ``ret_out_data[79]``   west  M4     16.716  75.654, 16.740     16.578, 16.740
    588  ``ret_in_data[208]``  east  M6     16.400  ``ret_out_data[80]``   west  M4     16.428  65.232, 16.200     8.586, 16.200
    589  ``ret_in_data[209]``  east  M6     16.144  ``ret_out_data[81]``   west  M4     16.236  75.492, 15.930     14.040, 15.930
    590  ``ret_in_data[210]``  east  M4     15.948  ``ret_out_data[82]``   west  M6     16.016  66.366, 15.660     8.478, 15.660
    591  ``ret_in_data[211]``  east  M4     15.660  ``ret_out_data[83]``   west  M4     15.756  71.334, 15.660     13.986, 15.660
    592  ``ret_in_data[212]``  east  M4     15.468  ``ret_out_data[84]``   west  M6     15.504  73.872, 15.390     15.120, 15.390
    593  ``ret_in_data[213]``  east  M6     15.248  ``ret_out_data[85]``   west  M4     15.276  69.714, 14.850     8.208, 14.850
    594  ``ret_in_data[214]``  east  M6     14.992  ``ret_out_data[86]``   west  M4     15.084  65.718, 14.850     6.966, 14.850
    595  ``ret_in_data[215]``  east  M6     14.736  ``ret_out_data[87]``   west  M4     14.796  74.736, 14.580     8.748, 14.580
    596  ``ret_in_data[216]``  east  M4     14.508  ``ret_out_data[88]``   west  M4     14.604  75.924, 14.310     13.122, 14.310
    597  ``ret_in_data[217]``  east  M4     14.316  ``ret_out_data[89]``   west  M6     14.352  74.682, 14.040     9.504, 14.040
    599  ``ret_in_data[218]``  east  M6     14.096  ``ret_out_data[90]``   west  M4     14.124  73.872, 13.770     9.234, 13.770
    600  ``ret_in_data[219]``  east  M4     13.836  ``ret_out_data[91]``   west  M6     13.840  74.466, 13.500     8.316, 13.500
    601  ``ret_in_data[220]``  east  M4     13.452  ``ret_out_data[92]``   west  M4     13.548  74.520, 12.960     9.558, 12.960
    602  ``ret_in_data[221]``  east  M4     13.068  ``ret_out_data[93]``   west  M4     13.164  76.680, 12.960     9.018, 12.960
    603  ``ret_in_data[222]``  east  M6     12.816  ``ret_out_data[94]``   west  M4     12.876  73.872, 12.690     12.042, 12.690
    604  ``ret_in_data[223]``  east  M6     12.560  ``ret_out_data[95]``   west  M4     12.588  75.222, 11.880     12.798, 11.880
    605  ``ret_in_data[224]``  east  M6     12.304  ``ret_out_data[96]``   west  M4     12.396  75.924, 12.150     16.578, 12.150
    606  ``ret_in_data[225]``  east  M4     12.108  ``ret_out_data[97]``   west  M6     12.176  76.194, 11.880     12.258, 11.880
    607  ``ret_in_data[226]``  east  M4     11.916  ``ret_out_data[98]``   west  M6     11.920  75.708, 11.340     11.232, 11.610
    608  ``ret_in_data[227]``  east  M4     11.628  ``ret_out_data[99]``   west  M6     11.664  74.736, 11.340     10.314, 11.340
    227  ``ret_in_data[228]``  east  M6     11.408  ``ret_out_data[100]``  west  M4     11.436  76.680, 10.800     10.152, 11.070
    228  ``ret_in_data[229]``  east  M6     11.152  ``ret_out_data[101]``  west  M4     11.244  74.736, 10.260     7.776, 10.260
    229  ``ret_in_data[230]``  east  M4     10.956  ``ret_out_data[102]``  west  M6     11.024  75.708, 10.800     12.744, 10.800
    230  ``ret_in_data[231]``  east  M4     10.668  ``ret_out_data[103]``  west  M4     10.764  76.194, 10.530     11.718, 10.530
    231  ``ret_in_data[232]``  east  M4     10.476  ``ret_out_data[104]``  west  M6     10.512  73.764, 10.260     13.014, 10.260
    232  ``ret_in_data[233]``  east  M6     10.256  ``ret_out_data[105]``  west  M4     10.284  74.304, 9.720      9.558, 9.720
    233  ``ret_in_data[234]``  east  M6     10.000  ``ret_out_data[106]``  west  M4     10.092  69.336, 9.450      9.342, 9.450
    234  ``ret_in_data[235]``  east  M6      9.744  ``ret_out_data[107]``  west  M4      9.804  72.468, 9.180      15.498, 9.180
    235  ``ret_in_data[236]``  east  M4      9.516  ``ret_out_data[108]``  west  M4      9.612  63.828, 9.180      9.180, 9.180
    236  ``ret_in_data[237]``  east  M4      9.324  ``ret_out_data[109]``  west  M6      9.360  70.200, 9.180      10.314, 9.180
    238  ``ret_in_data[238]``  east  M6      9.104  ``ret_out_data[110]``  west  M4      9.132  71.658, 8.640      16.578, 8.640
    239  ``ret_in_data[239]``  east  M4      8.844  ``ret_out_data[111]``  west  M6      8.848  70.308, 8.640      13.122, 8.640
    240  ``ret_in_data[240]``  east  M6      8.592  ``ret_out_data[112]``  west  M4      8.652  74.952, 8.370      17.118, 8.370
    241  ``ret_in_data[241]``  east  M4      8.364  ``ret_out_data[113]``  west  M4      8.460  72.252, 8.100      15.606, 8.370
    242  ``ret_in_data[242]``  east  M4      7.980  ``ret_out_data[114]``  west  M4      8.076  67.068, 7.290      16.200, 7.290
    243  ``ret_in_data[243]``  east  M4      7.500  ``ret_out_data[115]``  west  M4      7.596  74.952, 7.290      15.012, 7.290
    244  ``ret_in_data[244]``  east  M4      7.308  ``ret_out_data[116]``  west  M6      7.312  73.278, 6.210      14.094, 6.210
    245  ``ret_in_data[245]``  east  M6      7.056  ``ret_out_data[117]``  west  M4      7.116  67.986, 6.210      9.072, 6.210
    246  ``ret_in_data[246]``  east  M4      6.828  ``ret_out_data[118]``  west  M4      6.924  75.654, 6.480      14.742, 6.480
    247  ``ret_in_data[247]``  east  M6      6.544  ``ret_out_data[119]``  west  M4      6.636  69.498, 6.210      10.314, 6.210
    249  ``ret_in_data[248]``  east  M4      6.348  ``ret_out_data[120]``  west  M6      6.416  67.230, 5.400      7.776, 5.400
    250  ``ret_in_data[249]``  east  M4      6.156  ``ret_out_data[121]``  west  M6      6.160  72.306, 5.940      16.740, 5.940
    251  ``ret_in_data[250]``  east  M6      5.904  ``ret_out_data[122]``  west  M4      5.964  68.688, 4.590      4.482, 4.590
    252  ``ret_in_data[251]``  east  M6      5.648  ``ret_out_data[123]``  west  M4      5.676  73.440, 4.860      6.480, 5.130
    253  ``ret_in_data[252]``  east  M6      5.392  ``ret_out_data[124]``  west  M4      5.484  70.902, 4.320      5.292, 4.320
    254  ``ret_in_data[253]``  east  M4      5.196  ``ret_out_data[125]``  west  M6      5.264  69.768, 3.510      10.422, 3.510
    255  ``ret_in_data[254]``  east  M4      5.004  ``ret_out_data[126]``  west  M6      5.008  69.066, 3.240      11.610, 3.240
    256  ``ret_in_data[255]``  east  M4      4.716  ``ret_out_data[127]``  west  M6      4.752  71.550, 3.240      9.180, 3.240
    257  ``ret_in_data[256]``  east  M6     48.912  ``ret_out_data[128]``  west  M6     49.040  67.230, 49.950     9.612, 49.950
    258  ``ret_in_data[257]``  east  M6     48.400  ``ret_out_data[129]``  west  M6     48.528  67.230, 49.680     10.314, 49.410
    260  ``ret_in_data[258]``  east  M6     47.888  ``ret_out_data[130]``  west  M6     48.016  66.582, 48.060     10.800, 48.060
    261  ``ret_in_data[259]``  east  M6     47.376  ``ret_out_data[131]``  west  M6     47.504  67.230, 48.330     9.558, 48.330
    262  ``ret_in_data[260]``  east  M6     46.736  ``ret_out_data[132]``  west  M6     46.864  67.230, 47.250     11.502, 47.250
    263  ``ret_in_data[261]``  east  M6     45.328  ``ret_out_data[133]``  west  M6     46.352  67.230, 46.440     12.204, 46.440
    264  ``ret_in_data[262]``  east  M6     44.816  ``ret_out_data[134]``  west  M6     44.944  67.230, 45.900     9.666, 45.900
    265  ``ret_in_data[263]``  east  M6     44.304  ``ret_out_data[135]``  west  M6     44.432  67.230, 44.280     9.558, 44.280
    266  ``ret_in_data[264]``  east  M6     43.664  ``ret_out_data[136]``  west  M6     43.792  67.230, 44.010     10.962, 44.010
    267  ``ret_in_data[265]``  east  M6     43.152  ``ret_out_data[137]``  west  M6     43.280  67.230, 43.200     10.638, 43.200
    268  ``ret_in_data[266]``  east  M6     42.640  ``ret_out_data[138]``  west  M6     42.768  67.230, 42.930     15.066, 42.930
    269  ``ret_in_data[267]``  east  M6     42.128  ``ret_out_data[139]``  west  M6     42.256  66.798, 41.580     10.692, 41.580
    271  ``ret_in_data[268]``  east  M6     41.488  ``ret_out_data[140]``  west  M6     41.616  66.960, 40.500     19.872, 40.770
    272  ``ret_in_data[269]``  east  M6     40.976  ``ret_out_data[141]``  west  M6     41.104  66.744, 39.960     15.660, 39.960
    273  ``ret_in_data[270]``  east  M6     39.696  ``ret_out_data[142]``  west  M6     39.824  67.230, 39.420     18.414, 39.420
    274  ``ret_in_data[271]``  east  M6     39.184  ``ret_out_data[143]``  west  M6     39.312  67.230, 38.610     10.044, 39.150
    275  ``ret_in_data[272]``  east  M6     38.544  ``ret_out_data[144]``  west  M6     38.672  64.314, 38.610     16.200, 38.610
    276  ``ret_in_data[273]``  east  M6     38.032  ``ret_out_data[145]``  west  M6     38.160  76.464, 28.080     10.098, 37.260
    277  ``ret_in_data[274]``  east  M6     37.520  ``ret_out_data[146]``  west  M6     37.648  75.924, 27.810     9.612, 36.990
    278  ``ret_in_data[275]``  east  M6     37.008  ``ret_out_data[147]``  west  M6     37.136  74.952, 27.810     8.694, 28.080
    279  ``ret_in_data[276]``  east  M6     36.368  ``ret_out_data[148]``  west  M6     36.496  75.492, 27.270     7.560, 27.270
    280  ``ret_in_data[277]``  east  M6     35.856  ``ret_out_data[149]``  west  M6     35.984  75.708, 27.000     6.156, 27.000
    282  ``ret_in_data[278]``  east  M6     34.448  ``ret_out_data[150]``  west  M6     35.472  69.984, 28.080     7.614, 28.080
    283  ``ret_in_data[279]``  east  M6     33.936  ``ret_out_data[151]``  west  M6     34.064  71.928, 27.270     7.938, 27.810
    284  ``ret_in_data[280]``  east  M6     33.296  ``ret_out_data[152]``  west  M6     33.424  75.708, 27.540     9.234, 28.080
    285  ``ret_in_data[281]``  east  M6     32.784  ``ret_out_data[153]``  west  M6     32.912  71.442, 26.730     6.858, 26.730
    286  ``ret_in_data[282]``  east  M6     32.272  ``ret_out_data[154]``  west  M6     32.400  70.848, 27.540     6.156, 27.270
    287  ``ret_in_data[283]``  east  M6     31.760  ``ret_out_data[155]``  west  M6     31.888  74.736, 26.460     6.102, 26.460
    288  ``ret_in_data[284]``  east  M6     31.120  ``ret_out_data[156]``  west  M6     31.248  72.792, 26.460     7.722, 26.460
    289  ``ret_in_data[285]``  east  M6     30.608  ``ret_out_data[157]``  west  M6     30.736  76.464, 26.730     16.092, 27.540
    290  ``ret_in_data[286]``  east  M6     30.096  ``ret_out_data[158]``  west  M6     30.224  76.680, 27.000     7.776, 27.000
    291  ``ret_in_data[287]``  east  M6     28.688  ``ret_out_data[159]``  west  M6     28.816  67.986, 26.460     5.562, 26.460
    293  ``ret_in_data[288]``  east  M6     28.304  ``ret_out_data[160]``  west  M4     28.332  68.364, 26.730     7.938, 26.730
    294  ``ret_in_data[289]``  east  M6     28.048  ``ret_out_data[161]``  west  M4     28.140  68.850, 26.190     6.966, 26.190
    295  ``ret_in_data[290]``  east  M4     27.852  ``ret_out_data[162]``  west  M6     27.920  71.820, 26.460     11.772, 26.460
    296  ``ret_in_data[291]``  east  M4     27.660  ``ret_out_data[163]``  west  M6     27.664  76.680, 26.460     7.344, 27.540
    297  ``ret_in_data[292]``  east  M4     27.372  ``ret_out_data[164]``  west  M6     27.408  67.878, 26.190     7.506, 26.190
    298  ``ret_in_data[293]``  east  M6     27.152  ``ret_out_data[165]``  west  M4     27.180  75.924, 26.190     7.236, 27.000
    299  ``ret_in_data[294]``  east  M6     26.896  ``ret_out_data[166]``  west  M4     26.988  75.708, 26.460     4.482, 26.460
    300  ``ret_in_data[295]``  east  M4     26.700  ``ret_out_data[167]``  west  M6     26.768  70.200, 25.380     7.560, 25.380
    301  ``ret_in_data[296]``  east  M4     26.412  ``ret_out_data[168]``  west  M4     26.508  69.984, 25.650     8.370, 25.650
    302  ``ret_in_data[297]``  east  M4     26.220  ``ret_out_data[169]``  west  M6     26.256  75.708, 25.920     6.156, 25.920
    304  ``ret_in_data[298]``  east  M6     26.000  ``ret_out_data[170]``  west  M4     26.028  71.928, 25.110     6.156, 25.110
    305  ``ret_in_data[299]``  east  M6     25.744  ``ret_out_data[171]``  west  M4     25.836  66.042, 24.570     9.180, 24.300
    306  ``ret_in_data[300]``  east  M6     25.488  ``ret_out_data[172]``  west  M4     25.548  67.446, 25.380     8.100, 25.380
    307  ``ret_in_data[301]``  east  M4     25.260  ``ret_out_data[173]``  west  M4     25.356  67.878, 25.110     7.830, 25.110
    308  ``ret_in_data[302]``  east  M4     25.068  ``ret_out_data[174]``  west  M6     25.104  69.282, 24.840     8.802, 24.840
    309  ``ret_in_data[303]``  east  M6     24.848  ``ret_out_data[175]``  west  M4     24.876  71.928, 24.570     9.396, 24.570
    310  ``ret_in_data[304]``  east  M4     24.492  ``ret_out_data[176]``  west  M4     24.588  70.200, 24.300     11.016, 24.300
    311  ``ret_in_data[305]``  east  M4     24.108  ``ret_out_data[177]``  west  M4     24.204  69.984, 24.030     8.586, 24.030
    312  ``ret_in_data[306]``  east  M4     23.724  ``ret_out_data[178]``  west  M4     23.820  67.500, 23.760     8.478, 23.760
    313  ``ret_in_data[307]``  east  M6     23.440  ``ret_out_data[179]``  west  M6     23.568  74.736, 23.220     14.850, 23.220
    315  ``ret_in_data[308]``  east  M4     23.244  ``ret_out_data[180]``  west  M6     23.312  73.764, 23.220     13.716, 23.220
    316  ``ret_in_data[309]``  east  M4     23.052  ``ret_out_data[181]``  west  M6     23.056  74.952, 22.950     13.824, 22.950
    317  ``ret_in_data[310]``  east  M6     22.800  ``ret_out_data[182]``  west  M4     22.860  69.660, 22.680     9.126, 22.680
    318  ``ret_in_data[311]``  east  M6     22.544  ``ret_out_data[183]``  west  M4     22.668  68.472, 22.140     8.370, 22.140
    319  ``ret_in_data[312]``  east  M6     22.288  ``ret_out_data[184]``  west  M4     22.380  73.764, 22.140     16.632, 22.140
    320  ``ret_in_data[313]``  east  M4     22.092  ``ret_out_data[185]``  west  M6     22.160  74.736, 21.600     11.934, 21.600
    321  ``ret_in_data[314]``  east  M4     21.900  ``ret_out_data[186]``  west  M6     21.904  75.708, 21.600     13.284, 21.600
    322  ``ret_in_data[315]``  east  M4     21.612  ``ret_out_data[187]``  west  M4     21.708  71.604, 21.600     10.044, 21.600
    323  ``ret_in_data[316]``  east  M6     21.392  ``ret_out_data[188]``  west  M4     21.420  69.552, 21.330     10.314, 21.330
    324  ``ret_in_data[317]``  east  M6     21.136  ``ret_out_data[189]``  west  M4     21.228  75.924, 20.790     8.586, 20.790
    326  ``ret_in_data[318]``  east  M4     20.940  ``ret_out_data[190]``  west  M6     21.008  66.312, 20.790     10.152, 20.790
    327  ``ret_in_data[319]``  east  M4     20.652  ``ret_out_data[191]``  west  M6     20.752  69.984, 20.520     14.148, 20.520
    328  ``ret_in_data[320]``  east  M4     20.460  ``ret_out_data[192]``  west  M6     20.496  66.690, 20.250     9.342, 20.250
    329  ``ret_in_data[321]``  east  M6     20.240  ``ret_out_data[193]``  west  M4     20.268  67.068, 19.980     14.094, 19.980
    330  ``ret_in_data[322]``  east  M6     19.984  ``ret_out_data[194]``  west  M4     20.076  75.924, 19.710     9.936, 19.710
    331  ``ret_in_data[323]``  east  M6     19.728  ``ret_out_data[195]``  west  M4     19.788  73.710, 19.440     8.478, 19.440
    332  ``ret_in_data[324]``  east  M4     19.500  ``ret_out_data[196]``  west  M4     19.596  74.736, 18.900     10.800, 18.900
    333  ``ret_in_data[325]``  east  M4     19.308  ``ret_out_data[197]``  west  M6     19.344  73.872, 19.170     9.396, 19.170
    334  ``ret_in_data[326]``  east  M4     18.924  ``ret_out_data[198]``  west  M4     19.020  75.222, 18.630     9.990, 18.630
    335  ``ret_in_data[327]``  east  M4     18.444  ``ret_out_data[199]``  west  M4     18.540  73.332, 18.360     10.638, 18.360
    338  ``ret_in_data[328]``  east  M6     18.192  ``ret_out_data[200]``  west  M4     18.252  73.872, 18.090     10.800, 18.090
    339  ``ret_in_data[329]``  east  M4     17.964  ``ret_out_data[201]``  west  M4     18.060  70.902, 17.820     10.476, 17.820
    340  ``ret_in_data[330]``  east  M4     17.772  ``ret_out_data[202]``  west  M6     17.808  74.952, 17.550     14.256, 17.550
    341  ``ret_in_data[331]``  east  M4     17.484  ``ret_out_data[203]``  west  M6     17.552  74.736, 17.280     14.094, 17.280
    342  ``ret_in_data[332]``  east  M4     17.292  ``ret_out_data[204]``  west  M6     17.296  73.764, 17.280     13.554, 17.280
    343  ``ret_in_data[333]``  east  M6     17.040  ``ret_out_data[205]``  west  M4     17.100  75.978, 17.010     7.776, 17.010
    344  ``ret_in_data[334]``  east  M4     16.812  ``ret_out_data[206]``  west  M4     16.908  75.924, 16.470     15.444, 16.470
    345  ``ret_in_data[335]``  east  M6     16.528  ``ret_out_data[207]``  west  M4     16.620  67.608, 16.200     7.776, 16.200
    346  ``ret_in_data[336]``  east  M4     16.332  ``ret_out_data[208]``  west  M6     16.400  64.800, 15.930     13.500, 15.930
    347  ``ret_in_data[337]``  east  M4     16.140  ``ret_out_data[209]``  west  M6     16.144  71.604, 16.200     12.366, 16.200
    349  ``ret_in_data[338]``  east  M6     15.888  ``ret_out_data[210]``  west  M4     15.948  69.984, 15.660     13.446, 15.660
    350  ``ret_in_data[339]``  east  M6     15.632  ``ret_out_data[211]``  west  M4     15.660  74.952, 15.390     10.476, 15.390
    351  ``ret_in_data[340]``  east  M6     15.376  ``ret_out_data[212]``  west  M4     15.468  75.924, 15.390     14.580, 15.390
    352  ``ret_in_data[341]``  east  M4     15.180  ``ret_out_data[213]``  west  M6     15.248  70.308, 15.120     15.768, 15.120
    353  ``ret_in_data[342]``  east  M4     14.988  ``ret_out_data[214]``  west  M6     14.992  73.278, 14.850     9.288, 14.580
    354  ``ret_in_data[343]``  east  M4     14.700  ``ret_out_data[215]``  west  M6     14.736  73.764, 14.580     8.208, 14.580
    355  ``ret_in_data[344]``  east  M6     14.480  ``ret_out_data[216]``  west  M4     14.508  76.194, 13.770     12.528, 13.770
    356  ``ret_in_data[345]``  east  M6     14.224  ``ret_out_data[217]``  west  M4     14.316  74.952, 14.310     13.716, 14.310
    357  ``ret_in_data[346]``  east  M4     14.028  ``ret_out_data[218]``  west  M6     14.096  75.222, 13.770     8.694, 13.770
    358  ``ret_in_data[347]``  east  M4     13.740  ``ret_out_data[219]``  west  M4     13.836  75.654, 13.500     11.016, 13.500
    360  ``ret_in_data[348]``  east  M4     13.356  ``ret_out_data[220]``  west  M4     13.452  74.952, 13.230     9.018, 13.230
    361  ``ret_in_data[349]``  east  M4     12.972  ``ret_out_data[221]``  west  M4     13.068  75.924, 12.690     10.962, 12.690
    362  ``ret_in_data[350]``  east  M4     12.780  ``ret_out_data[222]``  west  M6     12.816  74.952, 12.690     11.502, 12.690
    363  ``ret_in_data[351]``  east  M4     12.492  ``ret_out_data[223]``  west  M6     12.560  76.518, 12.420     7.776, 12.420
    364  ``ret_in_data[352]``  east  M4     12.300  ``ret_out_data[224]``  west  M6     12.304  73.872, 12.150     14.364, 12.150
    365  ``ret_in_data[353]``  east  M6     12.048  ``ret_out_data[225]``  west  M4     12.108  76.626, 11.610     16.956, 11.610
    366  ``ret_in_data[354]``  east  M4     11.820  ``ret_out_data[226]``  west  M4     11.916  75.654, 11.610     8.964, 11.610
    367  ``ret_in_data[355]``  east  M6     11.536  ``ret_out_data[227]``  west  M4     11.628  76.680, 11.340     9.396, 11.340
    368  ``ret_in_data[356]``  east  M4     11.340  ``ret_out_data[228]``  west  M6     11.408  74.952, 11.070     10.692, 11.070
    369  ``ret_in_data[357]``  east  M4     11.148  ``ret_out_data[229]``  west  M6     11.152  73.764, 10.800     8.424, 10.800
    371  ``ret_in_data[358]``  east  M6     10.896  ``ret_out_data[230]``  west  M4     10.956  75.222, 10.530     12.258, 10.530
    372  ``ret_in_data[359]``  east  M6     10.640  ``ret_out_data[231]``  west  M4     10.668  75.708, 10.260     12.474, 10.260
    373  ``ret_in_data[360]``  east  M6     10.384  ``ret_out_data[232]``  west  M4     10.476  70.092, 9.990      8.370, 10.260
    374  ``ret_in_data[361]``  east  M4     10.188  ``ret_out_data[233]``  west  M6     10.256  67.770, 9.720      8.424, 9.720
    375  ``ret_in_data[362]``  east  M4      9.996  ``ret_out_data[234]``  west  M6     10.000  71.820, 9.450      9.882, 9.450
    376  ``ret_in_data[363]``  east  M4      9.708  ``ret_out_data[235]``  west  M6      9.744  70.848, 9.450      8.802, 9.450
    377  ``ret_in_data[364]``  east  M6      9.488  ``ret_out_data[236]``  west  M4      9.516  64.854, 8.910      13.338, 9.180
    378  ``ret_in_data[365]``  east  M6      9.232  ``ret_out_data[237]``  west  M4      9.324  66.096, 8.910      16.902, 8.910
    379  ``ret_in_data[366]``  east  M4      9.036  ``ret_out_data[238]``  west  M6      9.104  73.224, 8.370      15.066, 8.370
    380  ``ret_in_data[367]``  east  M4      8.748  ``ret_out_data[239]``  west  M4      8.844  62.370, 8.640      18.468, 8.640
    382  ``ret_in_data[368]``  east  M4      8.556  ``ret_out_data[240]``  west  M6      8.592  70.740, 8.100      16.578, 8.100
    383  ``ret_in_data[369]``  east  M4      8.268  ``ret_out_data[241]``  west  M4      8.364  69.930, 7.830      10.206, 7.830
    384  ``ret_in_data[370]``  east  M4      7.788  ``ret_out_data[242]``  west  M4      7.980  70.902, 7.830      13.338, 7.830
    385  ``ret_in_data[371]``  east  M6      7.440  ``ret_out_data[243]``  west  M4      7.500  68.526, 7.290      15.552, 7.290
    386  ``ret_in_data[372]``  east  M4      7.212  ``ret_out_data[244]``  west  M4      7.308  71.928, 7.020      15.714, 7.020
    387  ``ret_in_data[373]``  east  M4      7.020  ``ret_out_data[245]``  west  M6      7.056  75.924, 6.750      14.742, 6.750
    388  ``ret_in_data[374]``  east  M4      6.732  ``ret_out_data[246]``  west  M4      6.828  74.952, 6.750      15.282, 6.750
    389  ``ret_in_data[375]``  east  M4      6.540  ``ret_out_data[247]``  west  M6      6.544  70.740, 6.210      8.370, 6.210
    390  ``ret_in_data[376]``  east  M6      6.288  ``ret_out_data[248]``  west  M4      6.348  70.578, 5.670      7.722, 5.670
    391  ``ret_in_data[377]``  east  M4      6.060  ``ret_out_data[249]``  west  M4      6.156  70.902, 5.130      7.668, 4.860
    393  ``ret_in_data[378]``  east  M6      5.776  ``ret_out_data[250]``  west  M6      5.904  72.468, 4.860      13.338, 5.400
    394  ``ret_in_data[379]``  east  M4      5.580  ``ret_out_data[251]``  west  M6      5.648  65.502, 5.400      9.072, 5.400
    395  ``ret_in_data[380]``  east  M4      5.388  ``ret_out_data[252]``  west  M6      5.392  69.390, 5.130      14.742, 5.130
    396  ``ret_in_data[381]``  east  M6      5.136  ``ret_out_data[253]``  west  M4      5.196  72.468, 3.780      10.098, 3.780
    397  ``ret_in_data[382]``  east  M6      4.880  ``ret_out_data[254]``  west  M4      5.004  69.930, 4.320      5.292, 4.590
    398  ``ret_in_data[383]``  east  M6      4.624  ``ret_out_data[255]``  west  M4      4.716  70.092, 2.700      12.366, 2.700
    399  ``ret_in_data[384]``  east  M6     48.784  ``ret_out_data[256]``  west  M6     48.912  65.826, 49.410     9.936, 49.680
    400  ``ret_in_data[385]``  east  M6     48.272  ``ret_out_data[257]``  west  M6     48.400  67.230, 49.410     11.718, 49.410
    401  ``ret_in_data[386]``  east  M6     47.760  ``ret_out_data[258]``  west  M6     47.888  62.910, 47.790     9.612, 47.790
    402  ``ret_in_data[387]``  east  M6     47.248  ``ret_out_data[259]``  west  M6     47.376  67.230, 47.790     10.152, 47.790
    404  ``ret_in_data[388]``  east  M6     46.608  ``ret_out_data[260]``  west  M6     46.736  67.230, 46.980     10.098, 46.980
    405  ``ret_in_data[389]``  east  M6     45.200  ``ret_out_data[261]``  west  M6     45.328  67.230, 46.170     9.666, 46.170
    406  ``ret_in_data[390]``  east  M6     44.688  ``ret_out_data[262]``  west  M6     44.816  67.014, 45.630     10.800, 45.090
    407  ``ret_in_data[391]``  east  M6     44.176  ``ret_out_data[263]``  west  M6     44.304  66.960, 44.820     9.558, 44.820
    408  ``ret_in_data[392]``  east  M6     43.536  ``ret_out_data[264]``  west  M6     43.664  67.230, 43.740     10.962, 43.740
    409  ``ret_in_data[393]``  east  M6     43.024  ``ret_out_data[265]``  west  M6     43.152  66.258, 42.930     10.206, 42.930
    410  ``ret_in_data[394]``  east  M6     42.512  ``ret_out_data[266]``  west  M6     42.640  66.744, 42.390     10.584, 42.390
    411  ``ret_in_data[395]``  east  M6     42.000  ``ret_out_data[267]``  west  M6     42.128  67.230, 41.310     20.736, 41.310
    412  ``ret_in_data[396]``  east  M6     41.360  ``ret_out_data[268]``  west  M6     41.488  66.636, 41.040     11.016, 41.040
    413  ``ret_in_data[397]``  east  M6     40.848  ``ret_out_data[269]``  west  M6     40.976  67.230, 39.690     17.388, 39.690
    415  ``ret_in_data[398]``  east  M6     39.568  ``ret_out_data[270]``  west  M6     39.696  67.068, 38.880     12.798, 38.610
    416  ``ret_in_data[399]``  east  M6     39.056  ``ret_out_data[271]``  west  M6     39.184  63.990, 38.880     12.420, 38.880
    417  ``ret_in_data[400]``  east  M6     38.416  ``ret_out_data[272]``  west  M6     38.544  73.872, 28.080     9.558, 37.530
    418  ``ret_in_data[401]``  east  M6     37.904  ``ret_out_data[273]``  west  M6     38.032  72.900, 28.080     10.098, 37.530
    419  ``ret_in_data[402]``  east  M6     37.392  ``ret_out_data[274]``  west  M6     37.520  73.872, 27.810     10.800, 27.810
    420  ``ret_in_data[403]``  east  M6     36.880  ``ret_out_data[275]``  west  M6     37.008  76.680, 27.540     5.994, 27.810
    421  ``ret_in_data[404]``  east  M6     36.240  ``ret_out_data[276]``  west  M6     36.368  73.764, 27.540     5.940, 27.540
    422  ``ret_in_data[405]``  east  M6     35.728  ``ret_out_data[277]``  west  M6     35.856  69.984, 27.810     5.184, 27.810
    423  ``ret_in_data[406]``  east  M6     34.320  ``ret_out_data[278]``  west  M6     34.448  69.876, 27.540     5.346, 27.540
    424  ``ret_in_data[407]``  east  M6     33.808  ``ret_out_data[279]``  west  M6     33.936  70.956, 27.810     8.478, 27.810
    426  ``ret_in_data[408]``  east  M6     33.168  ``ret_out_data[280]``  west  M6     33.296  71.928, 27.810     7.398, 27.810
    427  ``ret_in_data[409]``  east  M6     32.656  ``ret_out_data[281]``  west  M6     32.784  72.792, 27.540     9.504, 27.540
    428  ``ret_in_data[410]``  east  M6     32.144  ``ret_out_data[282]``  west  M6     32.272  72.900, 27.270     6.858, 27.270
    429  ``ret_in_data[411]``  east  M6     31.632  ``ret_out_data[283]``  west  M6     31.760  75.492, 26.730     8.478, 26.730
    430  ``ret_in_data[412]``  east  M6     30.992  ``ret_out_data[284]``  west  M6     31.120  73.764, 26.460     6.642, 26.460
    431  ``ret_in_data[413]``  east  M6     30.480  ``ret_out_data[285]``  west  M6     30.608  69.876, 26.460     8.262, 26.460
    432  ``ret_in_data[414]``  east  M6     29.072  ``ret_out_data[286]``  west  M6     30.096  69.984, 27.270     9.180, 27.270
    433  ``ret_in_data[415]``  east  M6     28.432  ``ret_out_data[287]``  west  M6     28.688  72.414, 26.730     6.156, 26.730
    434  ``ret_in_data[416]``  east  M4     28.236  ``ret_out_data[288]``  west  M6     28.304  70.848, 26.460     7.182, 26.460
    435  ``ret_in_data[417]``  east  M4     28.044  ``ret_out_data[289]``  west  M6     28.048  69.498, 26.730     7.398, 26.730
    437  ``ret_in_data[418]``  east  M6     27.792  ``ret_out_data[290]``  west  M4     27.852  73.764, 25.920     10.098, 25.920
    438  ``ret_in_data[419]``  east  M6     27.536  ``ret_out_data[291]``  west  M4     27.660  69.984, 25.110     6.750, 25.110
    439  ``ret_in_data[420]``  east  M6     27.280  ``ret_out_data[292]``  west  M4     27.372  73.872, 25.650     6.750, 25.650
    440  ``ret_in_data[421]``  east  M4     27.084  ``ret_out_data[293]``  west  M6     27.152  74.952, 25.650     6.696, 27.000
    441  ``ret_in_data[422]``  east  M4     26.892  ``ret_out_data[294]``  west  M6     26.896  68.418, 25.920     9.018, 25.920
    442  ``ret_in_data[423]``  east  M4     26.604  ``ret_out_data[295]``  west  M4     26.700  70.956, 26.190     8.478, 25.920
    443  ``ret_in_data[424]``  east  M6     26.384  ``ret_out_data[296]``  west  M4     26.412  72.792, 25.920     9.558, 25.920
    444  ``ret_in_data[425]``  east  M6     26.128  ``ret_out_data[297]``  west  M4     26.220  70.956, 25.650     7.830, 25.650
    445  ``ret_in_data[426]``  east  M4     25.932  ``ret_out_data[298]``  west  M6     26.000  72.900, 25.110     8.910, 25.110
    446  ``ret_in_data[427]``  east  M4     25.644  ``ret_out_data[299]``  west  M6     25.744  70.956, 25.110     9.450, 25.110
    449  ``ret_in_data[428]``  east  M4     25.452  ``ret_out_data[300]``  west  M6     25.488  71.172, 25.380     6.858, 25.380
    450  ``ret_in_data[429]``  east  M6     25.232  ``ret_out_data[301]``  west  M4     25.260  69.984, 24.570     10.800, 24.570
    451  ``ret_in_data[430]``  east  M6     24.976  ``ret_out_data[302]``  west  M4     25.068  71.172, 24.300     12.960, 24.300
    452  ``ret_in_data[431]``  east  M6     24.720  ``ret_out_data[303]``  west  M6     24.848  72.630, 24.030     9.288, 24.030
    453  ``ret_in_data[432]``  east  M4     24.396  ``ret_out_data[304]``  west  M4     24.492  72.144, 24.300     13.500, 24.300
    454  ``ret_in_data[433]``  east  M4     24.012  ``ret_out_data[305]``  west  M4     24.108  67.824, 24.030     7.776, 24.030
    455  ``ret_in_data[434]``  east  M6     23.696  ``ret_out_data[306]``  west  M4     23.724  73.872, 23.490     8.640, 23.490
    456  ``ret_in_data[435]``  east  M4     23.436  ``ret_out_data[307]``  west  M6     23.440  75.924, 23.490     8.100, 23.490
    457  ``ret_in_data[436]``  east  M6     23.184  ``ret_out_data[308]``  west  M4     23.244  76.680, 23.220     12.096, 23.220
    458  ``ret_in_data[437]``  east  M4     22.956  ``ret_out_data[309]``  west  M4     23.052  71.712, 22.680     9.936, 22.680
    460  ``ret_in_data[438]``  east  M4     22.764  ``ret_out_data[310]``  west  M6     22.800  67.554, 22.680     14.958, 22.680
    461  ``ret_in_data[439]``  east  M4     22.476  ``ret_out_data[311]``  west  M6     22.544  74.952, 22.410     16.794, 22.410
    462  ``ret_in_data[440]``  east  M4     22.284  ``ret_out_data[312]``  west  M6     22.288  70.038, 22.140     7.776, 22.140
    463  ``ret_in_data[441]``  east  M6     22.032  ``ret_out_data[313]``  west  M4     22.092  74.952, 21.870     8.586, 21.870
    464  ``ret_in_data[442]``  east  M4     21.804  ``ret_out_data[314]``  west  M4     21.900  66.852, 21.600     8.964, 21.600
    465  ``ret_in_data[443]``  east  M6     21.520  ``ret_out_data[315]``  west  M4     21.612  70.524, 21.330     12.744, 21.330
    466  ``ret_in_data[444]``  east  M4     21.324  ``ret_out_data[316]``  west  M6     21.392  69.552, 21.060     9.180, 21.330
    467  ``ret_in_data[445]``  east  M4     21.132  ``ret_out_data[317]``  west  M6     21.136  73.278, 21.060     9.882, 21.060
    468  ``ret_in_data[446]``  east  M6     20.880  ``ret_out_data[318]``  west  M4     20.940  74.952, 20.790     11.664, 20.790
    469  ``ret_in_data[447]``  east  M6     20.624  ``ret_out_data[319]``  west  M4     20.652  71.712, 20.520     12.960, 20.520
    471  ``ret_in_data[448]``  east  M6     20.368  ``ret_out_data[320]``  west  M4     20.460  67.878, 20.250     12.366, 20.250
    472  ``ret_in_data[449]``  east  M4     20.172  ``ret_out_data[321]``  west  M6     20.240  69.984, 19.980     10.206, 19.980
    473  ``ret_in_data[450]``  east  M4     19.980  ``ret_out_data[322]``  west  M6     19.984  74.952, 19.710     12.366, 19.710
    474  ``ret_in_data[451]``  east  M4     19.692  ``ret_out_data[323]``  west  M6     19.728  72.738, 19.440     11.826, 19.440
    475  ``ret_in_data[452]``  east  M6     19.472  ``ret_out_data[324]``  west  M4     19.500  75.924, 19.170     13.500, 19.170
    476  ``ret_in_data[453]``  east  M4     19.212  ``ret_out_data[325]``  west  M4     19.308  75.708, 18.900     9.504, 18.900
    477  ``ret_in_data[454]``  east  M4     18.828  ``ret_out_data[326]``  west  M4     18.924  65.664, 18.360     10.098, 18.360
    478  ``ret_in_data[455]``  east  M4     18.348  ``ret_out_data[327]``  west  M4     18.444  76.464, 18.090     11.340, 18.090
    479  ``ret_in_data[456]``  east  M4     18.156  ``ret_out_data[328]``  west  M6     18.192  67.554, 17.820     11.016, 17.820
    480  ``ret_in_data[457]``  east  M6     17.936  ``ret_out_data[329]``  west  M4     17.964  68.688, 17.820     13.392, 17.820
    482  ``ret_in_data[458]``  east  M6     17.680  ``ret_out_data[330]``  west  M4     17.772  73.872, 17.550     12.366, 17.550
    483  ``ret_in_data[459]``  east  M6     17.424  ``ret_out_data[331]``  west  M4     17.484  75.708, 17.280     11.826, 17.280
    484  ``ret_in_data[460]``  east  M4     17.196  ``ret_out_data[332]``  west  M4     17.292  74.952, 17.010     9.558, 17.010
    485  ``ret_in_data[461]``  east  M4     17.004  ``ret_out_data[333]``  west  M6     17.040  73.224, 16.740     14.364, 16.740
    486  ``ret_in_data[462]``  east  M6     16.784  ``ret_out_data[334]``  west  M4     16.812  74.952, 16.470     15.984, 16.470
    487  ``ret_in_data[463]``  east  M4     16.524  ``ret_out_data[335]``  west  M6     16.528  73.872, 16.470     13.284, 16.470
    488  ``ret_in_data[464]``  east  M6     16.272  ``ret_out_data[336]``  west  M4     16.332  69.498, 16.200     10.476, 16.200
    489  ``ret_in_data[465]``  east  M4     16.044  ``ret_out_data[337]``  west  M4     16.140  72.522, 15.660     10.854, 15.660
    490  ``ret_in_data[466]``  east  M4     15.852  ``ret_out_data[338]``  west  M6     15.888  73.872, 15.930     15.930, 15.930
    491  ``ret_in_data[467]``  east  M4     15.564  ``ret_out_data[339]``  west  M6     15.632  63.612, 15.390     11.016, 15.390
    493  ``ret_in_data[468]``  east  M4     15.372  ``ret_out_data[340]``  west  M6     15.376  67.554, 15.120     12.528, 15.120
    494  ``ret_in_data[469]``  east  M6     15.120  ``ret_out_data[341]``  west  M4     15.180  71.280, 15.120     8.802, 15.120
    495  ``ret_in_data[470]``  east  M4     14.892  ``ret_out_data[342]``  west  M4     14.988  67.176, 14.850     7.668, 14.850
    496  ``ret_in_data[471]``  east  M6     14.608  ``ret_out_data[343]``  west  M4     14.700  76.680, 14.580     7.668, 14.580
    497  ``ret_in_data[472]``  east  M4     14.412  ``ret_out_data[344]``  west  M6     14.480  76.626, 14.040     8.424, 14.040
    498  ``ret_in_data[473]``  east  M4     14.220  ``ret_out_data[345]``  west  M6     14.224  75.654, 14.040     8.964, 14.040
    499  ``ret_in_data[474]``  east  M6     13.968  ``ret_out_data[346]``  west  M4     14.028  76.680, 13.500     10.476, 13.500
    500  ``ret_in_data[475]``  east  M4     13.644  ``ret_out_data[347]``  west  M4     13.740  73.872, 13.230     9.558, 13.230
    501  ``ret_in_data[476]``  east  M4     13.260  ``ret_out_data[348]``  west  M4     13.356  75.708, 12.960     8.154, 12.960
    502  ``ret_in_data[477]``  east  M6     12.944  ``ret_out_data[349]``  west  M4     12.972  75.924, 13.230     8.478, 13.230
    504  ``ret_in_data[478]``  east  M6     12.688  ``ret_out_data[350]``  west  M4     12.780  75.546, 12.420     12.474, 12.420
    505  ``ret_in_data[479]``  east  M6     12.432  ``ret_out_data[351]``  west  M4     12.492  74.574, 12.420     9.072, 12.420
    506  ``ret_in_data[480]``  east  M4     12.204  ``ret_out_data[352]``  west  M4     12.300  74.952, 12.150     8.856, 12.150
    507  ``ret_in_data[481]``  east  M4     12.012  ``ret_out_data[353]``  west  M6     12.048  74.250, 11.880     8.586, 11.880
    508  ``ret_in_data[482]``  east  M4     11.724  ``ret_out_data[354]``  west  M4     11.820  75.924, 11.070     9.396, 11.070
    509  ``ret_in_data[483]``  east  M4     11.532  ``ret_out_data[355]``  west  M6     11.536  73.764, 11.340     8.856, 11.340
    510  ``ret_in_data[484]``  east  M6     11.280  ``ret_out_data[356]``  west  M4     11.340  74.736, 10.800     11.016, 10.800
    511  ``ret_in_data[485]``  east  M4     11.052  ``ret_out_data[357]``  west  M4     11.148  75.924, 9.990      9.666, 9.990
    512  ``ret_in_data[486]``  east  M6     10.768  ``ret_out_data[358]``  west  M6     10.896  76.680, 10.260     9.018, 10.260
    513  ``ret_in_data[487]``  east  M4     10.572  ``ret_out_data[359]``  west  M6     10.640  74.952, 9.990      9.126, 9.990
    515  ``ret_in_data[488]``  east  M4     10.380  ``ret_out_data[360]``  west  M6     10.384  64.584, 10.260     6.858, 10.260
    516  ``ret_in_data[489]``  east  M6     10.128  ``ret_out_data[361]``  west  M4     10.188  75.276, 9.720      7.776, 9.720
    517  ``ret_in_data[490]``  east  M6      9.872  ``ret_out_data[362]``  west  M4      9.996  73.440, 9.180      11.934, 9.180
    518  ``ret_in_data[491]``  east  M6      9.616  ``ret_out_data[363]``  west  M4      9.708  74.412, 9.180      18.630, 9.180
    519  ``ret_in_data[492]``  east  M4      9.420  ``ret_out_data[364]``  west  M6      9.488  75.924, 8.370      11.340, 8.370
    520  ``ret_in_data[493]``  east  M4      9.228  ``ret_out_data[365]``  west  M6      9.232  72.684, 8.640      14.418, 8.910
    521  ``ret_in_data[494]``  east  M4      8.940  ``ret_out_data[366]``  west  M4      9.036  67.662, 7.830      12.528, 7.830
    522  ``ret_in_data[495]``  east  M6      8.720  ``ret_out_data[367]``  west  M4      8.748  74.952, 7.830      13.770, 8.370
    523  ``ret_in_data[496]``  east  M6      8.464  ``ret_out_data[368]``  west  M4      8.556  65.070, 8.100      15.822, 8.100
    524  ``ret_in_data[497]``  east  M4      8.172  ``ret_out_data[369]``  west  M4      8.268  65.934, 7.560      12.096, 7.290
    526  ``ret_in_data[498]``  east  M4      7.692  ``ret_out_data[370]``  west  M4      7.788  70.902, 6.750      8.910, 6.750
    527  ``ret_in_data[499]``  east  M4      7.404  ``ret_out_data[371]``  west  M6      7.440  69.768, 7.290      14.094, 7.290
    528  ``ret_in_data[500]``  east  M6      7.184  ``ret_out_data[372]``  west  M4      7.212  74.682, 6.480      13.392, 6.480
    529  ``ret_in_data[501]``  east  M6      6.928  ``ret_out_data[373]``  west  M4      7.020  73.386, 6.750      17.496, 6.750
    530  ``ret_in_data[502]``  east  M6      6.672  ``ret_out_data[374]``  west  M4      6.732  70.848, 6.480      16.146, 6.480
    531  ``ret_in_data[503]``  east  M4      6.444  ``ret_out_data[375]``  west  M4      6.540  72.414, 5.400      9.612, 5.400
    532  ``ret_in_data[504]``  east  M4      6.252  ``ret_out_data[376]``  west  M6      6.288  67.230, 4.590      5.508, 4.860
    533  ``ret_in_data[505]``  east  M6      6.032  ``ret_out_data[377]``  west  M4      6.060  71.820, 5.670      13.446, 5.670
    534  ``ret_in_data[506]``  east  M4      5.772  ``ret_out_data[378]``  west  M6      5.776  73.224, 5.670      6.966, 5.670
    535  ``ret_in_data[507]``  east  M6      5.520  ``ret_out_data[379]``  west  M4      5.580  70.200, 4.590      8.910, 4.590
    537  ``ret_in_data[508]``  east  M4      5.292  ``ret_out_data[380]``  west  M4      5.388  71.874, 4.320      4.752, 4.320
    538  ``ret_in_data[509]``  east  M4      5.100  ``ret_out_data[381]``  west  M6      5.136  67.446, 3.780      13.284, 3.780
    539  ``ret_in_data[510]``  east  M4      4.812  ``ret_out_data[382]``  west  M6      4.880  71.658, 4.050      7.344, 4.050
    540  ``ret_in_data[511]``  east  M4      4.620  ``ret_out_data[383]``  west  M6      4.624  70.848, 3.780      11.772, 3.780
   ====  ====================  ====  =====  ======  =====================  ====  =====  ======  =================  ==================
