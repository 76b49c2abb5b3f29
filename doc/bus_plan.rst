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

The stations are placed by timing-driven placement and are not fixed by the floorplan. On the layouts measured below the bits of a stream station are spread over most of the strip's width (``u_stream0_station`` from x = 320 um to x = 1,187 um against the near partitions' west edge at x = 1,229 um), so the wire of a stream leg is split between its stations unevenly. The bin stations and correlator input registers sit within 135 um of that edge.

Layers
------

The wire length of each bus was measured in the routed DEF of each level with ``make bus-layers`` (``scripts/bus_layers.py``). Every segment is followed from its launching register or pin through buffers, inverters and delay cells to the next register or pin, and the routed length is summed per layer. The clock, reset and scan-control trunks are followed backwards from each partition's pin to the top's pin, so only the branch that feeds the partition is counted. Lengths are in um and cover all bits of a bus at the top level.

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
     - 1,967
     - 5,728
     - 3,514
     - 17,749
     - 273
     - 29,232
   * - stream 1
     - 1,339
     - 11,726
     - 12,919
     - 29,473
     - 1,559
     - 57,018
   * - stream 2
     - 1,171
     - 5,227
     - 4,183
     - 16,934
     - 139
     - 27,653
   * - stream 3
     - 1,232
     - 12,974
     - 16,217
     - 27,696
     - 2,259
     - 60,381
   * - bin 0
     - 1,081
     - 2,472
     - 1,662
     - 0
     - 0
     - 5,215
   * - bin 1
     - 674
     - 7,952
     - 10,928
     - 13,168
     - 183
     - 32,905
   * - bin 2
     - 961
     - 1,904
     - 2,008
     - 65
     - 0
     - 4,939
   * - bin 3
     - 1,983
     - 16,328
     - 42,473
     - 24,036
     - 2,995
     - 87,815
   * - ring
     - 2,582
     - 22,813
     - 22,585
     - 50,208
     - 3,116
     - 101,304
   * - scan, four partitions
     - 20,988
     - 24,037
     - 48,220
     - 54,535
     - 18,294
     - 166,076
   * - resets, four partitions
     - 696
     - 7,920
     - 5,824
     - 13,676
     - 896
     - 29,012
   * - clocks, four partitions
     - 188
     - 244
     - 5,494
     - 19,408
     - 4,443
     - 29,776

No bus has Metal1 wires, and none uses TopMetal2, which carries the supply. The stream legs run mostly on Metal5 and use TopMetal1 for a few long bits. The near copies' bin legs are short and stay on Metal2 to Metal4. The clock trunks run on Metal5, with TopMetal1 and Metal4 for the rest.

The links between a near and a far copy are about 40 um long in the floorplan, but they carry 30 to 85 mm of wire (``u_chan0`` to ``u_chan1`` 30.7 mm, ``u_chan2`` to ``u_chan3`` 35.6 mm, ``u_chan1`` to ``u_chan0`` 29.8 mm and ``u_chan3`` to ``u_chan2`` 84.7 mm). The antenna diode that the flow puts beside every partition input is legalized out of the channel between the copies, which has no rows, into the hub west of the near copy. All 36 diodes of the far copies' ``s_*`` inputs sit west of x = 1,229 um, so each bit of these links runs across the near partition and back. Every leg still meets timing, but the link from ``u_chan3`` to ``u_chan2`` received repeaters (65 nets for its 18 bits).

Inside every copy of ``chan`` the feedthrough crosses the partition from the west face to the east face on Metal5 (the partition's top signal layer), and the port-to-register wires of the own legs run almost entirely on Metal2 to Metal4.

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
     - 213
     - 335
     - 6,912
     - 37
     - 7,497
   * - output register to ``b_*`` ports
     - 360
     - 661
     - 284
     - 0
     - 1,305
   * - ``ft_s_in`` to feedthrough register
     - 138
     - 753
     - 938
     - 8,512
     - 10,341
   * - feedthrough register to ``ft_s_out``
     - 148
     - 434
     - 269
     - 8,270
     - 9,121
   * - ``ft_b_in`` to feedthrough register
     - 138
     - 1,440
     - 978
     - 7,452
     - 10,009
   * - feedthrough register to ``ft_b_out``
     - 110
     - 836
     - 322
     - 8,573
     - 9,841

Flat timing
-----------

``make flat-timing`` times both levels flat in the layout tool, in one session for each corner and mode. A session reads the Liberty views of the standard cells and of all five SRAMs at its corner, links the routed netlists of ``spol`` and ``chan`` with the four copies expanded, reads the top's SPEF and the partition's SPEF at each copy (``read_spef -path u_chanK``), and reads ``constraints/spol.sdc`` in its mode. The constraints are first resolved in a session of the top alone, with the partition's timing view of the same corner, and written out. The flat session reads that file, so that the port budgets keep their reference register in the top as :doc:`constraints` (Port budgets) defines it. Resolved in the flat design itself, the mean clock arrival would fall on a partition register, whose clock arrives earlier than the top's, and the ADC inputs would show a false hold violation.

The check fails on a missing input file, an unreadable SPEF, a driver with a load that has no parasitics or only part of them, a leg register that is not found under its name, and negative setup or hold slack anywhere in the flat design. ``make flat-timing-bad`` leaves out the SPEF of ``u_chan2`` and passes only if the check then fails on missing parasitics, which it did with 22,445 drivers without parasitics and 31 with parasitics in part.

The corners are slow (``slow_1p08V_125C``) and fast (``fast_1p32V_m40C``, SRAMs at ``fast_1p32V_m55C``), each with 5% derate. The kit's extraction rules hold a single RC corner, so both corners read the same extracted parasitics. A maximum-RC and a minimum-RC extraction could not be made, and the figures carry that limitation.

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
     - 3.385
     - 0.182
     - 4.296
     - 0.063
   * - stream 1
     - 3.613
     - 0.168
     - 4.386
     - 0.061
   * - stream 2
     - 3.546
     - 0.169
     - 4.357
     - 0.061
   * - stream 3
     - 3.505
     - 0.173
     - 4.346
     - 0.056
   * - bin 0
     - 6.523
     - 0.177
     - 7.189
     - 0.097
   * - bin 1
     - 5.814
     - 0.205
     - 6.944
     - 0.097
   * - bin 2
     - 6.475
     - 0.252
     - 7.076
     - 0.173
   * - bin 3
     - 3.984
     - 0.384
     - 5.887
     - 0.178
   * - ring
     - 17.081
     - 0.326
     - 18.193
     - 0.110
   * - scan ports
     - 0.601
     - 0.101
     - 2.834
     - 0.066
   * - resets
     - 4.469
     - not timed
     - 6.486
     - not timed
   * - whole design
     - 0.601
     - 0.101
     - 2.615
     - 0.056

The worst setup segment of every stream leg is the pin segment into ``u_adc_port``, which has the 2.8 ns input budget. The worst setup segment of every bin leg is the one out of the partition output register. The reset trunks are bounded by a maximum delay of one ``clk`` period and have no hold check. The worst setup path of the whole design at slow runs from ``scan_in[19]`` into a scan input of ``u_chan1``, and the worst hold path at fast from ``adc3_data[0]`` into ``u_adc_port``. In the shift mode the whole design reads 1.475 ns setup and 0.101 ns hold at slow and 5.358 ns and 0.056 ns at fast. The worst shift setup path is the 8.0 ns bound on the crossing from ``ring_clk`` to ``clk`` in the top's ring node.

The clock reaches the leg registers of every partition earlier than those of the top, and those of ``u_chan2`` about 0.3 ns later than those of ``u_chan0`` at slow. The range below is the earliest and latest arrival of ``clk`` at the leg registers of each level, derates included.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - level
     - slow (ns)
     - fast (ns)
   * - top stations and correlator inputs
     - 3.808 to 4.338
     - 1.555 to 1.763
   * - ``u_chan0``
     - 3.298 to 3.712
     - 1.390 to 1.567
   * - ``u_chan1``
     - 3.022 to 3.407
     - 1.316 to 1.485
   * - ``u_chan2``
     - 3.603 to 4.049
     - 1.604 to 1.804
   * - ``u_chan3``
     - 3.024 to 3.409
     - 1.317 to 1.486

Figures
-------

The figures above come from the routed layouts of runs spol-route-5 and chan-route-6 at ``FFT_LEN`` 128, with ``make flat-timing``, ``make flat-timing-bad`` and ``make bus-layers`` run on them. They change with every new layout of either level. The first flat run, on the trial layouts of spol-strip-1250-grid, is recorded in runs (Flat timing of both levels).
