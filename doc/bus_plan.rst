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
* ``u_stream0_station`` and ``u_stream2_station`` stand at the strip's east edge, in two columns, each register in the row that faces its ``s_*`` pin of the near copy across the 40 um channel.
* ``u_bin0_station1`` and ``u_bin2_station1`` face the near copy's ``b_*`` pins in the same two columns, and ``u_bin0_station2`` and ``u_bin2_station2`` stand in the next two columns to the west, in the same rows.
* ``u_bin1_station2`` and ``u_bin3_station2`` face the near copy's ``ft_b_out`` pins, which carry the far copy's bins.

The correlator input registers are left to placement beside the correlators. Before this, the stations were placed by timing-driven placement, so a leg's wire was split between its segments unevenly and differently in each layout. The table gives the routed length of each segment for all its bits, in um, on the layouts of spol-route-11 (before) and spol-route-12 (after).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - segment
     - before
     - after
   * - stream 0, ``u_adc_port`` to ``u_stream0_station``
     - 1,234
     - 26,191
   * - stream 0, ``u_stream0_station`` to ``u_chan0``
     - 13,132
     - 1,545
   * - stream 2, ``u_adc_port`` to ``u_stream2_station``
     - 4,145
     - 24,413
   * - stream 2, ``u_stream2_station`` to ``u_chan2``
     - 15,619
     - 1,616
   * - stream 1, ``u_chan0`` to ``u_chan1``
     - 7,490
     - 734
   * - stream 3, ``u_chan2`` to ``u_chan3``
     - 5,258
     - 734

The long segment of each stream leg now runs across the strip from the ADC registers to the station, where a whole cycle is available, and the segment into the partition is about one channel width per bit. The worst setup slack of the stream legs at slow moved from 3.138 ns to 3.063 ns (stream 1, whose segment from ``u_adc_port`` to the feedthrough register of ``u_chan0`` is now the longest), and their worst hold slack at fast rose from 0.063 ns to 0.136 ns (see `Flat timing`_ for every leg).

Layers
------

The figures in this section come from the routed layouts of runs chan-route-11 (partition) and spol-route-12 (top) of release 1.0. The link segments of release 1.1's first record are the same 734 um and 18 nets (``make bus-layers`` on spol-route-13). In its second record (spol-route-14) the bin links keep 725 um and 18 nets, while the stream links from ``u_chan0`` to ``u_chan1`` and from ``u_chan2`` to ``u_chan3`` carried a hold buffer on every bit, outside the channel, and ran 68,368 and 52,366 um (``runs/signoff_5.rst``). In its third record (spol-route-16) all four links carry 734 um and 18 nets again, since the top's clock tree stage takes the hold buffers that its setup repair puts between two partition pins out again (``runs/signoff_6.rst``).

The wire length of each bus was measured in the routed DEF of each level with ``make bus-layers`` (``scripts/bus_layers.py``). Every segment is followed from its launching register or pin through buffers, inverters and delay cells to the next register or pin, and the routed length is summed per layer. The clock, reset and scan-control trunks are followed backwards from each partition's pin to the top's pin through repeaters, and every net on the way is counted whole. Lengths are in um and cover all bits of a bus at the top level. A row below is the sum of the segment rows of ``make bus-layers``, which are rounded to 1 um, so a total can differ from the sum of its layers by a few um. The single net from ``u_frame_ctrl.sync`` to the second stations (403 um) is not part of the stream rows.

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
     - 1,622
     - 13,015
     - 4,799
     - 10,048
     - 3
     - 29,486
   * - stream 1
     - 493
     - 3,643
     - 414
     - 18,484
     - 13
     - 23,047
   * - stream 2
     - 1,546
     - 9,176
     - 3,614
     - 13,118
     - 249
     - 27,703
   * - stream 3
     - 886
     - 8,081
     - 3,846
     - 14,691
     - 0
     - 27,506
   * - bin 0
     - 1,095
     - 3,358
     - 3,018
     - 196
     - 0
     - 7,667
   * - bin 1
     - 879
     - 2,941
     - 1,867
     - 26
     - 0
     - 5,714
   * - bin 2
     - 865
     - 3,540
     - 3,128
     - 74
     - 0
     - 7,608
   * - bin 3
     - 860
     - 2,936
     - 806
     - 39
     - 0
     - 4,641
   * - ring
     - 2,614
     - 23,707
     - 14,371
     - 51,037
     - 2,698
     - 94,425
   * - scan, four partitions
     - 14,510
     - 24,367
     - 51,461
     - 61,165
     - 4,975
     - 156,478
   * - resets, four partitions
     - 1,392
     - 12,704
     - 4,448
     - 11,756
     - 0
     - 30,300
   * - clocks, four partitions
     - 96
     - 183
     - 2,450
     - 21,357
     - 4,732
     - 28,815

No bus has Metal1 wires, and none uses TopMetal2, which carries the supply. The stream legs run mainly on Metal3 and Metal5. The four bin legs are between 4.6 mm and 7.7 mm long and run mostly on Metal3 and Metal4. The clock trunks run on Metal5, with TopMetal1 and Metal4 for the rest.

A net that feeds more than one partition is counted in the trace of each, so the rows of the scan controls, resets and clocks count their shared nets more than once. The traces of the resets and of ``scan_en`` and ``test_mode`` are identical for the four partitions, and those rows hold them four times.

The partition has an antenna diode at each of its input pins, placed in its own rows, and the top adds a diode only beside a top gate that a partition output drives. No diode is needed in the channel between a near and a far copy, which has no rows. Each of the four links between a near and a far copy carries 734 um for its 18 bits in 18 nets, all on Metal3, which is about the 40 um channel width per bit. Before the partition took a minimum input budget between copies (:doc:`constraints`, Minimum budget between copies), the stream links carried hold buffers from the top, which could stand only outside the channel: 7,490 um in 21 nets from ``u_chan0`` to ``u_chan1`` and 5,258 um in 20 nets from ``u_chan2`` to ``u_chan3`` (spol-route-11). The hold delay is now built inside the partition, beside its input registers, and the links' hold slack at fast is 0.665 ns and 0.669 ns in flat timing, against 0.454 ns and 0.424 ns with the buffers.

Inside every copy of ``chan`` the feedthrough crosses the partition on Metal5 (the partition's top signal layer) between the west face and the register, which the partition's placement puts near the east face for the stream and near the west face for the bins. The port-to-register wires of the own legs run almost entirely on Metal2 to Metal4. The partition's input segments hold more nets than bits, because the hold delay that the minimum input budget asks for is built there.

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
     - 285
     - 417
     - 6,380
     - 5
     - 7,087
   * - output register to ``b_*`` ports
     - 747
     - 1,306
     - 504
     - 0
     - 2,557
   * - ``ft_s_in`` to feedthrough register
     - 240
     - 568
     - 1,001
     - 14,898
     - 16,707
   * - feedthrough register to ``ft_s_out``
     - 425
     - 2,531
     - 133
     - 433
     - 3,523
   * - ``ft_b_in`` to feedthrough register
     - 479
     - 1,535
     - 18
     - 0
     - 2,031
   * - feedthrough register to ``ft_b_out``
     - 319
     - 2,272
     - 924
     - 14,652
     - 18,168

Flat timing
-----------

The figures in this section were measured with ``make flat-timing`` on the routed layouts of runs chan-route-11 (partition) and spol-route-12 (top) of release 1.0 and were not rewritten for release 1.1. On release 1.1 flat timing passes in every corner and mode, with setup 0.235 ns at slow and hold 0.016 ns at fast as the worst figures in the first record (chan-route-12, spol-route-13, ``runs/signoff_4.rst``) and 0.269 and 0.053 ns in the second (chan-route-13, spol-route-14, ``runs/signoff_5.rst``), and every leg stays at three cycles.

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
     - 3.645
     - 0.273
     - 4.394
     - 0.137
   * - stream 1
     - 3.063
     - 0.273
     - 4.390
     - 0.136
   * - stream 2
     - 3.639
     - 0.280
     - 4.391
     - 0.140
   * - stream 3
     - 3.552
     - 0.297
     - 4.392
     - 0.144
   * - bin 0
     - 6.080
     - 0.344
     - 6.983
     - 0.168
   * - bin 1
     - 4.901
     - 0.511
     - 6.532
     - 0.179
   * - bin 2
     - 6.177
     - 0.518
     - 7.043
     - 0.176
   * - bin 3
     - 4.906
     - 0.514
     - 6.537
     - 0.179
   * - ring
     - 17.476
     - 0.370
     - 18.384
     - 0.133
   * - scan ports
     - 0.823
     - 0.335
     - 3.226
     - 0.152
   * - resets
     - 2.662
     - not timed
     - 5.970
     - not timed
   * - whole design
     - 0.374
     - 0.116
     - 2.678
     - 0.091

The worst setup segment of streams 0 and 2 is the pin segment into ``u_adc_port``, which has the 2.8 ns input budget. For streams 1 and 3 it is the segment from ``u_adc_port`` to the near copy's feedthrough register, which crosses the strip and half the near copy. The worst setup segment of bins 1 and 3 is the link from the far copy into the near copy's feedthrough register. The reset trunks are bounded by a maximum delay of one ``clk`` period and have no hold check.

The worst paths of the whole design lie on no bus. At slow the worst setup path runs from ``g_band[1].u_xcorr.x_delay[1][9]`` to ``g_band[1].u_xcorr.prod_xyi[15]``, and at fast the worst setup path is the output ``fe_blank`` from its register in ``u_frame_ctrl``. The worst hold path at fast runs into the FFT delay SRAM of ``u_chan3`` from its data register (0.091 ns). In the shift mode the whole design reads 1.110 ns setup and 0.116 ns hold at slow and 5.151 ns and 0.102 ns at fast. The worst shift setup path at both corners is the recovery of ``rst_n`` at ``u_stream0_station``.

The four partition clock pins hang from one net of the top's tree (:doc:`constraints`, Minimum budget between copies), and the far copies see the clock 0.07 to 0.11 ns after the near ones at their leg registers, from the wire across the near copy. The range below is the earliest and latest arrival of ``clk`` at the leg registers of each level, derates included. Before, on spol-route-11, the far copies led the near ones by about 0.2 ns at slow.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - level
     - slow (ns)
     - fast (ns)
   * - top stations and correlator inputs
     - 3.447 to 3.915
     - 1.340 to 1.514
   * - ``u_chan0``
     - 2.703 to 3.121
     - 1.112 to 1.295
   * - ``u_chan1``
     - 2.815 to 3.244
     - 1.183 to 1.372
   * - ``u_chan2``
     - 2.722 to 3.141
     - 1.126 to 1.310
   * - ``u_chan3``
     - 2.827 to 3.257
     - 1.191 to 1.382

Figures
-------

Every figure on this page changes with each new layout of either level and is measured again with ``make bus-layers`` and ``make flat-timing``. The first flat run, on the trial layouts of spol-strip-1250-grid, is recorded in runs (Flat timing of both levels).
