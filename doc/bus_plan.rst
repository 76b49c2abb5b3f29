Bus plan
========

Every sample and every bin that passes between the west edge and the partition array travels on a registered bus leg of exactly three cycles (:doc:`interface`, Bus legs). The far copies ``u_chan1`` and ``u_chan3`` are reached through the feedthrough registers of the near copies ``u_chan0`` and ``u_chan2``, so no top-level wire crosses a partition. The ring, the scan ports and the reset and clock trunks reach the partitions through the channel between the rows.

Stations
--------

Stream legs start at the ``adc`` pins and end at the partition input register (``s_data_q``, ``s_valid_q`` and ``s_sync_q`` in ``chan``). The ``sync`` bit of all four legs starts one cycle later, at ``u_frame_ctrl.sync``, which loads at the same edge as ``u_adc_port``. Bin legs start at the partition output register (``u_requant.out_data``, ``u_ctrl.b_valid`` and ``u_ctrl.b_first``) and end at the correlator input register.

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 22 22

   * - bus
     - start
     - first station
     - second station
     - end
   * - stream 0
     - ``adc0_*`` pins
     - ``u_adc_port`` (``stream0``)
     - ``u_stream0_station``
     - ``u_chan0`` input register
   * - stream 1
     - ``adc1_*`` pins
     - ``u_adc_port`` (``stream1``)
     - ``u_chan0/u_feedthrough`` (``ft_s_out``)
     - ``u_chan1`` input register
   * - stream 2
     - ``adc2_*`` pins
     - ``u_adc_port`` (``stream2``)
     - ``u_stream2_station``
     - ``u_chan2`` input register
   * - stream 3
     - ``adc3_*`` pins
     - ``u_adc_port`` (``stream3``)
     - ``u_chan2/u_feedthrough`` (``ft_s_out``)
     - ``u_chan3`` input register
   * - bin 0
     - ``u_chan0`` output register
     - ``u_bin0_station1``
     - ``u_bin0_station2``
     - ``u_correlator_input0``
   * - bin 1
     - ``u_chan1`` output register
     - ``u_chan0/u_feedthrough`` (``ft_b_out``)
     - ``u_bin1_station2``
     - ``u_correlator_input1``
   * - bin 2
     - ``u_chan2`` output register
     - ``u_bin2_station1``
     - ``u_bin2_station2``
     - ``u_correlator_input2``
   * - bin 3
     - ``u_chan3`` output register
     - ``u_chan2/u_feedthrough`` (``ft_b_out``)
     - ``u_bin3_station2``
     - ``u_correlator_input3``

The other long buses have no pipeline stations on the way to the partitions.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bus
     - registers and repeaters
   * - ring
     - ``ring_rx_*`` pins, then the receive register (``u_ring.u_link.rx_data_q``, ``rx_frame_q``) and send register (``u_ring.u_link.tx_data``, ``tx_frame``) of each node in the order top, ``u_chan0``, ``u_chan1``, ``u_chan3``, ``u_chan2``, then the output register ``ring_tx_data``, ``ring_tx_frame`` of ``spol`` and the ``ring_tx_*`` pins, all on ``ring_clk``
   * - scan
     - ``scan_in`` and ``scan_out`` bits 7 to 34 connect the north-edge pins to the partitions' scan ports through buffers only. ``scan_en`` and ``test_mode`` reach each partition through the top's buffer tree
   * - resets
     - ``rst_n`` and ``ring_rst_n`` reach the ``reset_sync`` instances ``u_core_reset`` and ``u_ring_reset`` and the ring node's cross-domain synchronizers of every level through buffers only, because they assert asynchronously
   * - clocks
     - ``clk`` and ``ring_clk`` reach each partition's clock pins through the top's clock tree, and the partition's own tree continues from there

The leg registers of the top are placed by the floorplan script (``flow/plan_spol.py``), which finds them by name in the synthesized netlist and the partition pins by query in the partition's LEF. They are fixed before the first placement, so every segment of a leg has a designed length:

* ``u_adc_port`` stands at the strip's west edge, in two columns one flip-flop slot in from the edge, each stream's 17 registers centred on its pins.
* ``u_stream0_station`` and ``u_stream2_station`` stand at the strip's east edge, in two columns, two bits to a row in the order of their ``s_*`` pins, on the rows that face those pins of the near copy across the 40 um channel.
* ``u_bin0_station1`` and ``u_bin2_station1`` face the near copy's ``b_*`` pins in the same two columns, and ``u_bin0_station2`` and ``u_bin2_station2`` stand in the next two columns to the west, in the same rows.
* ``u_bin1_station2`` and ``u_bin3_station2`` face the near copy's ``ft_b_out`` pins, which carry the far copy's bins.

The correlator input registers are left to placement beside the correlators. Before this, the stations were placed by timing-driven placement, so a leg's wire was split between its segments unevenly and differently in each layout. The table gives the routed length of each segment for all its bits, in um, on the layouts of spol-route-11 (stations placed by timing), spol-route-12 (the first with fixed stations) and spol-route-21 (release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * - segment
     - spol-route-11
     - spol-route-12
     - spol-route-21
   * - stream 0, ``u_adc_port`` to ``u_stream0_station``
     - 1,234
     - 26,191
     - 23,938
   * - stream 0, ``u_stream0_station`` to ``u_chan0``
     - 13,132
     - 1,545
     - 981
   * - stream 2, ``u_adc_port`` to ``u_stream2_station``
     - 4,145
     - 24,413
     - 24,647
   * - stream 2, ``u_stream2_station`` to ``u_chan2``
     - 15,619
     - 1,616
     - 875
   * - stream 1, ``u_chan0`` to ``u_chan1``
     - 7,490
     - 734
     - 734
   * - stream 3, ``u_chan2`` to ``u_chan3``
     - 5,258
     - 734
     - 734

The long segment of each stream leg now runs across the strip from the ADC registers to the station, where a whole cycle is available, and the segment into the partition is about one channel width per bit. From spol-route-11 to spol-route-12 the worst setup slack of the stream legs at slow moved from 3.138 ns to 3.063 ns (stream 1, whose segment from ``u_adc_port`` to the feedthrough register of ``u_chan0`` became the longest), and their worst hold slack at fast rose from 0.063 ns to 0.136 ns. On spol-route-21 they are 3.634 ns (stream 3, from ``u_adc_port`` to the feedthrough register of ``u_chan2``) and 0.105 ns (stream 3, from the pins into ``u_adc_port``). `Flat timing`_ gives every leg.

Layers
------

The figures in this section come from the routed layouts of runs chan-route-20 (partition) and spol-route-21 (top) of release 1.2. The four links between a near and a far copy carried the same 734 um in 18 nets on release 1.0 (spol-route-12) and in release 1.1's first record (spol-route-13). In its second record (spol-route-14) the bin links kept 725 um and 18 nets, while the stream links from ``u_chan0`` to ``u_chan1`` and from ``u_chan2`` to ``u_chan3`` carried a hold buffer on every bit, outside the channel, and ran 68,368 and 52,366 um (``runs/signoff_5.rst``). In its third record (spol-route-16) all four links carried 734 um and 18 nets again, since the top's clock tree stage takes the hold buffers that its setup repair puts between two partition pins out again (``runs/signoff_6.rst``).

The wire length of each bus was measured in the routed DEF of each level with ``make bus-layers`` (``scripts/bus_layers.py``). Every segment is followed from its launching register or pin through buffers, inverters and delay cells to the next register or pin, and the routed length is summed per layer. The clock, reset and scan-control trunks are followed backwards from each partition's pin to the top's pin through repeaters, and every net on the way is counted whole. Lengths are in um and cover all bits of a bus at the top level. A row below is the sum of the segment rows of ``make bus-layers``, which are rounded to 1 um, so a total can differ from the sum of its layers by a few um. The single net from ``u_frame_ctrl.sync`` to the second stations (449 um) is not part of the stream rows.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12

   * - bus
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - total
   * - stream 0
     - 536
     - 3,802
     - 3,856
     - 18,400
     - 0
     - 26,593
   * - stream 1
     - 340
     - 4,773
     - 1,913
     - 18,324
     - 0
     - 25,350
   * - stream 2
     - 418
     - 5,744
     - 4,224
     - 16,343
     - 236
     - 26,964
   * - stream 3
     - 673
     - 8,341
     - 5,049
     - 14,427
     - 55
     - 28,547
   * - bin 0
     - 348
     - 2,460
     - 2,044
     - 839
     - 0
     - 5,690
   * - bin 1
     - 342
     - 1,911
     - 866
     - 0
     - 0
     - 3,120
   * - bin 2
     - 395
     - 2,168
     - 1,353
     - 155
     - 0
     - 4,070
   * - bin 3
     - 380
     - 1,934
     - 1,153
     - 0
     - 0
     - 3,467
   * - ring
     - 4,045
     - 17,342
     - 13,262
     - 37,749
     - 864
     - 73,261
   * - scan, four partitions
     - 5,988
     - 27,465
     - 61,683
     - 48,244
     - 5,333
     - 148,713
   * - resets, four partitions
     - 1,392
     - 1,516
     - 4,420
     - 20,320
     - 0
     - 27,648
   * - clocks, four partitions
     - 34
     - 268
     - 546
     - 18,328
     - 4,876
     - 24,052

No bus has Metal1 wires, and none uses TopMetal2, which carries the supply. The stream legs run mainly on Metal5, with Metal3 and Metal4 for most of the rest. The four bin legs are between 3.1 mm and 5.7 mm long and run mostly on Metal3 and Metal4. The clock trunks run on Metal5, with TopMetal1 for most of the rest.

Against release 1.1's third record (spol-route-16), each stream leg is 1.0 to 2.5 mm longer (25,001, 22,867, 25,982 and 26,259 um there). The strip is 33.6 um wider on release 1.2 (:doc:`plan`, Floorplan), which adds about 1.1 mm to the 34 nets of each segment that crosses it. The far copies' bin legs moved most among the bins, both in the segment from the second station to the correlator: bin 1 fell from 4,335 to 3,120 um and bin 3 rose from 2,800 to 3,467 um. The scan trace is 4.9 mm shorter (153,607 um there). The other rows moved by less than 1.1 mm.

A net that feeds more than one partition is counted in the trace of each, so the rows of the scan controls, resets and clocks count their shared nets more than once. The traces of the resets and of ``scan_en`` and ``test_mode`` are identical for the four partitions, and those rows hold them four times.

The partition has an antenna diode at each of its input pins, placed in its own rows, and the top adds a diode only beside a top gate that a partition output drives. No diode is needed in the channel between a near and a far copy, which has no rows. Each of the four links between a near and a far copy carries 734 um for its 18 bits in 18 nets, all on Metal3, which is about the 40 um channel width per bit. Before the partition took a minimum input budget between copies (:doc:`constraints`, Minimum budget between copies), the stream links carried hold buffers from the top, which could stand only outside the channel: 7,490 um in 21 nets from ``u_chan0`` to ``u_chan1`` and 5,258 um in 20 nets from ``u_chan2`` to ``u_chan3`` (spol-route-11). The hold delay is now built inside the partition, beside its input registers. In flat timing at fast the stream links' hold slack was 0.665 ns and 0.669 ns on spol-route-12, against 0.454 ns and 0.424 ns with the buffers. On spol-route-21 it is 0.394 ns on both stream links and 0.508 ns on both bin links.

Inside every copy of ``chan`` the feedthrough crosses the partition on Metal5 (the partition's top signal layer). On chan-route-20 the partition's placement puts both feedthrough registers near the middle of the partition (x = 437 to 498 um of 992.64 um), so each crossing is split into two Metal5 segments of about 8 mm for 18 bits. On chan-route-14 of release 1.1 the bin register and most of the stream register stood near the east face, so one segment of each crossing carried almost all of its Metal5 wire (14,204 um in the stream's input segment and 15,503 um in the bins' output segment). The port-to-register wires of the own legs run almost entirely on Metal2 to Metal4. The partition's input segments hold more nets than bits, because the hold delay that the minimum input budget asks for is built there. The segment from the ``s_*`` ports grew from 6,513 um in 54 nets on chan-route-14 to 10,281 um in 81 nets, most of it on Metal4.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11

   * - partition segment, one copy
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total
   * - ``s_*`` ports to input register
     - 368
     - 479
     - 9,334
     - 99
     - 10,281
   * - output register to ``b_*`` ports
     - 300
     - 732
     - 833
     - 16
     - 1,881
   * - ``ft_s_in`` to feedthrough register
     - 262
     - 1,136
     - 1,241
     - 7,667
     - 10,306
   * - feedthrough register to ``ft_s_out``
     - 119
     - 773
     - 632
     - 8,822
     - 10,346
   * - ``ft_b_in`` to feedthrough register
     - 269
     - 886
     - 808
     - 8,557
     - 10,520
   * - feedthrough register to ``ft_b_out``
     - 152
     - 769
     - 465
     - 7,839
     - 9,225

Flat timing
-----------

The figures in this section were measured with ``make flat-timing`` on the routed layouts of runs chan-route-20 (partition) and spol-route-21 (top) of release 1.2, unless a run is named with them. Flat timing passes in every corner and mode there, with setup 0.304 ns at slow and hold 0.072 ns at fast as the worst figures. On release 1.1 it passed too, with 0.235 ns and 0.016 ns in the first record (chan-route-12, spol-route-13, ``runs/signoff_4.rst``), 0.269 and 0.053 ns in the second (chan-route-13, spol-route-14, ``runs/signoff_5.rst``) and 0.369 and 0.058 ns in the third (chan-route-14, spol-route-16, ``runs/signoff_6.rst``). Every leg stays at three cycles.

``make flat-timing`` times both levels flat in the layout tool, in one session for each corner and mode. A session reads the Liberty views of the standard cells and of all five SRAMs at its corner, links the routed netlists of ``spol`` and ``chan`` with the four copies expanded, reads the SPEF of its corner for the top and for the partition at each copy (``read_spef -path u_chanK``), and reads ``constraints/spol.sdc`` in its mode. The constraints are first resolved in a session of the top alone, with the partition's timing view of the same corner, and written out. The flat session reads that file, so that the port budgets keep their reference register in the top as :doc:`constraints` (Port budgets) defines it. Resolved in the flat design itself, the mean clock arrival would fall on a partition register, whose clock arrives earlier than the top's, and the ADC inputs would show a false hold violation.

The check fails on a missing input file, an unreadable SPEF, a driver with a load that has no parasitics or only part of them, a leg register that is not found under its name, and negative setup or hold slack anywhere in the flat design. ``make flat-timing-bad`` leaves out the SPEF of ``u_chan2`` and passes only if the check then fails on missing parasitics. On the earlier layouts of runs chan-route-6 and spol-route-5 it failed as required, with 22,445 drivers without parasitics and 31 with parasitics in part, and it has not been repeated on the present layouts. In every session of the present layouts each driver with a load is fully annotated.

The corners are slow (``slow_1p08V_125C``) and fast (``fast_1p32V_m40C``, SRAMs at ``fast_1p32V_m55C``), each with 5% derate. The kit's extraction rules hold a single RC corner, which is scaled as sign-off scales it. The final stage of each level writes the extracted parasitics three times, and only the capacitance is scaled:

* ``6_final_slow.spef``, capacitance times 1.12, the maximum RC of the slow corner,
* ``6_final_typ.spef``, unscaled,
* ``6_final_fast.spef``, capacitance times 0.88, the minimum RC of the fast corner.

The resistance is the extracted one in all three, with the via resistances of the technology LEF. A session reads the file of its own corner for both levels.

In the functional mode the slack of each bus is the worst of its segments, in ns.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - bus
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - stream 0
     - 3.962
     - 0.301
     - 4.539
     - 0.117
   * - stream 1
     - 3.910
     - 0.284
     - 4.522
     - 0.112
   * - stream 2
     - 3.935
     - 0.297
     - 4.529
     - 0.117
   * - stream 3
     - 3.634
     - 0.267
     - 4.538
     - 0.105
   * - bin 0
     - 5.666
     - 0.512
     - 6.900
     - 0.172
   * - bin 1
     - 5.213
     - 0.463
     - 6.723
     - 0.165
   * - bin 2
     - 5.810
     - 0.501
     - 6.954
     - 0.174
   * - bin 3
     - 5.212
     - 0.502
     - 6.723
     - 0.173
   * - ring
     - 17.326
     - 0.400
     - 18.375
     - 0.126
   * - scan ports
     - 1.510
     - 0.379
     - 3.269
     - 0.077
   * - resets
     - 3.834
     - not timed
     - 6.488
     - not timed
   * - whole design
     - 0.304
     - 0.255
     - 2.716
     - 0.072

At slow the worst setup segment of streams 0, 1 and 2 is the pin segment into ``u_adc_port``, which has the 2.8 ns input budget. For stream 3 it is the segment from ``u_adc_port`` to the near copy's feedthrough register, which crosses the strip and half the near copy (4.067 ns for stream 1). At fast the pin segment is the worst setup segment of every stream, and at both corners it is the worst hold segment of every stream. The worst setup segment of bins 1 and 3 is the link from the far copy into the near copy's feedthrough register. The reset trunks are bounded by a maximum delay of one ``clk`` period and have no hold check, and their worst figure is the trunk of ``ring_rst_n`` to the far copies.

Against release 1.1's third record (spol-route-16), the stream legs gained setup slack and lost hold slack in the pin segment. The worst stream figures were 3.555 ns setup and 0.615 ns hold at slow and 0.244 ns hold at fast there, against 3.634 ns, 0.267 ns and 0.105 ns now. The worst reset trunk fell from 5.027 ns (``rst_n`` to the far copies) to 3.834 ns at slow, as the ``ring_rst_n`` trunks to the partitions fell from 5.295 to 5.402 ns there to 3.834 to 3.904 ns. The scan ports rose from 0.942 ns to 1.510 ns and the ring from 16.869 ns to 17.326 ns at slow. The causes of these moves were not traced. Every other figure of the table moved by less than 0.4 ns.

The worst paths of the whole design lie on no bus. At slow the worst setup path runs from ``g_band[0].u_xcorr.x_delay[1][9]`` to ``g_band[0].u_xcorr.prod_xyi[15]``, and the worst hold path from the leakage SRAM's read register ``u_calib.u_leak.u_port_a.dout[60]`` to ``u_calib.off_word[11]`` (0.255 ns). At fast the worst setup path is the output ``fe_diode_on`` from its register in ``u_frame_ctrl``, and the worst hold path is the output ``stokes_data[61]`` from its register in ``u_stokes_port`` (0.072 ns). In the shift mode the whole design reads 1.516 ns setup and 0.255 ns hold at slow and 5.575 ns and 0.072 ns at fast. The worst shift setup path at both corners is the crossing from ``u_ring.u_link.held_addr[11]`` on ``ring_clk`` to ``u_regs.leak_high[18]`` on ``clk``, which is bounded by a maximum delay of 8.0 ns (:doc:`constraints`, Exceptions). The worst shift hold paths are those of the functional mode.

The four partition clock pins are fed by the top's partition trunk, which ends in one buffer for each column of copies (:doc:`constraints`, Minimum budget between copies). The far copies see the clock 0.16 to 0.18 ns after the near ones at their leg registers at slow, and 0.10 to 0.11 ns at fast, from the longer wire to their pins. The range below is the earliest and latest arrival of ``clk`` at the leg registers of each level, derates included. On release 1.1's third record (spol-route-16) the far copies lagged by 0.31 to 0.34 ns at slow and 0.15 to 0.16 ns at fast, on spol-route-12 by 0.07 to 0.11 ns, and on spol-route-11 they led the near ones by about 0.2 ns at slow.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - level
     - slow (ns)
     - fast (ns)
   * - top stations and correlator inputs
     - 1.883 to 2.254
     - 0.746 to 0.896
   * - ``u_chan0``
     - 2.149 to 2.454
     - 0.909 to 1.060
   * - ``u_chan1``
     - 2.309 to 2.631
     - 1.009 to 1.170
   * - ``u_chan2``
     - 2.149 to 2.454
     - 0.909 to 1.060
   * - ``u_chan3``
     - 2.310 to 2.631
     - 1.009 to 1.170

Figures
-------

Every figure on this page changes with each new layout of either level and is measured again with ``make bus-layers`` and ``make flat-timing``. The first flat run, on the trial layouts of spol-strip-1250-grid, is recorded in runs (Flat timing of both levels).
