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

The stations are placed by timing-driven placement and are not fixed by the floorplan, so the wire of a leg is split between its segments unevenly. On the layouts measured below, 1,234 um of stream 0's wire runs from ``u_adc_port`` to ``u_stream0_station`` and 13,132 um from the station to ``u_chan0``. For stream 2 the two segments carry 4,145 um and 15,619 um.

Layers
------

The figures in this section come from the routed layouts of runs chan-route-10 (partition) and spol-route-11 (top).

The wire length of each bus was measured in the routed DEF of each level with ``make bus-layers`` (``scripts/bus_layers.py``). Every segment is followed from its launching register or pin through buffers, inverters and delay cells to the next register or pin, and the routed length is summed per layer. The clock, reset and scan-control trunks are followed backwards from each partition's pin to the top's pin through repeaters, and every net on the way is counted whole. Lengths are in um and cover all bits of a bus at the top level. A row below is the sum of the segment rows of ``make bus-layers``, which are rounded to 1 um, so a total can differ from the sum of its layers by a few um. The single net from ``u_frame_ctrl.sync`` to the second stations (323 um) is not part of the stream rows.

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
     - 1,576
     - 10,315
     - 2,912
     - 11,029
     - 0
     - 25,831
   * - stream 1
     - 692
     - 9,212
     - 5,121
     - 19,875
     - 561
     - 35,462
   * - stream 2
     - 997
     - 8,737
     - 4,785
     - 16,417
     - 1,093
     - 32,029
   * - stream 3
     - 1,381
     - 11,116
     - 6,498
     - 16,972
     - 181
     - 36,147
   * - bin 0
     - 1,145
     - 2,437
     - 2,494
     - 390
     - 0
     - 6,467
   * - bin 1
     - 722
     - 3,240
     - 1,794
     - 253
     - 0
     - 6,010
   * - bin 2
     - 1,170
     - 2,673
     - 2,935
     - 799
     - 0
     - 7,577
   * - bin 3
     - 735
     - 2,594
     - 2,221
     - 340
     - 0
     - 5,890
   * - ring
     - 3,710
     - 18,629
     - 14,563
     - 36,726
     - 1,739
     - 75,365
   * - scan, four partitions
     - 14,492
     - 25,584
     - 53,376
     - 55,367
     - 3,902
     - 152,718
   * - resets, four partitions
     - 396
     - 6,244
     - 5,788
     - 15,968
     - 512
     - 28,904
   * - clocks, four partitions
     - 143
     - 158
     - 1,393
     - 17,863
     - 4,046
     - 23,604

No bus has Metal1 wires, and none uses TopMetal2, which carries the supply. The stream legs run mainly on Metal3 and Metal5, and streams 1 to 3 use some TopMetal1. The four bin legs are between 5.9 mm and 7.6 mm long and run mostly on Metal3 and Metal4, with 253 um to 799 um of Metal5 each. The clock trunks run on Metal5, with TopMetal1 and Metal4 for the rest.

A net that feeds more than one partition is counted in the trace of each, so the rows of the scan controls, resets and clocks count their shared nets more than once. The traces of the resets (18 nets, 7,226 um) and of ``scan_en`` and ``test_mode`` (34 nets, 8,382 um) are identical for the four partitions, and those rows hold them four times.

The partition has an antenna diode at each of its input pins, placed in its own rows, and the top adds a diode only beside a top gate that a partition output drives. No diode is needed in the channel between a near and a far copy, which has no rows. The bin links from a far copy to its near copy (``u_chan1`` to ``u_chan0`` and ``u_chan3`` to ``u_chan2``) carry 734 um each for their 18 bits, all on Metal3, which is about the 40 um channel width per bit. The stream links are longer, 7,490 um from ``u_chan0`` to ``u_chan1`` and 5,258 um from ``u_chan2`` to ``u_chan3``. They hold 21 and 20 nets for their 18 bits, because repeaters were inserted on some of their bits at the top level (the hold buffer ``hold13894`` on bit 13 of stream 1, for example). A repeater cannot be placed in the channel, so a bit that passes through one leaves the channel and comes back. Every link meets timing, with at least 4.091 ns of setup slack and 0.544 ns of hold slack at slow.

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
     - 125
     - 363
     - 7,011
     - 65
     - 7,563
   * - output register to ``b_*`` ports
     - 290
     - 670
     - 355
     - 0
     - 1,315
   * - ``ft_s_in`` to feedthrough register
     - 184
     - 648
     - 902
     - 8,606
     - 10,339
   * - feedthrough register to ``ft_s_out``
     - 150
     - 442
     - 252
     - 8,252
     - 9,096
   * - ``ft_b_in`` to feedthrough register
     - 150
     - 1,227
     - 982
     - 7,653
     - 10,012
   * - feedthrough register to ``ft_b_out``
     - 140
     - 962
     - 294
     - 8,440
     - 9,836

Flat timing
-----------

The figures in this section were measured with ``make flat-timing`` on the routed layouts of runs chan-route-10 (partition) and spol-route-11 (top).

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
     - 3.138
     - 0.231
     - 4.242
     - 0.094
   * - stream 1
     - 3.211
     - 0.182
     - 4.266
     - 0.080
   * - stream 2
     - 3.307
     - 0.193
     - 4.287
     - 0.087
   * - stream 3
     - 3.161
     - 0.129
     - 4.233
     - 0.063
   * - bin 0
     - 6.168
     - 0.403
     - 7.009
     - 0.159
   * - bin 1
     - 6.034
     - 0.471
     - 7.011
     - 0.172
   * - bin 2
     - 6.331
     - 0.199
     - 7.069
     - 0.160
   * - bin 3
     - 6.187
     - 0.207
     - 7.055
     - 0.117
   * - ring
     - 17.523
     - 0.226
     - 18.443
     - 0.054
   * - scan ports
     - 0.368
     - 0.169
     - 3.048
     - 0.084
   * - resets
     - 4.196
     - not timed
     - 6.544
     - not timed
   * - whole design
     - 0.061
     - 0.073
     - 2.487
     - 0.054

The worst setup segment of every stream leg is the pin segment into ``u_adc_port``, which has the 2.8 ns input budget. For stream 3 at slow the segment from ``u_adc_port`` to the feedthrough register of ``u_chan2`` comes close (3.190 ns against 3.161 ns), and it carries 18,600 um of wire in 31 nets. The worst setup segment of bin 0 and bin 2 is the one out of the partition output register, and that of bin 1 is the one from the near copy's feedthrough register to the second station. For bin 3 the link from ``u_chan3`` to the feedthrough register of ``u_chan2`` is the worst at slow (6.187 ns against 6.215 ns for the segment to the second station), and the segment to the second station is the worst at fast (7.055 ns against 7.101 ns). The reset trunks are bounded by a maximum delay of one ``clk`` period and have no hold check.

At slow the worst paths of the whole design lie on no bus. The worst setup path runs from ``u_calib.phase[0]`` to ``u_calib.on_word[11]`` and the worst hold path from ``u_calib.on_high[1]`` to ``g_band[1].u_accum.fresh[0]``. At fast the worst setup path is the output ``fe_blank`` from its register in ``u_frame_ctrl``. The worst hold path at fast is the ring's pin segment, from ``ring_rx_data[5]`` into ``u_ring.u_link.rx_data_q[5]``, and the worst one on ``clk`` runs from ``g_band[1].u_accum.u_yy.u_port_b.din_q[0]`` into the SRAM ``g_band[1].u_accum.u_yy.u_mem`` (0.061 ns). In the shift mode the whole design reads 1.287 ns setup and 0.073 ns hold at slow and 5.346 ns and 0.054 ns at fast. The worst shift setup path at both corners is the recovery of ``rst_n`` at a top register (``g_band[0].u_accum.u_xx.u_port_b.din_q[30]``). At slow it is followed by the 8.0 ns bound on the crossing from ``ring_clk`` to ``clk`` (``u_ring.u_link.held_addr[5]`` to ``u_regs.leak_high[9]``), with 1.292 ns in both modes. The worst shift hold paths are those of the functional mode.

The clock reaches the leg registers of every partition earlier than those of the top. The two near copies see it within 2 ps of each other, and the far copies about 0.2 ns earlier than the near copies at slow. The range below is the earliest and latest arrival of ``clk`` at the leg registers of each level, derates included.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - level
     - slow (ns)
     - fast (ns)
   * - top stations and correlator inputs
     - 4.198 to 4.869
     - 1.629 to 1.859
   * - ``u_chan0``
     - 3.443 to 3.874
     - 1.401 to 1.587
   * - ``u_chan1``
     - 3.222 to 3.631
     - 1.340 to 1.519
   * - ``u_chan2``
     - 3.443 to 3.875
     - 1.403 to 1.589
   * - ``u_chan3``
     - 3.254 to 3.666
     - 1.360 to 1.541

Figures
-------

Every figure on this page changes with each new layout of either level and is measured again with ``make bus-layers`` and ``make flat-timing``. The first flat run, on the trial layouts of spol-strip-1250-grid, is recorded in runs (Flat timing of both levels).
